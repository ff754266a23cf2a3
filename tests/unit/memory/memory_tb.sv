`timescale 1ns / 1ps

module memory_tb;

  parameter int OLDER_TAPS = 3;

  localparam int PRODUCTS = 14 + 16 * OLDER_TAPS;
  localparam int ROWS = 4096;
  localparam int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6;
  localparam int SLOTS = (PRODUCTS + 7) / 8;
  localparam int WALK_OVERHEAD = 16;    // pipeline fill and drain beyond one row every SLOTS cycles

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_enable = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic error_valid = 1'b0;
  logic [47:0] error_data = '0;
  logic capture_start = 1'b0;
  logic capture_busy;
  logic [12:0] rows_written;
  logic first_row_written;
  logic walk_read_valid;
  logic [11:0] walk_read_row;
  logic walk_read_ready;
  logic walk_return_valid;
  logic [63:0] walk_return_data;
  logic readback_valid = 1'b0;
  logic [11:0] readback_row = '0;
  logic readback_done;
  logic [63:0] readback_data;
  logic walk_start = 1'b0;
  logic walk_busy;
  logic walk_done;
  logic [STAT_INDEX_BITS-1:0] stat_index = '0;
  logic [35:0] stat_data;

  logic request_valid [0:8];
  logic request_write [0:8];
  logic [11:0] request_row [0:8];
  logic [63:0] request_data [0:8];
  logic return_valid [0:8];
  logic [63:0] return_data [0:8];

  assign return_valid[8] = 1'b0;
  assign return_data[8] = '0;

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

  for (genvar pair = 0; pair < 8; pair++) begin : bank
    axc_bank_pair #(.PAIR_INDEX(pair)) pair_unit (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .request_in_valid(request_valid[pair]),
      .request_in_write(request_write[pair]),
      .request_in_row(request_row[pair]),
      .request_in_data(request_data[pair]),
      .request_out_valid(request_valid[pair+1]),
      .request_out_write(request_write[pair+1]),
      .request_out_row(request_row[pair+1]),
      .request_out_data(request_data[pair+1]),
      .return_in_valid(return_valid[pair+1]),
      .return_in_data(return_data[pair+1]),
      .return_out_valid(return_valid[pair]),
      .return_out_data(return_data[pair])
    );

    // Two returns on the chain in one station would be ORed together.
    always @(posedge clk) begin
      if (!reset && return_valid[pair+1] && (pair_unit.west_read || pair_unit.east_read))
        fail($sformatf("returns meet at pair %0d", pair));
    end
  end

  axc_cov_engine #(.OLDER_TAPS(OLDER_TAPS)) engine (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .walk_start(walk_start),
    .rows_written(rows_written),
    .walk_read_valid(walk_read_valid),
    .walk_read_row(walk_read_row),
    .walk_read_ready(walk_read_ready),
    .walk_return_valid(walk_return_valid),
    .walk_return_data(walk_return_data),
    .walk_busy(walk_busy),
    .walk_done(walk_done),
    .stat_index(stat_index),
    .stat_data(stat_data)
  );

  // TEST DATA
  logic [47:0] rows [0:ROWS-1];
  logic [35:0] expected [0:PRODUCTS-1];
  int errors = 0;
  int pattern_full = 0;
  int walk_readbacks = 0;
  int seed = 1;
  int reset_after = 0;
  int updates = 1;
  int readback_rows [0:11] = '{0, 4095, 255, 256, 511, 512, 3583, 3584, 1, 4094, 2048, 2047};

  function automatic logic [63:0] capture_word(input logic [47:0] vector);
    for (int pair = 0; pair < 4; pair++)
      capture_word[16*pair +: 16] = {{4{vector[12*pair+11]}}, vector[12*pair +: 12]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("memory_tb: FAIL cycle %0d: %s", cycle, message);
  endtask

  // COVERAGE
  int readbacks_done = 0;
  int order_holds = 0;
  int write_collisions = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (readback_done)
        readbacks_done++;
      if (capture.readback_pending && !capture.readback_in_order)
        order_holds++;
      if (walk_read_valid && capture.capture_write)
        write_collisions++;
    end
  end

  // READBACK GRANT
  // A pending readback must go out as soon as no capture write is due and no
  // outstanding read lies east of its pair, and never otherwise.
  int reads_on_bus = 0;
  int returns_seen = 0;
  int last_walk_pair = 0;
  logic model_pending = 1'b0;
  logic [11:0] model_row;
  logic grant_expected = 1'b0;
  int grants_past_reads = 0;
  int grants_same_pair = 0;

  always @(posedge clk) begin
    int outstanding_now;
    logic allowed;
    logic readback_on_bus;
    if (reset) begin
      reads_on_bus = 0;
      returns_seen = 0;
      model_pending <= 1'b0;
      grant_expected <= 1'b0;
    end else begin
      if (request_valid[0] && !request_write[0])
        reads_on_bus++;
      outstanding_now = reads_on_bus - returns_seen;
      readback_on_bus = request_valid[0] && !request_write[0] && grant_expected;
      if (grant_expected && !(request_valid[0] && !request_write[0] && request_row[0] == model_row))
        fail($sformatf("readback of row %0d was held although the read order allowed it", model_row));
      allowed = model_pending && !(error_valid && capture_busy)
                && (outstanding_now == 0 || int'(model_row[11:9]) >= last_walk_pair);
      if (model_pending && !allowed && capture.readback_issue)
        fail($sformatf("readback of row %0d went out against the read order", model_row));
      if (allowed && outstanding_now > 0)
        grants_past_reads++;
      if (allowed && outstanding_now > 0 && int'(model_row[11:9]) == last_walk_pair)
        grants_same_pair++;
      grant_expected <= allowed;
      if (readback_valid) begin
        model_pending <= 1'b1;
        model_row <= readback_row;
      end else if (allowed) begin
        model_pending <= 1'b0;
      end
      if (walk_read_valid && walk_read_ready)
        last_walk_pair = int'(walk_read_row[11:9]);
      if (return_valid[0])
        returns_seen++;
    end
  end

  // BUS MONITOR
  int writes_seen = 0;
  int first_row_pulses = 0;
  logic captured_last = 1'b0;
  int captured_count = 0;

  always @(posedge clk) begin
    if (reset) begin
      writes_seen = 0;
      first_row_pulses = 0;
      captured_count = 0;
      captured_last <= 1'b0;
    end else begin
      if (captured_last && !(request_valid[0] && request_write[0]))
        fail("captured vector was not written in the next cycle");
      if (request_valid[0] && request_write[0]) begin
        if (request_row[0] != 12'(writes_seen))
          fail($sformatf("write to row %0d, expected row %0d", request_row[0], writes_seen));
        if (request_data[0] != capture_word(rows[writes_seen[11:0]]))
          fail($sformatf("write data of row %0d", writes_seen));
        if (first_row_written != (writes_seen == 0))
          fail("first_row_written is not with the write of row 0");
        writes_seen++;
      end else if (first_row_written) begin
        fail("first_row_written without a write");
      end
      if (first_row_written)
        first_row_pulses++;
      if (walk_read_valid && walk_read_ready && 13'(walk_read_row) >= rows_written)
        fail($sformatf("walk read of row %0d with %0d rows written", walk_read_row, rows_written));
      captured_last <= error_valid && capture_busy;
      if (error_valid && capture_busy)
        captured_count++;
    end
  end

  // VECTOR SOURCE
  // Junk vectors run before and after the capture, as the predictor never stops.
  int vectors_sent = 0;
  logic source_capturing = 1'b0;

  task automatic send_vector(input logic [47:0] vector);
    int gap;
    error_valid <= 1'b1;
    error_data <= vector;
    @(posedge clk);
    error_valid <= 1'b0;
    if (pattern_full)
      gap = 1;
    else
      gap = ($urandom % 16 < 13) ? 2 : 1;
    repeat (gap) @(posedge clk);
  endtask

  // READBACK
  task automatic readback_check(input int row);
    int wait_cycles;
    readback_valid <= 1'b1;
    readback_row <= 12'(row);
    @(posedge clk);
    readback_valid <= 1'b0;
    wait_cycles = 0;
    while (!readback_done && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!readback_done)
      fail($sformatf("readback of row %0d timed out", row));
    else if (readback_data !== capture_word(rows[row]))
      fail($sformatf("readback of row %0d gave %h, expected %h", row, readback_data, capture_word(rows[row])));
    @(posedge clk);
  endtask

  // MAIN SEQUENCE
  longint start_cycle;
  longint first_row_cycle;
  longint done_cycle;
  int done_pulses = 0;

  always @(posedge clk) begin
    if (!reset && first_row_written)
      first_row_cycle <= cycle;
    if (!reset && walk_done) begin
      done_pulses++;
      done_cycle <= cycle;
    end
  end

  initial begin
    string rows_file;
    string expected_file;
    logic [63:0] word;

    if (!$value$plusargs("rows=%s", rows_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("memory_tb: FAIL missing +rows or +expected");
      $finish;
    end
    void'($value$plusargs("full=%d", pattern_full));
    void'($value$plusargs("walk_readbacks=%d", walk_readbacks));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("updates=%d", updates));
    void'($urandom(seed));
    for (int index = 0; index < PRODUCTS; index++)
      expected[index] = 'x;
    rows[ROWS-1] = 'x;
    $readmemh(rows_file, rows);
    $readmemh(expected_file, expected);
    if ($isunknown(rows[ROWS-1]) || $isunknown(expected[PRODUCTS-1])) begin
      $display("memory_tb: FAIL test data incomplete");
      $finish;
    end

    // reset
    repeat (12) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    if ($isunknown({capture_busy, rows_written, first_row_written, walk_read_valid, walk_read_ready,
                    walk_return_valid, readback_done, request_valid[0], request_write[0], return_valid[0],
                    walk_busy, walk_done, stat_data}))
      fail("control output unknown after reset");

    // an update cut by a reset with reads and writes in flight
    if (reset_after > 0) begin
      capture_start <= 1'b1;
      walk_start <= 1'b1;
      @(posedge clk);
      capture_start <= 1'b0;
      walk_start <= 1'b0;
      @(posedge clk);
      for (int row = 0; row < reset_after; row++)
        send_vector(rows[row]);
      if (!walk_busy || !capture_busy || engine.in_flight == '0)
        fail("the update to be cut was not running");
      reset <= 1'b1;
      repeat (16) @(posedge clk);
      reset <= 1'b0;
      @(posedge clk);
      if (capture_busy || rows_written != '0 || walk_busy || walk_read_valid || request_valid[0]
          || return_valid[0] || readback_done)
        fail("not idle after a reset in mid-update");
    end

    // Later updates run on the same rows without a reset between them, so the
    // sums and the history must be cleared by walk_start alone.
    for (int update = 0; update < updates; update++) begin
      writes_seen = 0;
      first_row_pulses = 0;
      captured_count = 0;
      done_pulses = 0;

      // junk before the capture, with one vector in the start cycle
      repeat (5)
        send_vector(48'($urandom) << 16 ^ 48'($urandom));
      error_valid <= 1'b1;
      error_data <= 48'hbad0bad0bad0;
      capture_start <= 1'b1;
      walk_start <= 1'b1;
      @(posedge clk);
      start_cycle = cycle;
      error_valid <= 1'b0;
      capture_start <= 1'b0;
      walk_start <= 1'b0;
      @(posedge clk);

      // capture with the walk running behind
      fork
        begin
          for (int row = 0; row < ROWS; row++)
            send_vector(rows[row]);
          repeat (20)
            send_vector(48'($urandom) << 16 ^ 48'($urandom));
        end
        begin
          // readbacks issued during the walk stress the arbiter order and the return routing
          for (int count = 0; count < walk_readbacks; count++) begin
            int row;
            repeat (100 + $urandom % 300) @(posedge clk);
            row = $urandom % int'(rows_written);
            readback_check(row);
          end
        end
      join

      repeat (200000) begin
        if (done_pulses == 0)
          @(posedge clk);
      end
      @(posedge clk);
      if (done_pulses != 1)
        fail($sformatf("walk_done pulsed %0d times", done_pulses));
      if (walk_busy)
        fail("walk_busy after walk_done");
      if (capture_busy || rows_written != 13'd4096 || writes_seen != ROWS || captured_count != ROWS)
        fail($sformatf("capture ended with busy %0b, rows_written %0d, writes %0d", capture_busy, rows_written, writes_seen));
      if (first_row_pulses != 1)
        fail($sformatf("first_row_written pulsed %0d times", first_row_pulses));
      // readbacks during the walk take bus cycles, so the bound holds without them
      if (walk_readbacks == 0 && done_cycle - first_row_cycle + 1 > ROWS * SLOTS + WALK_OVERHEAD)
        fail($sformatf("walk took %0d cycles from row 0, more than %0d", done_cycle - first_row_cycle + 1,
                       ROWS * SLOTS + WALK_OVERHEAD));

      // statistics
      for (int index = 0; index < PRODUCTS; index++) begin
        stat_index <= STAT_INDEX_BITS'(index);
        @(posedge clk);
        #1;
        if (stat_data !== expected[index])
          fail($sformatf("sum %0d is %h, expected %h", index, stat_data, expected[index]));
      end
      for (int index = PRODUCTS; index < (1 << STAT_INDEX_BITS); index++) begin
        stat_index <= STAT_INDEX_BITS'(index);
        @(posedge clk);
        #1;
        if (stat_data !== '0)
          fail($sformatf("unused index %0d reads %h", index, stat_data));
      end
      @(posedge clk);

      // macro contents
      for (int row = 0; row < ROWS; row++) begin
        case (row[11:9])
          0: word = row[8] ? bank[0].pair_unit.east_sram.macro.memory[row[7:0]] : bank[0].pair_unit.west_sram.macro.memory[row[7:0]];
          1: word = row[8] ? bank[1].pair_unit.east_sram.macro.memory[row[7:0]] : bank[1].pair_unit.west_sram.macro.memory[row[7:0]];
          2: word = row[8] ? bank[2].pair_unit.east_sram.macro.memory[row[7:0]] : bank[2].pair_unit.west_sram.macro.memory[row[7:0]];
          3: word = row[8] ? bank[3].pair_unit.east_sram.macro.memory[row[7:0]] : bank[3].pair_unit.west_sram.macro.memory[row[7:0]];
          4: word = row[8] ? bank[4].pair_unit.east_sram.macro.memory[row[7:0]] : bank[4].pair_unit.west_sram.macro.memory[row[7:0]];
          5: word = row[8] ? bank[5].pair_unit.east_sram.macro.memory[row[7:0]] : bank[5].pair_unit.west_sram.macro.memory[row[7:0]];
          6: word = row[8] ? bank[6].pair_unit.east_sram.macro.memory[row[7:0]] : bank[6].pair_unit.west_sram.macro.memory[row[7:0]];
          default: word = row[8] ? bank[7].pair_unit.east_sram.macro.memory[row[7:0]] : bank[7].pair_unit.west_sram.macro.memory[row[7:0]];
        endcase
        if (word !== capture_word(rows[row]))
          fail($sformatf("macro word of row %0d is %h", row, word));
      end

      // readback after the update, with pair and macro boundaries
      foreach (readback_rows[index])
        readback_check(readback_rows[index]);
      for (int count = 0; count < 24; count++)
        readback_check($urandom % 4096);
    end

    $display("memory_tb: walk %0d cycles from walk_start, %0d from the write of row 0, L=%0d, %0s pattern",
             done_cycle - start_cycle + 1, done_cycle - first_row_cycle + 1, OLDER_TAPS,
             pattern_full ? "full-rate" : "400 MBaud");
    $display("memory_tb: %0d readbacks, %0d cycles held for read order, %0d walk reads behind a capture write",
             readbacks_done, order_holds, write_collisions);
    $display("memory_tb: %0d readbacks granted past outstanding walk reads, %0d of them to the same pair",
             grants_past_reads, grants_same_pair);
    if (errors == 0)
      $display("memory_tb: PASS");
    else
      $display("memory_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // TIMEOUT
  initial begin
    #20_000_000;
    $display("memory_tb: FAIL timeout");
    $finish;
  end

endmodule
