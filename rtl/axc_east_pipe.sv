// Two stations and the east output register of the demapper outputs.
module axc_east_pipe (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [47:0] in_soft,
  input  logic [15:0] in_decision,
  output logic        dm_valid,
  output logic        dm_frame,
  output logic [47:0] dm_soft,
  output logic [15:0] dm_decision
);

  logic [2:0]       valid;
  logic [2:0]       frame;
  logic [2:0][47:0] soft_value;
  logic [2:0][15:0] decision;

  // Stage 0 and 1 are the stations, stage 2 the output register.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 3; stage++) begin
        valid[stage] <= 1'b0;
        frame[stage] <= 1'b0;
        soft_value[stage] <= '0;
        decision[stage] <= '0;
      end
    end else begin
      valid[0] <= in_valid;
      if (in_valid) begin
        frame[0] <= in_frame;
        soft_value[0] <= in_soft;
        decision[0] <= in_decision;
      end
      for (int stage = 1; stage < 3; stage++) begin
        valid[stage] <= valid[stage-1];
        if (valid[stage-1]) begin
          frame[stage] <= frame[stage-1];
          soft_value[stage] <= soft_value[stage-1];
          decision[stage] <= decision[stage-1];
        end
      end
    end
  end

  assign dm_valid = valid[2];
  assign dm_frame = frame[2];
  assign dm_soft = soft_value[2];
  assign dm_decision = decision[2];

endmodule
