// Pair slicer whose stage B low sum drops bit 17, the bad input of tests/equiv/stage_b.sh.
module axc_predictor_pair #(
  parameter int OLDER_TAPS = 3
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       stage_b_valid,   // the vector in the input register is in stage B
  input  logic [11:0]                sample,
  input  logic [71:0]                select,          // product q at [18q +: 18]: one, two, negate
  input  logic [12:0]                negate_sum,
  input  logic                       cancel_enable,
  input  logic [12*OLDER_TAPS-1:0]   taps,            // a_2 in the lowest word
  input  logic [47:0]                error_next_all,
  output logic [11:0]                error_next,
  output logic [11:0]                soft_value,
  output logic [11:0]                error
);

  localparam int WIDTH = 22;
  localparam int LOOP_ROWS = 3;
  localparam int TAP_ROWS = 3;

  logic                     cancel;
  logic [47:0]              previous;
  logic [4*78-1:0]          partial;
  logic [WIDTH-1:0]         tap_term;            // minus the older-tap sum
  logic [WIDTH-1:0]         tap_row;
  logic [LOOP_ROWS*WIDTH-1:0] stage_a_next;
  logic [LOOP_ROWS*WIDTH-1:0] stage_a;
  logic [2*WIDTH-1:0]       sums;
  logic [WIDTH-1:0]         total;
  logic [18:0]              lower;
  logic [3:0]               upper;
  logic [3:0]               base;
  logic [3:0]               high_without_carry;
  logic [3:0]               high_with_carry;
  logic [OLDER_TAPS-2:0][11:0] history;
  logic [12*OLDER_TAPS-1:0] operands;
  logic [OLDER_TAPS*78-1:0] tap_partial;
  logic [OLDER_TAPS*6-1:0]  tap_negate;
  logic [TAP_ROWS*WIDTH-1:0] tap_stage_next;
  logic [TAP_ROWS*WIDTH-1:0] tap_stage;
  logic [WIDTH-1:0]         tap_total;

  // LOOP COPY OF THE ERRORS
  // Each pair keeps its own copy so that no flop drives the select gates of
  // all four pairs. The keep stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      previous <= '0;
    end else if (stage_b_valid) begin
      previous <= error_next_all;
    end
  end

  // STAGE A
  // Each pair has its own copy of the registered cancel_enable, which gates
  // the 22 bits of the tap row.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      cancel <= 1'b0;
    end else begin
      cancel <= cancel_enable;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : products
    axc_predictor_rows rows (
      .multiplicand (previous[12*q +: 12]),
      .one          (select[18*q +: 6]),
      .two          (select[18*q+6 +: 6]),
      .negate       (select[18*q+12 +: 6]),
      .partial      (partial[78*q +: 78])
    );
  end

  assign tap_row = tap_term & {WIDTH{cancel}};

  axc_predictor_heap_a heap_a (
    .partial (partial),
    .sample  (sample),
    .tap     (tap_row),
    .negate  (negate_sum),
    .rows    (stage_a_next)
  );

  // Stage A and the first tap cycle are loaded in every cycle. Only the
  // registers after stage B wait for a vector, which holds the loop.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_a <= '0;
    end else begin
      stage_a <= stage_a_next;
    end
  end

  // STAGE B
  axc_predictor_heap_b heap_b (
    .rows (stage_a),
    .sums (sums)
  );

  assign total = sums[WIDTH-1:0] + sums[2*WIDTH-1:WIDTH];
  assign lower = {2'b00, sums[16:0]} + {2'b00, sums[WIDTH+16:WIDTH]};
  assign upper = sums[21:18] + sums[WIDTH+21:WIDTH+18];

  // Error bits 11:8 are y[11:7] - {z[11:8], 1} above bit 7, worked out for
  // both values of the carry into z[8] so that the carry only selects.
  assign base = sample[11:8] - {3'b000, ~sample[7]};
  assign high_without_carry = base - upper;
  assign high_with_carry = base - upper - 4'd1;
  assign error_next = {lower[18] ? high_with_carry : high_without_carry, ~sample[7], sample[6:0]};

  // STAGE B REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      soft_value <= '0;
    end else if (stage_b_valid) begin
      soft_value <= total[21:10];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else if (stage_b_valid) begin
      error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lag = 0; lag < OLDER_TAPS - 1; lag++) begin
        history[lag] <= '0;
      end
    end else if (stage_b_valid) begin
      history[0] <= error;
      for (int lag = 1; lag < OLDER_TAPS - 1; lag++) begin
        history[lag] <= history[lag-1];
      end
    end
  end

  // OLDER-TAP SUM, FIRST CYCLE
  // It runs in the cycle after the previous vector entered the input
  // register, when the error register holds e(k-2).
  assign operands[11:0] = error;
  for (genvar lag = 1; lag < OLDER_TAPS; lag++) begin : older
    assign operands[12*lag +: 12] = history[lag-1];
  end

  for (genvar tap = 0; tap < OLDER_TAPS; tap++) begin : tap_products
    logic [5:0] one;
    logic [5:0] two;
    logic [5:0] negate;

    axc_predictor_recode recode (
      .coefficient (taps[12*tap +: 12]),
      .enable      (1'b1),
      .one         (one),
      .two         (two),
      .negate      (negate)
    );

    axc_predictor_rows rows (
      .multiplicand (operands[12*tap +: 12]),
      .one          (one),
      .two          (two),
      .negate       (negate),
      .partial      (tap_partial[78*tap +: 78])
    );

    assign tap_negate[6*tap +: 6] = negate;
  end

  axc_predictor_tap_heap #(
    .OLDER_TAPS (OLDER_TAPS)
  ) tap_heap (
    .partial (tap_partial),
    .negate  (tap_negate),
    .rows    (tap_stage_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_stage <= '0;
    end else begin
      tap_stage <= tap_stage_next;
    end
  end

  // OLDER-TAP SUM, SECOND CYCLE
  // The sum is held until stage A of the next vector, which may come later.
  assign tap_total = tap_stage[0 +: WIDTH] + tap_stage[WIDTH +: WIDTH] + tap_stage[2*WIDTH +: WIDTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_term <= '0;
    end else if (stage_b_valid) begin
      tap_term <= tap_total;
    end
  end

endmodule
