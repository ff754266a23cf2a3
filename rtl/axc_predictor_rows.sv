// Booth rows of one product, each with its sign bit inverted.
module axc_predictor_rows (
  input  logic [11:0] multiplicand,
  input  logic [5:0]  one,
  input  logic [5:0]  two,
  input  logic [5:0]  negate,
  output logic [77:0] partial
);

  // Row j is worth 4^j ({~p[12], p[11:0]} - 2^12 + negate[j]); the heap adds
  // the constant and the negate bits.
  for (genvar digit = 0; digit < 6; digit++) begin : digits
    logic [12:0] selected;
    logic [12:0] signed_row;

    assign selected = ({13{one[digit]}} & {multiplicand[11], multiplicand})
                    | ({13{two[digit]}} & {multiplicand, 1'b0});
    assign signed_row = selected ^ {13{negate[digit]}};
    assign partial[13 * digit +: 13] = {~signed_row[12], signed_row[11:0]};
  end

endmodule
