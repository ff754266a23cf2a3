// Clock select between the functional clock and the test clock.
module axc_clock_mux (
  input  logic normal_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  logic normal_select;

  // test_mode is static while the clocks run, so the AND-OR select needs no glitch guard
  INVx1_ASAP7_75t_L select_invert (
    .A(test_mode),
    .Y(normal_select)
  );

  AO22x2_ASAP7_75t_L select (
    .A1(normal_clk),
    .A2(normal_select),
    .B1(test_clk),
    .B2(test_mode),
    .Y (muxed_clk)
  );

endmodule
