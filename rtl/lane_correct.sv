// ----------------------------------------------------------------------------
// lane_correct.sv  Per-sub-ADC offset and gain correction
// ----------------------------------------------------------------------------
module lane_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word_index,
  input  logic [99:0] offset_applied,
  input  logic [79:0] gain_applied,
  input  logic [95:0] slot_data,
  input  logic [31:0] slot_index,
  input  logic        slot_valid,
  output logic [231:0] corrected,
  output logic [31:0]  corrected_index,
  output logic         corrected_valid
);

  logic signed [9:0]  offset_pick [8];
  logic signed [7:0]  gain_pick   [8];
  logic signed [9:0]  offset_1    [8];
  logic signed [7:0]  gain_1      [8];
  logic signed [12:0] diff_2      [8];
  logic [3:0]         negate_2    [8];
  logic [3:0]         single_2    [8];
  logic [3:0]         double_2    [8];
  logic [8:0]         gain_bits   [8];
  logic signed [14:0] magnitude   [8][4];
  logic signed [14:0] row         [8][4];
  logic signed [12:0] diff_3      [8];
  logic signed [14:0] row_3       [8][4];
  logic [3:0]         negate_3    [8];
  logic [23:0]        term        [8][6];
  logic [23:0]        level_a_sum   [8];
  logic [23:0]        level_a_carry [8];
  logic [23:0]        level_b_sum   [8];
  logic [23:0]        level_b_carry [8];
  logic [23:0]        level_c_sum   [8];
  logic [23:0]        level_c_carry [8];
  logic [23:0]        final_sum     [8];
  logic [23:0]        final_carry   [8];
  logic [10:0]        low_carry     [8];
  logic [31:0]        index_2;
  logic [31:0]        index_3;
  logic               valid_2;
  logic               valid_3;

  // ---------------------------------------------------------------------------
  // Stage 1: coefficients by sub-ADC
  // ---------------------------------------------------------------------------
  // Selected one stage ahead, beside the reorder, from the index of the word
  // now in the input register.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      offset_pick[s] = '0;
      gain_pick[s]   = '0;
      for (int j = 0; j < 10; j++) begin
        if (word_index[4*s +: 4] == 4'(j)) begin
          offset_pick[s] = offset_applied[10*j +: 10];
          gain_pick[s]   = gain_applied[8*j +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      offset_1[s] <= offset_pick[s];
      gain_1[s]   <= gain_pick[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: offset, gain recoding
  // ---------------------------------------------------------------------------
  // The trim is recoded into four radix-4 Booth digits, each -2 to 2, so that
  // the products of stage 3 are built from selects rather than an array.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      gain_bits[s] = {gain_1[s], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      diff_2[s] <= 13'(signed'(slot_data[12*s +: 12])) - 13'(offset_1[s]);
      for (int i = 0; i < 4; i++) begin
        negate_2[s][i] <= gain_bits[s][2*i+2];
        single_2[s][i] <= gain_bits[s][2*i+1] ^ gain_bits[s][2*i];
        double_2[s][i] <= (gain_bits[s][2*i+2] & !gain_bits[s][2*i+1] & !gain_bits[s][2*i])
                        | (!gain_bits[s][2*i+2] & gain_bits[s][2*i+1] & gain_bits[s][2*i]);
      end
    end
    index_2 <= slot_index;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: gain partial products
  // ---------------------------------------------------------------------------
  // Digits 0 and 1 weigh 1 and 4, digits 2 and 3 weigh 16 and 64, so that the
  // four rows sum to d * t. A negative row is left inverted here, and its +1
  // joins the rounding constant in stage 4.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        magnitude[s][i] = double_2[s][i] ? (15'(diff_2[s]) <<< 1) : (single_2[s][i] ? 15'(diff_2[s]) : 15'sd0);
        row[s][i]       = negate_2[s][i] ? ~magnitude[s][i] : magnitude[s][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      diff_3[s]   <= diff_2[s];
      row_3[s]    <= row[s];
      negate_3[s] <= negate_2[s];
    end
    index_3 <= index_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: carry-save sum, low carry
  // ---------------------------------------------------------------------------
  // d + ((d * t + 512) >>> 10) is formed as (d * 1024 + d * t + 512) >>> 10,
  // which is the same value. The six terms are reduced to a sum and a carry
  // word modulo 2^24. Only bits 23:10 are kept, with the carry out of the low
  // ten bits, and the output stage adds them.

  // full-adder row: {carry, sum} of three words
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      term[s][0] = 24'(diff_3[s]) <<< 10;
      for (int i = 0; i < 4; i++) begin
        term[s][i+1] = 24'(row_3[s][i]) <<< (2 * i);
      end
      term[s][5] = {14'd0, 1'b1, 2'b00, negate_3[s][3], 1'b0, negate_3[s][2], 1'b0, negate_3[s][1], 1'b0, negate_3[s][0]};

      {level_a_carry[s], level_a_sum[s]} = compress(term[s][0], term[s][1], term[s][2]);
      {level_b_carry[s], level_b_sum[s]} = compress(term[s][3], term[s][4], term[s][5]);
      {level_c_carry[s], level_c_sum[s]} = compress(level_a_sum[s], level_a_carry[s], level_b_sum[s]);
      {final_carry[s], final_sum[s]}     = compress(level_c_sum[s], level_c_carry[s], level_b_carry[s]);
      low_carry[s] = 11'(final_sum[s][9:0]) + 11'(final_carry[s][9:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      corrected[29*s +: 29] <= {low_carry[s][10], final_carry[s][23:10], final_sum[s][23:10]};
    end
    corrected_index <= index_3;
  end

  // ---------------------------------------------------------------------------
  // Valid
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2         <= 1'b0;
      valid_3         <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      valid_2         <= slot_valid;
      valid_3         <= valid_2;
      corrected_valid <= valid_3;
    end
  end

endmodule
