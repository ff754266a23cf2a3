`timescale 1ns/1ps
// Kit scan flops and the spare flop with a short clock-to-output delay for the zero-delay netlist.

// The netlist has no delays, so a flop behind a clock gate or the test mode mux sees its clock
// edge some delta cycles after an ungated neighbour has already changed its output. The 10 ps
// keeps every output change behind every clock edge.

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = state;
endmodule

module DFFHQNx1_delayed (output QN, input D, input CLK);
  wire state;
  DFFHQNx1_ASAP7_75t_R flop (.QN(state), .D(D), .CLK(CLK));
  assign #0.01 QN = state;
endmodule
