// Carry-save rows of the predictor's compression trees and their plain sums, for the equivalence proofs.
module csa_sum (
  input  logic [21:0] a,
  input  logic [21:0] b,
  input  logic [21:0] c,
  output logic [21:0] total
);

  logic [21:0] sum;
  logic [21:0] carry;

  axc_predictor_csa row (
    .a     (a),
    .b     (b),
    .c     (c),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

endmodule

module csa42_sum (
  input  logic [21:0] a,
  input  logic [21:0] b,
  input  logic [21:0] c,
  input  logic [21:0] d,
  output logic [21:0] total
);

  logic [21:0] sum;
  logic [21:0] carry;

  axc_predictor_csa42 row (
    .a     (a),
    .b     (b),
    .c     (c),
    .d     (d),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

endmodule

module csa_reference (
  input  logic [21:0] a,
  input  logic [21:0] b,
  input  logic [21:0] c,
  output logic [21:0] total
);

  assign total = a + b + c;

endmodule

module csa42_reference (
  input  logic [21:0] a,
  input  logic [21:0] b,
  input  logic [21:0] c,
  input  logic [21:0] d,
  output logic [21:0] total
);

  assign total = a + b + c + d;

endmodule
