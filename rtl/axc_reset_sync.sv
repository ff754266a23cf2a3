// Reset synchronizer with asynchronous assertion and synchronous release.
module axc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_reset_n
);

  logic first_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      synced_reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      synced_reset_n <= first_stage;
    end
  end

endmodule
