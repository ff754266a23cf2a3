// Unit testbench of the capture arbiter with the eight bank pairs behind it.
module capture_tb;

  localparam int ROWS = 4096;
  localparam int WALK_CREDITS = 4;            // rows the engine reads ahead
  localparam int MIN_OVERLAPPED = 20;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        error_valid = 1'b0;
  logic [47:0] error_data = '0;
  logic        capture_start = 1'b0;
  logic        capture_busy;
  logic [12:0] rows_written;
  logic        first_row_written;
  logic        walk_read_valid = 1'b0;
  logic [11:0] walk_read_row = '0;
  logic        walk_read_ready;
  logic        walk_return_valid;
  logic [63:0] walk_return_data;
  logic        readback_valid = 1'b0;
  logic [11:0] readback_row = '0;
  logic        readback_done;
  logic [63:0] readback_data;
  logic        request_valid [9];
  logic        request_write [9];
  logic [11:0] request_row [9];
  logic [63:0] request_data [9];
  logic        return_valid [9];
  logic [63:0] return_data [9];

  always #5 clk = !clk;

  // DESIGN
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

  assign return_valid[8] = 1'b0;
  assign return_data[8] = 64'd0;

  for (genvar index = 0; index < 8; index++) begin : bank
    axc_bank_pair #(
      .PAIR_INDEX(index)
    ) pair (
      .clk(clk),
      .reset(reset),
      .test_enable(1'b0),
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

  // EXPECTED CONTENTS
  logic [47:0] errors [ROWS];

  function automatic logic [63:0] word_of(input logic [11:0] row);
    logic [63:0] word;
    for (int pair = 0; pair < 4; pair++)
      word[16*pair +: 16] = {{4{errors[row][12*pair+11]}}, errors[row][12*pair +: 12]};
    return word;
  endfunction

  // CHECKS
  // Everything is sampled at the rising edge, before the design's own updates.
  int          failures = 0;
  int          cycle = 0;
  logic [11:0] walk_rows [ROWS];
  int          walk_issued = 0;
  int          walk_returned = 0;
  bit          walk_granted = 1'b0;
  bit          readback_waiting = 1'b0;
  bit          readback_seen = 1'b0;
  logic [11:0] readback_target;
  int          readbacks = 0;
  int          readbacks_done = 0;
  int          overlapped = 0;
  int          most_in_flight = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (error_valid && capture_busy)
        errors[rows_written[11:0]] = error_data;

      // A read on the bus that the walk did not get is the readback.
      if (request_valid[0] && !request_write[0] && !walk_granted) begin
        if (!readback_waiting || readback_seen)
          fail("read request that neither the walk nor a readback explains");
        else if (request_row[0] != readback_target)
          fail($sformatf("readback issued for row %0d, requested %0d", request_row[0], readback_target));
        readback_seen = 1'b1;
        if (walk_issued - walk_returned >= 2)
          overlapped++;
        if (walk_issued - walk_returned > most_in_flight)
          most_in_flight = walk_issued - walk_returned;
      end
      walk_granted = walk_read_valid && walk_read_ready;

      if (walk_read_valid && walk_read_ready) begin
        walk_rows[walk_issued] = walk_read_row;
        walk_issued++;
      end

      if (walk_return_valid) begin
        if (walk_returned >= walk_issued)
          fail("walk return without a walk read");
        else if (walk_return_data !== word_of(walk_rows[walk_returned]))
          fail($sformatf("walk return %0d (row %0d) is %h, expected %h", walk_returned,
                         walk_rows[walk_returned], walk_return_data, word_of(walk_rows[walk_returned])));
        walk_returned++;
      end

      if (readback_done) begin
        if (!readback_seen)
          fail("readback done without a readback on the bus");
        else if (readback_data !== word_of(readback_target))
          fail($sformatf("readback of row %0d is %h, expected %h", readback_target, readback_data,
                         word_of(readback_target)));
        readback_waiting = 1'b0;
        readback_seen = 1'b0;
        readbacks_done++;
      end
    end
  end

  // WALK
  // The walk reads row k once it has been written and keeps at most four reads
  // outstanding. A raised request stays up until it is granted.
  int next_row = 0;
  bit walking = 1'b0;

  always @(negedge clk) begin
    if (walk_granted)
      next_row++;
    if (walking && next_row < ROWS && int'(rows_written) > next_row &&
        walk_issued - walk_returned < WALK_CREDITS && (walk_read_valid || $urandom_range(3) != 0)) begin
      walk_read_valid <= 1'b1;
      walk_read_row <= 12'(next_row);
    end else begin
      walk_read_valid <= 1'b0;
    end
  end

  // READBACKS
  // One at a time, as the register file sends them. Half of them aim at rows
  // the walk has not reached yet, which lie in its own pair or east of it, so
  // the readback can pass the arbiter while walk reads are still returning.
  bit readbacks_on = 1'b0;

  always @(negedge clk) begin
    readback_valid <= 1'b0;
    if (readbacks_on && !readback_waiting && rows_written != 0 && $urandom_range(15) == 0) begin
      if ($urandom_range(1) == 0 && int'(rows_written) > next_row + 1)
        readback_target = 12'(next_row + 1 + $urandom_range(int'(rows_written) - next_row - 2));
      else
        readback_target = 12'($urandom_range(int'(rows_written) - 1));
      readback_valid <= 1'b1;
      readback_row <= readback_target;
      readback_waiting = 1'b1;
      readbacks++;
    end
  end

  // STIMULUS
  initial begin
    int gap;

    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    if (request_valid[0] || walk_return_valid || readback_done || capture_busy)
      fail("outputs active after reset");

    // CAPTURE WITH THE WALK BEHIND IT
    capture_start <= 1'b1;
    @(negedge clk);
    capture_start <= 1'b0;
    walking = 1'b1;
    readbacks_on = 1'b1;

    // A row every one to three cycles
    gap = 0;
    while (capture_busy || rows_written == 0) begin
      error_valid <= 1'b1;
      error_data <= {$urandom, $urandom};
      @(negedge clk);
      error_valid <= 1'b0;
      repeat ((gap % 5 == 0 ? 0 : 1) + $urandom_range(1)) @(negedge clk);
      gap++;
      if (cycle > 40 * ROWS) begin
        $display("FAIL cycle %0d: capture did not end", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (rows_written != 13'(ROWS))
      fail($sformatf("capture ended at %0d rows", rows_written));

    while (next_row < ROWS || walk_returned < walk_issued) begin
      @(negedge clk);
      if (cycle > 60 * ROWS) begin
        $display("FAIL cycle %0d: walk stuck at row %0d, %0d of %0d reads returned", cycle, next_row,
                 walk_returned, walk_issued);
        $display("BENCH FAIL");
        $finish;
      end
    end
    walking = 1'b0;

    // READBACKS WITH THE WALK IDLE
    repeat (400) @(negedge clk);
    readbacks_on = 1'b0;
    repeat (40) @(negedge clk);

    if (readback_waiting)
      fail($sformatf("readback of row %0d never done", readback_target));
    if (walk_issued != ROWS || walk_returned != ROWS)
      fail($sformatf("walk issued %0d and got %0d returns, expected %0d", walk_issued, walk_returned, ROWS));
    if (overlapped < MIN_OVERLAPPED)
      fail($sformatf("only %0d readbacks issued with two or more walk reads in flight", overlapped));
    $display("walk reads %0d, readbacks %0d done %0d, with two or more walk reads in flight %0d, at most %0d",
             walk_returned, readbacks, readbacks_done, overlapped, most_in_flight);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100 * ROWS * 10);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
