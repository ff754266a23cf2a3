// Unit testbench of the solver against words precomputed by the model.
module solver_bench;

    parameter int OLDER_TAPS = 3;

    localparam int STAT_COUNT = 14 + 16 * OLDER_TAPS;
    localparam int WORD_COUNT = 16 + 4 * OLDER_TAPS;
    localparam int RECORD = STAT_COUNT + 1 + WORD_COUNT;
    localparam int MAX_CASES = 2000;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        start = 1'b0;
    logic [(OLDER_TAPS > 3 ? 7 : 6) - 1:0] stat_index;
    logic [35:0] stat_data = '0;
    logic        busy;
    logic        finished;
    logic        aborted;
    logic        word_valid;
    logic [5:0]  word_index;
    logic [11:0] word_data;

    logic [35:0] cases [MAX_CASES * RECORD];
    int          case_count;
    int          current;
    int          failures = 0;
    int          stray = 0;

    axc_solver #(.OLDER_TAPS(OLDER_TAPS)) solver (
        .clk(clk),
        .reset(reset),
        .test_enable(1'b0),
        .start(start),
        .stat_index(stat_index),
        .stat_data(stat_data),
        .busy(busy),
        .finished(finished),
        .aborted(aborted),
        .word_valid(word_valid),
        .word_index(word_index),
        .word_data(word_data)
    );

    always #5 clk = !clk;

    // ENGINE STAND-IN
    logic [(OLDER_TAPS > 3 ? 7 : 6) - 1:0] stat_select = '0;

    always @(posedge clk) begin
        stat_select <= stat_index;
        stat_data <= cases[current * RECORD + int'(stat_select)];
        if (busy && int'(stat_index) >= STAT_COUNT) begin
            stray++;
        end
    end

    // PROTOCOL WATCH
    logic finished_before = 1'b0;

    always @(posedge clk) begin
        finished_before <= finished;
        if (!reset && finished && finished_before) begin
            $display("FAIL finished held two cycles");
            failures++;
        end
        if (!reset && (finished || word_valid) && !busy) begin
            $display("FAIL output outside busy");
            failures++;
        end
    end

    task automatic run_case(input int index, input int gap, input bit restart);
        int cycles;
        int expected_abort;
        logic signed [11:0] expected;
        bit bad;

        current = index;
        repeat (gap) @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        #1;
        if (busy) begin
            $display("FAIL case %0d busy raised with start", index);
            failures++;
        end
        @(posedge clk);
        cycles = 2;
        #1;
        if (!busy) begin
            $display("FAIL case %0d busy not raised", index);
            failures++;
        end
        while (!finished) begin
            @(posedge clk);
            #1;
            cycles++;
            if (restart && cycles == 100) begin
                start <= 1'b1;
                @(posedge clk);
                start <= 1'b0;
                #1;
                cycles++;
            end
            if (cycles > 20000) begin
                $display("FAIL case %0d timeout", index);
                failures++;
                $finish;
            end
            if (word_valid) begin
                $display("FAIL case %0d word before finished", index);
                failures++;
            end
        end
        expected_abort = int'(cases[index * RECORD + STAT_COUNT]);
        bad = (aborted !== expected_abort[0]);
        if (!aborted) begin
            for (int word = 0; word < WORD_COUNT; word++) begin
                @(posedge clk);
                #1;
                expected = cases[index * RECORD + STAT_COUNT + 1 + word][11:0];
                if (!word_valid || word_index != word[5:0] || word_data !== expected) begin
                    $display("FAIL case %0d word %0d valid %b index %0d got %0d expected %0d", index, word,
                             word_valid, word_index, $signed(word_data), expected);
                    bad = 1'b1;
                end
            end
        end
        @(posedge clk);
        #1;
        if (busy || word_valid || finished) begin
            $display("FAIL case %0d not idle after the result", index);
            bad = 1'b1;
        end
        if (bad) begin
            failures++;
        end
        $display("CASE %0d aborted %0d expected %0d cycles %0d %s", index, aborted, expected_abort, cycles,
                 bad ? "FAIL" : "ok");
    endtask

    initial begin
        if (!$value$plusargs("count=%d", case_count)) begin
            $display("FAIL no case count");
            $finish;
        end
        $readmemh("cases.hex", cases);
        current = 0;
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);
        for (int index = 0; index < case_count; index++) begin
            run_case(index, index % 4, index % 7 == 3);
        end

        // RESET DURING A SOLVE
        current = 0;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        repeat (500) @(posedge clk);
        reset <= 1'b1;
        repeat (2) @(posedge clk);
        reset <= 1'b0;
        #1;
        if (busy || finished || aborted || word_valid || stat_index != '0) begin
            $display("FAIL outputs not cleared by reset");
            failures++;
        end
        run_case(case_count - 1, 0, 1'b0);
        run_case(0, 0, 1'b0);

        if (stray != 0) begin
            $display("FAIL %0d statistic reads out of range", stray);
            failures++;
        end
        $display("DONE cases %0d failures %0d", case_count, failures);
        $finish;
    end

endmodule
