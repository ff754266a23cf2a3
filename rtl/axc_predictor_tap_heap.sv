// First-cycle carry-save tree of one pair's older-tap sum, down to three rows.
module axc_predictor_tap_heap #(
  parameter int OLDER_TAPS = 3
) (
  input  logic [OLDER_TAPS*78-1:0] partial,   // tap t, digit j at [78t + 13j +: 13]
  input  logic [OLDER_TAPS*6-1:0]  negate,    // tap t, digit j at [6t + j]
  output logic [65:0]              rows       // three words of 22 bits, summed modulo 2^22
);

  localparam int WIDTH = 22;

  // Sign correction of the Booth rows, -OLDER_TAPS (2^12 + 2^14 + ... + 2^22)
  // modulo 2^22. It has no bit below 12 and the negate bits none above 10,
  // so it rides in the negate word of the first tap.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-OLDER_TAPS * 22'h155000);

  logic [OLDER_TAPS-1:0][5:0][WIDTH-1:0] booth;         // [tap][digit]
  logic [OLDER_TAPS-1:0][WIDTH-1:0]      negate_word;
  logic [OLDER_TAPS-1:0][WIDTH-1:0]      tap_sum;
  logic [OLDER_TAPS-1:0][WIDTH-1:0]      tap_carry;

  // ONE TAP AT A TIME, SIX ROWS AND THE NEGATE WORD TO TWO
  for (genvar tap = 0; tap < OLDER_TAPS; tap++) begin : taps
    logic [WIDTH-1:0] spread;
    logic [WIDTH-1:0] high_sum;
    logic [WIDTH-1:0] high_carry;
    logic [WIDTH-1:0] low_sum;
    logic [WIDTH-1:0] low_carry;

    for (genvar digit = 0; digit < 6; digit++) begin : digits
      assign booth[tap][digit] = WIDTH'(partial[78*tap + 13*digit +: 13]) << (2 * digit);
      assign spread[2*digit] = negate[6*tap + digit];
      assign spread[2*digit+1] = 1'b0;
    end
    assign spread[WIDTH-1:12] = '0;

    if (tap == 0) begin : corrected
      assign negate_word[tap] = spread | SIGN_CORRECTION;
    end else begin : plain
      assign negate_word[tap] = spread;
    end

    axc_predictor_csa42 low (
      .a     (booth[tap][0]),
      .b     (booth[tap][1]),
      .c     (booth[tap][2]),
      .d     (booth[tap][3]),
      .sum   (low_sum),
      .carry (low_carry)
    );

    axc_predictor_csa high (
      .a     (negate_word[tap]),
      .b     (booth[tap][4]),
      .c     (booth[tap][5]),
      .sum   (high_sum),
      .carry (high_carry)
    );

    axc_predictor_csa42 merge (
      .a     (high_sum),
      .b     (high_carry),
      .c     (low_carry),
      .d     (low_sum),
      .sum   (tap_sum[tap]),
      .carry (tap_carry[tap])
    );
  end

  // ALL TAPS TO THREE ROWS
  if (OLDER_TAPS == 2) begin : two
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    axc_predictor_csa last (
      .a     (tap_carry[0]),
      .b     (tap_carry[1]),
      .c     (tap_sum[0]),
      .sum   (sum),
      .carry (carry)
    );

    assign rows = {tap_sum[1], carry, sum};
  end else if (OLDER_TAPS == 3) begin : three
    logic [1:0][WIDTH-1:0] first_sum;
    logic [1:0][WIDTH-1:0] first_carry;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;

    axc_predictor_csa first_low (
      .a     (tap_sum[0]),
      .b     (tap_carry[0]),
      .c     (tap_sum[1]),
      .sum   (first_sum[0]),
      .carry (first_carry[0])
    );

    axc_predictor_csa first_high (
      .a     (tap_carry[1]),
      .b     (tap_sum[2]),
      .c     (tap_carry[2]),
      .sum   (first_sum[1]),
      .carry (first_carry[1])
    );

    axc_predictor_csa last (
      .a     (first_carry[0]),
      .b     (first_carry[1]),
      .c     (first_sum[0]),
      .sum   (sum),
      .carry (carry)
    );

    assign rows = {first_sum[1], carry, sum};
  end else if (OLDER_TAPS == 4) begin : four
    logic [1:0][WIDTH-1:0] first_sum;
    logic [1:0][WIDTH-1:0] first_carry;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;

    for (genvar half = 0; half < 2; half++) begin : halves
      axc_predictor_csa42 first (
        .a     (tap_sum[2*half]),
        .b     (tap_carry[2*half]),
        .c     (tap_sum[2*half+1]),
        .d     (tap_carry[2*half+1]),
        .sum   (first_sum[half]),
        .carry (first_carry[half])
      );
    end

    axc_predictor_csa last (
      .a     (first_carry[0]),
      .b     (first_carry[1]),
      .c     (first_sum[0]),
      .sum   (sum),
      .carry (carry)
    );

    assign rows = {first_sum[1], carry, sum};
  end else if (OLDER_TAPS == 5) begin : five
    logic [1:0][WIDTH-1:0] first_sum;
    logic [1:0][WIDTH-1:0] first_carry;
    logic [1:0][WIDTH-1:0] second_sum;
    logic [1:0][WIDTH-1:0] second_carry;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;

    for (genvar half = 0; half < 2; half++) begin : halves
      axc_predictor_csa42 first (
        .a     (tap_sum[2*half]),
        .b     (tap_carry[2*half]),
        .c     (tap_sum[2*half+1]),
        .d     (tap_carry[2*half+1]),
        .sum   (first_sum[half]),
        .carry (first_carry[half])
      );
    end

    axc_predictor_csa second_low (
      .a     (first_carry[0]),
      .b     (first_sum[0]),
      .c     (tap_sum[4]),
      .sum   (second_sum[0]),
      .carry (second_carry[0])
    );

    axc_predictor_csa second_high (
      .a     (first_carry[1]),
      .b     (first_sum[1]),
      .c     (tap_carry[4]),
      .sum   (second_sum[1]),
      .carry (second_carry[1])
    );

    axc_predictor_csa last (
      .a     (second_carry[0]),
      .b     (second_carry[1]),
      .c     (second_sum[0]),
      .sum   (sum),
      .carry (carry)
    );

    assign rows = {second_sum[1], carry, sum};
  end

endmodule
