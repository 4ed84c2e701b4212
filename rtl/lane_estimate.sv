// ----------------------------------------------------------------------------
// lane_estimate.sv  Offset, gain and skew error accumulators
// ----------------------------------------------------------------------------
module lane_estimate #(
  parameter int OBS_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cal_enable,
  input  logic [95:0]  estimate_data,
  input  logic [31:0]  out_index,
  input  logic [79:0]  out_match,
  input  logic         out_valid,
  output logic         block_done,
  output logic         word_gap,
  output logic [209:0] block_error,
  output logic [199:0] block_magnitude,
  output logic [169:0] block_before,
  output logic [169:0] block_after
);

  localparam int P        = OBS_SLOTS;
  localparam int LOG2_P   = (P == 8) ? 3 : 2;
  localparam int STEPS    = (P == 8) ? 7 : P;
  localparam int WORDS    = 32;

  // ---------------------------------------------------------------------------
  // Stage 1: select by sub-ADC, pair sums, steps
  // ---------------------------------------------------------------------------
  // The sums of the observed slots and of their magnitudes are formed over
  // pairs of slots here and completed in stage 2. Samples are summed in offset
  // binary, so that no row needs sign extension. The offset, 2048 a sample,
  // cancels in P * y - S. A magnitude is taken as the ones' complement of a
  // negative sample, plus its sign bit. Of a pair, the first sign bit is the
  // carry in here, and the second is added in stage 2.
  localparam int PAIRS    = P / 2;

  logic signed [11:0] sample      [8];
  logic [3:0]         channel     [8];
  logic [9:0]         slot_match  [8];
  logic signed [11:0] last_sample;
  logic [3:0]         last_channel;
  logic               last_valid;
  logic [P-1:0]       pick_select [10];
  logic signed [11:0] pick        [10];
  logic               present     [10];
  logic [12:0]        pair_now    [PAIRS];
  logic [12:0]        level_now   [PAIRS];
  logic [PAIRS-1:0]   sign_now;
  logic [10:0]        folded      [8];
  logic [11:0]        biased      [8];

  logic signed [11:0] pick_1      [10];
  logic               present_1   [10];
  logic [12:0]        pair_1      [PAIRS];
  logic [12:0]        level_1     [PAIRS];
  logic [PAIRS-1:0]   sign_1;
  logic signed [12:0] step_1      [STEPS+1];
  logic [9:0]         match_1     [8];
  logic [9:0]         last_match_1;
  logic               joined_1;
  logic               valid_1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      sample[s]     = signed'(estimate_data[12*s +: 12]);
      channel[s]    = out_index[4*s +: 4];
      slot_match[s] = out_match[10*s +: 10];
    end

    for (int s = 0; s < 8; s++) begin
      folded[s] = sample[s][10:0] ^ {11{sample[s][11]}};
      biased[s] = {~sample[s][11], sample[s][10:0]};
    end
    for (int q = 0; q < PAIRS; q++) begin
      pair_now[q]  = 13'(biased[2*q]) + 13'(biased[2*q+1]);
      level_now[q] = 13'(folded[2*q]) + 13'(folded[2*q+1]) + 13'(sample[2*q][11]);
      sign_now[q]  = sample[2*q+1][11];
    end

    // the last observed slot of a sub-ADC wins, as a priority chain would
    for (int j = 0; j < 10; j++) begin
      present[j] = 1'b0;
      for (int s = P - 1; s >= 0; s--) begin
        pick_select[j][s] = slot_match[s][j] && !present[j];
        present[j]        = present[j] || slot_match[s][j];
      end
      pick[j] = '0;
      for (int s = 0; s < P; s++) begin
        pick[j] = pick[j] | (pick_select[j][s] ? sample[s] : 12'sd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    last_sample  <= sample[7];
    last_channel <= channel[7];

    pick_1  <= pick;
    pair_1  <= pair_now;
    level_1 <= level_now;
    sign_1  <= sign_now;
    step_1[0] <= 13'(sample[0]) - 13'(last_sample);
    for (int s = 1; s <= STEPS; s++) begin
      step_1[s] <= 13'(sample[s]) - 13'(sample[s-1]);
    end
    match_1 <= slot_match;
    for (int j = 0; j < 10; j++) begin
      last_match_1[j] <= (last_channel == 4'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      valid_1    <= 1'b0;
      joined_1   <= 1'b0;
      present_1  <= '{default: 1'b0};
    end else begin
      last_valid <= out_valid;
      valid_1    <= out_valid;
      joined_1   <= out_valid && last_valid;
      present_1  <= present;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sums, magnitude of the pick, step selects
  // ---------------------------------------------------------------------------
  // The step selects of stage 3 are resolved here, one-hot per sub-ADC, with
  // the priority the select chains had: the last slot wins, and the step
  // across the word boundary wins over all.
  logic signed [11:0] pick_2          [10];
  logic [11:0]        level_pick_2    [10];
  logic               present_2       [10];
  logic [14:0]        sum_2;
  logic [14:0]        level_sum_2;
  logic [11:0]        jump_2          [STEPS+1];
  logic [P-1:0]       before_select_2 [10];
  logic [STEPS:0]     after_select_2  [10];
  logic               valid_2;
  logic [14:0]        sum_now;
  logic [14:0]        level_sum_now;
  logic [P-1:0]       before_select   [10];
  logic [STEPS:0]     after_select    [10];
  logic               before_taken    [10];
  logic               after_taken     [10];

  always_comb begin
    sum_now       = '0;
    level_sum_now = '0;
    for (int q = 0; q < PAIRS; q++) begin
      sum_now       = sum_now + 15'(pair_1[q]);
      level_sum_now = level_sum_now + 15'(level_1[q]) + 15'(sign_1[q]);
    end

    for (int j = 0; j < 10; j++) begin
      before_taken[j] = 1'b0;
      for (int s = P - 1; s >= 0; s--) begin
        before_select[j][s] = match_1[s][j] && (s > 0 || joined_1) && !before_taken[j];
        before_taken[j]     = before_taken[j] || (match_1[s][j] && (s > 0 || joined_1));
      end

      after_select[j][0] = (P == 8) && joined_1 && last_match_1[j];
      after_taken[j]     = after_select[j][0];
      for (int s = STEPS; s >= 1; s--) begin
        after_select[j][s] = match_1[s-1][j] && !after_taken[j];
        after_taken[j]     = after_taken[j] || match_1[s-1][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 10; j++) begin
      pick_2[j]       <= pick_1[j];
      level_pick_2[j] <= (pick_1[j] < 0) ? 12'(-pick_1[j]) : 12'(pick_1[j]);
    end
    sum_2       <= sum_now;
    level_sum_2 <= level_sum_now;
    for (int s = 0; s <= STEPS; s++) begin
      jump_2[s] <= (step_1[s] < 0) ? 12'(-step_1[s]) : 12'(step_1[s]);
    end
    before_select_2 <= before_select;
    after_select_2  <= after_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2   <= 1'b0;
      present_2 <= '{default: 1'b0};
    end else begin
      valid_2   <= valid_1;
      present_2 <= present_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: sample and magnitude errors, steps by sub-ADC
  // ---------------------------------------------------------------------------
  logic signed [15:0] error_3     [10];
  logic signed [15:0] magnitude_3 [10];
  logic [11:0]        before_3    [10];
  logic [11:0]        after_3     [10];
  logic [11:0]        before_now  [10];
  logic [11:0]        after_now   [10];
  logic               valid_3;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      before_now[j] = '0;
      after_now[j]  = '0;
      for (int s = 0; s < P; s++) begin
        before_now[j] = before_now[j] | (before_select_2[j][s] ? jump_2[s] : 12'd0);
      end
      for (int s = 0; s <= STEPS; s++) begin
        after_now[j] = after_now[j] | (after_select_2[j][s] ? jump_2[s] : 12'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 10; j++) begin
      error_3[j]     <= present_2[j] ? 16'({4'd0, ~pick_2[j][11], pick_2[j][10:0]} <<< LOG2_P) - 16'(sum_2) : 16'sd0;
      magnitude_3[j] <= present_2[j] ? 16'({4'd0, level_pick_2[j]} <<< LOG2_P) - 16'(level_sum_2) : 16'sd0;
      before_3[j]    <= before_now[j];
      after_3[j]     <= after_now[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: accumulate, block end
  // ---------------------------------------------------------------------------
  // Blocks are runs of 32 consecutive valid words. A gap discards the partial
  // block, so accumulation restarts after every reset, disable or rate switch.
  // The sums hold a finished block for one cycle, in which the engine copies
  // them, and the next block starts from its first term.
  logic signed [20:0] error_sum     [10];
  logic signed [19:0] magnitude_sum [10];
  logic [16:0]        before_sum    [10];
  logic [16:0]        after_sum     [10];
  logic [4:0]         word_count;
  logic               restart;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      block_error[21*j +: 21]     = error_sum[j];
      block_magnitude[20*j +: 20] = magnitude_sum[j];
      block_before[17*j +: 17]    = before_sum[j];
      block_after[17*j +: 17]     = after_sum[j];
    end
  end

  assign word_gap   = !cal_enable || !valid_3;
  assign block_done = !word_gap && (word_count == 5'(WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= block_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || word_gap) begin
      word_count <= '0;
      for (int j = 0; j < 10; j++) begin
        error_sum[j]     <= '0;
        magnitude_sum[j] <= '0;
        before_sum[j]    <= '0;
        after_sum[j]     <= '0;
      end
    end else begin
      word_count <= block_done ? 5'd0 : word_count + 5'd1;
      for (int j = 0; j < 10; j++) begin
        error_sum[j]     <= (restart ? 21'sd0 : error_sum[j]) + 21'(error_3[j]);
        magnitude_sum[j] <= (restart ? 20'sd0 : magnitude_sum[j]) + 20'(magnitude_3[j]);
        before_sum[j]    <= (restart ? 17'd0 : before_sum[j]) + 17'(before_3[j]);
        after_sum[j]     <= (restart ? 17'd0 : after_sum[j]) + 17'(after_3[j]);
      end
    end
  end

endmodule
