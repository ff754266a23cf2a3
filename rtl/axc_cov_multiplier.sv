// Signed 12 by 12 Booth multiplier that leaves its product in two rows.
module axc_cov_multiplier (
  input  logic signed [11:0] multiplicand,
  input  logic signed [11:0] multiplier,
  output logic [35:0]        sum_row,
  output logic [35:0]        carry_row
);

  // The rows are 36 bits wide, as wide as the sums, so that the two rows
  // and a sum can be added modulo 2^36 without a carry-propagate add here.

  // BOOTH ROWS
  logic [12:0] booth_bits;
  logic [35:0] single;
  logic [35:0] double;
  logic [5:0] negative;
  logic [35:0] rows [0:6];

  assign booth_bits = {multiplier, 1'b0};
  assign single = 36'(multiplicand);
  assign double = single << 1;

  for (genvar digit = 0; digit < 6; digit++) begin : booth
    logic [2:0] triple;
    logic one;
    logic two;
    logic [35:0] magnitude;
    logic [35:0] signed_magnitude;

    assign triple = booth_bits[2*digit +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = triple == 3'b011 || triple == 3'b100;
    assign negative[digit] = triple[2];
    assign magnitude = ({36{one}} & single) | ({36{two}} & double);
    assign signed_magnitude = negative[digit] ? ~magnitude : magnitude;

    // The +1 of the previous row's negation sits in the empty low bits of this row.
    if (digit == 0) begin : first
      assign rows[digit] = signed_magnitude;
    end else begin : later
      assign rows[digit] = (signed_magnitude << (2 * digit)) | (36'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[6] = 36'(negative[5]) << 10;

  // COMPRESSION
  logic [35:0] sum_first;
  logic [35:0] carry_first;
  logic [35:0] sum_second;
  logic [35:0] carry_second;
  logic [35:0] sum_third;
  logic [35:0] carry_third;
  logic [35:0] sum_fourth;
  logic [35:0] carry_fourth;

  assign sum_first = rows[0] ^ rows[1] ^ rows[2];
  assign carry_first = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_second = rows[3] ^ rows[4] ^ rows[5];
  assign carry_second = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

  assign sum_third = sum_first ^ carry_first ^ sum_second;
  assign carry_third = ((sum_first & carry_first) | (sum_first & sum_second) | (carry_first & sum_second)) << 1;

  assign sum_fourth = sum_third ^ carry_third ^ carry_second;
  assign carry_fourth = ((sum_third & carry_third) | (sum_third & carry_second) | (carry_third & carry_second)) << 1;

  assign sum_row = sum_fourth ^ carry_fourth ^ rows[6];
  assign carry_row = ((sum_fourth & carry_fourth) | (sum_fourth & rows[6]) | (carry_fourth & rows[6])) << 1;

endmodule
