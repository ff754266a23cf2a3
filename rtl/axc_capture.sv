// Capture row counter and the arbiter of the macro request bus.
module axc_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        error_valid,
  input  logic [47:0] error_data,
  input  logic        capture_start,
  output logic        capture_busy,
  output logic [12:0] rows_written,
  output logic        first_row_written,
  input  logic        walk_read_valid,
  input  logic [11:0] walk_read_row,
  output logic        walk_read_ready,
  output logic        walk_return_valid,
  output logic [63:0] walk_return_data,
  input  logic        readback_valid,
  input  logic [11:0] readback_row,
  output logic        readback_done,
  output logic [63:0] readback_data,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_row,
  output logic [63:0] request_data,
  input  logic        return_valid,
  input  logic [63:0] return_data
);

  // CAPTURE
  logic capture_write;
  logic [63:0] capture_word;

  assign capture_write = error_valid && capture_busy;

  for (genvar pair = 0; pair < 4; pair++) begin : extend
    assign capture_word[16*pair +: 16] = {{4{error_data[12*pair+11]}}, error_data[12*pair +: 12]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_busy <= 1'b0;
      rows_written <= '0;
    end else if (capture_start) begin
      capture_busy <= 1'b1;
      rows_written <= '0;
    end else if (capture_write) begin
      rows_written <= rows_written + 13'd1;
      if (rows_written == 13'd4095)
        capture_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      first_row_written <= 1'b0;
    else
      first_row_written <= capture_write && rows_written == '0;
  end

  // ARBITER
  // Priority is capture write, then readback, then walk. The walk is held off
  // while a readback waits or is in flight, so the readback return is always
  // the newest outstanding read and the tag is one flag.
  logic readback_pending;
  logic [11:0] readback_pending_row;
  logic readback_in_flight;
  logic readback_issue;
  logic walk_issue;
  logic read_issue;
  logic return_is_readback;

  // READ ORDER
  // Returns travel one pair a cycle, so a read to a pair west of the last one
  // could overtake it on the OR chain, and it waits until every read has
  // returned. Walk reads ascend and never start while a readback is pending or
  // in flight, so only the readback is checked, against the last walk read.
  logic [2:0] outstanding;    // at most four walk reads and one readback
  logic [2:0] last_walk_pair;
  logic readback_in_order;

  assign readback_in_order = outstanding == '0 || readback_pending_row[11:9] >= last_walk_pair;

  // GRANTS
  assign readback_issue = readback_pending && !capture_write && readback_in_order;
  assign walk_read_ready = !capture_write && !readback_pending && !readback_in_flight;
  assign walk_issue = walk_read_valid && walk_read_ready;
  assign read_issue = readback_issue || walk_issue;
  assign return_is_readback = readback_in_flight && outstanding == 3'd1;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= capture_write || read_issue;
  end

  // Row and data hold between requests to keep the bus quiet.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
    end else if (capture_write) begin
      request_write <= 1'b1;
      request_row <= rows_written[11:0];
      request_data <= capture_word;
    end else if (readback_issue) begin
      request_write <= 1'b0;
      request_row <= readback_pending_row;
    end else if (walk_issue) begin
      request_write <= 1'b0;
      request_row <= walk_read_row;
    end
  end

  // OUTSTANDING READS
  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + 3'(read_issue) - 3'(return_valid);
  end

  always_ff @(posedge clk) begin
    if (walk_issue)
      last_walk_pair <= walk_read_row[11:9];
  end

  // READBACK
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending <= 1'b0;
      readback_in_flight <= 1'b0;
    end else begin
      if (readback_valid)
        readback_pending <= 1'b1;
      else if (readback_issue)
        readback_pending <= 1'b0;
      if (readback_issue)
        readback_in_flight <= 1'b1;
      else if (return_valid && return_is_readback)
        readback_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid)
      readback_pending_row <= readback_row;
  end

  always_ff @(posedge clk) begin
    if (reset)
      readback_done <= 1'b0;
    else
      readback_done <= return_valid && return_is_readback;
  end

  always_ff @(posedge clk) begin
    if (return_valid && return_is_readback)
      readback_data <= return_data;
  end

  // WALK RETURN
  assign walk_return_valid = return_valid && !return_is_readback;
  assign walk_return_data = return_data;

endmodule
