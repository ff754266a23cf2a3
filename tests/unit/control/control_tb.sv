`timescale 1ns / 1ps

module control_tb #(
  parameter int OLDER_TAPS = 3
);

  localparam int WORD_COUNT = 16 + 4 * OLDER_TAPS;

  // SOLVER STUB SETTINGS
  logic solver_abort = 1'b0;
  int   stream_delay = 20;
  int   solver_seed = 1;

  // DUT
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic [47:0] smp_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        fb_valid;
  logic [15:0] fb_decision;
  logic [47:0] fb_error;
  logic        dm_valid;
  logic        dm_frame;
  logic [47:0] dm_soft;
  logic [15:0] dm_decision;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0]  scan_out;

  axc #(
    .OLDER_TAPS(OLDER_TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .fb_valid(fb_valid),
    .fb_decision(fb_decision),
    .fb_error(fb_error),
    .dm_valid(dm_valid),
    .dm_frame(dm_frame),
    .dm_soft(dm_soft),
    .dm_decision(dm_decision),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.4445 clk = !clk;
  always #2 ring_clk = !ring_clk;

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %t: %s", $time, message);
    end
  endtask

  // CLOCK COUNTERS
  longint clk_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // SAMPLE STREAM
  logic stream_on = 1'b0;
  logic frame_next = 1'b0;
  int   vector_count = 0;

  always @(negedge clk) begin
    if (stream_on && !smp_valid) begin
      smp_valid <= 1'b1;
      smp_frame <= frame_next;
      smp_data <= {12'(vector_count * 7 + 3), 12'(vector_count * 5 + 2048), 12'(vector_count * 3 + 1), 12'(vector_count)};
      frame_next <= 1'b0;
      vector_count <= vector_count + 1;
    end else begin
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
    end
  end

  task automatic frame_strobe();
    @(negedge clk);
    frame_next = 1'b1;
    wait (smp_valid && smp_frame);
    repeat (8) @(posedge clk);
  endtask

  // PROBES
  logic [63:0] image [4096];
  longint      first_row_cycle;
  longint      last_word_cycle;
  longint      finish_cycle;
  longint      ring_accept_cycle;

  longint override_write_cycle;

  always @(posedge clk) begin
    if (dut.override_write)
      override_write_cycle <= clk_cycle;
    if (dut.request_valid[0] && dut.request_write[0])
      image[dut.request_row[0]] <= dut.request_data[0];
    if (dut.first_row_written)
      first_row_cycle <= clk_cycle;
    if (dut.load_valid && dut.load_index == WORD_COUNT - 1)
      last_word_cycle <= clk_cycle;
    if (dut.solver_finished)
      finish_cycle <= clk_cycle;
    if (dut.ring_load_accept)
      ring_accept_cycle <= clk_cycle;
  end

  // RING OUTPUT MONITOR
  logic [31:0] seen [$];
  longint      seen_cycle [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      seen.push_back(ring_out_data);
      seen_cycle.push_back(ring_cycle);
    end
  end

  // RING MASTER
  function automatic logic [31:0] flit(input logic [1:0] kind, input logic error, input logic [1:0] hop, input logic [10:0] address, input logic [15:0] data);
    return {kind, error, hop, address, data};
  endfunction

  task automatic send(input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic next_seen(output logic [31:0] data, output longint cycle);
    int waited;
    waited = 0;
    while (seen.size() == 0 && waited < 4000) begin
      @(posedge ring_clk);
      waited++;
    end
    check(seen.size() != 0, "no flit on ring_out");
    data = seen.size() != 0 ? seen.pop_front() : 32'hFFFF_FFFF;
    cycle = seen_cycle.size() != 0 ? seen_cycle.pop_front() : 0;
  endtask

  task automatic access(input logic write, input logic [10:0] address, input logic [15:0] wdata, output logic error, output logic [15:0] rdata);
    logic [31:0] response;
    longint      cycle;
    send(flit({1'b0, write}, 1'b0, 2'd0, address, wdata));
    next_seen(response, cycle);
    check(response[31:30] == {1'b1, write}, $sformatf("response kind %0d to %03h", response[31:30], address));
    check(response[28:27] == 2'd0, $sformatf("response hop %0d", response[28:27]));
    check(response[26:16] == address, $sformatf("response address %03h for %03h", response[26:16], address));
    error = response[29];
    rdata = response[15:0];
  endtask

  task automatic read_expect(input logic [10:0] address, input logic [15:0] expected);
    logic        error;
    logic [15:0] rdata;
    access(1'b0, address, 16'd0, error, rdata);
    check(!error && rdata == expected, $sformatf("read %03h gave %0d/%04h, expected %04h", address, error, rdata, expected));
  endtask

  task automatic write_expect(input logic [10:0] address, input logic [15:0] wdata, input logic refused);
    logic        error;
    logic [15:0] rdata;
    access(1'b1, address, wdata, error, rdata);
    check(error == refused && rdata == 16'd0, $sformatf("write %03h gave %0d/%04h, expected error %0d", address, error, rdata, refused));
  endtask

  task automatic read_refused(input logic [10:0] address);
    logic        error;
    logic [15:0] rdata;
    access(1'b0, address, 16'd0, error, rdata);
    check(error && rdata == 16'd0, $sformatf("read %03h not refused", address));
  endtask

  task automatic wait_idle();
    wait (dut.status[0] == 1'b0);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_phase(input logic [2:0] phase);
    wait (dut.status[3:1] == phase);
  endtask

  task automatic quiet(input int cycles, input string where);
    repeat (cycles) @(posedge ring_clk);
    check(seen.size() == 0, $sformatf("stray flit %08h %s", seen.size() != 0 ? seen[0] : 0, where));
    seen.delete();
    seen_cycle.delete();
  endtask

  function automatic logic [15:0] solver_word(input int index);
    return 16'($signed(12'(solver_seed * 64 + index)));
  endfunction

  task automatic shadow_expect_solver(input string where);
    for (int index = 0; index < WORD_COUNT; index++)
      read_expect(11'h040 + 11'(index), solver_word(index));
  endtask

  // TESTS
  logic [31:0] data;
  longint      cycle;
  longint      sent_cycle;
  logic        error;
  logic [15:0] rdata;
  int          hits [5];
  int          offset;
  int          delay;
  logic [15:0] swaps;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    stream_on = 1'b1;
    wait (!dut.reset && !dut.ring_reset && !dut.core_reset_in_ring);
    repeat (2) @(posedge ring_clk);

    // IDENTITY AND FORWARDING
    read_expect(11'h000, 16'hAC00 + OLDER_TAPS);
    send(flit(2'd1, 1'b0, 2'd2, 11'h123, 16'hBEEF));
    sent_cycle = ring_cycle;
    next_seen(data, cycle);
    check(data == flit(2'd1, 1'b0, 2'd1, 11'h123, 16'hBEEF), $sformatf("request forwarded as %08h", data));
    check(cycle == sent_cycle, "forwarding takes one cycle");
    send(flit(2'd3, 1'b1, 2'd3, 11'h045, 16'h0000));
    next_seen(data, cycle);
    check(data == flit(2'd3, 1'b1, 2'd0, 11'h045, 16'h0000), $sformatf("response forwarded as %08h", data));
    send(flit(2'd2, 1'b0, 2'd1, 11'h7FF, 16'h1234));
    next_seen(data, cycle);
    check(data == flit(2'd2, 1'b0, 2'd2, 11'h7FF, 16'h1234), $sformatf("response forwarded as %08h", data));

    // REGISTER MAP
    read_expect(11'h001, 16'h0000);
    write_expect(11'h001, 16'hFFFF, 1'b0);
    read_expect(11'h001, 16'h0007);
    write_expect(11'h001, 16'h0001, 1'b0);
    write_expect(11'h000, 16'h1234, 1'b1);
    read_expect(11'h000, 16'hAC00 + OLDER_TAPS);
    read_expect(11'h002, 16'h0000);
    read_expect(11'h003, 16'h0000);
    write_expect(11'h003, 16'h0001, 1'b1);
    write_expect(11'h004, 16'h0001, 1'b1);
    write_expect(11'h005, 16'h0001, 1'b1);
    write_expect(11'h008, 16'hFFFF, 1'b0);
    read_expect(11'h008, 16'h0FFF);
    write_expect(11'h010, 16'h0001, 1'b1);
    read_refused(11'h006);
    read_refused(11'h009);
    read_refused(11'h014);
    read_refused(11'h040 + WORD_COUNT);
    read_refused(11'h080 + WORD_COUNT);
    read_refused(11'h100);
    read_refused(11'h7FF);
    write_expect(11'h080, 16'h0001, 1'b1);

    // SHADOW WRITES AND SWAP
    write_expect(11'h043, 16'h0800, 1'b1);
    read_expect(11'h043, 16'h0000);
    write_expect(11'h001, 16'h0003, 1'b0);
    write_expect(11'h043, 16'hF800, 1'b0);
    read_expect(11'h043, 16'hF800);
    read_expect(11'h003, 16'h0000);
    write_expect(11'h002, 16'h0002, 1'b0);
    read_expect(11'h003, 16'h0080);
    write_expect(11'h044, 16'h07FF, 1'b0);
    read_expect(11'h003, 16'h0000);
    frame_strobe();
    read_expect(11'h005, 16'h0000);
    read_expect(11'h083, 16'h0000);
    write_expect(11'h002, 16'h0002, 1'b0);
    frame_strobe();
    read_expect(11'h005, 16'h0001);
    read_expect(11'h083, 16'hF800);
    read_expect(11'h084, 16'h07FF);
    read_expect(11'h003, 16'h0000);
    write_expect(11'h001, 16'h0001, 1'b0);
    write_expect(11'h002, 16'h0002, 1'b0);
    read_expect(11'h003, 16'h0080);
    write_expect(11'h001, 16'h0003, 1'b0);
    read_expect(11'h003, 16'h0000);
    write_expect(11'h002, 16'h0002, 1'b0);
    write_expect(11'h001, 16'h0003, 1'b0);
    read_expect(11'h003, 16'h0000);
    write_expect(11'h002, 16'h0002, 1'b0);
    write_expect(11'h001, 16'h0001, 1'b0);
    read_expect(11'h003, 16'h0080);

    // TWO REQUESTS FOR THIS SLAVE
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit(2'd0, 1'b0, 2'd0, 11'h000, 16'd0);
    @(negedge ring_clk);
    ring_in_data = flit(2'd1, 1'b0, 2'd0, 11'h008, 16'h0055);
    sent_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    next_seen(data, cycle);
    check(data == flit(2'd3, 1'b1, 2'd0, 11'h008, 16'd0), $sformatf("second request answered %08h", data));
    check(cycle == sent_cycle + 1, "error response in the request's slot");
    next_seen(data, cycle);
    check(data == flit(2'd2, 1'b0, 2'd0, 11'h000, 16'hAC00 + OLDER_TAPS), $sformatf("first request answered %08h", data));
    read_expect(11'h008, 16'h0FFF);

    // OWN RESPONSE WAITS FOR A FREE SLOT
    send(flit(2'd0, 1'b0, 2'd0, 11'h000, 16'd0));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    for (int slot = 0; slot < 40; slot++) begin
      ring_in_data = flit(2'd2, 1'b0, 2'd1, 11'(slot), 16'(slot));
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    for (int slot = 0; slot < 40; slot++) begin
      next_seen(data, cycle);
      check(data == flit(2'd2, 1'b0, 2'd2, 11'(slot), 16'(slot)), $sformatf("forwarded flit %0d is %08h", slot, data));
    end
    next_seen(data, cycle);
    check(data == flit(2'd2, 1'b0, 2'd0, 11'h000, 16'hAC00 + OLDER_TAPS), $sformatf("held response %08h", data));

    // UPDATE
    write_expect(11'h001, 16'h0001, 1'b0);
    stream_delay = 300;
    solver_seed = 1;
    write_expect(11'h002, 16'h0001, 1'b0);
    rdata = dut.status;
    check(rdata[3:0] == 4'b0011, "capture phase after start");
    write_expect(11'h002, 16'h0003, 1'b1);
    read_refused(11'h010);
    wait_phase(3'd2);
    read_expect(11'h003, 16'h0085);
    wait_phase(3'd3);
    read_expect(11'h003, 16'h0087);
    wait_phase(3'd4);
    read_expect(11'h003, 16'h0089);
    write_expect(11'h002, 16'h0002, 1'b0);
    check(ring_accept_cycle > last_word_cycle, "ARM_SWAP held until the load ends");
    read_expect(11'h003, 16'h0090);
    read_expect(11'h004, 16'(last_word_cycle - first_row_cycle));
    shadow_expect_solver("first update");

    // READBACK
    for (int row = 0; row < 4096; row += 1365) begin
      write_expect(11'h008, 16'(row), 1'b0);
      for (int pair = 0; pair < 4; pair++)
        read_expect(11'h010 + 11'(pair), image[row][16 * pair +: 16]);
    end

    // OVERRIDE SET DURING A LOAD, SHADOW WRITE HELD
    solver_seed = 2;
    write_expect(11'h002, 16'h0001, 1'b0);
    wait_phase(3'd4);
    write_expect(11'h001, 16'h0003, 1'b0);
    write_expect(11'h040, 16'h0123, 1'b0);
    check(ring_accept_cycle > last_word_cycle, "shadow write held until the load ends");
    read_expect(11'h003, 16'h0010);
    read_expect(11'h040, 16'h0123);
    for (int index = 1; index < WORD_COUNT; index++)
      read_expect(11'h040 + 11'(index), solver_word(index));

    // OVERRIDE AT LOAD START, ABORT IGNORED
    write_expect(11'h002, 16'h0002, 1'b0);
    solver_seed = 3;
    solver_abort = 1'b1;
    write_expect(11'h002, 16'h0001, 1'b0);
    wait_idle();
    read_expect(11'h003, 16'h00C0);
    read_expect(11'h004, 16'(finish_cycle - first_row_cycle));
    read_expect(11'h040, 16'h0123);

    // ABORT
    write_expect(11'h001, 16'h0001, 1'b0);
    write_expect(11'h002, 16'h0003, 1'b0);
    wait_idle();
    read_expect(11'h003, 16'h00A0);
    read_expect(11'h040, 16'h0123);
    solver_abort = 1'b0;

    // FRAME STROBE DURING SHADOW WRITES
    write_expect(11'h001, 16'h0003, 1'b0);
    write_expect(11'h002, 16'h0002, 1'b0);
    write_expect(11'h041, 16'h0321, 1'b0);
    frame_strobe();
    read_expect(11'h005, 16'h0001);
    write_expect(11'h002, 16'h0002, 1'b0);
    frame_strobe();
    read_expect(11'h005, 16'h0002);
    read_expect(11'h080, 16'h0123);
    read_expect(11'h081, 16'h0321);

    // CORE RESET WITH A HELD REQUEST
    write_expect(11'h001, 16'h0001, 1'b0);
    solver_seed = 4;
    write_expect(11'h002, 16'h0001, 1'b0);
    wait_phase(3'd4);
    write_expect(11'h001, 16'h0003, 1'b0);
    send(flit(2'd1, 1'b0, 2'd0, 11'h042, 16'h0456));
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b0;
    next_seen(data, cycle);
    check(data == flit(2'd3, 1'b1, 2'd0, 11'h042, 16'd0), $sformatf("cut request answered %08h", data));
    repeat (2) @(posedge ring_clk);
    send(flit(2'd0, 1'b0, 2'd0, 11'h000, 16'd0));
    sent_cycle = ring_cycle;
    next_seen(data, cycle);
    check(data == flit(2'd2, 1'b1, 2'd0, 11'h000, 16'd0), $sformatf("request in core reset answered %08h", data));
    check(cycle == sent_cycle, "error response in the request's slot");
    send(flit(2'd0, 1'b0, 2'd3, 11'h000, 16'd0));
    next_seen(data, cycle);
    check(data == flit(2'd0, 1'b0, 2'd2, 11'h000, 16'd0), "forwarding during core reset");
    check(!fb_valid && !dm_valid, "valid outputs low in core reset");
    #20;
    rst_n = 1'b1;
    wait (!dut.core_reset_in_ring);
    quiet(200, "after core reset");
    read_expect(11'h003, 16'h0000);
    read_expect(11'h042, 16'h0000);
    read_expect(11'h005, 16'h0000);
    read_expect(11'h001, 16'h0000);

    // CORE RESET AFTER START_UPDATE
    write_expect(11'h002, 16'h0001, 1'b0);
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    wait (!dut.core_reset_in_ring);
    quiet(400, "after core reset following a command");
    read_expect(11'h003, 16'h0000);

    // RING RESET WITH A HELD REQUEST
    solver_seed = 5;
    write_expect(11'h002, 16'h0001, 1'b0);
    wait_phase(3'd4);
    write_expect(11'h001, 16'h0003, 1'b0);
    send(flit(2'd1, 1'b0, 2'd0, 11'h042, 16'h0456));
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b0;
    wait (dut.ring_reset);
    send(flit(2'd0, 1'b0, 2'd3, 11'h000, 16'd0));
    repeat (3) @(posedge ring_clk);
    check(!ring_out_valid && seen.size() == 0, "flits dropped in ring reset");
    #20;
    ring_rst_n = 1'b1;
    @(negedge dut.ring_reset);
    send(flit(2'd0, 1'b0, 2'd3, 11'h000, 16'd0));
    next_seen(data, cycle);
    check(data == flit(2'd0, 1'b0, 2'd2, 11'h000, 16'd0), "first flit after ring reset");
    wait_idle();
    quiet(200, "after ring reset");
    read_expect(11'h003, 16'h0010);
    shadow_expect_solver("ring reset during load");

    // RING RESET AFTER START_UPDATE
    write_expect(11'h001, 16'h0001, 1'b0);
    solver_seed = 6;
    write_expect(11'h002, 16'h0001, 1'b0);
    ring_rst_n = 1'b0;
    #20;
    ring_rst_n = 1'b1;
    wait (!dut.ring_reset);
    quiet(100, "after ring reset following a command");
    read_expect(11'h003, 16'h0003);
    wait_idle();
    read_expect(11'h003, 16'h0090);

    // RING RESET DURING A READBACK
    write_expect(11'h008, 16'h0100, 1'b0);
    send(flit(2'd0, 1'b0, 2'd0, 11'h012, 16'd0));
    wait (dut.readback_valid);
    ring_rst_n = 1'b0;
    #20;
    ring_rst_n = 1'b1;
    wait (!dut.ring_reset);
    quiet(100, "after ring reset during a readback");
    read_expect(11'h013, image[256][63:48]);

    // CORE RESET DURING A READBACK
    send(flit(2'd0, 1'b0, 2'd0, 11'h011, 16'd0));
    wait (dut.readback_valid);
    rst_n = 1'b0;
    next_seen(data, cycle);
    check(data == flit(2'd2, 1'b1, 2'd0, 11'h011, 16'd0), $sformatf("cut readback answered %08h", data));
    #20;
    rst_n = 1'b1;
    wait (!dut.core_reset_in_ring);
    quiet(100, "after core reset during a readback");
    read_expect(11'h000, 16'hAC00 + OLDER_TAPS);

    // OVERRIDE WRITE AROUND THE LOAD'S LAST WORD
    // The CONTROL write is sent once the solve has started, and the solver's
    // stream delay moves the load's last word across the cycle in which the
    // write lands in the core. Whatever the order, the swap is not armed once
    // the write's response has left, and the load's words stay in the shadow set.
    hits = '{default: 0};
    for (int trial = 0; trial < 20; trial++) begin
      delay = trial % 10 + 5 * (trial / 10);
      write_expect(11'h001, 16'h0001, 1'b0);
      stream_delay = delay;
      solver_seed = 7 + delay;
      write_expect(11'h002, 16'h0001, 1'b0);
      wait_phase(3'd3);
      repeat (50 + trial / 10) @(posedge ring_clk);
      write_expect(11'h001, 16'h0003, 1'b0);
      wait_idle();
      offset = int'(override_write_cycle - last_word_cycle);
      $display("NOTE override write %0d cycles from the last word (stream delay %0d)", offset, delay);
      if (offset >= -2 && offset <= 2)
        hits[offset + 2]++;
      read_expect(11'h003, dut.status[4] ? 16'h0010 : 16'h0040);
      if (dut.status[4])
        shadow_expect_solver($sformatf("override write %0d cycles from the last word", offset));
      check(!dut.swap_armed, $sformatf("swap armed after an override write %0d cycles from the last word", offset));
      swaps = dut.swap_count;
      frame_strobe();
      read_expect(11'h005, swaps);
    end
    for (int offset_index = 0; offset_index < 5; offset_index++)
      check(hits[offset_index] != 0, $sformatf("no trial with the override write %0d cycles from the last word", offset_index - 2));
    swaps = dut.swap_count;
    write_expect(11'h002, 16'h0002, 1'b0);
    read_expect(11'h003, 16'h0090);
    frame_strobe();
    read_expect(11'h005, swaps + 16'd1);
    read_expect(11'h003, 16'h0010);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
