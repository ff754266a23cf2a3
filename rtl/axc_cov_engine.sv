// Covariance engine with eight MACs walking the captured rows.
module axc_cov_engine #(
  parameter int OLDER_TAPS = 3,
  parameter int STAT_INDEX_BITS = (OLDER_TAPS > 3) ? 7 : 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic                       walk_start,
  input  logic [12:0]                rows_written,
  output logic                       walk_read_valid,
  output logic [11:0]                walk_read_row,
  input  logic                       walk_read_ready,
  input  logic                       walk_return_valid,
  input  logic [63:0]                walk_return_data,
  output logic                       walk_busy,
  output logic                       walk_done,
  input  logic [STAT_INDEX_BITS-1:0] stat_index,
  output logic [35:0]                stat_data
);

  localparam int PRODUCTS = 14 + 16 * OLDER_TAPS;
  localparam int SLOTS = (PRODUCTS + 7) / 8;
  localparam int HISTORY = OLDER_TAPS + 2;    // rows k down to k-L-1
  localparam int CREDITS = 4;                 // rows read ahead of the MACs
  localparam int LOW_BITS = 16;
  localparam int HIGH_BITS = 36 - LOW_BITS;

  // PRODUCT TABLE
  function automatic int first_pair(input int index);
    if (index < 4)
      return 0;
    if (index < 7)
      return 1;
    if (index < 9)
      return 2;
    if (index < 10)
      return 3;
    if (index < 10 + 16 * OLDER_TAPS)
      return ((index - 10) % 16) / 4;
    return index - 10 - 16 * OLDER_TAPS;
  endfunction

  function automatic int second_pair(input int index);
    if (index < 4)
      return index;
    if (index < 7)
      return index - 3;
    if (index < 9)
      return index - 5;
    if (index < 10)
      return 3;
    if (index < 10 + 16 * OLDER_TAPS)
      return (index - 10) % 4;
    return index - 10 - 16 * OLDER_TAPS;
  endfunction

  function automatic int lag(input int index);
    if (index < 10)
      return 0;
    if (index < 10 + 16 * OLDER_TAPS)
      return (index - 10) / 16 + 1;
    return OLDER_TAPS + 1;
  endfunction

  // CLOCK GATE
  // The gate enable is a single flop on the free clock, so it is computed a cycle ahead and
  // the walk begins one cycle after walk_start. Reset opens the gate from its second cycle,
  // and the synchronizer never gives a shorter reset.
  logic walk_begin;
  logic engine_enable;
  logic engine_clk;
  logic high_final;

  always_ff @(posedge clk) begin
    if (reset)
      walk_begin <= 1'b0;
    else
      walk_begin <= walk_start;
  end

  always_ff @(posedge clk) begin
    engine_enable <= reset || walk_start || walk_begin || (walk_busy && !high_final);
  end

  axc_clock_gate clock_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(test_enable),
    .gated_clk(engine_clk)
  );

  // WALK STATE
  always_ff @(posedge engine_clk) begin
    if (reset)
      walk_busy <= 1'b0;
    else if (walk_begin)
      walk_busy <= 1'b1;
    else if (high_final)
      walk_busy <= 1'b0;
  end

  assign walk_done = high_final;

  // READ REQUESTS
  logic [12:0] next_read_row;
  logic [2:0] in_flight;
  logic read_issue;
  logic pop;

  assign walk_read_valid = walk_busy && rows_written > next_read_row && in_flight < 3'(CREDITS);
  assign walk_read_row = next_read_row[11:0];
  assign read_issue = walk_read_valid && walk_read_ready;

  always_ff @(posedge engine_clk) begin
    if (walk_begin)
      next_read_row <= '0;
    else if (read_issue)
      next_read_row <= next_read_row + 13'd1;
  end

  always_ff @(posedge engine_clk) begin
    if (reset)
      in_flight <= '0;
    else
      in_flight <= in_flight + 3'(read_issue) - 3'(pop);
  end

  // RETURN BUFFER
  logic [CREDITS-1:0][47:0] return_buffer;
  logic [47:0] return_row;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic buffer_empty;

  for (genvar pair = 0; pair < 4; pair++) begin : compact
    assign return_row[12*pair +: 12] = walk_return_data[16*pair +: 12];
  end

  assign buffer_empty = write_pointer == read_pointer;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (walk_return_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (walk_return_valid)
      return_buffer[write_pointer[1:0]] <= return_row;
  end

  // ROW SEQUENCER
  logic row_active;
  logic [3:0] slot;
  logic slot_last;
  logic last_row;

  assign slot_last = slot == 4'(SLOTS - 1);
  assign pop = walk_busy && !buffer_empty && (!row_active || slot_last);

  always_ff @(posedge engine_clk) begin
    if (reset)
      row_active <= 1'b0;
    else if (pop)
      row_active <= 1'b1;
    else if (row_active && slot_last)
      row_active <= 1'b0;
  end

  always_ff @(posedge engine_clk) begin
    if (pop) begin
      slot <= '0;
      last_row <= next_read_row[12] && in_flight == 3'd1;
    end else if (row_active) begin
      slot <= slot + 4'd1;
    end
  end

  // HISTORY
  logic [HISTORY-1:0][47:0] history;

  always_ff @(posedge engine_clk) begin
    if (walk_begin) begin
      history <= '0;
    end else if (pop) begin
      history[0] <= return_buffer[read_pointer[1:0]];
      for (int row = 1; row < HISTORY; row++)
        history[row] <= history[row-1];
    end
  end

  // OPERAND SELECT
  logic signed [11:0] select_a [0:7];
  logic signed [11:0] select_b [0:7];

  // Icarus takes a variable part-select only on a one-dimensional vector.
  logic [HISTORY*48-1:0] history_words;

  assign history_words = history;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      select_a[lane] = '0;
      select_b[lane] = '0;
      for (int step = 0; step < SLOTS; step++) begin
        if (slot == 4'(step) && 8 * step + lane < PRODUCTS) begin
          select_a[lane] = history_words[12*first_pair(8*step+lane) +: 12];
          select_b[lane] = history_words[48*lag(8*step+lane) + 12*second_pair(8*step+lane) +: 12];
        end
      end
    end
  end

  // MAC PIPELINE
  logic [7:0][11:0] operand_a;
  logic [7:0][11:0] operand_b;
  logic [35:0] multiplier_sum [0:7];
  logic [35:0] multiplier_carry [0:7];
  logic [7:0][35:0] product_sum;
  logic [7:0][35:0] product_carry;
  logic select_valid;
  logic select_last;
  logic select_final;
  logic product_valid;
  logic product_last;
  logic product_final;
  logic high_valid;
  logic high_last;

  // The stage flags have no reset. They follow row_active, so they are clear
  // four cycles into a reset, and they are clear again before the gate closes
  // at the end of a walk.
  always_ff @(posedge engine_clk) begin
    select_valid <= row_active;
    select_last <= slot_last;
    select_final <= row_active && slot_last && last_row;
    product_valid <= select_valid;
    product_last <= select_last;
    product_final <= select_final;
    high_valid <= product_valid;
    high_last <= product_last;
    high_final <= product_final;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : mac
    axc_cov_multiplier multiply (
      .multiplicand(operand_a[lane]),
      .multiplier(operand_b[lane]),
      .sum_row(multiplier_sum[lane]),
      .carry_row(multiplier_carry[lane])
    );
  end

  // Operands and products carry no reset. Only valid stages reach the sums.
  always_ff @(posedge engine_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      operand_a[lane] <= select_a[lane];
      operand_b[lane] <= select_b[lane];
      product_sum[lane] <= multiplier_sum[lane];
      product_carry[lane] <= multiplier_carry[lane];
    end
  end

  // ACCUMULATORS
  // The clear reaches every sum bit, so walk_begin is registered again before it
  // fans out. The first product arrives several cycles after the clear.
  logic clear_sums;

  always_ff @(posedge engine_clk) begin
    if (reset)
      clear_sums <= 1'b0;
    else
      clear_sums <= walk_begin;
  end

  // Sum i sits in lane i%8, and each lane rotates once for each of its products,
  // so the lane's adder always reads the lane head (sum i at position i when idle).
  // A sum is kept in a low and a high part. The high part adds its product and
  // the carries of the low part one cycle later and rotates one cycle later,
  // so neither stage holds a 36-bit carry chain. The low part is the narrower
  // because its stage also compresses the two product rows.
  logic [PRODUCTS-1:0][LOW_BITS-1:0] sums_low;
  logic [PRODUCTS-1:0][HIGH_BITS-1:0] sums_high;
  logic low_enable [0:7];
  logic high_enable [0:7];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      low_enable[lane] = product_valid && (!product_last || 8 * (SLOTS - 1) + lane < PRODUCTS);
      high_enable[lane] = high_valid && (!high_last || 8 * (SLOTS - 1) + lane < PRODUCTS);
    end
  end

  // low part, and the high product rows added beside it
  logic [LOW_BITS-1:0] low_sum_row [0:7];
  logic [LOW_BITS:0] low_carry_row [0:7];
  logic [LOW_BITS:0] low_total [0:7];
  logic [HIGH_BITS:0] high_rows_total [0:7];

  // Each add takes one carry in through an extra low bit that holds 1.
  for (genvar lane = 0; lane < 8; lane++) begin : low_lane
    assign low_sum_row[lane] = sums_low[lane] ^ product_sum[lane][LOW_BITS-1:0] ^ product_carry[lane][LOW_BITS-1:0];
    assign low_carry_row[lane] = {(sums_low[lane] & product_sum[lane][LOW_BITS-1:0]) | (sums_low[lane] & product_carry[lane][LOW_BITS-1:0]) | (product_sum[lane][LOW_BITS-1:0] & product_carry[lane][LOW_BITS-1:0]), 1'b0};
    assign low_total[lane] = {1'b0, low_sum_row[lane]} + {1'b0, low_carry_row[lane][LOW_BITS-1:0]};
    assign high_rows_total[lane] = {product_sum[lane][35:LOW_BITS], 1'b1} + {product_carry[lane][35:LOW_BITS], low_carry_row[lane][LOW_BITS]};
  end

  // high part: head plus the delayed product and the last low carry
  logic [7:0][HIGH_BITS-1:0] high_product;
  logic [7:0] high_carry;
  logic [HIGH_BITS:0] high_total [0:7];

  always_ff @(posedge engine_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      high_product[lane] <= high_rows_total[lane][HIGH_BITS:1];
      high_carry[lane] <= low_total[lane][LOW_BITS];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      high_total[lane] = {sums_high[lane], 1'b1} + {high_product[lane], high_carry[lane]};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (reset || clear_sums) begin
      sums_low <= '0;
      sums_high <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int position = 0; position < SLOTS; position++) begin
          if (8 * position + lane + 8 < PRODUCTS) begin
            if (low_enable[lane])
              sums_low[8*position+lane] <= sums_low[8*position+lane+8];
            if (high_enable[lane])
              sums_high[8*position+lane] <= sums_high[8*position+lane+8];
          end else if (8 * position + lane < PRODUCTS) begin
            if (low_enable[lane])
              sums_low[8*position+lane] <= low_total[lane][LOW_BITS-1:0];
            if (high_enable[lane])
              sums_high[8*position+lane] <= high_total[lane][HIGH_BITS:1];
          end
        end
      end
    end
  end

  // STATISTICS PORT
  // These registers run on the free clock because the solver reads them after the gate closes.
  // The select is registered here on the free clock because stat_index launches late, from
  // behind the solver's gate, and fans out to every sum. A read therefore takes two cycles.
  logic [STAT_INDEX_BITS-1:0] stat_select;

  always_ff @(posedge clk) begin
    stat_select <= stat_index;
  end

  always_ff @(posedge clk) begin
    if (32'(stat_select) < PRODUCTS)
      stat_data <= {sums_high[stat_select], sums_low[stat_select]};
    else
      stat_data <= '0;
  end

endmodule
