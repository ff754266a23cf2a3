// Self-checking bench of the predictor and the east pipe against golden.py.
module predictor_tb;

  parameter int OLDER_TAPS = 3;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        cancel_enable = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [47:0] smp_data = '0;
  logic        load_valid = 1'b0;
  logic [5:0]  load_index = '0;
  logic [11:0] load_data = '0;
  logic        swap_armed = 1'b0;
  logic [5:0]  read_index = '0;
  logic        swap_done;
  logic [11:0] shadow_data;
  logic [11:0] active_data;
  logic        fb_valid;
  logic [15:0] fb_decision;
  logic [47:0] fb_error;
  logic        soft_valid;
  logic        soft_frame;
  logic [47:0] soft_data;
  logic [15:0] soft_decision;
  logic        error_valid;
  logic [47:0] error_data;
  logic        dm_valid;
  logic        dm_frame;
  logic [47:0] dm_soft;
  logic [15:0] dm_decision;

  axc_predictor #(
    .OLDER_TAPS (OLDER_TAPS)
  ) predictor (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .cancel_enable (cancel_enable),
    .smp_valid     (smp_valid),
    .smp_frame     (smp_frame),
    .smp_data      (smp_data),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .load_data     (load_data),
    .swap_armed    (swap_armed),
    .swap_done     (swap_done),
    .read_index    (read_index),
    .shadow_data   (shadow_data),
    .active_data   (active_data),
    .fb_valid      (fb_valid),
    .fb_decision   (fb_decision),
    .fb_error      (fb_error),
    .soft_valid    (soft_valid),
    .soft_frame    (soft_frame),
    .soft_data     (soft_data),
    .soft_decision (soft_decision),
    .error_valid   (error_valid),
    .error_data    (error_data)
  );

  axc_east_pipe east (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (soft_valid),
    .in_frame    (soft_frame),
    .in_soft     (soft_data),
    .in_decision (soft_decision),
    .dm_valid    (dm_valid),
    .dm_frame    (dm_frame),
    .dm_soft     (dm_soft),
    .dm_decision (dm_decision)
  );

  always #5 clk = ~clk;

  string folder;
  int stimulus;
  int expected;
  int cycle;
  int errors;
  int checked;
  int fields;

  logic [47:0] in [10];
  logic [47:0] want [16];

  task automatic miss(input string name, input logic [47:0] got, input logic [47:0] value);
    errors++;
    if (errors <= 20) begin
      $display("MISS cycle %0d %s: got %h, expected %h", cycle, name, got, value);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "FAIL no +case=FOLDER given");
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "FAIL cannot open the case files in %s", folder);
    end
    errors = 0;
    checked = 0;
    cycle = 0;
    fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n",
                     in[0], in[1], in[2], in[3], in[4], in[5], in[6], in[7], in[8], in[9]);
    while (fields == 10) begin
      reset = in[0][0];
      smp_valid = in[1][0];
      smp_frame = in[2][0];
      smp_data = in[3];
      load_valid = in[4][0];
      load_index = in[5][5:0];
      load_data = in[6][11:0];
      swap_armed = in[7][0];
      cancel_enable = in[8][0];
      read_index = in[9][5:0];
      #2;
      fields = $fscanf(expected, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       want[0], want[1], want[2], want[3], want[4], want[5], want[6], want[7],
                       want[8], want[9], want[10], want[11], want[12], want[13], want[14], want[15]);
      if (fields != 16) begin
        $fatal(1, "FAIL expected file ends early at cycle %0d", cycle);
      end
      if (want[0][0]) begin
        checked++;
        if (fb_valid !== want[1][0]) miss("fb_valid", 48'(fb_valid), want[1]);
        if (fb_decision !== want[2][15:0]) miss("fb_decision", 48'(fb_decision), want[2]);
        if (fb_error !== want[3]) miss("fb_error", fb_error, want[3]);
        if (dm_valid !== want[4][0]) miss("dm_valid", 48'(dm_valid), want[4]);
        if (dm_frame !== want[5][0]) miss("dm_frame", 48'(dm_frame), want[5]);
        if (dm_soft !== want[6]) miss("dm_soft", dm_soft, want[6]);
        if (dm_decision !== want[7][15:0]) miss("dm_decision", 48'(dm_decision), want[7]);
        if (swap_done !== want[8][0]) miss("swap_done", 48'(swap_done), want[8]);
        if (shadow_data !== want[9][11:0]) miss("shadow_data", 48'(shadow_data), want[9]);
        if (active_data !== want[10][11:0]) miss("active_data", 48'(active_data), want[10]);
        if (soft_valid !== want[11][0]) miss("soft_valid", 48'(soft_valid), want[11]);
        if (error_valid !== want[11][0]) miss("error_valid", 48'(error_valid), want[11]);
        if (want[11][0]) begin
          if (soft_frame !== want[12][0]) miss("soft_frame", 48'(soft_frame), want[12]);
          if (soft_data !== want[13]) miss("soft_data", soft_data, want[13]);
          if (soft_decision !== want[14][15:0]) miss("soft_decision", 48'(soft_decision), want[14]);
          if (error_data !== want[15]) miss("error_data", error_data, want[15]);
        end
      end
      @(posedge clk);
      #1;
      cycle++;
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n",
                       in[0], in[1], in[2], in[3], in[4], in[5], in[6], in[7], in[8], in[9]);
    end
    if (checked == 0) begin
      $fatal(1, "FAIL nothing was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d misses in %0d cycles", errors, cycle);
    end
    $display("PASS %0d cycles checked", checked);
    $finish;
  end

endmodule
