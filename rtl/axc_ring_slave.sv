// Ring flit forwarding and the ring side of the register handshake.
module axc_ring_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cross_request,
  output logic        cross_write,
  output logic [10:0] cross_address,
  output logic [15:0] cross_wdata,
  input  logic        cross_acknowledge,
  input  logic        cross_error,
  input  logic [15:0] cross_rdata
);

  // INCOMING FLIT
  logic [1:0]  in_kind;
  logic        in_error;
  logic [1:0]  in_hop;
  logic [10:0] in_address;
  logic [15:0] in_data;
  logic        in_request;
  logic        for_this_slave;
  logic        accept;
  logic        refuse;
  logic        forward;
  logic        held;
  logic        answered;

  assign in_kind = ring_in_data[31:30];
  assign in_error = ring_in_data[29];
  assign in_hop = ring_in_data[28:27];
  assign in_address = ring_in_data[26:16];
  assign in_data = ring_in_data[15:0];
  assign in_request = !in_kind[1];

  assign for_this_slave = ring_in_valid && in_request && in_hop == 2'd0;
  assign accept = for_this_slave && !held && !core_reset;
  assign refuse = for_this_slave && (held || core_reset);
  assign forward = ring_in_valid && !accept;

  logic [31:0] forward_flit;

  always_comb begin
    if (refuse)
      forward_flit = {1'b1, in_kind[0], 1'b1, 2'd0, in_address, 16'd0};
    else if (in_request)
      forward_flit = {in_kind, in_error, in_hop - 2'd1, in_address, in_data};
    else
      forward_flit = {in_kind, in_error, in_hop + 2'd1, in_address, in_data};
  end

  // OWN RESPONSE
  logic        response_error;
  logic [15:0] response_data;
  logic [31:0] own_flit;
  logic        send_own;

  assign own_flit = {1'b1, cross_write, response_error, 2'd0, cross_address, response_data};
  assign send_own = answered && !forward;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= forward || send_own;
      if (forward)
        ring_out_data <= forward_flit;
      else if (send_own)
        ring_out_data <= own_flit;
    end
  end

  // HELD REQUEST
  always_ff @(posedge clk) begin
    if (accept) begin
      cross_write <= in_kind[0];
      cross_address <= in_address;
      cross_wdata <= in_data;
    end
  end

  // HANDSHAKE
  // The request is a level that returns to zero after each answer, and either
  // reset only ever clears the request or the acknowledge, so a reset on one
  // side can neither invent an answer nor repeat a request.
  logic acknowledge_seen;
  logic issued;
  logic raise;
  logic complete;
  logic cut;

  axc_sync acknowledge_sync (
    .clk(clk),
    .async_level(cross_acknowledge),
    .sync_level(acknowledge_seen)
  );

  assign raise = held && !issued && !answered && !acknowledge_seen && !core_reset;
  assign complete = cross_request && acknowledge_seen;
  assign cut = held && !answered && !complete && core_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      issued <= 1'b0;
      answered <= 1'b0;
      cross_request <= 1'b0;
    end else begin
      if (accept) begin
        held <= 1'b1;
        issued <= 1'b0;
      end else if (send_own) begin
        held <= 1'b0;
      end
      if (raise) begin
        issued <= 1'b1;
        cross_request <= 1'b1;
      end else if (complete || cut) begin
        cross_request <= 1'b0;
      end
      if (complete || cut)
        answered <= 1'b1;
      else if (send_own)
        answered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      response_error <= cross_error;
      response_data <= cross_rdata;
    end else if (cut) begin
      response_error <= 1'b1;
      response_data <= 16'd0;
    end
  end

endmodule
