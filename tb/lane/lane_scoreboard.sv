// ----------------------------------------------------------------------------
// lane_scoreboard.sv  Output, selector and calibration checks per lane cycle
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_scoreboard
  import lane_reference_pkg::*;
(
  input  logic         out_clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic [2:0]   lane_id,
  input  logic [31:0]  adc_index,
  input  logic [79:0]  adc_trim,
  input  logic [119:0] adc_data,
  input  logic         result_valid,
  input  longint       result_stamp_ps,
  input  logic [95:0]  out_data,
  input  logic         out_valid,
  input  logic         cfg_ack,
  output int           errors,
  output longint       edges,
  output longint       valid_words,
  output longint       checked_words,
  output longint       dropped_near_stop
);

  localparam int LAG       = 8;
  localparam int DEPTH     = 32;
  localparam int MAX_MODELS = 160;
  localparam real STOP_GAP_NS = 1.7;

  // --------------------------------------------------------------------------
  // Lane cycle records
  // --------------------------------------------------------------------------
  typedef struct {
    longint       time_ps;
    logic [31:0]  index;
    logic [79:0]  trim;
    logic [119:0] data;
    logic         result_valid;
    longint       result_stamp;
    logic [95:0]  out_data;
    logic         out_valid;
    bit           after_stop;
  } record_t;

  record_t  records [DEPTH];
  longint   processed;
  longint   epoch_edge;
  real      previous_edge_ns;
  bit       data_checks;
  int       obs_slots;
  int       report_limit;
  int       trace_edges;

  select_model      selector;
  calibration_model models [$];
  string            last_mismatch;

  // --------------------------------------------------------------------------
  // Timed events from the bench
  // --------------------------------------------------------------------------
  typedef enum int {EVENT_UNKNOWN, EVENT_FROZEN, EVENT_CAL_ON, EVENT_CAL_OFF} event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint      first;
    longint      last;
    logic [3:0]  ctrl;
    int          step;
    int          skew_blocks;
    longint      skew_db;
  } event_t;

  event_t            events [$];
  calibration_model  frozen_model;
  bit                ack_armed;
  logic              ack_previous;
  event_t            ack_event;
  longint            dedupe_at;

  initial begin
    errors            = 0;
    edges             = 0;
    valid_words       = 0;
    checked_words     = 0;
    dropped_near_stop = 0;
    processed         = 0;
    epoch_edge        = 1;
    previous_edge_ns  = -1.0;
    data_checks       = 1;
    obs_slots         = 8;
    report_limit      = 20;
    if (!$value$plusargs("trace_edges=%d", trace_edges))
      trace_edges = 0;
    ack_armed         = 0;
    ack_previous      = 1'b0;
    dedupe_at         = -1;
    selector          = new(3'd0);
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= report_limit)
      $error("BENCH FAIL lane at %0t (lane edge %0d): %s", $realtime, edges, text);
  endfunction

  // --------------------------------------------------------------------------
  // Interface for the test sequences
  // --------------------------------------------------------------------------
  function automatic void set_obs_slots(input int value);
    obs_slots = value;
    foreach (models[h])
      models[h].obs_slots = value;
  endfunction

  function automatic void set_data_checks(input bit value);
    data_checks = value;
  endfunction

  // coefficients no longer predictable from now on
  function automatic void note_unknown();
    event_t item;
    events.delete();
    ack_armed  = 0;
    item.kind  = EVENT_UNKNOWN;
    item.first = (edges - 2 > processed) ? edges - 2 : processed + 1;
    item.last  = item.first;
    events.push_back(item);
  endfunction

  // states and STATUS block count read back with cal_enable = 0, effective long before now
  function automatic void note_frozen(input longint offsets [SUB_ADCS], input longint gains [SUB_ADCS],
                                      input int trims [SUB_ADCS], input int block_count, input int step,
                                      input int skew_blocks, input longint skew_db);
    event_t item;
    bit     same;
    // The skew sums and the decision count are not readable, so they come
    // from a hypothesis that holds the read-back states, if one does.
    frozen_model = null;
    foreach (models[h]) begin
      same = 1;
      for (int j = 0; j < SUB_ADCS; j++)
        if (models[h].offset_state[j] != offsets[j] || models[h].gain_state[j] != gains[j]
            || models[h].trim[j] != trims[j])
          same = 0;
      if (models[h].commits % 256 != block_count)
        same = 0;
      if (same && frozen_model == null)
        frozen_model = models[h].clone();
    end
    if (frozen_model == null)
      frozen_model = new(obs_slots);
    frozen_model.ctrl         = 4'h0;
    frozen_model.step         = step;
    frozen_model.skew_blocks  = skew_blocks;
    frozen_model.skew_db      = skew_db;
    frozen_model.offset_state = offsets;
    frozen_model.gain_state   = gains;
    frozen_model.trim         = trims;
    frozen_model.commits      = block_count;
    frozen_model.label        = "read back";
    frozen_model.action       = ACTION_NONE;
    frozen_model.abandon();
    frozen_model.refresh_applied();
    for (int r = 0; r < 8; r++)
      frozen_model.store_ring(r);
    item.kind  = EVENT_FROZEN;
    item.first = edges;
    item.last  = edges;
    events.push_back(item);
  endfunction

  // a CTRL write is about to be requested; its edge is taken from cfg_ack
  function automatic void expect_ctrl_write(input logic [3:0] ctrl, input int step, input int skew_blocks,
                                            input longint skew_db);
    ack_armed             = 1;
    ack_event.ctrl        = ctrl;
    ack_event.step        = step;
    ack_event.skew_blocks = skew_blocks;
    ack_event.skew_db     = skew_db;
  endfunction

  function automatic int model_count();
    return models.size();
  endfunction

  // skew decisions committed so far by every surviving hypothesis, -1 with none
  function automatic int decisions_committed();
    int fewest;
    fewest = -1;
    foreach (models[h])
      if (fewest < 0 || models[h].decisions < fewest)
        fewest = models[h].decisions;
    return fewest;
  endfunction

  // committed states and passes read back with cal_enable = 0; one surviving hypothesis must hold them
  function automatic bit states_match(input longint offsets [SUB_ADCS], input longint gains [SUB_ADCS],
                                      input int trims [SUB_ADCS], input int block_count, output string detail);
    bit same;
    detail = "no calibration hypothesis left";
    foreach (models[h]) begin
      same = 1;
      if (models[h].commits % 256 != block_count) begin
        detail = $sformatf("STATUS block count %0d, reference %0d committed passes (%0d hypotheses)", block_count,
                           models[h].commits, models.size());
        same = 0;
      end
      for (int j = 0; j < SUB_ADCS; j++) begin
        if (models[h].offset_state[j] != offsets[j] || models[h].gain_state[j] != gains[j]
            || models[h].trim[j] != trims[j]) begin
          if (same)
            detail = $sformatf("sub-ADC %0d: offset %0d gain %0d trim %0d, reference offset %0d gain %0d trim %0d (%0d hypotheses)",
                               j, offsets[j], gains[j], trims[j], models[h].offset_state[j],
                               models[h].gain_state[j], models[h].trim[j], models.size());
          same = 0;
        end
      end
      if (same)
        return 1;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Capture at every lane edge, processing LAG edges later
  // --------------------------------------------------------------------------
  // Every value is taken 20 ps after the lane edge: flops have settled and the
  // converter, which drives 60 ps after its edge, still shows the captured data.
  always @(posedge out_clk) begin
    int     slot;
    longint edge_ps;
    real    now_ns;
    now_ns  = $realtime;
    edge_ps = longint'(now_ns * 1000.0);
    #0.02;
    if (armed === 1'b1) begin
    edges++;
    slot = int'(edges % DEPTH);
    records[slot].time_ps      = edge_ps;
    records[slot].index        = adc_index;
    records[slot].trim         = adc_trim;
    records[slot].data         = adc_data;
    records[slot].result_valid = result_valid;
    records[slot].result_stamp = result_stamp_ps;
    records[slot].out_data     = out_data;
    records[slot].out_valid    = out_valid;
    records[slot].after_stop   = (previous_edge_ns >= 0.0) && (now_ns - previous_edge_ns > STOP_GAP_NS);
    previous_edge_ns = now_ns;
    if (trace_edges > 0) begin
      trace_edges--;
      $display("TRACE edge %0d t %0d index %h out_valid %b result %b stamp %0d", edges, edge_ps, adc_index,
               out_valid, result_valid, result_stamp_ps);
    end

    if (ack_armed && cfg_ack === 1'b1 && ack_previous !== 1'b1) begin
      ack_event.kind  = ack_event.ctrl[0] ? EVENT_CAL_ON : EVENT_CAL_OFF;
      ack_event.first = edges - 5;
      ack_event.last  = edges + 4;
      events.push_back(ack_event);
      ack_armed = 0;
    end
    ack_previous = cfg_ack;

    while (processed < edges - LAG)
      process_edge(processed + 1);
    end
  end

  always @(negedge rst_n) begin
    while (processed < edges)
      process_edge(processed + 1);
    epoch_edge = edges + 1;
    selector.reseed(lane_id);
    models.delete();
    begin
      calibration_model fresh;
      fresh = new(obs_slots);
      models.push_back(fresh);
    end
    events.delete();
    ack_armed        = 0;
    ack_previous     = 1'b0;
    previous_edge_ns = -1.0;
  end

  function automatic record_t record_at(input longint edge_number);
    return records[int'(edge_number % DEPTH)];
  endfunction

  // --------------------------------------------------------------------------
  // Events on the processing timeline
  // --------------------------------------------------------------------------
  function automatic void apply_events(input longint edge_number);
    calibration_model grown [$];
    calibration_model copy;
    for (int e = 0; e < events.size(); e++) begin
      if (events[e].first != edge_number)
        continue;
      case (events[e].kind)
        EVENT_UNKNOWN: models.delete();
        EVENT_FROZEN: begin
          models.delete();
          models.push_back(frozen_model.clone());
        end
        default: begin
          grown.delete();
          foreach (models[h]) begin
            for (longint c = events[e].first; c <= events[e].last; c++) begin
              copy = models[h].clone();
              copy.action_edge = c;
              case (events[e].kind)
                EVENT_CAL_ON: begin
                  copy.action      = ACTION_CAL_ON;
                  copy.action_ctrl = events[e].ctrl;
                  copy.step        = events[e].step;
                  copy.skew_blocks = events[e].skew_blocks;
                  copy.skew_db     = events[e].skew_db;
                end
                default:       copy.action = ACTION_CAL_OFF;
              endcase
              copy.label = $sformatf("%s, action at edge %0d", copy.label, c);
              grown.push_back(copy);
            end
          end
          models = grown;
          if (dedupe_at < events[e].last + 1)
            dedupe_at = events[e].last + 1;
        end
      endcase
    end
    for (int e = events.size() - 1; e >= 0; e--)
      if (events[e].first <= edge_number)
        events.delete(e);
  endfunction

  function automatic void dedupe();
    calibration_model kept [$];
    bit duplicate;
    foreach (models[h]) begin
      duplicate = 0;
      foreach (kept[k])
        if (kept[k].same_as(models[h])) begin
          duplicate = 1;
          break;
        end
      if (!duplicate)
        kept.push_back(models[h]);
    end
    models = kept;
    if (models.size() > MAX_MODELS) begin
      $display("NOTE lane scoreboard: %0d calibration hypotheses, data checks paused", models.size());
      models.delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // One lane edge
  // --------------------------------------------------------------------------
  function automatic bit word_real(input logic [31:0] word);
    return (word !== 32'hFFFF_FFFF) && !$isunknown(word);
  endfunction

  function automatic void process_edge(input longint m);
    record_t     now;
    record_t     read_record;
    record_t     capture_record;
    logic [31:0] word;
    logic [31:0] expected_word;
    bit          expect_valid;
    bit          near_stop;
    int          x     [SLOTS];
    int          y     [SLOTS];
    int          index [SLOTS];
    int          predicted;
    calibration_model alive [$];
    bit          model_ok;
    string       reason;

    processed = m;
    now = record_at(m);
    apply_events(m);
    foreach (models[h])
      models[h].begin_edge(m);

    // selector: the word shown before edge m
    if (m >= epoch_edge) begin
      word = now.index;
      if (word === 32'hFFFF_FFFF) begin
        selector.restart();
      end else begin
        for (int s = 0; s < SLOTS; s++)
          if (word[4*s +: 4] === 4'hF || $isunknown(word[4*s +: 4]))
            fail($sformatf("adc_index %h mixes idle and real slots", word));
        expected_word = selector.next_word();
        if (word !== expected_word)
          fail($sformatf("adc_index %h, selector reference %h", word, expected_word));
      end
    end

    // W(n) is read at edge n+1, captured at edge n+4 and shown after edge n+9
    expect_valid = 0;
    near_stop    = 0;
    if (m - 9 >= epoch_edge) begin
      read_record    = record_at(m - 9);
      capture_record = record_at(m - 5);
      if (word_real(read_record.index)) begin
        if (capture_record.result_valid === 1'b1 && capture_record.result_stamp == record_at(m - 8).time_ps)
          expect_valid = 1;
        else if (data_checks && now.out_valid === 1'b1)
          fail("out_valid for a word whose port data never reached the lane");
        for (longint k = m - 8; k <= m - 4; k++)
          if (k >= epoch_edge && record_at(k).after_stop)
            near_stop = 1;
        for (int s = 0; s < SLOTS; s++) begin
          index[s] = int'(read_record.index[4*s +: 4]);
          if (index[s] < SUB_ADCS)
            x[s] = to_signed12(capture_record.data[12*index[s] +: 12]);
          else
            x[s] = 0;
        end
      end
    end

    if (!data_checks) begin
      foreach (models[h])
        models[h].end_edge(m);
      return;
    end

    if ($isunknown(now.out_valid))
      fail("out_valid unknown");
    else if (now.out_valid && !expect_valid && m - 9 >= epoch_edge && !word_real(record_at(m - 9).index))
      fail($sformatf("out_valid for an idle word (adc_index %h nine cycles earlier)", record_at(m - 9).index));
    else if (now.out_valid && m - 9 < epoch_edge)
      fail("out_valid before any word can have passed the pipeline");
    else if (!now.out_valid && expect_valid) begin
      if (near_stop)
        dropped_near_stop++;
      else
        fail($sformatf("no out_valid for real word %h (latency 6 from its port data expected)", record_at(m - 9).index));
    end

    // data and calibration per hypothesis
    if (now.out_valid === 1'b1) begin
      valid_words++;
      for (int s = 0; s < SLOTS; s++)
        y[s] = to_signed12(now.out_data[12*s +: 12]);
      if (expect_valid && models.size() > 0) begin
        checked_words++;
        alive.delete();
        foreach (models[h]) begin
          model_ok = 1;
          for (int s = 0; s < SLOTS && model_ok; s++) begin
            predicted = correct_sample(x[s], models[h].offset_at(m - 4, index[s]), models[h].gain_at(m - 4, index[s]));
            if ($isunknown(now.out_data[12*s +: 12]) || predicted != y[s]) begin
              model_ok = 0;
              last_mismatch = $sformatf("slot %0d sub-ADC %0d: port %0d, offset %0d, gain trim %0d, expected %0d, out_data %0d (hypothesis: %s)",
                                        s, index[s], x[s], models[h].offset_at(m - 4, index[s]),
                                        models[h].gain_at(m - 4, index[s]), predicted, y[s], models[h].label);
            end
          end
          if (model_ok)
            alive.push_back(models[h]);
        end
        if (alive.size() == 0)
          fail($sformatf("out_data differs from the correction rules: %s", last_mismatch));
        models = alive;
      end
      foreach (models[h])
        models[h].accumulate(m, y, index);
    end else begin
      foreach (models[h])
        models[h].gap(m);
    end

    foreach (models[h])
      models[h].end_edge(m);

    // skew trims: the value after edge m
    if (models.size() > 0) begin
      alive.delete();
      foreach (models[h]) begin
        model_ok = 1;
        for (int j = 0; j < SUB_ADCS; j++)
          if (now.trim[8*j +: 8] !== 8'(models[h].trim_at(m, j))) begin
            if (model_ok)
              last_mismatch = $sformatf("sub-ADC %0d: adc_trim %0d, reference %0d (hypothesis: %s)", j,
                                        now.trim[8*j +: 8], models[h].trim_at(m, j), models[h].label);
            model_ok = 0;
          end
        if (model_ok)
          alive.push_back(models[h]);
      end
      if (alive.size() == 0)
        fail($sformatf("adc_trim differs from the skew loop: %s", last_mismatch));
      models = alive;
    end

    if (m == dedupe_at || (models.size() > 1 && m % 16 == 0))
      dedupe();
  endfunction

endmodule
