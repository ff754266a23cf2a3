module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = !A;
endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
