// ----------------------------------------------------------------------------
// lane_engine.sv  Block update of offset, gain and skew trim
// ----------------------------------------------------------------------------
module lane_engine #(
  parameter int OBS_SLOTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_done,
  input  logic         word_gap,
  input  logic [209:0] block_error,
  input  logic [199:0] block_magnitude,
  input  logic [169:0] block_before,
  input  logic [169:0] block_after,
  input  logic         offset_on,
  input  logic         gain_on,
  input  logic         skew_on,
  input  logic [4:0]   step_shift,
  input  logic [7:0]   skew_blocks,
  input  logic [23:0]  skew_deadband,
  input  logic         state_write,
  input  logic [5:0]   state_address,
  input  logic [27:0]  state_data,
  output logic [279:0] offset_state,
  output logic [279:0] gain_state,
  output logic [79:0]  trim_state,
  output logic [99:0]  offset_applied,
  output logic [79:0]  gain_applied,
  output logic [79:0]  adc_trim,
  output logic [7:0]   block_count
);

  localparam int LOG2_P = (OBS_SLOTS == 8) ? 3 : 2;
  localparam int N      = 10;

  // ---------------------------------------------------------------------------
  // Schedule, in edges after the block's last accumulation
  // ---------------------------------------------------------------------------
  // The skew decision runs while the offset and gain means are divided, so
  // that the mean of the decided trims is known by pass 2 as well. Pass 2 ends
  // on the commit edge, which writes its last two elements straight into the
  // states. The offset and gain states are written at edge 24, the trims at
  // edge 25. The applied coefficients and adc_trim follow one edge later,
  // which puts the new set at edge 30 after the block's last word on out_data.
  localparam logic [4:0] SCALE_FIRST       = 5'd1;
  localparam logic [4:0] SCALE_LAST        = 5'd10;
  localparam logic [4:0] PASS1_FIRST       = 5'd2;
  localparam logic [4:0] PASS1_LAST        = 5'd11;
  localparam logic [4:0] SUM_FIRST         = 5'd3;
  localparam logic [4:0] SUM_LAST          = 5'd12;
  localparam logic [4:0] DIVIDE_FIRST      = 5'd13;
  localparam logic [4:0] DIVIDE_LAST       = 5'd19;
  localparam logic [4:0] DECIDE_FIRST      = 5'd12;
  localparam logic [4:0] DECIDE_LAST       = 5'd16;
  localparam logic [4:0] TRIM_SUM_FIRST    = 5'd13;
  localparam logic [4:0] TRIM_SUM_LAST     = 5'd17;
  localparam logic [4:0] TRIM_DIVIDE_FIRST = 5'd18;
  localparam logic [4:0] PASS2_FIRST       = 5'd20;
  localparam logic [4:0] COMMIT            = 5'd24;

  // sum of ten 28-bit states offset by 10 * 2^27, so the dividend is never negative
  localparam logic [31:0] SUM_BIAS   = 32'h5000_0000;

  // half of ten, so that the trim mean is rounded half up
  localparam logic [11:0] TRIM_ROUND = 12'd5;

  logic signed [27:0] offset [N];
  logic signed [27:0] gain   [N];
  logic signed [25:0] skew   [N];
  logic [7:0]         trim   [N];

  logic signed [27:0] work_offset [N];
  logic signed [27:0] work_gain   [N];
  logic signed [25:0] work_skew   [N];
  logic [7:0]         work_trim   [N];
  logic signed [20:0] snap_error     [N-1];
  logic signed [19:0] snap_magnitude [N-1];
  logic [16:0]        snap_before    [N-1];
  logic [16:0]        snap_after     [N-1];
  logic signed [20:0] head_error;
  logic signed [19:0] head_magnitude;
  logic [16:0]        head_before;
  logic [16:0]        head_after;
  logic               take_snapshot;

  logic               running;
  logic [4:0]         cycle;
  logic               trim_commit;
  logic               pass_offset;
  logic               pass_gain;
  logic               pass_skew;
  logic               pass_decide;
  logic [3:0]         pass_shift;
  logic [23:0]        pass_deadband;
  logic [7:0]         skew_count;
  logic               skew_late  [2];
  logic               skew_early [2];

  logic signed [31:0] scaled_error;
  logic signed [31:0] scaled_magnitude;
  logic signed [17:0] skew_step;

  logic [27:0]        offset_sum;
  logic [27:0]        gain_sum;
  logic [3:0]         offset_remainder;
  logic [3:0]         gain_remainder;
  logic [7:0]         offset_digit;
  logic [7:0]         gain_digit;
  logic [3:0]         offset_quotient;
  logic [3:0]         gain_quotient;
  logic signed [27:0] offset_mean;
  logic signed [27:0] gain_mean;

  logic               pass1_ending;
  logic signed [25:0] decide_head [2];
  logic signed [25:0] skew_decided [2];
  logic [7:0]         trim_decided [2];
  logic [7:0]         trim_sum;
  logic [3:0]         trim_remainder;
  logic [7:0]         trim_digit;
  logic [3:0]         trim_quotient;
  logic signed [7:0]  trim_mean;
  logic signed [9:0]  trim_shifted [2];

  logic signed [27:0] offset_first;
  logic signed [27:0] gain_first;
  logic signed [25:0] skew_first;
  logic signed [27:0] offset_second [2];
  logic signed [27:0] gain_second   [2];
  logic [7:0]         trim_second   [2];
  logic signed [27:0] offset_rotated [N];
  logic signed [27:0] gain_rotated   [N];
  logic signed [25:0] skew_rotated   [N];
  logic [7:0]         trim_rotated   [N];

  function automatic logic signed [27:0] saturate28(input logic signed [31:0] value);
    if (value > 32'sd134217727) begin
      return 28'sh7FFFFFF;
    end else if (value < -32'sd134217728) begin
      return 28'sh8000000;
    end else begin
      return value[27:0];
    end
  endfunction

  function automatic logic signed [25:0] saturate26(input logic signed [27:0] value);
    if (value > 28'sd33554431) begin
      return 26'sh1FFFFFF;
    end else if (value < -28'sd33554432) begin
      return 26'sh2000000;
    end else begin
      return value[25:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // A gap in the valid words, or cal_enable low, abandons a pass that has not
  // reached its commit edge. The trims follow a committed pass one edge later
  // whatever happens in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      cycle         <= '0;
      trim_commit   <= 1'b0;
      take_snapshot <= 1'b0;
    end else begin
      trim_commit   <= running && !word_gap && (cycle == COMMIT);
      take_snapshot <= block_done;
      if (block_done) begin
        running <= 1'b1;
        cycle   <= SCALE_FIRST;
      end else if (running && (word_gap || cycle == COMMIT)) begin
        running <= 1'b0;
        cycle   <= '0;
      end else if (running) begin
        cycle <= cycle + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      pass_offset   <= offset_on;
      pass_gain     <= gain_on;
      pass_skew     <= skew_on;
      pass_decide   <= skew_on && (skew_count + 8'd1 >= skew_blocks);
      pass_shift    <= 4'(5'd19 - step_shift - 5'(LOG2_P));
      pass_deadband <= skew_deadband;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 1: step each state by its block error
  // ---------------------------------------------------------------------------
  // The scaled errors of an element are registered one edge ahead of its
  // update, so the shifter and the saturating adder are in separate stages.
  // Element 0 is taken straight from the accumulators, at the edge that
  // copies the others into the snapshot.
  assign head_error     = take_snapshot ? block_error[20:0]     : snap_error[0];
  assign head_magnitude = take_snapshot ? block_magnitude[19:0] : snap_magnitude[0];
  assign head_before    = take_snapshot ? block_before[16:0]    : snap_before[0];
  assign head_after     = take_snapshot ? block_after[16:0]     : snap_after[0];

  always_ff @(posedge clk) begin
    if (running && cycle >= SCALE_FIRST && cycle <= SCALE_LAST) begin
      scaled_error     <= 32'(head_error) <<< pass_shift;
      scaled_magnitude <= 32'(head_magnitude) <<< pass_shift;
      skew_step        <= 18'({1'b0, head_before}) - 18'({1'b0, head_after});
    end
  end

  always_comb begin
    offset_first = work_offset[0];
    gain_first   = work_gain[0];
    skew_first   = work_skew[0];
    if (pass_offset) begin
      offset_first = saturate28(32'(work_offset[0]) + scaled_error);
    end
    if (pass_gain) begin
      gain_first = saturate28(32'(work_gain[0]) - scaled_magnitude);
    end
    if (pass_skew) begin
      skew_first = saturate26(28'(work_skew[0]) + 28'(skew_step));
    end
  end

  // ---------------------------------------------------------------------------
  // Mean of the ten new states
  // ---------------------------------------------------------------------------
  // The biased sum is below 10 * 2^28, so its top four bits are already the
  // first remainder of floor(sum / 10). Long division then takes the other 28
  // bits in 4-bit digits, one an edge, shifting the quotient into their place.
  // A quotient digit is the count of multiples of 10 up to the partial
  // dividend. The new remainder, below 10, is then its low four bits, and
  // -10 = 6 modulo 16.
  assign offset_digit = {offset_remainder, offset_sum[27:24]};
  assign gain_digit   = {gain_remainder, gain_sum[27:24]};

  always_comb begin
    offset_quotient = '0;
    gain_quotient   = '0;
    for (int k = 1; k < 16; k++) begin
      if (offset_digit >= 8'(10 * k)) begin
        offset_quotient = 4'(k);
      end
      if (gain_digit >= 8'(10 * k)) begin
        gain_quotient = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && cycle == SCALE_FIRST) begin
      {offset_remainder, offset_sum} <= SUM_BIAS;
      {gain_remainder, gain_sum}     <= SUM_BIAS;
    end else if (running && cycle >= SUM_FIRST && cycle <= SUM_LAST) begin
      {offset_remainder, offset_sum} <= {offset_remainder, offset_sum} + 32'(work_offset[N-1]);
      {gain_remainder, gain_sum}     <= {gain_remainder, gain_sum} + 32'(work_gain[N-1]);
    end else if (cycle >= DIVIDE_FIRST && cycle <= DIVIDE_LAST) begin
      offset_sum       <= {offset_sum[23:0], offset_quotient};
      gain_sum         <= {gain_sum[23:0], gain_quotient};
      offset_remainder <= offset_sum[27:24] + 4'(6 * offset_quotient);
      gain_remainder   <= gain_sum[27:24] + 4'(6 * gain_quotient);
    end
  end

  // The quotient is below 2^28. Less the bias of 2^27 it is the signed mean,
  // which is registered with the last digit and holds through pass 2.
  always_ff @(posedge clk) begin
    if (cycle == DIVIDE_LAST) begin
      offset_mean <= pass_offset ? {~offset_sum[23], offset_sum[22:0], offset_quotient} : 28'sd0;
      gain_mean   <= pass_gain ? {~gain_sum[23], gain_sum[22:0], gain_quotient} : 28'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Skew decision
  // ---------------------------------------------------------------------------
  // Two elements an edge, from edge 12. The dead-band compares are registered
  // one edge ahead, from the two elements that will be at the head after the
  // edge. Pass 1 rotates by one element and the decision by two. The select
  // between the two is itself registered, to keep the cycle decode off the
  // compare path.
  always_ff @(posedge clk) begin
    pass1_ending <= running && (cycle == PASS1_LAST - 5'd1);
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (pass1_ending) begin
        decide_head[e] = work_skew[e+1];
      end else begin
        decide_head[e] = work_skew[e+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      skew_late[e]  <= 27'(decide_head[e]) > 27'(signed'({1'b0, pass_deadband}));
      skew_early[e] <= 27'(decide_head[e]) < -27'(signed'({1'b0, pass_deadband}));
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      skew_decided[e] = work_skew[e];
      trim_decided[e] = work_trim[e];
      if (pass_decide) begin
        skew_decided[e] = '0;
        if (skew_late[e]) begin
          trim_decided[e] = (work_trim[e] == 8'd0) ? 8'd0 : work_trim[e] - 8'd1;
        end else if (skew_early[e]) begin
          trim_decided[e] = (work_trim[e] == 8'd255) ? 8'd255 : work_trim[e] + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounded mean of the ten decided trims
  // ---------------------------------------------------------------------------
  // Each edge adds the two trims that the decision put at the tail one edge
  // before. The rounded sum is below 2560, so its top four bits are already
  // the first remainder, and two digits of the long division above give the
  // quotient. Less 128 it is the common shift of the trims, registered with
  // the last digit, and zero on a pass without a decision.
  assign trim_digit = {trim_remainder, trim_sum[7:4]};

  always_comb begin
    trim_quotient = '0;
    for (int k = 1; k < 16; k++) begin
      if (trim_digit >= 8'(10 * k)) begin
        trim_quotient = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && cycle == DECIDE_FIRST) begin
      {trim_remainder, trim_sum} <= TRIM_ROUND;
    end else if (running && cycle >= TRIM_SUM_FIRST && cycle <= TRIM_SUM_LAST) begin
      {trim_remainder, trim_sum} <= {trim_remainder, trim_sum} + 12'(work_trim[N-2]) + 12'(work_trim[N-1]);
    end else if (cycle >= TRIM_DIVIDE_FIRST && cycle <= DIVIDE_LAST) begin
      trim_sum       <= {trim_sum[3:0], trim_quotient};
      trim_remainder <= trim_sum[7:4] + 4'(6 * trim_quotient);
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == DIVIDE_LAST) begin
      trim_mean <= pass_decide ? {~trim_sum[3], trim_sum[2:0], trim_quotient} : 8'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 2: remove the means
  // ---------------------------------------------------------------------------
  // Two elements an edge, so that the pass fits in the five edges left after
  // the division. A trim shifted past a rail is held at the rail.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      offset_second[e] = saturate28(32'(work_offset[e]) - 32'(offset_mean));
      gain_second[e]   = saturate28(32'(work_gain[e]) - 32'(gain_mean));
      trim_shifted[e]  = signed'({2'b00, work_trim[e]}) - 10'(trim_mean);
      if (trim_shifted[e] < 10'sd0) begin
        trim_second[e] = 8'd0;
      end else if (trim_shifted[e] > 10'sd255) begin
        trim_second[e] = 8'd255;
      end else begin
        trim_second[e] = trim_shifted[e][7:0];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N - 2; j++) begin
      offset_rotated[j] = work_offset[j+2];
      gain_rotated[j]   = work_gain[j+2];
      skew_rotated[j]   = work_skew[j+2];
      trim_rotated[j]   = work_trim[j+2];
    end
    for (int e = 0; e < 2; e++) begin
      offset_rotated[N-2+e] = offset_second[e];
      gain_rotated[N-2+e]   = gain_second[e];
      skew_rotated[N-2+e]   = work_skew[e];
      trim_rotated[N-2+e]   = trim_second[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Working copies and block snapshot
  // ---------------------------------------------------------------------------
  // Both passes rotate the arrays and work on their head, so every element is
  // back in its place after each pass. The snapshot, of elements 1 to 9, is a
  // plain copy of the accumulators one edge after the block's end, and runs
  // one edge ahead of the working copies in pass 1.
  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      for (int j = 0; j < N - 1; j++) begin
        snap_error[j]     <= block_error[21*(j+1) +: 21];
        snap_magnitude[j] <= block_magnitude[20*(j+1) +: 20];
        snap_before[j]    <= block_before[17*(j+1) +: 17];
        snap_after[j]     <= block_after[17*(j+1) +: 17];
      end
    end else if (running && cycle >= SCALE_FIRST && cycle <= SCALE_LAST) begin
      for (int j = 0; j < N - 2; j++) begin
        snap_error[j]     <= snap_error[j+1];
        snap_magnitude[j] <= snap_magnitude[j+1];
        snap_before[j]    <= snap_before[j+1];
        snap_after[j]     <= snap_after[j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      for (int j = 0; j < N; j++) begin
        work_offset[j] <= offset[j];
        work_gain[j]   <= gain[j];
        work_skew[j]   <= skew[j];
        work_trim[j]   <= trim[j];
      end
    end else if (running && cycle >= PASS1_FIRST && cycle <= PASS1_LAST) begin
      for (int j = 0; j < N - 1; j++) begin
        work_offset[j] <= work_offset[j+1];
        work_gain[j]   <= work_gain[j+1];
        work_skew[j]   <= work_skew[j+1];
        work_trim[j]   <= work_trim[j+1];
      end
      work_offset[N-1] <= offset_first;
      work_gain[N-1]   <= gain_first;
      work_skew[N-1]   <= skew_first;
      work_trim[N-1]   <= work_trim[0];
    end else if (running && cycle >= DECIDE_FIRST && cycle <= DECIDE_LAST) begin
      for (int j = 0; j < N - 2; j++) begin
        work_skew[j] <= work_skew[j+2];
        work_trim[j] <= work_trim[j+2];
      end
      for (int e = 0; e < 2; e++) begin
        work_skew[N-2+e] <= skew_decided[e];
        work_trim[N-2+e] <= trim_decided[e];
      end
    end else if (running && cycle >= PASS2_FIRST && cycle <= COMMIT) begin
      work_offset <= offset_rotated;
      work_gain   <= gain_rotated;
      work_skew   <= skew_rotated;
      work_trim   <= trim_rotated;
    end
  end

  // ---------------------------------------------------------------------------
  // States
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_count  <= '0;
      block_count <= '0;
      for (int j = 0; j < N; j++) begin
        offset[j] <= '0;
        gain[j]   <= '0;
        skew[j]   <= '0;
        trim[j]   <= 8'd128;
      end
    end else begin
      if (running && !word_gap && cycle == COMMIT) begin
        block_count <= block_count + 8'd1;
        if (pass_decide) begin
          skew_count <= '0;
        end else if (pass_skew) begin
          skew_count <= skew_count + 8'd1;
        end
        for (int j = 0; j < N; j++) begin
          offset[j] <= offset_rotated[j];
          gain[j]   <= gain_rotated[j];
          skew[j]   <= skew_rotated[j];
        end
      end
      if (trim_commit) begin
        for (int j = 0; j < N; j++) begin
          trim[j] <= work_trim[j];
        end
      end
      if (state_write) begin
        for (int j = 0; j < N; j++) begin
          if (state_address == 6'h10 + 6'(j)) begin
            offset[j] <= state_data[27:0];
          end
          if (state_address == 6'h20 + 6'(j)) begin
            gain[j] <= state_data[27:0];
          end
          if (state_address == 6'h30 + 6'(j)) begin
            trim[j] <= state_data[7:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Applied coefficients and trim port
  // ---------------------------------------------------------------------------
  function automatic logic [9:0] round_offset(input logic signed [27:0] state);
    logic signed [28:0] rounded;
    rounded = (29'(state) + 29'sd262144) >>> 19;
    if (rounded > 29'sd255) begin
      return 10'sd255;
    end else begin
      return rounded[9:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_applied <= '0;
      gain_applied   <= '0;
    end else begin
      for (int j = 0; j < N; j++) begin
        offset_applied[10*j +: 10] <= round_offset(offset[j]);
        gain_applied[8*j +: 8]     <= gain[j][27:20];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_trim <= {N{8'd128}};
    end else begin
      for (int j = 0; j < N; j++) begin
        adc_trim[8*j +: 8] <= trim[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      offset_state[28*j +: 28] = offset[j];
      gain_state[28*j +: 28]   = gain[j];
      trim_state[8*j +: 8]     = trim[j];
    end
  end

endmodule
