// ----------------------------------------------------------------------------
// lane_tb.sv  Self-checking testbench of tiadc_lane
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_tb;
  import lane_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [5:0] CTRL        = 6'h00;
  localparam logic [5:0] STEP        = 6'h01;
  localparam logic [5:0] SKEW_BLOCKS = 6'h02;
  localparam logic [5:0] SKEW_DB     = 6'h03;
  localparam logic [5:0] STATUS      = 6'h04;
  localparam logic [5:0] INFO        = 6'h05;
  localparam logic [5:0] OFFSET_0    = 6'h10;
  localparam logic [5:0] GAIN_0      = 6'h20;
  localparam logic [5:0] TRIM_0      = 6'h30;

  localparam logic [31:0] ALL_IDLE   = 32'hFFFF_FFFF;
  localparam logic [79:0] ALL_NOMINAL = {10{8'd128}};

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string  test_name;
  int     seed;
  real    period_hi_ns;
  real    period_lo_ns;
  real    phase_lo_ns;
  int     errors;
  bit     clocks_on;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_hi_ns))
      period_hi_ns = 0.88889;
    period_lo_ns = period_hi_ns * 1.5;
    void'($urandom(seed));
    phase_lo_ns = real'($urandom_range(1000)) / 1000.0 * period_lo_ns;
    errors      = 0;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk_hi   = 1'b0;
  logic clk_lo   = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(period_hi_ns / 2.0) clk_hi = ~clk_hi;
  end

  initial begin
    wait (clocks_on);
    #(phase_lo_ns);
    forever #(period_lo_ns / 2.0) clk_lo = ~clk_lo;
  end

  // --------------------------------------------------------------------------
  // Design and bench models
  // --------------------------------------------------------------------------
  // Nothing is judged before the first reset has acted: the lane's state is
  // arbitrary until then, in two-state and four-state simulation alike.
  logic         armed      = 1'b0;
  logic         converter_hold = 1'b0;
  logic         rst_n      = 1'b1;
  logic         rate_lo    = 1'b0;
  logic         enable     = 1'b0;
  logic [2:0]   lane_id    = 3'd0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [3:0]   scan_in    = 4'h0;
  logic [3:0]   scan_out;
  logic [119:0] adc_data;
  logic [119:0] converter_data;
  logic [119:0] replay_data = '0;
  logic         replay_active = 1'b0;
  logic [31:0]  adc_index;
  logic [79:0]  adc_trim;
  logic         out_clk;
  logic [95:0]  out_data;
  logic         out_valid;
  logic         out_rst_n;
  logic         cfg_req;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         master_req;
  logic         master_write;
  logic [5:0]   master_addr;
  logic [31:0]  master_wdata;
  logic         replay_cfg    = 1'b0;
  logic         replay_req    = 1'b0;
  logic         replay_write  = 1'b0;
  logic [5:0]   replay_addr   = '0;
  logic [31:0]  replay_wdata  = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         pclk;

  logic         result_valid;
  longint       result_stamp_ps;
  logic         converter_rate;
  int           converter_violations;
  int           converter_words;
  int           converter_real_words;
  int           scoreboard_errors;
  longint       lane_edges;
  longint       valid_words;
  longint       checked_words;
  longint       dropped_near_stop;
  int           clock_errors;
  int           clock_switches;
  int           worst_old_cycles;
  int           worst_new_cycles;
  int           cfg_errors;
  int           cfg_accesses;
  int           cfg_refused;

  assign adc_data = replay_active ? replay_data : converter_data;

  // vector events drive the request in the lane clock domain
  assign cfg_req   = replay_cfg ? replay_req   : master_req;
  assign cfg_write = replay_cfg ? replay_write : master_write;
  assign cfg_addr  = replay_cfg ? replay_addr  : master_addr;
  assign cfg_wdata = replay_cfg ? replay_wdata : master_wdata;

  tiadc_lane dut (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rst_n     (rst_n),
    .lane_id   (lane_id),
    .rate_lo   (rate_lo),
    .enable    (enable),
    .adc_data  (adc_data),
    .adc_index (adc_index),
    .adc_trim  (adc_trim),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_rst_n (out_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  converter_model #(.LANE(0)) u_converter (
    .clk_hi          (clk_hi),
    .clk_lo          (clk_lo),
    .rate_lo         (rate_lo),
    .checking        (armed && !converter_hold),
    .adc_index       (adc_index),
    .adc_trim        (adc_trim),
    .adc_data        (converter_data),
    .result_valid    (result_valid),
    .result_stamp_ps (result_stamp_ps),
    .rate_now        (converter_rate),
    .violations      (converter_violations),
    .words_read      (converter_words),
    .real_words      (converter_real_words)
  );

  lane_cfg_master u_cfg (
    .out_rst_n (out_rst_n),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .pclk      (pclk),
    .cfg_req   (master_req),
    .cfg_write (master_write),
    .cfg_addr  (master_addr),
    .cfg_wdata (master_wdata),
    .errors    (cfg_errors),
    .accesses  (cfg_accesses),
    .refused   (cfg_refused)
  );

  lane_scoreboard u_scoreboard (
    .out_clk           (out_clk),
    .rst_n             (rst_n),
    .armed             (armed),
    .lane_id           (lane_id),
    .adc_index         (adc_index),
    .adc_trim          (adc_trim),
    .adc_data          (adc_data),
    .result_valid      (result_valid),
    .result_stamp_ps   (result_stamp_ps),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .cfg_ack           (cfg_ack),
    .errors            (scoreboard_errors),
    .edges             (lane_edges),
    .valid_words       (valid_words),
    .checked_words     (checked_words),
    .dropped_near_stop (dropped_near_stop)
  );

  lane_clock_check u_clock_check (
    .clk_hi           (clk_hi),
    .clk_lo           (clk_lo),
    .rate_lo          (rate_lo),
    .rst_n            (rst_n),
    .armed            (armed),
    .out_clk          (out_clk),
    .errors           (clock_errors),
    .switches         (clock_switches),
    .worst_old_cycles (worst_old_cycles),
    .worst_new_cycles (worst_new_cycles)
  );

  // --------------------------------------------------------------------------
  // Common checks
  // --------------------------------------------------------------------------
  always @(negedge rst_n)
    armed = 1'b1;

  // A test that must report every case clears raise_errors, so that its
  // failures are printed and counted and the run goes on to the end.
  bit raise_errors = 1'b1;

  function automatic void fail(input string text);
    if (armed !== 1'b1)
      return;
    errors++;
    if (raise_errors)
      $error("BENCH FAIL %s at %0t: %s", test_name, $realtime, text);
    else
      $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, text);
  endfunction

  // asynchronous reset values of the outputs
  always @(negedge rst_n) begin
    #0.02;
    if (rst_n === 1'b0) begin
      if (adc_index !== ALL_IDLE)
        fail($sformatf("adc_index %h in reset", adc_index));
      if (adc_trim !== ALL_NOMINAL)
        fail($sformatf("adc_trim %h in reset", adc_trim));
      if (out_valid !== 1'b0)
        fail("out_valid high in reset");
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high in reset");
      if (out_rst_n !== 1'b0)
        fail("out_rst_n high in reset");
    end
  end

  // no unknown control output once the lane is out of reset
  always @(posedge out_clk) begin
    if (out_rst_n === 1'b1) begin
      if ($isunknown(out_valid) || $isunknown(cfg_ack) || $isunknown(adc_index) || $isunknown(adc_trim))
        fail("unknown control output after reset");
    end
  end

  // four-phase responder: an acknowledge needs a request seen low since the last reset
  bit request_low_seen = 1'b1;

  always @(negedge rst_n)
    request_low_seen = 1'b0;

  always @(posedge rst_n)
    if (cfg_req === 1'b0)
      request_low_seen = 1'b1;

  always @(negedge cfg_req)
    request_low_seen = 1'b1;

  always @(posedge cfg_ack) begin
    if (cfg_req !== 1'b1)
      fail("cfg_ack rose without a request");
    else if (!request_low_seen)
      fail("cfg_ack rose for a request held through a lane reset (replayed access)");
  end

  always @(negedge cfg_ack)
    if (rst_n === 1'b1 && cfg_req !== 1'b0)
      fail("cfg_ack fell while the request was still high");

  // latency of the first real word after reset, in lane cycles from its port
  // data: its index leaves after edge n, its data is on the ports in cycle n+3
  longint latency_edges = 0;
  longint index_edge    = -1;
  longint valid_edge    = -1;

  always @(posedge out_clk) begin
    #0.03;
    latency_edges++;
    if (out_rst_n !== 1'b1) begin
      index_edge = -1;
      valid_edge = -1;
    end else if (index_edge < 0 && adc_index !== '1) begin
      index_edge = latency_edges;
    end else if (index_edge >= 0 && valid_edge < 0 && out_valid === 1'b1) begin
      valid_edge = latency_edges;
    end
  end

  task automatic report_latency(input string rate);
    if (index_edge < 0 || valid_edge < 0)
      fail($sformatf("no first word to measure the latency at the %s rate", rate));
    else
      $display("FIGURE latency_cycles_%s %0d", rate, valid_edge - index_edge - 3);
  endtask

  // block position of the word on out_data, counted as the estimator does
  // while cal_enable stays 1
  int block_words      = 0;
  int words_before_gap = -1;
  bit word_was_valid   = 1'b0;

  always @(posedge out_clk) begin
    #0.03;
    if (out_valid === 1'b1) begin
      block_words    = (block_words + 1) % 32;
      word_was_valid = 1'b1;
    end else begin
      if (word_was_valid)
        words_before_gap = block_words;
      block_words    = 0;
      word_was_valid = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    block_words    = 0;
    word_was_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic wait_edges(input int count);
    repeat (count) @(posedge out_clk);
  endtask

  task automatic wait_reset_done();
    int waited;
    waited = 0;
    while (out_rst_n !== 1'b1) begin
      #1;
      waited++;
      if (waited > 2000) begin
        fail("out_rst_n did not rise after reset");
        return;
      end
    end
    // the requester sees the lane out of reset through its synchroniser
    repeat (3) @(posedge pclk);
  endtask

  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  int obs_slots = 8;

  task automatic bring_up(input bit low_rate, input bit start_enabled);
    logic [31:0] info;
    rate_lo = low_rate;
    enable  = 1'b0;
    lane_id = 3'(seed * 5 + 3);
    #0.5;
    clocks_on = 1;
    #(12.0 + real'($urandom_range(100)) / 100.0);
    rst_n = 1'b0;
    #(20.0 + real'($urandom_range(1000)) / 100.0);
    rst_n = 1'b1;
    wait_reset_done();
    wait_edges(4);
    access_after_reset(1'b0, INFO, '0, info);
    if (info[2:0] !== lane_id)
      fail($sformatf("INFO lane_id %0d, tied to %0d", info[2:0], lane_id));
    obs_slots = int'(info[15:8]);
    if (obs_slots != 4 && obs_slots != 8) begin
      fail($sformatf("INFO OBS_SLOTS %0d", obs_slots));
      obs_slots = 8;
    end
    u_scoreboard.set_obs_slots(obs_slots);
    if (start_enabled)
      enable = 1'b1;
  endtask

  task automatic read_states(output longint offsets [SUB_ADCS], output longint gains [SUB_ADCS],
                             output int trims [SUB_ADCS]);
    logic [31:0] data;
    for (int j = 0; j < SUB_ADCS; j++) begin
      u_cfg.read_register(OFFSET_0 + 6'(j), data);
      if (data[31:27] !== {5{data[27]}})
        fail($sformatf("OFFSET_%0d reads %h, not sign-extended", j, data));
      offsets[j] = to_signed28(data);
      u_cfg.read_register(GAIN_0 + 6'(j), data);
      if (data[31:27] !== {5{data[27]}})
        fail($sformatf("GAIN_%0d reads %h, not sign-extended", j, data));
      gains[j] = to_signed28(data);
      u_cfg.read_register(TRIM_0 + 6'(j), data);
      if (data[31:8] !== 24'h0)
        fail($sformatf("TRIM_%0d reads %h", j, data));
      trims[j] = int'(data[7:0]);
    end
  endtask

  int current_step        = 16;
  int current_skew_blocks = 16;
  longint current_skew_db = 64'h1000;

  task automatic read_block_count(output int block_count);
    logic [31:0] status;
    u_cfg.read_register(STATUS, status);
    block_count = int'(status[15:8]);
  endtask

  // stop the loops, read the states and the committed passes, hold the scoreboard to them
  task automatic freeze_and_check(output longint offsets [SUB_ADCS], output longint gains [SUB_ADCS],
                                  output int trims [SUB_ADCS]);
    string detail;
    int    block_count;
    u_scoreboard.expect_ctrl_write(4'h0, current_step, current_skew_blocks, current_skew_db);
    u_cfg.write_register(CTRL, 32'h0);
    wait_edges(24);
    read_states(offsets, gains, trims);
    read_block_count(block_count);
    if (u_scoreboard.model_count() > 0 && !u_scoreboard.states_match(offsets, gains, trims, block_count, detail))
      fail($sformatf("states read back differ from the calibration rules: %s", detail));
    u_scoreboard.note_frozen(offsets, gains, trims, block_count, current_step, current_skew_blocks,
                             current_skew_db);
  endtask

  // calibration settings are written with cal_enable = 0
  task automatic start_calibration(input logic [3:0] ctrl, input int step, input int skew_blocks,
                                   input longint skew_db);
    u_cfg.write_register(STEP, 32'(step));
    u_cfg.write_register(SKEW_BLOCKS, 32'(skew_blocks));
    u_cfg.write_register(SKEW_DB, 32'(skew_db));
    current_step        = step;
    current_skew_blocks = skew_blocks;
    current_skew_db     = skew_db;
    u_scoreboard.expect_ctrl_write(ctrl, step, skew_blocks, skew_db);
    u_cfg.write_register(CTRL, {28'h0, ctrl});
  endtask

  // state writes with cal_enable = 0
  task automatic program_states(input longint offsets [SUB_ADCS], input longint gains [SUB_ADCS],
                                input int trims [SUB_ADCS]);
    longint read_offsets [SUB_ADCS];
    longint read_gains   [SUB_ADCS];
    int     read_trims   [SUB_ADCS];
    int     block_count;
    u_scoreboard.note_unknown();
    for (int j = 0; j < SUB_ADCS; j++) begin
      u_cfg.write_register(OFFSET_0 + 6'(j), 32'(offsets[j]));
      u_cfg.write_register(GAIN_0 + 6'(j), 32'(gains[j]));
      u_cfg.write_register(TRIM_0 + 6'(j), 32'(trims[j]));
    end
    wait_edges(8);
    read_states(read_offsets, read_gains, read_trims);
    for (int j = 0; j < SUB_ADCS; j++)
      if (read_offsets[j] != offsets[j] || read_gains[j] != gains[j] || read_trims[j] != trims[j])
        fail($sformatf("sub-ADC %0d states read %0d %0d %0d after writing %0d %0d %0d", j,
                       read_offsets[j], read_gains[j], read_trims[j], offsets[j], gains[j], trims[j]));
    read_block_count(block_count);
    u_scoreboard.note_frozen(offsets, gains, trims, block_count, current_step, current_skew_blocks,
                             current_skew_db);
  endtask

  task automatic random_states(output longint offsets [SUB_ADCS], output longint gains [SUB_ADCS],
                               output int trims [SUB_ADCS]);
    for (int j = 0; j < SUB_ADCS; j++) begin
      offsets[j] = longint'($signed(28'($urandom)));
      gains[j]   = longint'($signed(28'($urandom)));
      trims[j]   = int'($urandom_range(255));
    end
  endtask

  task automatic converter_errors(input real offset_span, input real gain_span, input real skew_span);
    for (int j = 0; j < SUB_ADCS; j++)
      u_converter.set_sub_adc(j, offset_span * (real'($urandom_range(2000)) / 1000.0 - 1.0),
                              gain_span * (real'($urandom_range(2000)) / 1000.0 - 1.0),
                              skew_span * (real'($urandom_range(2000)) / 1000.0 - 1.0));
  endtask

  // --------------------------------------------------------------------------
  // Trim anchor
  // --------------------------------------------------------------------------
  // The sum of the ten trims on adc_trim is 1280 after reset and moves only at
  // a committed skew decision or a TRIM_j write. It must stay at 1275 or more
  // unless a trim is 255, and at 1284 or less unless a trim is 0. From a
  // TRIM_j request to the next decision that every reference hypothesis has
  // committed, the sum is not judged. The scoreboard runs some edges behind
  // the lane, so the check resumes late rather than early.
  bit anchor_suspended = 1'b0;
  int anchor_resume    = 0;
  int anchor_seen      = 0;
  int anchor_decisions = 0;

  always @(negedge out_clk) begin
    int total;
    bit at_low;
    bit at_high;
    int committed;
    if (armed === 1'b1 && rst_n === 1'b0)
      anchor_suspended = 1'b0;
    if (armed === 1'b1 && rst_n === 1'b1 && !$isunknown(adc_trim)) begin
      committed = u_scoreboard.decisions_committed();
      if (cfg_req === 1'b1 && cfg_write === 1'b1 && cfg_addr >= TRIM_0 && cfg_addr < TRIM_0 + 6'(SUB_ADCS)) begin
        anchor_suspended = 1'b1;
        anchor_resume    = committed + 1;
      end else if (anchor_suspended && committed >= anchor_resume && anchor_resume > 0) begin
        anchor_suspended = 1'b0;
      end
      if (!anchor_suspended) begin
        total   = 0;
        at_low  = 1'b0;
        at_high = 1'b0;
        for (int j = 0; j < SUB_ADCS; j++) begin
          total   += int'(adc_trim[8*j +: 8]);
          at_low  |= (adc_trim[8*j +: 8] == 8'd0);
          at_high |= (adc_trim[8*j +: 8] == 8'd255);
        end
        if ((total < 1275 && !at_high) || (total > 1284 && !at_low))
          fail($sformatf("trims %h sum to %0d, outside 1275 to 1284", adc_trim, total));
        if (committed > anchor_seen)
          anchor_decisions += committed - anchor_seen;
      end
      if (committed >= 0)
        anchor_seen = committed;
    end
  end

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------
  task automatic finish_run();
    int total;
    #5;
    total = errors + converter_violations + scoreboard_errors + clock_errors + cfg_errors;
    $display("SUMMARY %s: lane edges %0d, valid words %0d, checked %0d, dropped at clock stops %0d",
             test_name, lane_edges, valid_words, checked_words, dropped_near_stop);
    $display("SUMMARY %s: converter words %0d (real %0d), switches %0d (worst %0d old, %0d new cycles), cfg accesses %0d (refused %0d)",
             test_name, converter_words, converter_real_words, clock_switches, worst_old_cycles,
             worst_new_cycles, cfg_accesses, cfg_refused);
    $display("SUMMARY %s: errors bench %0d, converter %0d, scoreboard %0d, clock %0d, cfg %0d",
             test_name, errors, converter_violations, scoreboard_errors, clock_errors, cfg_errors);
    $display("SUMMARY %s: trim sum judged after %0d skew decisions", test_name, anchor_decisions);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  `include "lane_tests.svh"

  // +test may list several tests, separated by commas, run one after another
  initial begin
    string names [$];
    int    start;
    #0.1;
    $display("lane_tb: test %s, seed %0d, clk_hi %0.5f ns, clk_lo %0.5f ns", test_name, seed,
             period_hi_ns, period_lo_ns);
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[n]) begin
      case (names[n])
        "workload":     test_workload();
        "rate_lo":      test_rate_lo();
        "rate_enable":  test_rate_enable();
        "switch":       test_switch(0);
        "switch_cal":   test_switch(1);
        "switch_reset": test_switch_reset();
        "reset":        test_reset();
        "registers":    test_registers();
        "converge":     test_converge();
        "vectors":      test_vectors();
        default:        fail($sformatf("unknown test %s", names[n]));
      endcase
    end
    finish_run();
  end

endmodule
