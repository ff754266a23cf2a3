// Prediction loop: input register, coefficient sets, four pair slicers and the west output register.
module axc_predictor #(
  parameter int OLDER_TAPS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        cancel_enable,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [47:0] smp_data,
  input  logic        load_valid,
  input  logic [5:0]  load_index,
  input  logic [11:0] load_data,
  input  logic        swap_armed,
  input  logic        swap_hold,
  output logic        swap_done,
  input  logic [5:0]  read_index,
  output logic [11:0] shadow_data,
  output logic [11:0] active_data,
  output logic        fb_valid,
  output logic [15:0] fb_decision,
  output logic [47:0] fb_error,
  output logic        soft_valid,
  output logic        soft_frame,
  output logic [47:0] soft_data,
  output logic [15:0] soft_decision,
  output logic        error_valid,
  output logic [47:0] error_data
);

  localparam int WORDS = 16 + 4 * OLDER_TAPS;

  logic                   input_valid;
  logic                   stage_b_valid;
  logic [47:0]            sample;
  logic                   frame;
  logic                   shadow_clock;
  logic [WORDS-1:0][11:0] shadow;
  logic [WORDS-1:0][11:0] active;
  logic                   swap_take;
  logic [3:0][71:0]       select_next;
  logic [3:0][12:0]       negate_next;
  logic [3:0][71:0]       select;
  logic [3:0][12:0]       negate_sum;
  logic [47:0]            error_next;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      sample <= '0;
      frame <= 1'b0;
    end else begin
      input_valid <= smp_valid;
      if (smp_valid) begin
        sample <= smp_data;
        frame <= smp_frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_b_valid <= 1'b0;
      soft_valid <= 1'b0;
      soft_frame <= 1'b0;
    end else begin
      stage_b_valid <= input_valid;
      soft_valid <= stage_b_valid;
      if (stage_b_valid) begin
        soft_frame <= frame;
      end
    end
  end

  assign error_valid = soft_valid;

  // SHADOW SET
  axc_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (load_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    for (int word = 0; word < WORDS; word++) begin
      if (reset) begin
        shadow[word] <= '0;
      end else if (load_valid && load_index == 6'(word)) begin
        shadow[word] <= load_data;
      end
    end
  end

  // SWAP
  // A word written in the swap cycle would reach the matrix but not the taps,
  // so a swap is not taken while a word is being written. The hold keeps the
  // arming and only stops the take.
  assign swap_take = smp_valid & smp_frame & (swap_armed & ~swap_hold) & ~load_valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_done <= 1'b0;
    end else begin
      swap_done <= swap_take;
    end
  end

  // Taps change as the flagged vector enters the input register and the
  // matrix one edge later, so the flagged vector sees only the old set.
  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (reset) begin
        active[word] <= '0;
      end else if (word >= 16 ? swap_take : swap_done) begin
        active[word] <= shadow[word];
      end
    end
  end

  // READBACK
  // An AND-OR mux, since at most one word matches the index.
  always_comb begin
    shadow_data = '0;
    active_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      shadow_data |= shadow[word] & {12{read_index == 6'(word)}};
      active_data |= active[word] & {12{read_index == 6'(word)}};
    end
  end

  // MATRIX SELECTS
  // Decoded one cycle ahead of stage A with cancel_enable folded in, so that
  // cancel_enable applies to the vector accepted in the same cycle.
  for (genvar pair = 0; pair < 4; pair++) begin : matrix
    logic [3:0][10:0] negate_word;

    for (genvar q = 0; q < 4; q++) begin : products
      logic [5:0] one;
      logic [5:0] two;
      logic [5:0] negate;

      axc_predictor_recode recode (
        .coefficient (active[4*pair+q]),
        .enable      (cancel_enable),
        .one         (one),
        .two         (two),
        .negate      (negate)
      );

      assign select_next[pair][18*q +: 18] = {negate, two, one};

      for (genvar digit = 0; digit < 6; digit++) begin : spread
        assign negate_word[q][2*digit] = negate[digit];
        if (digit < 5) begin : gap
          assign negate_word[q][2*digit+1] = 1'b0;
        end
      end
    end

    assign negate_next[pair] = 13'(negate_word[0]) + 13'(negate_word[1])
                             + 13'(negate_word[2]) + 13'(negate_word[3]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int pair = 0; pair < 4; pair++) begin
        select[pair] <= '0;
        negate_sum[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        select[pair] <= select_next[pair];
        negate_sum[pair] <= negate_next[pair];
      end
    end
  end

  // PAIR SLICERS
  for (genvar pair = 0; pair < 4; pair++) begin : pairs
    logic [12*OLDER_TAPS-1:0] taps;

    for (genvar tap = 0; tap < OLDER_TAPS; tap++) begin : words
      assign taps[12*tap +: 12] = active[16 + OLDER_TAPS*pair + tap];
    end

    axc_predictor_pair #(
      .OLDER_TAPS (OLDER_TAPS)
    ) slicer (
      .clk            (clk),
      .reset          (reset),
      .stage_b_valid  (stage_b_valid),
      .sample         (sample[12*pair +: 12]),
      .select         (select[pair]),
      .negate_sum     (negate_sum[pair]),
      .cancel_enable  (cancel_enable),
      .taps           (taps),
      .error_next_all (error_next),
      .error_next     (error_next[12*pair +: 12]),
      .soft_value     (soft_data[12*pair +: 12]),
      .error          (error_data[12*pair +: 12])
    );

    assign soft_decision[4*pair +: 4] = {~soft_data[12*pair+11], soft_data[12*pair+8 +: 3]};
  end

  // WEST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fb_valid <= 1'b0;
      fb_decision <= '0;
      fb_error <= '0;
    end else begin
      fb_valid <= soft_valid;
      if (soft_valid) begin
        fb_decision <= soft_decision;
        fb_error <= error_data;
      end
    end
  end

endmodule
