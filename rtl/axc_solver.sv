// Fixed-point LDL^T solver that turns the covariance sums into coefficient words.
module axc_solver #(
    parameter int OLDER_TAPS = 3,
    parameter int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        start,
    output logic [STAT_INDEX_BITS-1:0] stat_index,
    input  logic [35:0] stat_data,
    output logic        busy,
    output logic        finished,
    output logic        aborted,
    output logic        word_valid,
    output logic [5:0]  word_index,
    output logic [11:0] word_data
);

    localparam int TAPS = OLDER_TAPS;
    localparam int STAT_COUNT = 14 + 16 * TAPS;
    localparam int WORD_COUNT = 16 + 4 * TAPS;
    localparam int SIZE_MAX = (TAPS > 4) ? TAPS : 4;
    localparam int LOWER_COUNT = (TAPS * (TAPS - 1) / 2 > 6) ? TAPS * (TAPS - 1) / 2 : 6;
    localparam int PIVOT_BASE = LOWER_COUNT;
    localparam int VECTOR_BASE = LOWER_COUNT + SIZE_MAX;
    localparam int ENTRIES = LOWER_COUNT + 2 * SIZE_MAX;
    localparam int DELTA = 256;

    // States
    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] RESOLVE = 4'd4;
    localparam logic [3:0] SCAN = 4'd1;
    localparam logic [3:0] SCAN_WAIT = 4'd2;
    localparam logic [3:0] SHIFT = 4'd3;
    localparam logic [3:0] DIVIDE_READ = 4'd5;
    localparam logic [3:0] DIVIDE_LOAD = 4'd6;
    localparam logic [3:0] DIVIDE_WAIT = 4'd7;
    localparam logic [3:0] ISSUE = 4'd8;
    localparam logic [3:0] DRAIN = 4'd9;
    localparam logic [3:0] WRITE = 4'd10;
    localparam logic [3:0] WORD = 4'd11;
    localparam logic [3:0] NEXT = 4'd12;
    localparam logic [3:0] FINISH = 4'd13;
    localparam logic [3:0] STREAM = 4'd14;
    localparam logic [3:0] CLOSE = 4'd15;

    // Operation kinds
    localparam logic [1:0] FACTOR = 2'd0;
    localparam logic [1:0] RIGHT_SIDE = 2'd1;
    localparam logic [1:0] FORWARD = 2'd2;
    localparam logic [1:0] BACK = 2'd3;

    // Operand sources
    localparam logic [1:0] FROM_REGISTER = 2'd0;
    localparam logic [1:0] FROM_WORD = 2'd1;
    localparam logic [1:0] FROM_STAT = 2'd2;
    localparam logic [1:0] FROM_QUOTIENT = 2'd3;
    localparam logic [1:0] FROM_CONSTANT = 2'd3;

    // CLOCK GATE
    // The gate enable is a single flop on the free clock, so it is computed a cycle ahead and
    // a solve begins one cycle after start. Reset opens the gate from its second cycle, and the
    // synchronizer never gives a shorter reset.
    logic [3:0] state;
    logic       start_pending;
    logic       clock_enable;
    logic       gated_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= start && !busy;
        end
    end

    always_ff @(posedge clk) begin
        clock_enable <= reset || start || start_pending || (busy && state != CLOSE);
    end

    axc_clock_gate clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(test_enable),
        .gated_clk(gated_clk)
    );

    // SEQUENCER STATE
    logic [1:0] kind;
    logic       matrix;          // 4x4 factor and rows of B, else the taps of one pair
    logic [1:0] pair;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] term;
    logic       pass;
    logic [2:0] drain_count;
    logic [6:0] scan_count;
    logic [2:0] scan_pipe;
    logic [5:0] stream_count;
    logic [34:0] merged;
    logic [3:0] shift;
    logic       abort_flag;

    // STORAGE
    logic [ENTRIES-1:0][33:0]    registers;
    logic [WORD_COUNT-1:0][11:0] words;

    // OPERATION DECODE
    function automatic logic [4:0] lower_address(input logic [2:0] i, input logic [2:0] j);
        logic [4:0] base;
        case (i)
            3'd2: base = 5'd1;
            3'd3: base = 5'd3;
            3'd4: base = 5'd6;
            default: base = 5'd0;
        endcase
        return base + 5'(j);
    endfunction

    function automatic logic [6:0] covariance_index(input logic [1:0] p, input logic [1:0] q);
        logic [6:0] base;
        case (p)
            2'd1: base = 7'd4;
            2'd2: base = 7'd7;
            2'd3: base = 7'd9;
            default: base = 7'd0;
        endcase
        return base + 7'(q) - 7'(p);
    endfunction

    // Index of r_p(m) for m = 0..L+1.
    function automatic logic [6:0] own_lag_index(input logic [1:0] p, input logic [2:0] m);
        if (m == 3'd0) begin
            return covariance_index(p, p);
        end else if (int'(m) == TAPS + 1) begin
            return 7'(10 + 16 * TAPS) + 7'(p);
        end else begin
            return 7'd10 + 7'(16 * (int'(m) - 1)) + 7'(5 * int'(p));
        end
    endfunction

    logic [2:0] size;
    logic [2:0] term_count;
    logic       pivot_step;
    logic [2:0] back_row;

    assign size = matrix ? 3'd4 : 3'(TAPS);
    assign pivot_step = (column == row);
    assign back_row = row + term;

    always_comb begin
        case (kind)
            FACTOR: term_count = column;
            RIGHT_SIDE: term_count = 3'd4;
            FORWARD: term_count = row;
            default: term_count = size - 3'd1 - row;
        endcase
    end

    logic [1:0] next_ratio_source;
    logic [4:0] next_ratio_address;
    logic [1:0] next_other_source;
    logic [4:0] next_other_address;
    logic [5:0] next_word_address;
    logic [6:0] next_stat_index;
    logic       next_delta;
    logic       next_short_shift;
    logic [2:0] term_less;

    assign term_less = term - 3'd1;

    always_comb begin
        next_ratio_source = FROM_REGISTER;
        next_ratio_address = '0;
        next_other_source = FROM_REGISTER;
        next_other_address = 5'(VECTOR_BASE) + 5'(term_less);
        next_word_address = '0;
        next_stat_index = '0;
        next_delta = 1'b0;
        next_short_shift = (kind == RIGHT_SIDE);
        if (term == 3'd0) begin
            next_other_source = FROM_CONSTANT;
            case (kind)
                FACTOR: begin
                    next_ratio_source = FROM_STAT;
                    next_stat_index = matrix ? covariance_index(column[1:0], row[1:0]) : own_lag_index(pair, row - column);
                    next_delta = pivot_step;
                end
                RIGHT_SIDE: begin
                    next_ratio_source = FROM_STAT;
                    next_stat_index = own_lag_index(pair, row + 3'd2);
                end
                FORWARD: begin
                    next_ratio_source = matrix ? FROM_STAT : FROM_REGISTER;
                    next_ratio_address = 5'(VECTOR_BASE) + 5'(row);
                    next_stat_index = 7'd10 + {3'd0, pair, 2'b00} + 7'(row);
                end
                default: begin
                    next_ratio_source = FROM_QUOTIENT;
                end
            endcase
        end else begin
            case (kind)
                FACTOR: begin
                    next_ratio_address = lower_address(pivot_step ? row : column, term_less);
                end
                RIGHT_SIDE: begin
                    next_ratio_source = FROM_WORD;
                    next_word_address = {2'b00, pair, term_less[1:0]};
                    next_other_source = FROM_STAT;
                    next_stat_index = 7'd10 + {row, 4'd0} + {3'd0, term_less[1:0], 2'b00} + 7'(pair);
                end
                FORWARD: begin
                    next_ratio_address = lower_address(row, term_less);
                end
                default: begin
                    next_ratio_address = lower_address(back_row, row);
                    next_other_address = 5'(VECTOR_BASE) + 5'(back_row);
                end
            endcase
        end
    end

    // ISSUE STAGE
    logic       issue_valid;
    logic       issue_first;
    logic       issue_pass;
    logic [1:0] issue_ratio_source;
    logic [4:0] ratio_address;
    logic [1:0] issue_other_source;
    logic [4:0] other_address;
    logic [5:0] word_address;
    logic       issue_delta;
    logic       issue_short_shift;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_pass <= 1'b0;
            issue_ratio_source <= '0;
            ratio_address <= '0;
            issue_other_source <= '0;
            other_address <= '0;
            word_address <= '0;
            issue_delta <= 1'b0;
            issue_short_shift <= 1'b0;
            stat_index <= '0;
        end else begin
            issue_valid <= (state == ISSUE);
            if (state == SCAN) begin
                stat_index <= STAT_INDEX_BITS'(scan_count);
            end
            if (state == ISSUE) begin
                issue_first <= (term == 3'd0) && (pass == (kind != RIGHT_SIDE));
                issue_pass <= pass;
                issue_ratio_source <= next_ratio_source;
                ratio_address <= next_ratio_address;
                issue_other_source <= next_other_source;
                other_address <= next_other_address;
                word_address <= next_word_address;
                issue_delta <= next_delta;
                issue_short_shift <= next_short_shift;
                stat_index <= STAT_INDEX_BITS'(next_stat_index);
            end
            if (state == DIVIDE_READ) begin
                ratio_address <= 5'(VECTOR_BASE) + 5'((kind == BACK) ? row : column);
                other_address <= 5'(PIVOT_BASE) + 5'((kind == BACK) ? row : column);
            end
        end
    end

    // READ STAGE
    logic signed [33:0] ratio_read;
    logic signed [33:0] other_read;
    logic signed [11:0] word_read;

    assign ratio_read = registers[ratio_address];
    assign other_read = registers[other_address];
    assign word_read = words[(state == STREAM) ? stream_count : word_address];

    logic               read_valid;
    logic               read_first;
    logic               read_pass;
    logic [1:0]         read_ratio_source;
    logic [1:0]         read_other_source;
    logic               read_delta;
    logic               read_short_shift;
    logic signed [33:0] read_ratio;
    logic signed [27:0] read_other;
    logic signed [11:0] read_word;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_pass <= 1'b0;
            read_ratio_source <= '0;
            read_other_source <= '0;
            read_delta <= 1'b0;
            read_short_shift <= 1'b0;
            read_ratio <= '0;
            read_other <= '0;
            read_word <= '0;
        end else begin
            read_valid <= issue_valid;
            read_first <= issue_first;
            read_pass <= issue_pass;
            read_ratio_source <= issue_ratio_source;
            read_other_source <= issue_other_source;
            read_delta <= issue_delta;
            read_short_shift <= issue_short_shift;
            read_ratio <= ratio_read;
            read_other <= other_read[27:0];
            read_word <= word_read;
        end
    end

    // FETCH STAGE
    // The statistic arrives two cycles after stat_index, so the read stage waits here for it.
    logic               fetch_valid;
    logic               fetch_first;
    logic               fetch_pass;
    logic [1:0]         fetch_ratio_source;
    logic [1:0]         fetch_other_source;
    logic               fetch_delta;
    logic               fetch_short_shift;
    logic signed [33:0] fetch_ratio;
    logic signed [27:0] fetch_other;
    logic signed [11:0] fetch_word;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
            fetch_first <= 1'b0;
            fetch_pass <= 1'b0;
            fetch_ratio_source <= '0;
            fetch_other_source <= '0;
            fetch_delta <= 1'b0;
            fetch_short_shift <= 1'b0;
            fetch_ratio <= '0;
            fetch_other <= '0;
            fetch_word <= '0;
        end else begin
            fetch_valid <= read_valid;
            fetch_first <= read_first;
            fetch_pass <= read_pass;
            fetch_ratio_source <= read_ratio_source;
            fetch_other_source <= read_other_source;
            fetch_delta <= read_delta;
            fetch_short_shift <= read_short_shift;
            fetch_ratio <= read_ratio;
            fetch_other <= read_other;
            fetch_word <= read_word;
        end
    end

    // OPERAND STAGE
    logic signed [35:0] shifted_stat;
    logic signed [24:0] normal_stat;
    logic signed [33:0] loaded_stat;
    logic signed [33:0] quotient;
    logic signed [33:0] ratio_operand;
    logic signed [27:0] other_operand;
    logic signed [14:0] digit;

    // Normalized statistics fit 25 bits because the shift was chosen from their OR.
    assign shifted_stat = $signed(stat_data) >>> shift;
    assign normal_stat = shifted_stat[24:0];
    axc_solver_adder #(.WIDTH(34)) delta_adder (
        .first(34'(normal_stat)),
        .second(fetch_delta ? 34'(DELTA) : 34'd0),
        .carry_in(1'b0),
        .sum(loaded_stat),
        .carry_out()
    );

    always_comb begin
        case (fetch_ratio_source)
            FROM_WORD: ratio_operand = 34'(fetch_word);
            FROM_STAT: ratio_operand = loaded_stat;
            FROM_QUOTIENT: ratio_operand = quotient;
            default: ratio_operand = fetch_ratio;
        endcase
        case (fetch_other_source)
            FROM_STAT: other_operand = 28'(normal_stat);
            FROM_CONSTANT: other_operand = fetch_short_shift ? -28'sd1024 : -28'sd16777216;
            default: other_operand = fetch_other;
        endcase
        digit = fetch_pass ? 15'($signed(other_operand[27:14])) : {1'b0, other_operand[13:0]};
    end

    logic               operand_valid;
    logic               operand_first;
    logic               operand_pass;
    logic signed [33:0] operand_ratio;
    logic signed [14:0] operand_digit;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_pass <= 1'b0;
            operand_ratio <= '0;
            operand_digit <= '0;
        end else begin
            operand_valid <= fetch_valid;
            operand_first <= fetch_first;
            operand_pass <= fetch_pass;
            operand_ratio <= ratio_operand;
            operand_digit <= digit;
        end
    end

    // MULTIPLY STAGE
    logic        [63:0] partial_sum;
    logic        [63:0] partial_carry;

    axc_solver_multiplier multiplier (
        .multiplicand(operand_ratio),
        .digit(operand_digit),
        .sum(partial_sum),
        .carry(partial_carry)
    );

    logic               multiply_valid;
    logic               multiply_first;
    logic               multiply_pass;
    logic        [63:0] multiply_sum;
    logic        [63:0] multiply_carry;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_pass <= 1'b0;
            multiply_sum <= '0;
            multiply_carry <= '0;
        end else begin
            multiply_valid <= operand_valid;
            multiply_first <= operand_first;
            multiply_pass <= operand_pass;
            multiply_sum <= partial_sum;
            multiply_carry <= partial_carry;
        end
    end

    // ACCUMULATE STAGE
    // The accumulator stays in carry-save form and subtracts each product as two inverted
    // rows plus two, injected into the free low carry bits. It starts at half an output LSB,
    // so the final rounding is a plain shift.
    logic [63:0] accumulator_sum;
    logic [63:0] accumulator_carry;
    logic [63:0] start_sum;
    logic [63:0] start_carry;
    logic [63:0] shifted_sum;
    logic [63:0] shifted_carry;
    logic [63:0] first_total;
    logic [63:0] first_majority;
    logic [63:0] second_total;
    logic [63:0] second_majority;

    always_comb begin
        start_sum = multiply_first ? ((kind == RIGHT_SIDE) ? 64'd512 : 64'd8388608) : accumulator_sum;
        start_carry = multiply_first ? 64'd0 : accumulator_carry;
        shifted_sum = multiply_pass ? (multiply_sum << 14) : multiply_sum;
        shifted_carry = multiply_pass ? (multiply_carry << 14) : multiply_carry;
        first_total = start_sum ^ start_carry ^ ~shifted_sum;
        first_majority = (start_sum & start_carry) | (start_sum & ~shifted_sum) | (start_carry & ~shifted_sum);
        second_total = first_total ^ {first_majority[62:0], 1'b1} ^ ~shifted_carry;
        second_majority = (first_total & {first_majority[62:0], 1'b1}) | (first_total & ~shifted_carry)
            | ({first_majority[62:0], 1'b1} & ~shifted_carry);
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            accumulator_sum <= '0;
            accumulator_carry <= '0;
        end else if (multiply_valid) begin
            accumulator_sum <= second_total;
            accumulator_carry <= {second_majority[62:0], 1'b1};
        end
    end

    // RESOLVE STAGE
    logic        [63:0] resolved;
    logic signed [63:0] total;

    axc_solver_adder #(.WIDTH(64)) resolve_adder (
        .first(accumulator_sum),
        .second(accumulator_carry),
        .carry_in(1'b0),
        .sum(resolved),
        .carry_out()
    );

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            total <= '0;
        end else if (state == RESOLVE) begin
            total <= $signed(resolved);
        end
    end

    // WRITE STAGE
    logic signed [53:0] result;
    logic               sum_fits;
    logic               ratio_fits;
    logic               result_fits;
    logic [4:0]         write_address;
    logic signed [21:0] word_sum;
    logic signed [20:0] word_value;
    logic               word_fits;
    logic [5:0]         word_target;

    assign result = (kind == RIGHT_SIDE) ? 54'(total >>> 10) : 54'(total >>> 24);
    assign sum_fits = (result > -54'sd134217728) && (result < 54'sd134217728);
    assign ratio_fits = (result > -54'sd8589934592) && (result < 54'sd8589934592);
    assign result_fits = (kind == BACK) ? ratio_fits : sum_fits;

    always_comb begin
        if (kind == FACTOR) begin
            write_address = pivot_step ? 5'(PIVOT_BASE) + 5'(row) : 5'(VECTOR_BASE) + 5'(column);
        end else begin
            write_address = 5'(VECTOR_BASE) + 5'(row);
        end
    end

    axc_solver_adder #(.WIDTH(22)) word_adder (
        .first(22'(total >>> 37)),
        .second(22'd0),
        .carry_in(1'b1),
        .sum(word_sum),
        .carry_out()
    );

    assign word_value = 21'(word_sum >>> 1);
    assign word_fits = (word_value >= -21'sd2048) && (word_value < 21'sd2048);
    assign word_target = matrix ? {2'b00, pair, row[1:0]} : 6'(16 + TAPS * int'(pair) + int'(row));

    // DIVIDER
    logic divide_start;
    logic divide_done;
    logic divide_overflow;

    assign divide_start = (state == DIVIDE_LOAD);

    axc_solver_divider divider (
        .clk(gated_clk),
        .reset(reset),
        .start(divide_start),
        .numerator(ratio_read[27:0]),
        .divisor(other_read[27:0]),
        .done(divide_done),
        .overflow(divide_overflow),
        .quotient(quotient)
    );

    // SHIFT FROM THE LARGEST MAGNITUDE
    logic [3:0] shift_code;

    always_comb begin
        shift_code = 4'd0;
        for (int bit_index = 24; bit_index <= 34; bit_index++) begin
            if (merged[bit_index]) begin
                shift_code = 4'(bit_index - 23);
            end
        end
    end

    // SEQUENCER
    logic       last_operation;
    logic [1:0] following_kind;
    logic       following_matrix;
    logic [1:0] following_pair;
    logic [2:0] following_row;
    logic [2:0] following_column;
    logic       following_done;

    always_comb begin
        case (kind)
            FACTOR: last_operation = pivot_step && (row == size - 3'd1);
            RIGHT_SIDE: last_operation = (row == size - 3'd1);
            FORWARD: last_operation = (row == size - 3'd1);
            default: last_operation = (row == 3'd0);
        endcase
    end

    always_comb begin
        following_kind = kind;
        following_matrix = matrix;
        following_pair = pair;
        following_row = row;
        following_column = column;
        following_done = 1'b0;
        case (kind)
            FACTOR: begin
                if (!pivot_step) begin
                    following_column = column + 3'd1;
                end else if (!last_operation) begin
                    following_row = row + 3'd1;
                    following_column = '0;
                end else begin
                    following_kind = matrix ? FORWARD : RIGHT_SIDE;
                    following_row = '0;
                    following_column = '0;
                end
            end
            RIGHT_SIDE: begin
                if (last_operation) begin
                    following_kind = FORWARD;
                    following_row = '0;
                end else begin
                    following_row = row + 3'd1;
                end
            end
            FORWARD: begin
                if (last_operation) begin
                    following_kind = BACK;
                end else begin
                    following_row = row + 3'd1;
                end
            end
            default: begin
                if (!last_operation) begin
                    following_row = row - 3'd1;
                end else if (matrix && pair != 2'd3) begin
                    following_pair = pair + 2'd1;
                    following_kind = FORWARD;
                end else if (matrix) begin
                    following_matrix = 1'b0;
                    following_pair = '0;
                    following_kind = FACTOR;
                end else if (pair != 2'd3) begin
                    following_pair = pair + 2'd1;
                    following_kind = FACTOR;
                end else begin
                    following_done = 1'b1;
                end
            end
        endcase
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            state <= IDLE;
            kind <= FACTOR;
            matrix <= 1'b0;
            pair <= '0;
            row <= '0;
            column <= '0;
            term <= '0;
            pass <= 1'b0;
            drain_count <= '0;
            scan_count <= '0;
            scan_pipe <= '0;
            stream_count <= '0;
            merged <= '0;
            shift <= '0;
            abort_flag <= 1'b0;
            busy <= 1'b0;
            finished <= 1'b0;
            aborted <= 1'b0;
            word_valid <= 1'b0;
            word_index <= '0;
            word_data <= '0;
            registers <= '0;
            words <= '0;
        end else begin
            finished <= 1'b0;
            scan_pipe <= {scan_pipe[1:0], state == SCAN};
            if (scan_pipe[2]) begin
                merged <= merged | (stat_data[35] ? ~stat_data[34:0] : stat_data[34:0]);
            end

            case (state)
                IDLE: begin
                    if (start_pending) begin
                        busy <= 1'b1;
                        aborted <= 1'b0;
                        abort_flag <= 1'b0;
                        merged <= '0;
                        scan_count <= '0;
                        kind <= FACTOR;
                        matrix <= 1'b1;
                        pair <= '0;
                        row <= '0;
                        column <= '0;
                        state <= SCAN;
                    end
                end

                // SCAN
                SCAN: begin
                    scan_count <= scan_count + 7'd1;
                    if (int'(scan_count) == STAT_COUNT - 1) begin
                        drain_count <= 3'd2;
                        state <= SCAN_WAIT;
                    end
                end

                SCAN_WAIT: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        state <= SHIFT;
                    end
                end

                // The initial value of a 24-bit shift has a zero low digit, so its first pass is skipped.
                SHIFT: begin
                    shift <= shift_code;
                    term <= '0;
                    pass <= 1'b1;
                    state <= ISSUE;
                end

                // ONE OPERATION

                DIVIDE_READ: begin
                    state <= DIVIDE_LOAD;
                end

                DIVIDE_LOAD: begin
                    state <= DIVIDE_WAIT;
                end

                DIVIDE_WAIT: begin
                    if (divide_done) begin
                        if (divide_overflow) begin
                            abort_flag <= 1'b1;
                            state <= FINISH;
                        end else if (kind == BACK) begin
                            term <= '0;
                            pass <= 1'b1;
                            state <= ISSUE;
                        end else begin
                            registers[lower_address(row, column)] <= quotient;
                            state <= NEXT;
                        end
                    end
                end

                ISSUE: begin
                    pass <= !pass;
                    if (pass) begin
                        term <= term + 3'd1;
                        if (term == term_count) begin
                            drain_count <= 3'd4;
                            state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        state <= RESOLVE;
                    end
                end

                RESOLVE: begin
                    state <= WRITE;
                end

                WRITE: begin
                    if (!result_fits || (kind == FACTOR && pivot_step && result <= 54'sd0)) begin
                        abort_flag <= 1'b1;
                        state <= FINISH;
                    end else begin
                        registers[write_address] <= 34'(result);
                        if (kind == BACK) begin
                            state <= WORD;
                        end else if (kind == FACTOR && !pivot_step) begin
                            state <= DIVIDE_READ;
                        end else begin
                            state <= NEXT;
                        end
                    end
                end

                WORD: begin
                    if (!word_fits) begin
                        abort_flag <= 1'b1;
                        state <= FINISH;
                    end else begin
                        words[word_target] <= word_value[11:0];
                        state <= NEXT;
                    end
                end

                NEXT: begin
                    kind <= following_kind;
                    matrix <= following_matrix;
                    pair <= following_pair;
                    row <= following_row;
                    column <= following_column;
                    term <= '0;
                    pass <= (following_kind != RIGHT_SIDE);
                    if (following_done) begin
                        state <= FINISH;
                    end else begin
                        state <= (following_kind == BACK) ? DIVIDE_READ : ISSUE;
                    end
                end

                // RESULT
                FINISH: begin
                    finished <= 1'b1;
                    aborted <= abort_flag;
                    stream_count <= '0;
                    state <= abort_flag ? CLOSE : STREAM;
                end

                STREAM: begin
                    word_valid <= 1'b1;
                    word_index <= stream_count;
                    word_data <= word_read;
                    stream_count <= stream_count + 6'd1;
                    if (int'(stream_count) == WORD_COUNT - 1) begin
                        state <= CLOSE;
                    end
                end

                CLOSE: begin
                    word_valid <= 1'b0;
                    busy <= 1'b0;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
