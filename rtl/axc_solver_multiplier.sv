// Radix-4 Booth multiplier of a ratio by a 15-bit digit, left in carry-save form modulo 2^64.
module axc_solver_multiplier (
    input  logic signed [33:0] multiplicand,
    input  logic signed [14:0] digit,
    output logic        [63:0] sum,
    output logic        [63:0] carry
);

    // Each row keeps 35 bits with its sign bit inverted, and the sign extensions of all
    // eight rows are added back once as the constant -(2^34 + 2^36 + ... + 2^48).
    localparam logic [63:0] SIGN_CONSTANT = 64'hFFFE_AAAC_0000_0000;

    // BOOTH ROWS
    logic [15:0] padded;
    logic [63:0] rows [9];

    assign padded = {digit[14], digit};

    always_comb begin
        rows[8] = SIGN_CONSTANT;
        for (int index = 0; index < 8; index++) begin
            logic high;
            logic middle;
            logic low;
            logic single;
            logic double;
            logic negative;
            logic [34:0] selected;
            logic [34:0] signed_row;
            high = padded[2 * index + 1];
            middle = padded[2 * index];
            low = (index == 0) ? 1'b0 : padded[2 * index - 1];
            single = middle ^ low;
            double = (high & !middle & !low) | (!high & middle & low);
            negative = high & !(middle & low);
            if (single) begin
                selected = 35'(multiplicand);
            end else if (double) begin
                selected = {multiplicand, 1'b0};
            end else begin
                selected = '0;
            end
            signed_row = negative ? ~selected : selected;
            rows[index] = 64'({!signed_row[34], signed_row[33:0]}) << (2 * index);
            rows[8][2 * index] = negative;
        end
    end

    // CARRY-SAVE TREE
    function automatic logic [127:0] compress(input logic [63:0] first, input logic [63:0] second,
                                               input logic [63:0] third);
        logic [63:0] total;
        logic [63:0] majority;
        total = first ^ second ^ third;
        majority = (first & second) | (first & third) | (second & third);
        return {total, majority[62:0], 1'b0};
    endfunction

    logic [127:0] level_one [3];
    logic [127:0] level_two [2];
    logic [127:0] level_three;
    logic [127:0] level_four;

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            level_one[group] = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        level_two[0] = compress(level_one[0][127:64], level_one[0][63:0], level_one[1][127:64]);
        level_two[1] = compress(level_one[1][63:0], level_one[2][127:64], level_one[2][63:0]);
        level_three = compress(level_two[0][127:64], level_two[0][63:0], level_two[1][127:64]);
        level_four = compress(level_three[127:64], level_three[63:0], level_two[1][63:0]);
    end

    assign sum = level_four[127:64];
    assign carry = level_four[63:0];

endmodule
