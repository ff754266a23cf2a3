// Radix-4 restoring divider of a sum by a pivot, rounding to nearest.
module axc_solver_divider (
    input  logic               clk,
    input  logic               reset,
    input  logic               start,
    input  logic signed [27:0] numerator,
    input  logic        [27:0] divisor,
    output logic               done,
    output logic               overflow,
    output logic signed [33:0] quotient
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] CHECK = 3'd1;
    localparam logic [2:0] ITERATE = 3'd2;
    localparam logic [2:0] ROUND = 3'd3;
    localparam logic [2:0] SIGN = 3'd4;

    logic [2:0]  state;
    logic [4:0]  step;
    logic        negative;
    logic [27:0] magnitude;
    logic [29:0] single;         // pivot
    logic [29:0] triple;         // three pivots
    logic [26:0] partial;
    logic [33:0] dividend;
    logic [33:0] truncated;
    logic [33:0] rounded;

    // MAGNITUDE
    logic [27:0] absolute;

    axc_solver_adder #(.WIDTH(28)) absolute_adder (
        .first(numerator ^ {28{numerator[27]}}),
        .second(28'd0),
        .carry_in(numerator[27]),
        .sum(absolute),
        .carry_out()
    );

    // RANGE CHECK AND THREE PIVOTS
    logic        too_large;
    logic [29:0] tripled;

    axc_solver_adder #(.WIDTH(28)) check_adder (
        .first({9'd0, magnitude[27:9]}),
        .second(~single[27:0]),
        .carry_in(1'b1),
        .sum(),
        .carry_out(too_large)
    );

    axc_solver_adder #(.WIDTH(30)) triple_adder (
        .first(single),
        .second({single[28:0], 1'b0}),
        .carry_in(1'b0),
        .sum(tripled),
        .carry_out()
    );

    // TWO QUOTIENT BITS
    // The trial 4P + 2a + b is compared with one, two and three pivots at once.
    logic [29:0] trial;
    logic [29:0] less_one;
    logic [29:0] less_two;
    logic [29:0] less_three;
    logic        fits_one;
    logic        fits_two;
    logic        fits_three;
    logic        high_bit;
    logic        low_bit;
    logic [26:0] next_partial;

    assign trial = {1'b0, partial, dividend[33:32]};

    axc_solver_adder #(.WIDTH(30)) one_adder (
        .first(trial),
        .second(~single),
        .carry_in(1'b1),
        .sum(less_one),
        .carry_out(fits_one)
    );

    axc_solver_adder #(.WIDTH(30)) two_adder (
        .first(trial),
        .second(~{single[28:0], 1'b0}),
        .carry_in(1'b1),
        .sum(less_two),
        .carry_out(fits_two)
    );

    axc_solver_adder #(.WIDTH(30)) three_adder (
        .first(trial),
        .second(~triple),
        .carry_in(1'b1),
        .sum(less_three),
        .carry_out(fits_three)
    );

    always_comb begin
        high_bit = fits_two;
        low_bit = fits_two ? fits_three : fits_one;
        case ({high_bit, low_bit})
            2'b11: next_partial = less_three[26:0];
            2'b10: next_partial = less_two[26:0];
            2'b01: next_partial = less_one[26:0];
            default: next_partial = trial[26:0];
        endcase
    end

    // ROUNDING
    logic [33:0] incremented;
    logic        incremented_carry;
    logic [33:0] signed_quotient;

    axc_solver_adder #(.WIDTH(34)) round_adder (
        .first(truncated),
        .second(34'd0),
        .carry_in(1'b1),
        .sum(incremented),
        .carry_out(incremented_carry)
    );

    axc_solver_adder #(.WIDTH(34)) sign_adder (
        .first(rounded ^ {34{negative}}),
        .second(34'd0),
        .carry_in(negative),
        .sum(signed_quotient),
        .carry_out()
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            step <= '0;
            negative <= 1'b0;
            magnitude <= '0;
            single <= '0;
            triple <= '0;
            partial <= '0;
            dividend <= '0;
            truncated <= '0;
            rounded <= '0;
            done <= 1'b0;
            overflow <= 1'b0;
            quotient <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        negative <= numerator[27];
                        magnitude <= absolute;
                        single <= {2'b00, divisor};
                        overflow <= 1'b0;
                        state <= CHECK;
                    end
                end

                // A quotient of 2^34 or more cannot be formed in 34 steps and is out of range anyway.
                CHECK: begin
                    partial <= {8'd0, magnitude[27:9]};
                    dividend <= {magnitude[8:0], 25'd0};
                    triple <= tripled;
                    step <= '0;
                    if (too_large) begin
                        overflow <= 1'b1;
                        done <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= ITERATE;
                    end
                end

                ITERATE: begin
                    partial <= next_partial;
                    dividend <= {dividend[31:0], 2'b00};
                    truncated <= {truncated[31:0], high_bit, low_bit};
                    step <= step + 5'd1;
                    if (step == 5'd16) begin
                        state <= ROUND;
                    end
                end

                ROUND: begin
                    rounded <= {incremented_carry, incremented[33:1]};
                    state <= SIGN;
                end

                SIGN: begin
                    overflow <= rounded[33];
                    quotient <= signed_quotient;
                    done <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
