// Free carry-save words that stand in for the stage B tree or the older-tap register, as read or summed.
module free_sums_plain (
  input  logic [65:0] rows,     // tree input, left unread
  input  logic [43:0] words,    // left unconnected, so it becomes a free input
  output logic [43:0] sums
);

  assign sums = words;

endmodule

module free_sums_added (
  input  logic [65:0] rows,
  input  logic [43:0] words,
  output logic [43:0] sums
);

  assign sums = {22'd0, words[0 +: 22] + words[22 +: 22]};

endmodule

// The ports carry the names of the $dff cell that these modules replace.
module free_rows_plain (
  input  logic        CLK,
  input  logic [65:0] D,
  input  logic [65:0] words,
  output logic [65:0] Q
);

  assign Q = words;

endmodule

module free_rows_added (
  input  logic        CLK,
  input  logic [65:0] D,
  input  logic [65:0] words,
  output logic [65:0] Q
);

  assign Q = {44'd0, words[0 +: 22] + words[22 +: 22] + words[44 +: 22]};

endmodule
