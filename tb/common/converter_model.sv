// ----------------------------------------------------------------------------
// converter_model.sv  Interleaved converter of one lane, with rule checks
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module converter_model #(
  parameter int LANE            = 0,
  parameter int SUB_ADCS        = 10,
  parameter int BUSY_SLOTS      = 9,
  parameter int OUTPUT_DELAY_PS = 60
) (
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  logic         rate_lo,
  input  logic         checking,
  input  logic [31:0]  adc_index,
  input  logic [79:0]  adc_trim,
  output logic [119:0] adc_data,
  output logic         result_valid,
  output longint       result_stamp_ps,
  output logic         rate_now,
  output int           violations,
  output int           words_read,
  output int           real_words
);

  localparam real TWO_PI = 6.283185307179586;

  // --------------------------------------------------------------------------
  // Analog settings
  // --------------------------------------------------------------------------
  real offset_lsb [SUB_ADCS];
  real gain_error [SUB_ADCS];
  real skew_ps    [SUB_ADCS];
  real amplitude_lsb;
  real frequency_ghz;
  real phase_rad;
  real dc_lsb;
  real noise_lsb;

  // a bench that restarts its clocks moves the signal's time 0 with them
  real time_origin_ns = 0.0;

  initial begin
    for (int j = 0; j < SUB_ADCS; j++) begin
      offset_lsb[j] = 0.0;
      gain_error[j] = 0.0;
      skew_ps[j]    = 0.0;
    end
    amplitude_lsb = 1800.0;
    frequency_ghz = 1.9531;
    phase_rad     = 0.3;
    dc_lsb        = 0.0;
    noise_lsb     = 0.0;
  end

  task automatic set_sub_adc(input int j, input real offset, input real gain, input real skew);
    offset_lsb[j] = offset;
    gain_error[j] = gain;
    skew_ps[j]    = skew;
  endtask

  task automatic set_signal(input real amplitude, input real frequency, input real dc, input real noise);
    amplitude_lsb = amplitude;
    frequency_ghz = frequency;
    dc_lsb        = dc;
    noise_lsb     = noise;
  endtask

  function automatic real signal_at(input real time_ns);
    real value;
    value = dc_lsb + amplitude_lsb * $sin(TWO_PI * frequency_ghz * (time_ns - time_origin_ns) + phase_rad);
    if (noise_lsb > 0.0)
      value += noise_lsb * ((real'($urandom_range(65535)) / 32767.5) - 1.0);
    return value;
  endfunction

  function automatic logic [11:0] quantize(input real value);
    real rounded;
    rounded = (value >= 0.0) ? value + 0.5 : value - 0.5;
    if (rounded > 2047.0)
      return 12'sd2047;
    if (rounded < -2048.0)
      return -12'sd2048;
    return 12'(int'($floor(rounded)));
  endfunction

  // --------------------------------------------------------------------------
  // Rate follower
  // --------------------------------------------------------------------------
  // The converter moves to the requested rate at the first all-15 word that it
  // reads after rate_lo has changed. At a switch the lane holds that word from
  // the last edge of its old clock, and its first new edge comes at least
  // three new periods later, so the read on the old clock always falls inside
  // the stop. A second read there would not: from the low rate to the high
  // one, two low periods equal three high ones, and the read can land on the
  // lane's first new edge.
  real last_hi_ns;
  real last_lo_ns;
  real period_hi_ns;
  real period_lo_ns;

  initial begin
    rate_now     = 1'b0;
    last_hi_ns   = -1.0;
    last_lo_ns   = -1.0;
    period_hi_ns = 0.88889;
    period_lo_ns = 1.33333;
  end

  // for a bench that knows the lane's source better than the idle-word rule
  task automatic follow_rate(input logic rate);
    rate_now = rate;
  endtask

  // A converter that the chip switches before the lane keeps the rate it is
  // given and ignores the idle-word rule until it is released.
  bit rate_pinned = 1'b0;

  task automatic pin_rate(input logic rate);
    rate_now    = rate;
    rate_pinned = 1'b1;
  endtask

  task automatic release_rate();
    rate_pinned = 1'b0;
  endtask

  initial begin
    #0;
    if (rate_lo === 1'b1)
      rate_now = 1'b1;
  end

  // Time is copied into a variable before any arithmetic: one simulator
  // rounds $realtime to the time unit inside expressions.
  always @(posedge clk_hi) begin
    real now_ns;
    now_ns = $realtime;
    if (last_hi_ns >= 0.0)
      period_hi_ns = now_ns - last_hi_ns;
    last_hi_ns = now_ns;
    if (rate_now == 1'b0)
      convert_edge(period_hi_ns);
  end

  always @(posedge clk_lo) begin
    real now_ns;
    now_ns = $realtime;
    if (last_lo_ns >= 0.0)
      period_lo_ns = now_ns - last_lo_ns;
    last_lo_ns = now_ns;
    if (rate_now == 1'b1)
      convert_edge(period_lo_ns);
  end

  // --------------------------------------------------------------------------
  // Sampling, checks and result pipeline
  // --------------------------------------------------------------------------
  longint      slot_count;
  longint      last_use  [SUB_ADCS];
  logic [11:0] stage_code [2][SUB_ADCS];
  logic        stage_used [2][SUB_ADCS];
  logic        stage_real [2];
  longint      stage_stamp [2];

  initial begin
    slot_count = 64'd100;
    for (int j = 0; j < SUB_ADCS; j++)
      last_use[j] = -64'd100;
    for (int k = 0; k < 2; k++) begin
      stage_real[k]  = 1'b0;
      stage_stamp[k] = -64'd1;
      for (int j = 0; j < SUB_ADCS; j++) begin
        stage_code[k][j] = '0;
        stage_used[k][j] = 1'b0;
      end
    end
    adc_data        = '0;
    result_valid    = 1'b0;
    result_stamp_ps = -64'd1;
    violations      = 0;
    words_read      = 0;
    real_words      = 0;
  end

  // A violation raises $error, which stops the simulation. A bench that runs
  // on after a failure clears raise_errors.
  bit raise_errors = 1'b1;

  function automatic void violation(input string text);
    if (checking !== 1'b1)
      return;
    violations++;
    if (raise_errors)
      $error("BENCH FAIL converter %0d at %0t: %s", LANE, $realtime, text);
    else
      $display("BENCH FAIL converter %0d at %0t: %s", LANE, $realtime, text);
  endfunction

  // The lane updates adc_index on the same edge that samples it, so the value
  // from before the current time step is kept for the read.
  logic [31:0] index_held;
  logic [79:0] trim_held;
  logic [31:0] index_before;
  logic [79:0] trim_before;
  real         index_changed_ns = -1.0;

  // last real word read, for the bench's messages
  logic [31:0] last_real_word = '1;

  always @(adc_index or adc_trim) begin
    real now_ns;
    now_ns = $realtime;
    if (now_ns != index_changed_ns) begin
      index_before     = index_held;
      trim_before      = trim_held;
      index_changed_ns = now_ns;
    end
    index_held = adc_index;
    trim_held  = adc_trim;
  end

  task automatic convert_edge(input real period_ns);
    logic [31:0]  word;
    logic [79:0]  trim;
    logic [3:0]   code;
    logic [119:0] next_data;
    logic [11:0]  codes [SUB_ADCS];
    logic         used  [SUB_ADCS];
    logic         any_real;
    logic         all_idle;
    logic         drive_real;
    longint       drive_stamp;
    real          edge_ns;
    real          sample_ns;

    edge_ns  = $realtime;
    if (index_changed_ns == edge_ns) begin
      word = index_before;
      trim = trim_before;
    end else begin
      word = adc_index;
      trim = adc_trim;
    end
    any_real = 1'b0;
    all_idle = 1'b1;
    words_read++;

    for (int j = 0; j < SUB_ADCS; j++) begin
      used[j]  = 1'b0;
      codes[j] = '0;
    end

    if ($isunknown(word))
      violation("unknown index word");
    if ($isunknown(trim))
      violation("unknown trim word");

    // selection rules
    for (int s = 0; s < 8; s++) begin
      code = word[4*s +: 4];
      if ($isunknown(code))
        continue;
      if (code == 4'd15)
        continue;
      all_idle = 1'b0;
      if (code >= 4'd10) begin
        violation($sformatf("slot %0d sends reserved code %0d (word %h)", s, code, word));
        continue;
      end
      any_real = 1'b1;
      if (used[code])
        violation($sformatf("slot %0d repeats sub-ADC %0d in one word (word %h)", s, code, word));
      else if (slot_count + s - last_use[code] < BUSY_SLOTS)
        violation($sformatf("slot %0d selects sub-ADC %0d, busy since %0d slots (word %h)", s, code,
                            slot_count + s - last_use[code], word));
      last_use[code] = slot_count + s;
      used[code]     = 1'b1;
      sample_ns = edge_ns + s * period_ns / 8.0 + skew_ps[code] / 1000.0
                + (real'(int'(trim[8*code +: 8])) - 128.0) * period_ns / 4096.0;
      codes[code] = quantize(offset_lsb[code] + (1.0 + gain_error[code]) * signal_at(sample_ns));
    end
    slot_count += 8;
    if (any_real) begin
      real_words++;
      last_real_word = word;
    end

    // results leave two cycles after sampling
    drive_real  = stage_real[1];
    drive_stamp = stage_stamp[1];
    for (int j = 0; j < SUB_ADCS; j++)
      next_data[12*j +: 12] = stage_used[1][j] ? stage_code[1][j] : 12'($urandom);
    stage_real[1]  = stage_real[0];
    stage_stamp[1] = stage_stamp[0];
    for (int j = 0; j < SUB_ADCS; j++) begin
      stage_code[1][j] = stage_code[0][j];
      stage_used[1][j] = stage_used[0][j];
      stage_code[0][j] = codes[j];
      stage_used[0][j] = used[j];
    end
    stage_real[0]  = any_real;
    stage_stamp[0] = longint'(edge_ns * 1000.0);

    fork
      begin
        #(OUTPUT_DELAY_PS * 1ps);
        adc_data        = next_data;
        result_valid    = drive_real;
        result_stamp_ps = drive_real ? drive_stamp : -64'd1;
      end
    join_none

    // rate change on the first idle word read
    if (!rate_pinned && rate_lo !== rate_now && rate_lo !== 1'bx && all_idle)
      rate_now = rate_lo;
  endtask

endmodule
