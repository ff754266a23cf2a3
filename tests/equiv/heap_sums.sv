// Sums of the predictor's compression trees, for the equivalence proofs.
module heap_a_sum (
  input  logic [311:0] partial,
  input  logic [11:0]  sample,
  input  logic [21:0]  tap,
  input  logic [12:0]  negate,
  output logic [21:0]  total
);

  logic [65:0] rows;

  axc_predictor_heap_a heap_a (
    .partial (partial),
    .sample  (sample),
    .tap     (tap),
    .negate  (negate),
    .rows    (rows)
  );

  assign total = rows[0 +: 22] + rows[22 +: 22] + rows[44 +: 22];

endmodule

module heap_b_sum (
  input  logic [65:0] rows,
  output logic [21:0] total
);

  logic [43:0] sums;

  axc_predictor_heap_b heap_b (
    .rows (rows),
    .sums (sums)
  );

  assign total = sums[0 +: 22] + sums[22 +: 22];

endmodule

module tap_heap_sum #(
  parameter int OLDER_TAPS = 3
) (
  input  logic [OLDER_TAPS*78-1:0] partial,
  input  logic [OLDER_TAPS*6-1:0]  negate,
  output logic [21:0]              total
);

  logic [65:0] rows;

  axc_predictor_tap_heap #(
    .OLDER_TAPS (OLDER_TAPS)
  ) tap_heap (
    .partial (partial),
    .negate  (negate),
    .rows    (rows)
  );

  assign total = rows[0 +: 22] + rows[22 +: 22] + rows[44 +: 22];

endmodule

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
