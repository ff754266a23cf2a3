// Errors are the samples themselves, three cycles later.
module axc_predictor #(
  parameter int OLDER_TAPS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        cancel_enable,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [47:0] smp_data,
  input  logic        load_valid,
  input  logic [5:0]  load_index,
  input  logic [11:0] load_data,
  input  logic        swap_armed,
  input  logic        swap_hold,
  output logic        swap_done,
  input  logic [5:0]  read_index,
  output logic [11:0] shadow_data,
  output logic [11:0] active_data,
  output logic        fb_valid,
  output logic [15:0] fb_decision,
  output logic [47:0] fb_error,
  output logic        soft_valid,
  output logic        soft_frame,
  output logic [47:0] soft_data,
  output logic [15:0] soft_decision,
  output logic        error_valid,
  output logic [47:0] error_data
);
  localparam int WORD_COUNT = 16 + 4 * OLDER_TAPS;

  logic [11:0] shadow [WORD_COUNT];
  logic        swap_take;

  // As in the predictor: no swap while held or while a word is written.
  assign swap_take = smp_valid && smp_frame && swap_armed && !swap_hold && !load_valid;
  logic [11:0] active [WORD_COUNT];
  logic [2:0]  valid_pipe;
  logic [2:0]  frame_pipe;
  logic [47:0] data_pipe [3];

  assign shadow_data = read_index < WORD_COUNT ? shadow[read_index] : 12'd0;
  assign active_data = read_index < WORD_COUNT ? active[read_index] : 12'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      frame_pipe <= '0;
      swap_done <= 1'b0;
      for (int index = 0; index < WORD_COUNT; index++) begin
        shadow[index] <= 12'd0;
        active[index] <= 12'd0;
      end
    end else begin
      valid_pipe <= {valid_pipe[1:0], smp_valid};
      frame_pipe <= {frame_pipe[1:0], smp_frame};
      data_pipe[0] <= smp_data;
      data_pipe[1] <= data_pipe[0];
      data_pipe[2] <= data_pipe[1];
      swap_done <= swap_take;
      if (swap_take) begin
        for (int index = 0; index < WORD_COUNT; index++)
          active[index] <= shadow[index];
      end
      if (load_valid)
        shadow[load_index] <= load_data;
    end
  end

  assign error_valid = valid_pipe[2];
  assign error_data = data_pipe[2];
  assign soft_valid = valid_pipe[2];
  assign soft_frame = frame_pipe[2];
  assign soft_data = data_pipe[2];
  assign soft_decision = 16'd0;

  always_ff @(posedge clk) begin
    fb_valid <= !reset && valid_pipe[2];
    fb_error <= data_pipe[2];
    fb_decision <= 16'd0;
  end
endmodule

module axc_east_pipe (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [47:0] in_soft,
  input  logic [15:0] in_decision,
  output logic        dm_valid,
  output logic        dm_frame,
  output logic [47:0] dm_soft,
  output logic [15:0] dm_decision
);
  always_ff @(posedge clk) begin
    dm_valid <= !reset && in_valid;
    dm_frame <= in_frame;
    dm_soft <= in_soft;
    dm_decision <= in_decision;
  end
endmodule

// The walk ends a fixed time after the last row is written.
module axc_cov_engine #(
  parameter int OLDER_TAPS = 3,
  parameter int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic                       walk_start,
  input  logic [12:0]                rows_written,
  output logic                       walk_read_valid,
  output logic [11:0]                walk_read_row,
  input  logic                       walk_read_ready,
  input  logic                       walk_return_valid,
  input  logic [63:0]                walk_return_data,
  output logic                       walk_busy,
  output logic                       walk_done,
  input  logic [STAT_INDEX_BITS-1:0] stat_index,
  output logic [35:0]                stat_data
);
  logic [7:0] tail;

  assign walk_read_valid = 1'b0;
  assign walk_read_row = 12'd0;
  assign stat_data = 36'd0;
  assign walk_done = walk_busy && tail == 8'd200;

  always_ff @(posedge clk) begin
    if (reset || walk_start) begin
      walk_busy <= walk_start;
      tail <= 8'd0;
    end else if (walk_done) begin
      walk_busy <= 1'b0;
    end else if (walk_busy && rows_written == 13'd4096) begin
      tail <= tail + 8'd1;
    end
  end
endmodule

// Finishes a set time after start and streams words after a bench-set delay.
module axc_solver #(
  parameter int OLDER_TAPS = 3,
  parameter int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic                       start,
  output logic [STAT_INDEX_BITS-1:0] stat_index,
  input  logic [35:0]                stat_data,
  output logic                       busy,
  output logic                       finished,
  output logic                       aborted,
  output logic                       word_valid,
  output logic [5:0]                 word_index,
  output logic [11:0]                word_data
);
  localparam int WORD_COUNT = 16 + 4 * OLDER_TAPS;

  int count;
  logic streaming;

  assign stat_index = '0;

  always_ff @(posedge clk) begin
    finished <= 1'b0;
    word_valid <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
      streaming <= 1'b0;
      aborted <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      streaming <= 1'b0;
      count <= 0;
    end else if (busy && !streaming) begin
      count <= count + 1;
      if (count == 200) begin
        finished <= 1'b1;
        aborted <= control_tb.solver_abort;
        streaming <= !control_tb.solver_abort;
        busy <= !control_tb.solver_abort;
        count <= 0;
      end
    end else if (busy && streaming) begin
      count <= count + 1;
      if (count >= control_tb.stream_delay) begin
        word_valid <= 1'b1;
        word_index <= 6'(count - control_tb.stream_delay);
        word_data <= 12'(control_tb.solver_seed * 64 + count - control_tb.stream_delay);
        if (count - control_tb.stream_delay == WORD_COUNT - 1)
          busy <= 1'b0;
      end
    end
  end
endmodule
