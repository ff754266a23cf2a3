// 4:2 compressor row: four words in, a carry-save pair out, modulo 2^WIDTH.
module axc_predictor_csa42 #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,      // enters the second row, for a later word
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;

  // The first row's sum takes the fast input of the second row, so that the
  // pair costs about three XOR delays rather than four.
  axc_predictor_csa #(
    .WIDTH (WIDTH)
  ) first (
    .a     (a),
    .b     (b),
    .c     (c),
    .sum   (first_sum),
    .carry (first_carry)
  );

  axc_predictor_csa #(
    .WIDTH (WIDTH)
  ) second (
    .a     (d),
    .b     (first_carry),
    .c     (first_sum),
    .sum   (sum),
    .carry (carry)
  );

endmodule
