// ----------------------------------------------------------------------------
// top_lane_checker.sv  Converter-to-bus word checker for one lane
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_lane_checker #(
  parameter int LANE = 0
) (
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  var real      half_hi_ns,
  input  var real      half_lo_ns,
  input  logic         source_lo,
  input  logic [31:0]  adc_index,
  input  logic [119:0] adc_data,
  input  logic         dsp_clk_hi,
  input  logic         dsp_clk_lo,
  input  logic         dsp_rate_lo,
  input  logic         dsp_loose,
  input  logic         armed,
  input  logic [1:0]   mode,
  input  logic [95:0]  dsp_data,
  input  logic         dsp_valid,
  output int unsigned  produced,
  output int unsigned  checked,
  output int unsigned  gaps,
  output int unsigned  resyncs,
  output int unsigned  skipped,
  output int unsigned  errors,
  output longint       latency_ps,
  output logic         learned,
  output int           learned_offset [10],
  output int           learned_gain   [10],
  input  logic         record,
  input  int           obs_slots,
  output int           record_runs    [8],
  output int           record_run_count,
  output int           record_passes,
  output int           record_fault,
  output longint       expected_offset [10],
  output longint       expected_gain   [10],
  output int           expected_trim   [10]
);

  // The expected words are rebuilt from the converter pins alone: word W(n)
  // is read after lane edge n, and sub-ADC j's result for it is on port j
  // after edge n+3. The sample point is three quarters into the cycle, after
  // both the lane's registered index and the converter's data have settled.
  localparam int QUEUE_LIMIT = 96;
  localparam int SAMPLES     = 24;

  // modes: the bus word is the converter's with no correction, any word
  // while the calibration moves, the correction learned once it holds, or
  // no bus check at all
  localparam logic [1:0] PLAIN = 2'd0;
  localparam logic [1:0] LOOSE = 2'd1;
  localparam logic [1:0] LEARN = 2'd2;
  localparam logic [1:0] OFF   = 2'd3;

  // converter side
  logic        last_source;
  logic [31:0] index_history [4];
  realtime     time_history  [4];
  logic [95:0] expected_data  [$];
  logic [31:0] expected_index [$];
  realtime     expected_time  [$];

  // bus side
  logic        last_valid;
  logic [95:0] last_word;
  bit          in_run;
  bit          after_loose;
  int unsigned unknowns;

  // a failure also raises $error unless a list of tests runs
  bit          raise_errors = 1'b1;

  // learning
  logic [1:0]  last_mode;
  int          sample_count [10];
  int          sample_in    [10][SAMPLES];
  int          sample_out   [10][SAMPLES];

  initial
    restart();

  // start values, also for the next test of a list
  task automatic restart();
    last_source    = 1'b0;
    last_valid     = 1'b0;
    in_run         = 1'b0;
    after_loose    = 1'b0;
    latency_ps     = 0;
    produced       = 0;
    checked        = 0;
    gaps           = 0;
    resyncs        = 0;
    skipped        = 0;
    errors         = 0;
    unknowns       = 0;
    learned        = 1'b0;
    last_mode      = PLAIN;
    for (int k = 0; k < 4; k++) begin
      index_history[k] = '1;
      time_history[k]  = 0.0;
    end
    for (int j = 0; j < 10; j++) begin
      learned_offset[j] = 0;
      learned_gain[j]   = 0;
      sample_count[j]   = 0;
    end
    expected_data.delete();
    expected_index.delete();
    expected_time.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Correction as the specification gives it
  // ---------------------------------------------------------------------------
  function automatic int correct_sample(input int x, input int offset, input int gain);
    int d;
    int y;
    d = x - offset;
    y = d + ((d * gain + 512) >>> 10);
    if (y > 2047)
      y = 2047;
    if (y < -2048)
      y = -2048;
    return y;
  endfunction

  function automatic logic [95:0] correct_word(input logic [95:0] data, input logic [31:0] index);
    logic [95:0] word;
    for (int s = 0; s < 8; s++) begin
      int j;
      int x;
      j = index[4*s +: 4];
      x = int'(signed'(data[12*s +: 12]));
      if (learned && j < 10)
        word[12*s +: 12] = 12'(correct_sample(x, learned_offset[j], learned_gain[j]));
      else
        word[12*s +: 12] = data[12*s +: 12];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Converter side
  // ---------------------------------------------------------------------------
  task automatic converter_sample(input realtime edge_ns);
    logic [31:0] word;
    logic [95:0] data;

    word = adc_index;
    for (int k = 3; k > 0; k--) begin
      index_history[k] = index_history[k-1];
      time_history[k]  = time_history[k-1];
    end
    index_history[0] = word;
    time_history[0]  = edge_ns;

    if (index_history[3] != '1 && !$isunknown(index_history[3])) begin
      for (int s = 0; s < 8; s++) begin
        int port;
        port = index_history[3][4*s +: 4];
        data[12*s +: 12] = (port < 10) ? adc_data[12*port +: 12] : 12'h000;
      end
      expected_data.push_back(data);
      expected_index.push_back(index_history[3]);
      expected_time.push_back(time_history[3]);
      produced++;
      if (expected_data.size() > QUEUE_LIMIT) begin
        void'(expected_data.pop_front());
        void'(expected_index.pop_front());
        void'(expected_time.pop_front());
      end
    end

    if (record) begin
      record_valid.push_back(index_history[3] != '1 && !$isunknown(index_history[3]));
      record_data.push_back(data);
      record_index.push_back(index_history[3]);
    end

    if (source_lo !== last_source) begin
      last_source = source_lo;
      for (int k = 0; k < 4; k++)
        index_history[k] = '1;
    end
  endtask

  always @(posedge clk_hi) begin
    if (!source_lo) begin
      realtime edge_ns;
      edge_ns = $realtime;
      #(1.5 * half_hi_ns);
      if (!source_lo)
        converter_sample(edge_ns);
    end
  end

  always @(posedge clk_lo) begin
    if (source_lo) begin
      realtime edge_ns;
      edge_ns = $realtime;
      #(1.5 * half_lo_ns);
      if (source_lo)
        converter_sample(edge_ns);
    end
  end

  // ---------------------------------------------------------------------------
  // Engine passes from reset
  // ---------------------------------------------------------------------------
  // While record is high every lane edge leaves its converter word here, real
  // or not. When record falls, the runs of real words are listed, and every
  // pass that commits (a block of 32 words, then 24 more that count) is worked
  // out as the specification gives it, from reset values and the register
  // settings at reset: STEP 16, every loop on, SKEW_BLOCKS 16, SKEW_DB 0x1000.
  // The model takes each sample as the converter's own, which holds while
  // every applied offset is 0, every gain trim is 0 or -1 and every sample
  // lies within +/-511. record_fault names the first word where that fails.
  localparam int     RESET_BLOCKS   = 16;
  localparam longint RESET_DEADBAND = 64'h1000;

  bit          record_valid [$];
  logic [95:0] record_data  [$];
  logic [31:0] record_index [$];
  longint      model_offset [10];
  longint      model_gain   [10];
  longint      model_skew   [10];
  int          model_trim   [10];
  int          model_count;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient -= 1;
    return quotient;
  endfunction

  function automatic int sample(input int k, input int s);
    return int'(signed'(record_data[k][12*s +: 12]));
  endfunction

  function automatic int channel(input int k, input int s);
    return int'(record_index[k][4*s +: 4]);
  endfunction

  // one block, words first to first+31, and the pass that follows it
  task automatic model_pass(input int first, input bit linked);
    longint error_sum     [10];
    longint magnitude_sum [10];
    longint before_sum    [10];
    longint after_sum     [10];
    longint total;
    int     shift;
    int     mean;

    for (int j = 0; j < 10; j++) begin
      error_sum[j]     = 0;
      magnitude_sum[j] = 0;
      before_sum[j]    = 0;
      after_sum[j]     = 0;
    end

    for (int k = first; k < first + 32; k++) begin
      int sum;
      int level;
      sum   = 0;
      level = 0;
      for (int s = 0; s < obs_slots; s++) begin
        sum   += sample(k, s);
        level += (sample(k, s) < 0) ? -sample(k, s) : sample(k, s);
      end
      for (int s = 0; s < obs_slots; s++) begin
        error_sum[channel(k, s)]     += obs_slots * sample(k, s) - sum;
        magnitude_sum[channel(k, s)] += obs_slots * ((sample(k, s) < 0) ? -sample(k, s) : sample(k, s)) - level;
      end
      for (int s = 0; s < 8; s++) begin
        int step;
        if (s == 0 && k == first && !linked)
          continue;
        step = (s == 0) ? sample(k, 0) - sample(k - 1, 7) : sample(k, s) - sample(k, s - 1);
        step = (step < 0) ? -step : step;
        if (s < obs_slots)
          before_sum[channel(k, s)] += step;
        if (s == 0 && obs_slots == 8)
          after_sum[channel(k - 1, 7)] += step;
        else if (s > 0 && s - 1 < obs_slots)
          after_sum[channel(k, s - 1)] += step;
      end
    end

    shift = 19 - 16 - $clog2(obs_slots);
    total = 0;
    for (int j = 0; j < 10; j++) begin
      model_offset[j] = saturate(model_offset[j] + (error_sum[j] <<< shift), 28);
      total += model_offset[j];
    end
    for (int j = 0; j < 10; j++)
      model_offset[j] = saturate(model_offset[j] - floor_div(total, 10), 28);
    total = 0;
    for (int j = 0; j < 10; j++) begin
      model_gain[j] = saturate(model_gain[j] - (magnitude_sum[j] <<< shift), 28);
      total += model_gain[j];
    end
    for (int j = 0; j < 10; j++)
      model_gain[j] = saturate(model_gain[j] - floor_div(total, 10), 28);

    for (int j = 0; j < 10; j++)
      model_skew[j] = saturate(model_skew[j] + before_sum[j] - after_sum[j], 26);
    model_count++;
    if (model_count >= RESET_BLOCKS) begin
      total = 0;
      for (int j = 0; j < 10; j++) begin
        if (model_skew[j] > RESET_DEADBAND)
          model_trim[j] = (model_trim[j] > 0) ? model_trim[j] - 1 : 0;
        else if (model_skew[j] < -RESET_DEADBAND)
          model_trim[j] = (model_trim[j] < 255) ? model_trim[j] + 1 : 255;
        model_skew[j] = 0;
        total += model_trim[j];
      end
      mean = int'(floor_div(total + 5, 10));
      for (int j = 0; j < 10; j++) begin
        model_trim[j] -= mean - 128;
        model_trim[j] = (model_trim[j] < 0) ? 0 : ((model_trim[j] > 255) ? 255 : model_trim[j]);
      end
      model_count = 0;
    end
  endtask

  task automatic record_analyse();
    int run;

    record_run_count = 0;
    record_passes    = 0;
    record_fault     = -1;
    model_count      = 0;
    for (int j = 0; j < 10; j++) begin
      model_offset[j] = 0;
      model_gain[j]   = 0;
      model_skew[j]   = 0;
      model_trim[j]   = 128;
    end

    run = 0;
    for (int k = 0; k <= record_valid.size(); k++) begin
      if (k < record_valid.size() && record_valid[k]) begin
        run++;
        continue;
      end
      if (run > 0) begin
        if (record_run_count < 8)
          record_runs[record_run_count] = run;
        record_run_count++;
        for (int b = 1; 32 * b + 24 <= run; b++) begin
          int first;
          first = k - run + 32 * (b - 1);
          for (int w = first; w < first + 32; w++) begin
            for (int s = 0; s < 8; s++) begin
              int j;
              j = channel(w, s);
              if (record_fault < 0 && (j > 9 || sample(w, s) > 511 || sample(w, s) < -511
                                       || ((model_offset[j] + (64'sd1 <<< 18)) >>> 19) != 0
                                       || (model_gain[j] >>> 20) < -1 || (model_gain[j] >>> 20) > 0))
                record_fault = w;
            end
          end
          model_pass(first, b > 1);
          record_passes++;
        end
      end
      run = 0;
    end

    for (int j = 0; j < 10; j++) begin
      expected_offset[j] = model_offset[j];
      expected_gain[j]   = model_gain[j];
      expected_trim[j]   = model_trim[j];
    end
  endtask

  always @(record) begin
    if (record) begin
      record_valid.delete();
      record_data.delete();
      record_index.delete();
    end else begin
      record_analyse();
    end
  end

  // ---------------------------------------------------------------------------
  // Learning a frozen correction
  // ---------------------------------------------------------------------------
  // With the calibration stopped, every sub-ADC's words follow one offset and
  // one gain trim. They are found from a few samples, and every later word
  // must then follow them exactly.
  task automatic learn_word(input logic [95:0] data, input logic [31:0] index, input logic [95:0] word);
    bit full;
    for (int s = 0; s < 8; s++) begin
      int j;
      j = index[4*s +: 4];
      if (j < 10 && sample_count[j] < SAMPLES) begin
        sample_in[j][sample_count[j]]  = int'(signed'(data[12*s +: 12]));
        sample_out[j][sample_count[j]] = int'(signed'(word[12*s +: 12]));
        sample_count[j]++;
      end
    end
    full = 1'b1;
    for (int j = 0; j < 10; j++)
      full &= (sample_count[j] == SAMPLES);
    if (full)
      fit_correction();
  endtask

  task automatic fit_correction();
    int fits;
    int anchor;
    learned = 1'b1;
    for (int j = 0; j < 10; j++) begin
      fits   = 0;
      anchor = 0;
      for (int k = 0; k < SAMPLES; k++) begin
        if (sample_out[j][k] > -2048 && sample_out[j][k] < 2047) begin
          anchor = k;
          break;
        end
      end
      for (int gain = -128; gain < 128; gain++) begin
        int centre;
        centre = (sample_out[j][anchor] * 1024) / (1024 + gain);
        for (int d = centre - 3; d <= centre + 3; d++) begin
          int  offset;
          bit  match;
          offset = sample_in[j][anchor] - d;
          if (offset < -256 || offset > 255)
            continue;
          match = 1'b1;
          for (int k = 0; k < SAMPLES && match; k++)
            match = (correct_sample(sample_in[j][k], offset, gain) == sample_out[j][k]);
          if (match) begin
            if (fits == 0) begin
              learned_offset[j] = offset;
              learned_gain[j]   = gain;
            end
            fits++;
          end
        end
      end
      if (fits != 1) begin
        errors++;
        $display("BENCH FAIL lane %0d sub-ADC %0d: %0d offset and gain pairs fit its bus words", LANE, j, fits);
        if (raise_errors)
          $error("lane %0d correction", LANE);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bus side
  // ---------------------------------------------------------------------------
  task automatic report(input string what, input logic [95:0] word);
    errors++;
    if (errors <= 5) begin
      $display("BENCH FAIL lane %0d %s at %0.3f ns: bus %h, expected next %h (queue %0d)",
               LANE, what, $realtime, word,
               expected_data.size() > 0 ? correct_word(expected_data[0], expected_index[0]) : 96'h0,
               expected_data.size());
      $display("  previous bus word %h, index %h", last_word,
               expected_index.size() > 0 ? expected_index[0] : 32'h0);
      if (raise_errors)
        $error("lane %0d bus word", LANE);
    end
  endtask

  task automatic pop_expected();
    latency_ps = longint'(($realtime - expected_time[0]) * 1000.0);
    void'(expected_data.pop_front());
    void'(expected_index.pop_front());
    void'(expected_time.pop_front());
  endtask

  task automatic bus_sample();
    logic [95:0] word;

    if (mode != last_mode) begin
      last_mode = mode;
      learned   = 1'b0;
      for (int j = 0; j < 10; j++)
        sample_count[j] = 0;
    end

    if (!armed)
      return;
    if (mode == OFF) begin
      last_valid = 1'b0;
      in_run     = 1'b0;
      return;
    end
    word = dsp_data;
    if ($isunknown(dsp_valid) || (dsp_valid && $isunknown(word))) begin
      unknowns++;
      errors++;
      if (unknowns <= 3) begin
        $display("BENCH FAIL lane %0d unknown on the bus at %0.3f ns: valid %b", LANE, $realtime, dsp_valid);
        if (raise_errors)
          $error("lane %0d bus unknown", LANE);
      end
      return;
    end

    if (!dsp_valid) begin
      if (last_valid) begin
        gaps++;
      end
      last_valid = 1'b0;
      in_run     = 1'b0;
      return;
    end

    // A held bus word is seen twice only while the DSP clock is switching,
    // when both clocks sample the bus, and at the first sample after it.
    if ((dsp_loose || after_loose) && last_valid && word == last_word) begin
      after_loose = dsp_loose;
      return;
    end
    after_loose = dsp_loose;

    if (in_run) begin
      if (expected_data.size() == 0) begin
        report("word ahead of the converter", word);
        in_run = 1'b0;
      end else if (mode == LOOSE || (mode == LEARN && !learned)) begin
        if (mode == LEARN)
          learn_word(expected_data[0], expected_index[0], word);
        pop_expected();
        checked++;
      end else if (correct_word(expected_data[0], expected_index[0]) == word) begin
        pop_expected();
        checked++;
      end else begin
        report("slip or wrong word", word);
        in_run = 1'b0;
      end
    end else begin
      int found;
      found = -1;
      for (int k = 0; k < expected_data.size(); k++) begin
        if (correct_word(expected_data[k], expected_index[k]) == word) begin
          found = k;
          break;
        end
      end
      if (found >= 0) begin
        skipped += found;
        for (int k = 0; k <= found; k++)
          pop_expected();
        checked++;
        resyncs++;
        in_run = 1'b1;
      end else if (mode == PLAIN || learned) begin
        report("word never produced by the converter", word);
      end
    end
    last_valid = 1'b1;
    last_word  = word;
  endtask

  always @(negedge dsp_clk_hi) begin
    if (!dsp_rate_lo || dsp_loose)
      bus_sample();
  end

  always @(negedge dsp_clk_lo) begin
    if (dsp_rate_lo || dsp_loose)
      bus_sample();
  end

endmodule
