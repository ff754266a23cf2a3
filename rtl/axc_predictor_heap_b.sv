// Stage B compression of one pair's prediction sum, three rows to two.
module axc_predictor_heap_b (
  input  logic [65:0] rows,     // three words of 22 bits
  output logic [43:0] sums      // sum word low, carry word high
);

  axc_predictor_csa last (
    .a     (rows[0 +: 22]),
    .b     (rows[22 +: 22]),
    .c     (rows[44 +: 22]),
    .sum   (sums[0 +: 22]),
    .carry (sums[22 +: 22])
  );

endmodule
