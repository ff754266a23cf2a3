`timescale 1ns/1ps
// Shifts a random pattern through every scan chain of the block's netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;

  // PORTS
  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #2.5 clk = ~clk;

  // ring_clk is held low, so the ring slave's flops shift only if the test mode mux puts them on clk.
  axc dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(1'b0),
    .smp_frame(1'b0),
    .smp_data(48'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .fb_valid(),
    .fb_decision(),
    .fb_error(),
    .dm_valid(),
    .dm_frame(),
    .dm_soft(),
    .dm_decision(),
    .ring_out_valid(),
    .ring_out_data()
  );

  // CHAINS FROM THE FLOW'S REPORT
  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int flops;
  int inverting;
  int longest = 0;
  int total = 0;
  int scan_flops = -1;
  int cycles;
  int seed = 1;
  bit failed = 1'b0;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] word;
  logic expected;
  string polarity;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverting) || flops < 1) begin
        $display("SCAN FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = inverting;
      total += flops;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Chains are disjoint, so once each shifts in its own length, this puts every scan flop and every
    // clocked spare flop on a chain.
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops != total) begin
      $display("SCAN FAIL: %0d flops on the chains, %0d scan and clocked spare flops in the netlist", total,
               scan_flops);
      $finish;
    end
    $display("%0d scan and clocked spare flops in the netlist and on the chains of the report", scan_flops);

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = longest + 32;
    void'($value$plusargs("seed=%d", seed));
    sent = new[cycles + 1];

    // SHIFT AND COMPARE
    // scan_in changes on the falling edge, and scan_out is sampled there before it does.
    // What entered at rising edge k leaves a chain of n flops before rising edge k + n.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain]) begin
          word = sent[cycle - length[chain]];
          expected = word[chain] ^ (invert[chain] != 0);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (invert[chain])
        polarity = "inverting";
      else
        polarity = "not inverting";
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain], polarity,
               checked[chain], wrong[chain]);
      if (checked[chain] == 0 || wrong[chain] != 0)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
