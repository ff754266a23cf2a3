// Two-stage synchronizer for level signals.
module axc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_level,
  output logic [WIDTH-1:0] sync_level
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_level;
    sync_level <= first_stage;
  end

endmodule
