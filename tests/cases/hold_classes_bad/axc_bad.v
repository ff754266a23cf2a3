// A hold buffer that drives nothing, in a block with no macro and no station: every class is unknown.
module axc (clk, data_in, scan_in, data_out);
  input clk;
  input data_in;
  input scan_in;
  output data_out;

  wire delayed;
  wire floating;
  wire q_n;

  BUFx2_ASAP7_75t_L hold1 (.A(data_in), .Y(floating));
  BUFx2_ASAP7_75t_L hold2 (.A(data_in), .Y(delayed));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(delayed), .SE(1'b0), .SI(scan_in), .QN(q_n));
  INVx1_ASAP7_75t_L out_inverter (.A(q_n), .Y(data_out));
endmodule
