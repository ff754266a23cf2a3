// Update sequence, coefficient load, swap arming and status.
module axc_update_ctrl #(
  parameter int OLDER_TAPS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start_request,
  input  logic        override,
  input  logic        override_write,
  input  logic        ring_load_valid,
  input  logic        ring_load_arm,
  input  logic [5:0]  ring_load_index,
  input  logic [11:0] ring_load_data,
  output logic        ring_load_accept,
  output logic        capture_start,
  input  logic        capture_busy,
  input  logic        first_row_written,
  output logic        walk_start,
  input  logic        walk_done,
  output logic        solver_start,
  input  logic        solver_finished,
  input  logic        solver_aborted,
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic [11:0] word_data,
  output logic        load_valid,
  output logic [5:0]  load_index,
  output logic [11:0] load_data,
  output logic        swap_armed,
  input  logic        swap_done,
  output logic [7:0]  status,
  output logic [15:0] update_cycles,
  output logic [15:0] swap_count
);

  localparam logic [5:0] LAST_WORD = 6'(15 + 4 * OLDER_TAPS);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_WALK = 3'd2;
  localparam logic [2:0] PHASE_SOLVE = 3'd3;
  localparam logic [2:0] PHASE_LOAD = 3'd4;

  logic [2:0] phase;
  logic       update_done;
  logic       update_aborted;
  logic       update_dropped;
  logic       capture_busy_last;
  logic       override_seen;
  logic       load_last;
  logic       counting;

  // EVENTS
  logic start_accept;
  logic capture_end;
  logic solve_end;
  logic result_dropped;
  logic result_aborted;
  logic solver_word;
  logic ring_write_accept;
  logic ring_arm_accept;
  logic load_end;

  assign start_accept = start_request && phase == PHASE_IDLE;
  assign capture_end = capture_busy_last && !capture_busy;
  assign solve_end = phase == PHASE_SOLVE && solver_finished;
  assign result_dropped = solve_end && override;
  assign result_aborted = solve_end && !override && solver_aborted;
  assign solver_word = phase == PHASE_LOAD && word_valid;
  assign ring_load_accept = ring_load_valid && phase != PHASE_LOAD;
  assign ring_write_accept = ring_load_accept && !ring_load_arm;
  assign ring_arm_accept = ring_load_accept && ring_load_arm;
  assign load_end = load_valid && load_last;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      capture_start <= 1'b0;
      walk_start <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      capture_start <= start_accept;
      walk_start <= start_accept;
      solver_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start_accept)
            phase <= PHASE_CAPTURE;
        end
        PHASE_CAPTURE, PHASE_WALK: begin
          if (walk_done) begin
            phase <= PHASE_SOLVE;
            solver_start <= 1'b1;
          end else if (capture_end) begin
            phase <= PHASE_WALK;
          end
        end
        PHASE_SOLVE: begin
          if (result_dropped || result_aborted)
            phase <= PHASE_IDLE;
          else if (solver_finished)
            phase <= PHASE_LOAD;
        end
        default: begin
          if (load_end)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_busy_last <= 1'b0;
    else
      capture_busy_last <= capture_busy;
  end

  // RESULT FLAGS
  always_ff @(posedge clk) begin
    if (reset || start_accept) begin
      update_done <= 1'b0;
      update_aborted <= 1'b0;
      update_dropped <= 1'b0;
    end else begin
      if (load_end)
        update_done <= 1'b1;
      if (result_aborted)
        update_aborted <= 1'b1;
      if (result_dropped)
        update_dropped <= 1'b1;
    end
  end

  assign status = {swap_armed, update_dropped, update_aborted, update_done, phase, phase != PHASE_IDLE};

  // LOAD STATION
  always_ff @(posedge clk) begin
    if (reset)
      load_valid <= 1'b0;
    else
      load_valid <= solver_word || ring_write_accept;
  end

  always_ff @(posedge clk) begin
    if (solver_word) begin
      load_index <= word_index;
      load_data <= word_data;
      load_last <= word_index == LAST_WORD;
    end else begin
      load_index <= ring_load_index;
      load_data <= ring_load_data;
      load_last <= 1'b0;
    end
  end

  // OVERRIDE DURING A LOAD
  always_ff @(posedge clk) begin
    if (reset || phase != PHASE_LOAD)
      override_seen <= 1'b0;
    else if (override)
      override_seen <= 1'b1;
  end

  // SWAP ARMING
  logic arm;
  logic disarm;

  // A CONTROL write with OVERRIDE set in the load's last cycle is not yet in
  // the override register, so the load's term sees the write itself.
  assign arm = (load_end && !override_seen && !override && !override_write) || ring_arm_accept;
  assign disarm = swap_done || override_write || ring_write_accept || (solver_word && word_index == 6'd0);

  always_ff @(posedge clk) begin
    if (reset)
      swap_armed <= 1'b0;
    else if (arm)
      swap_armed <= 1'b1;
    else if (disarm)
      swap_armed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      swap_count <= 16'd0;
    else if (swap_done)
      swap_count <= swap_count + 16'd1;
  end

  // UPDATE CYCLES
  always_ff @(posedge clk) begin
    if (reset || start_accept) begin
      update_cycles <= 16'd0;
      counting <= 1'b0;
    end else if (first_row_written) begin
      update_cycles <= 16'd0;
      counting <= 1'b1;
    end else if (counting) begin
      if (update_cycles != 16'hFFFF)
        update_cycles <= update_cycles + 16'd1;
      if (load_end || result_dropped || result_aborted)
        counting <= 1'b0;
    end
  end

endmodule
