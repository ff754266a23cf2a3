// One pair of capture macros with its request and return stations.
module axc_bank_pair #(
  parameter int PAIR_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        request_in_valid,
  input  logic        request_in_write,
  input  logic [11:0] request_in_row,
  input  logic [63:0] request_in_data,
  output logic        request_out_valid,
  output logic        request_out_write,
  output logic [11:0] request_out_row,
  output logic [63:0] request_out_data,
  input  logic        return_in_valid,
  input  logic [63:0] return_in_data,
  output logic        return_out_valid,
  output logic [63:0] return_out_data
);

  // REQUEST STATION
  always_ff @(posedge clk) begin
    if (reset)
      request_out_valid <= 1'b0;
    else
      request_out_valid <= request_in_valid;
  end

  // The arbiter holds row and data between requests, so the station loads them every cycle.
  always_ff @(posedge clk) begin
    request_out_write <= request_in_write;
    request_out_row <= request_in_row;
    request_out_data <= request_in_data;
  end

  // DECODE
  logic own_pair;
  logic west_enable;
  logic east_enable;

  assign own_pair = request_out_valid && request_out_row[11:9] == 3'(PAIR_INDEX);
  assign west_enable = own_pair && !request_out_row[8];
  assign east_enable = own_pair && request_out_row[8];

  // MACROS
  logic [63:0] west_data;
  logic [63:0] east_data;

  axc_sram west_sram (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(west_enable),
    .write_enable(request_out_write),
    .address(request_out_row[7:0]),
    .write_data(request_out_data),
    .read_data(west_data)
  );

  axc_sram east_sram (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(east_enable),
    .write_enable(request_out_write),
    .address(request_out_row[7:0]),
    .write_data(request_out_data),
    .read_data(east_data)
  );

  // READ FLAGS
  logic west_read;
  logic east_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      west_read <= 1'b0;
      east_read <= 1'b0;
    end else begin
      west_read <= west_enable && !request_out_write;
      east_read <= east_enable && !request_out_write;
    end
  end

  // RETURN STATION
  logic [63:0] own_data;

  assign own_data = ({64{west_read}} & west_data) | ({64{east_read}} & east_data);

  always_ff @(posedge clk) begin
    if (reset)
      return_out_valid <= 1'b0;
    else
      return_out_valid <= return_in_valid || west_read || east_read;
  end

  // The data needs no reset because the read flags mask it and reset outlasts the chain.
  always_ff @(posedge clk) begin
    return_out_data <= return_in_data | own_data;
  end

endmodule
