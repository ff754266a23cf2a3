// Stage A carry-save tree of one pair's prediction sum, down to three rows.
module axc_predictor_heap_a (
  input  logic [311:0] partial,    // product q, digit j at [78q + 13j +: 13]
  input  logic [11:0]  sample,
  input  logic [21:0]  tap,
  input  logic [12:0]  negate,
  output logic [65:0]  rows        // three words of 22 bits, summed modulo 2^22
);

  localparam int WIDTH = 22;

  // Sign correction of the 24 Booth rows, -4 (2^12 + 2^14 + ... + 2^22)
  // modulo 2^22. It has no bit below 14, so it shares a word with the negate
  // bits, and the rounding constant 512 fills bit 9 under the sample.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = 22'h2ac000;

  logic [5:0][3:0][WIDTH-1:0] booth;          // [digit][product]
  logic [WIDTH-1:0]           sample_word;
  logic [WIDTH-1:0]           negate_word;
  logic [WIDTH-1:0]           early_sum;
  logic [WIDTH-1:0]           early_carry;
  logic [5:0][WIDTH-1:0]      digit_sum;
  logic [5:0][WIDTH-1:0]      digit_carry;
  logic [2:0][WIDTH-1:0]      level_2_sum;
  logic [2:0][WIDTH-1:0]      level_2_carry;
  logic [1:0][WIDTH-1:0]      level_3_sum;
  logic [1:0][WIDTH-1:0]      level_3_carry;
  logic [WIDTH-1:0]           level_4_sum;
  logic [WIDTH-1:0]           level_4_carry;

  // EARLY WORDS
  // The sample, tap and negate words come straight from registers, so they
  // are compressed while the Booth rows are still being selected.
  assign sample_word = {sample, 10'h200};
  assign negate_word = SIGN_CORRECTION | WIDTH'(negate);

  axc_predictor_csa early (
    .a     (sample_word),
    .b     (negate_word),
    .c     (tap),
    .sum   (early_sum),
    .carry (early_carry)
  );

  // LEVEL 1, ONE DIGIT OF ALL FOUR PRODUCTS
  for (genvar digit = 0; digit < 6; digit++) begin : digits
    for (genvar product = 0; product < 4; product++) begin : products
      assign booth[digit][product] = WIDTH'(partial[78*product + 13*digit +: 13]) << (2 * digit);
    end

    axc_predictor_csa42 level_1 (
      .a     (booth[digit][0]),
      .b     (booth[digit][1]),
      .c     (booth[digit][2]),
      .d     (booth[digit][3]),
      .sum   (digit_sum[digit]),
      .carry (digit_carry[digit])
    );
  end

  // LEVEL 2, DIGIT PAIRS
  for (genvar group = 0; group < 3; group++) begin : groups
    axc_predictor_csa42 level_2 (
      .a     (digit_sum[2*group]),
      .b     (digit_carry[2*group]),
      .c     (digit_sum[2*group+1]),
      .d     (digit_carry[2*group+1]),
      .sum   (level_2_sum[group]),
      .carry (level_2_carry[group])
    );
  end

  // LEVEL 3
  // The early words join the high digits here, ahead of the late rows.
  axc_predictor_csa42 level_3_low (
    .a     (level_2_sum[0]),
    .b     (level_2_carry[0]),
    .c     (level_2_sum[1]),
    .d     (level_2_carry[1]),
    .sum   (level_3_sum[0]),
    .carry (level_3_carry[0])
  );

  axc_predictor_csa42 level_3_high (
    .a     (early_sum),
    .b     (early_carry),
    .c     (level_2_sum[2]),
    .d     (level_2_carry[2]),
    .sum   (level_3_sum[1]),
    .carry (level_3_carry[1])
  );

  // LEVEL 4
  axc_predictor_csa level_4 (
    .a     (level_3_carry[1]),
    .b     (level_3_carry[0]),
    .c     (level_3_sum[1]),
    .sum   (level_4_sum),
    .carry (level_4_carry)
  );

  assign rows = {level_3_sum[0], level_4_carry, level_4_sum};

endmodule
