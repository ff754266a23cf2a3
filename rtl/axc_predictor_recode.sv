// Radix-4 Booth digits of a coefficient, negated, for the select gates.
module axc_predictor_recode (
  input  logic [11:0] coefficient,
  input  logic        enable,
  output logic [5:0]  one,
  output logic [5:0]  two,
  output logic [5:0]  negate
);

  logic [12:0] extended;

  assign extended = {coefficient, 1'b0};

  // Digit j is -2 c[2j+1] + c[2j] + c[2j-1]. The row takes minus that digit,
  // so negate is set for a positive digit and left clear for zero.
  for (genvar digit = 0; digit < 6; digit++) begin : digits
    logic high;
    logic middle;
    logic low;

    assign high = extended[2 * digit + 2];
    assign middle = extended[2 * digit + 1];
    assign low = extended[2 * digit];

    assign one[digit] = enable & (middle ^ low);
    assign two[digit] = enable & ((high & ~middle & ~low) | (~high & middle & low));
    assign negate[digit] = enable & ~high & (middle | low);
  end

endmodule
