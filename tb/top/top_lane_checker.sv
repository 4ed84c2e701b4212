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
  input  logic [95:0]  dsp_data,
  input  logic         dsp_valid,
  output int unsigned  produced,
  output int unsigned  checked,
  output int unsigned  gaps,
  output int unsigned  resyncs,
  output int unsigned  skipped,
  output int unsigned  errors,
  output longint       latency_ps
);

  // The expected words are rebuilt from the converter pins alone: word W(n)
  // is read after lane edge n, and sub-ADC j's result for it is on port j
  // after edge n+3. The sample point is three quarters into the cycle, after
  // both the lane's registered index and the converter's data have settled.
  localparam int QUEUE_LIMIT = 96;

  // converter side
  logic        last_source;
  logic [31:0] index_history [4];
  realtime     time_history  [4];
  logic [95:0] expected_data [$];
  realtime     expected_time [$];

  // bus side
  logic        last_valid;
  logic [95:0] last_word;
  bit          in_run;
  bit          after_loose;
  int unsigned unknowns;

  initial begin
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
    for (int k = 0; k < 4; k++) begin
      index_history[k] = '1;
      time_history[k]  = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Converter side
  // ---------------------------------------------------------------------------
  task automatic converter_sample(input realtime edge_ns);
    logic [31:0] word;
    logic [95:0] expected;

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
        expected[12*s +: 12] = (port < 10) ? adc_data[12*port +: 12] : 12'h000;
      end
      expected_data.push_back(expected);
      expected_time.push_back(time_history[3]);
      produced++;
      if (expected_data.size() > QUEUE_LIMIT) begin
        void'(expected_data.pop_front());
        void'(expected_time.pop_front());
      end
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
  // Bus side
  // ---------------------------------------------------------------------------
  task automatic report(input string what, input logic [95:0] word);
    errors++;
    if (errors <= 5) begin
      $display("BENCH FAIL lane %0d %s at %0.3f ns: bus %h, expected next %h (queue %0d)",
               LANE, what, $realtime, word,
               expected_data.size() > 0 ? expected_data[0] : 96'h0, expected_data.size());
      $display("  previous bus word %h, expected words %h %h %h", last_word,
               expected_data.size() > 1 ? expected_data[1] : 96'h0,
               expected_data.size() > 2 ? expected_data[2] : 96'h0,
               expected_data.size() > 3 ? expected_data[3] : 96'h0);
      $error("lane %0d bus word", LANE);
    end
  endtask

  task automatic bus_sample();
    logic [95:0] word;

    if (!armed)
      return;
    word = dsp_data;
    if ($isunknown(dsp_valid) || (dsp_valid && $isunknown(word))) begin
      unknowns++;
      errors++;
      if (unknowns <= 3) begin
        $display("BENCH FAIL lane %0d unknown on the bus at %0.3f ns: valid %b", LANE, $realtime, dsp_valid);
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
      if (expected_data.size() > 0 && expected_data[0] == word) begin
        latency_ps = longint'(($realtime - expected_time[0]) * 1000.0);
        void'(expected_data.pop_front());
        void'(expected_time.pop_front());
        checked++;
      end else begin
        report("slip or wrong word", word);
        in_run = 1'b0;
      end
    end else begin
      int found;
      found = -1;
      for (int k = 0; k < expected_data.size(); k++) begin
        if (expected_data[k] == word) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        report("word never produced by the converter", word);
      end else begin
        skipped += found;
        for (int k = 0; k <= found; k++) begin
          latency_ps = longint'(($realtime - expected_time[0]) * 1000.0);
          void'(expected_data.pop_front());
          void'(expected_time.pop_front());
        end
        checked++;
        resyncs++;
        in_run = 1'b1;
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
