module multiplier_tb;

  logic signed [11:0] multiplicand;
  logic signed [11:0] multiplier;
  logic [35:0] sum_row;
  logic [35:0] carry_row;

  axc_cov_multiplier unit (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // Every operand pair, checked modulo 2^36 as the sums use it.
  initial begin
    int errors;
    logic signed [35:0] expected;
    errors = 0;
    for (int a = -2048; a < 2048; a++) begin
      for (int b = -2048; b < 2048; b++) begin
        multiplicand = 12'(a);
        multiplier = 12'(b);
        #1;
        expected = 36'(a * b);
        if (36'(sum_row + carry_row) !== expected) begin
          errors++;
          if (errors <= 10)
            $display("multiplier_tb: FAIL %0d * %0d gave %0d", a, b, $signed(36'(sum_row + carry_row)));
        end
      end
    end
    if (errors == 0)
      $display("multiplier_tb: PASS");
    else
      $display("multiplier_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
