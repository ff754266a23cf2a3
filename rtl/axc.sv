// Alien-crosstalk canceller of one 5GBASE-T port.
module axc #(
  parameter int OLDER_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [47:0] smp_data,
  output logic        fb_valid,
  output logic [15:0] fb_decision,
  output logic [47:0] fb_error,
  output logic        dm_valid,
  output logic        dm_frame,
  output logic [47:0] dm_soft,
  output logic [15:0] dm_decision,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6;

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // RING CLOCK
  logic ring_side_clk;

  axc_clock_mux ring_clock_mux (
    .normal_clk(ring_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .muxed_clk(ring_side_clk)
  );

  // CORE RESETS
  logic core_reset_n_sync;
  logic ring_reset_n_in_core;
  logic core_reset_stage;
  logic ring_reset_stage_in_core;
  logic reset;
  logic ring_reset_in_core;

  axc_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .synced_reset_n(core_reset_n_sync)
  );

  axc_reset_sync ring_reset_core_sync (
    .clk(clk),
    .reset_n(ring_rst_n),
    .synced_reset_n(ring_reset_n_in_core)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= !core_reset_n_sync;
    reset <= core_reset_stage;
    ring_reset_stage_in_core <= !ring_reset_n_in_core;
    ring_reset_in_core <= ring_reset_stage_in_core;
  end

  // RING RESETS
  logic ring_reset_n_sync;
  logic core_reset_n_in_ring;
  logic ring_reset_stage;
  logic core_reset_stage_in_ring;
  logic ring_reset;
  logic core_reset_in_ring;

  axc_reset_sync ring_reset_sync (
    .clk(ring_side_clk),
    .reset_n(ring_rst_n),
    .synced_reset_n(ring_reset_n_sync)
  );

  axc_reset_sync core_reset_ring_sync (
    .clk(ring_side_clk),
    .reset_n(rst_n),
    .synced_reset_n(core_reset_n_in_ring)
  );

  always_ff @(posedge ring_side_clk) begin
    ring_reset_stage <= !ring_reset_n_sync;
    ring_reset <= ring_reset_stage;
    core_reset_stage_in_ring <= !core_reset_n_in_ring;
    core_reset_in_ring <= core_reset_stage_in_ring;
  end

  // RING
  logic        cross_request;
  logic        cross_write;
  logic [10:0] cross_address;
  logic [15:0] cross_wdata;
  logic        cross_acknowledge;
  logic        cross_error;
  logic [15:0] cross_rdata;

  axc_ring_slave ring_slave (
    .clk(ring_side_clk),
    .reset(ring_reset),
    .core_reset(core_reset_in_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cross_request(cross_request),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_wdata(cross_wdata),
    .cross_acknowledge(cross_acknowledge),
    .cross_error(cross_error),
    .cross_rdata(cross_rdata)
  );

  // REGISTERS
  logic        cancel_enable;
  logic        override;
  logic        swap_hold;
  logic        override_write;
  logic        start_request;
  logic        ring_load_valid;
  logic        ring_load_arm;
  logic [5:0]  ring_load_index;
  logic [11:0] ring_load_data;
  logic        ring_load_accept;
  logic [7:0]  status;
  logic [15:0] update_cycles;
  logic [15:0] swap_count;
  logic [5:0]  read_index;
  logic [11:0] shadow_data;
  logic [11:0] active_data;
  logic        readback_valid;
  logic [11:0] readback_row;
  logic        readback_done;
  logic [63:0] readback_data;

  axc_csr #(
    .OLDER_TAPS(OLDER_TAPS)
  ) csr (
    .clk(clk),
    .reset(reset),
    .ring_reset(ring_reset_in_core),
    .cross_request(cross_request),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_wdata(cross_wdata),
    .cross_acknowledge(cross_acknowledge),
    .cross_error(cross_error),
    .cross_rdata(cross_rdata),
    .cancel_enable(cancel_enable),
    .override(override),
    .swap_hold(swap_hold),
    .override_write(override_write),
    .start_request(start_request),
    .ring_load_valid(ring_load_valid),
    .ring_load_arm(ring_load_arm),
    .ring_load_index(ring_load_index),
    .ring_load_data(ring_load_data),
    .ring_load_accept(ring_load_accept),
    .status(status),
    .update_cycles(update_cycles),
    .swap_count(swap_count),
    .read_index(read_index),
    .shadow_data(shadow_data),
    .active_data(active_data),
    .readback_valid(readback_valid),
    .readback_row(readback_row),
    .readback_done(readback_done),
    .readback_data(readback_data)
  );

  // UPDATE CONTROL
  logic        capture_start;
  logic        capture_busy;
  logic        first_row_written;
  logic        walk_start;
  logic        walk_done;
  logic        solver_start;
  logic        solver_finished;
  logic        solver_aborted;
  logic        word_valid;
  logic [5:0]  word_index;
  logic [11:0] word_data;
  logic        load_valid;
  logic [5:0]  load_index;
  logic [11:0] load_data;
  logic        swap_armed;
  logic        swap_done;

  axc_update_ctrl #(
    .OLDER_TAPS(OLDER_TAPS)
  ) update_ctrl (
    .clk(clk),
    .reset(reset),
    .start_request(start_request),
    .override(override),
    .override_write(override_write),
    .ring_load_valid(ring_load_valid),
    .ring_load_arm(ring_load_arm),
    .ring_load_index(ring_load_index),
    .ring_load_data(ring_load_data),
    .ring_load_accept(ring_load_accept),
    .capture_start(capture_start),
    .capture_busy(capture_busy),
    .first_row_written(first_row_written),
    .walk_start(walk_start),
    .walk_done(walk_done),
    .solver_start(solver_start),
    .solver_finished(solver_finished),
    .solver_aborted(solver_aborted),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .swap_armed(swap_armed),
    .swap_done(swap_done),
    .status(status),
    .update_cycles(update_cycles),
    .swap_count(swap_count)
  );

  // PREDICTOR
  logic        soft_valid;
  logic        soft_frame;
  logic [47:0] soft_data;
  logic [15:0] soft_decision;
  logic        error_valid;
  logic [47:0] error_data;

  axc_predictor #(
    .OLDER_TAPS(OLDER_TAPS)
  ) predictor (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .cancel_enable(cancel_enable),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .swap_armed(swap_armed),
    .swap_hold(swap_hold),
    .swap_done(swap_done),
    .read_index(read_index),
    .shadow_data(shadow_data),
    .active_data(active_data),
    .fb_valid(fb_valid),
    .fb_decision(fb_decision),
    .fb_error(fb_error),
    .soft_valid(soft_valid),
    .soft_frame(soft_frame),
    .soft_data(soft_data),
    .soft_decision(soft_decision),
    .error_valid(error_valid),
    .error_data(error_data)
  );

  // EAST OUTPUT
  axc_east_pipe east_pipe (
    .clk(clk),
    .reset(reset),
    .in_valid(soft_valid),
    .in_frame(soft_frame),
    .in_soft(soft_data),
    .in_decision(soft_decision),
    .dm_valid(dm_valid),
    .dm_frame(dm_frame),
    .dm_soft(dm_soft),
    .dm_decision(dm_decision)
  );

  // CAPTURE
  logic [12:0] rows_written;
  logic        walk_read_valid;
  logic [11:0] walk_read_row;
  logic        walk_read_ready;
  logic        walk_return_valid;
  logic [63:0] walk_return_data;
  logic        request_valid [9];
  logic        request_write [9];
  logic [11:0] request_row [9];
  logic [63:0] request_data [9];
  logic        return_valid [9];
  logic [63:0] return_data [9];

  axc_capture capture (
    .clk(clk),
    .reset(reset),
    .error_valid(error_valid),
    .error_data(error_data),
    .capture_start(capture_start),
    .capture_busy(capture_busy),
    .rows_written(rows_written),
    .first_row_written(first_row_written),
    .walk_read_valid(walk_read_valid),
    .walk_read_row(walk_read_row),
    .walk_read_ready(walk_read_ready),
    .walk_return_valid(walk_return_valid),
    .walk_return_data(walk_return_data),
    .readback_valid(readback_valid),
    .readback_row(readback_row),
    .readback_done(readback_done),
    .readback_data(readback_data),
    .request_valid(request_valid[0]),
    .request_write(request_write[0]),
    .request_row(request_row[0]),
    .request_data(request_data[0]),
    .return_valid(return_valid[0]),
    .return_data(return_data[0])
  );

  // MACRO ROW
  // Requests run east through each pair's station and returns run west on an OR chain.
  assign return_valid[8] = 1'b0;
  assign return_data[8] = 64'd0;

  for (genvar index = 0; index < 8; index++) begin : bank
    axc_bank_pair #(
      .PAIR_INDEX(index)
    ) pair (
      .clk(clk),
      .reset(reset),
      .test_enable(scan_en),
      .request_in_valid(request_valid[index]),
      .request_in_write(request_write[index]),
      .request_in_row(request_row[index]),
      .request_in_data(request_data[index]),
      .request_out_valid(request_valid[index+1]),
      .request_out_write(request_write[index+1]),
      .request_out_row(request_row[index+1]),
      .request_out_data(request_data[index+1]),
      .return_in_valid(return_valid[index+1]),
      .return_in_data(return_data[index+1]),
      .return_out_valid(return_valid[index]),
      .return_out_data(return_data[index])
    );
  end

  // COVARIANCE AND SOLVE
  logic [STAT_INDEX_BITS-1:0] stat_index;
  logic [35:0]                stat_data;

  axc_cov_engine #(
    .OLDER_TAPS(OLDER_TAPS)
  ) cov_engine (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .walk_start(walk_start),
    .rows_written(rows_written),
    .walk_read_valid(walk_read_valid),
    .walk_read_row(walk_read_row),
    .walk_read_ready(walk_read_ready),
    .walk_return_valid(walk_return_valid),
    .walk_return_data(walk_return_data),
    .walk_busy(),
    .walk_done(walk_done),
    .stat_index(stat_index),
    .stat_data(stat_data)
  );

  axc_solver #(
    .OLDER_TAPS(OLDER_TAPS)
  ) solver (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .start(solver_start),
    .stat_index(stat_index),
    .stat_data(stat_data),
    .busy(),
    .finished(solver_finished),
    .aborted(solver_aborted),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data)
  );

endmodule
