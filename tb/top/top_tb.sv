// ----------------------------------------------------------------------------
// top_tb.sv  Self-checking testbench of tiadc_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] CTRL        = 16'h0004;
  localparam logic [15:0] ALIGN       = 16'h0008;
  localparam logic [15:0] STATUS      = 16'h000C;
  localparam logic [15:0] IRQ_EN      = 16'h0010;
  localparam logic [15:0] IRQ_STATUS  = 16'h0014;
  localparam logic [15:0] CAP_CTRL    = 16'h0020;
  localparam logic [15:0] CAP_STATUS  = 16'h0024;
  localparam logic [15:0] CAP_ADDR    = 16'h0028;
  localparam logic [15:0] CAP_DATA    = 16'h002C;

  localparam logic [31:0] ID_VALUE    = 32'h7ADC0001;
  localparam logic [31:0] RATE_LO     = 32'h0000_0100;
  localparam logic [31:0] CAP_CONT    = 32'h0000_0100;
  localparam logic [31:0] CAP_ARM     = 32'h0001_0000;
  localparam logic [31:0] CAP_TRIGGER = 32'h0002_0000;

  // lane registers (word addresses)
  localparam int L_CTRL        = 6'h00;
  localparam int L_STEP        = 6'h01;
  localparam int L_SKEW_BLOCKS = 6'h02;
  localparam int L_SKEW_DB     = 6'h03;
  localparam int L_STATUS      = 6'h04;
  localparam int L_INFO        = 6'h05;
  localparam int L_OFFSET      = 6'h10;
  localparam int L_GAIN        = 6'h20;
  localparam int L_TRIM        = 6'h30;

  function automatic logic [15:0] lane_address(input int lane, input int register);
    return 16'h1000 + 16'(lane * 16'h100) + 16'(register * 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Every edge is placed at the phase plus a whole number of half periods, so
  // clocks of equal period stay locked for the whole run. A lane's adjustment
  // is added to each of its high-rate half periods, to drift its phase or to
  // give it a period offset.
  real         period_hi_ns   = 0.88889;
  real         half_hi_ns;
  real         half_lo_ns;
  real         pclk_half_ns   = 5.0;
  real         lane_phase_ns  [8];
  int          lane_adjust_ps [8];
  real         dsp_phase_ns;
  bit          clocks_go      = 1'b0;
  logic [7:0]  lane_clock_on  = '1;

  logic [7:0]  adc_clk_hi     = '0;
  logic [7:0]  adc_clk_lo     = '0;
  logic        dsp_clk_hi     = 1'b0;
  logic        dsp_clk_lo     = 1'b0;
  logic        pclk           = 1'b0;
  logic        scan_clk       = 1'b0;

  // A lane that a run leaves in reset gets no clock, which only saves
  // simulation time; its edges keep their places for when it is turned on.
  // lane_edges_left counts the high-rate rising edges still let through, or
  // is -1 for a free clock. A stopped clock is held low from a falling edge,
  // so every pulse that passes is whole.
  int          lane_edges_left [8] = '{default: -1};

  // clocks_go falling stops every clock low at its next edge time, and
  // raising it again starts each one from its phase as at a run's start.
  // clocks_active counts the generators that have not stopped yet.
  int          clocks_active  = 0;

  for (genvar i = 0; i < 8; i++) begin : g_clock
    initial forever begin
      logic level;
      logic pass;
      level = 1'b0;
      pass  = 1'b1;
      wait (clocks_go);
      clocks_active++;
      #(lane_phase_ns[i]);
      while (clocks_go) begin
        #(half_hi_ns + 0.001 * lane_adjust_ps[i]);
        if (!clocks_go)
          break;
        level = ~level;
        if (level) begin
          pass = (lane_edges_left[i] != 0);
          if (lane_edges_left[i] > 0)
            lane_edges_left[i]--;
        end
        adc_clk_hi[i] = level & pass & lane_clock_on[i];
      end
      adc_clk_hi[i] = 1'b0;
      clocks_active--;
    end

    initial forever begin
      logic level;
      level = 1'b0;
      wait (clocks_go);
      clocks_active++;
      #(0.1 + 1.5 * lane_phase_ns[i]);
      while (clocks_go) begin
        #(half_lo_ns);
        if (!clocks_go)
          break;
        level          = ~level;
        adc_clk_lo[i]  = level & lane_clock_on[i];
      end
      adc_clk_lo[i] = 1'b0;
      clocks_active--;
    end
  end

  initial forever begin
    wait (clocks_go);
    clocks_active++;
    #(dsp_phase_ns);
    while (clocks_go) begin
      #(half_hi_ns);
      if (!clocks_go)
        break;
      dsp_clk_hi = ~dsp_clk_hi;
    end
    dsp_clk_hi = 1'b0;
    clocks_active--;
  end

  initial forever begin
    wait (clocks_go);
    clocks_active++;
    #(0.2 + 1.5 * dsp_phase_ns);
    while (clocks_go) begin
      #(half_lo_ns);
      if (!clocks_go)
        break;
      dsp_clk_lo = ~dsp_clk_lo;
    end
    dsp_clk_lo = 1'b0;
    clocks_active--;
  end

  // pclk_locked: PCLK runs at 11 DSP periods, its edges 0.3 of a period after
  // a DSP edge, so every APB access starts at the same DSP phase and the DSP
  // side performs it the same number of DSP cycles after its start.
  bit          pclk_locked    = 1'b0;

  // The mode is taken when the clocks start. The locked generator also wakes
  // on clocks_go, since the DSP clock it counts may stop first.
  initial forever begin
    wait (clocks_go);
    clocks_active++;
    if (pclk_locked) begin
      while (clocks_go) begin
        for (int k = 0; k < 11 && clocks_go; k++)
          @(dsp_clk_hi or clocks_go);
        if (!clocks_go)
          break;
        #(0.3 * period_hi_ns);
        if (!clocks_go)
          break;
        pclk     = ~pclk;
        scan_clk = ~scan_clk;
      end
    end else begin
      #(1.0);
      while (clocks_go) begin
        #(pclk_half_ns);
        if (!clocks_go)
          break;
        pclk     = ~pclk;
        scan_clk = ~scan_clk;
      end
    end
    pclk     = 1'b0;
    scan_clk = 1'b0;
    clocks_active--;
  end

  // ---------------------------------------------------------------------------
  // Test lists
  // ---------------------------------------------------------------------------
  // +test=A,B,C runs the tests in order in one simulation. Between tests the
  // clocks stop, the resets are released as at time 0 and every variable that
  // a test may change gets its start value, so each test starts as it does
  // alone, only later. Times in messages count from the test's start.
  string       test_list [$];
  int          test_index    = 0;
  bit          test_running  = 1'b0;
  realtime     test_start_ns = 0.0;
  longint      list_cycles   = 0;
  string       failed_tests  [$];
  int          violation_mark [8] = '{default: 0};
  event        bench_restart;

  // A failure raises $error only in a single test, since the simulator stops
  // at the first one. A list prints its failures and runs on.
  bit          raise_errors  = 1'b1;

  function automatic realtime test_time();
    realtime now_ns;
    now_ns = $realtime;
    return now_ns - test_start_ns;
  endfunction

  // A list prints its figures once, at its end. Cycles are summed over its
  // tests, and any other figure takes the value of its first report.
  string       figure_names  [$];
  string       figure_values [string];

  task automatic report_figure(input string name, input string value);
    if (test_list.size() < 2) begin
      $display("FIGURE %s %s", name, value);
      return;
    end
    $display("figure %s %s", name, value);
    if (name == "cycles")
      return;
    if (!figure_values.exists(name)) begin
      figure_names.push_back(name);
      figure_values[name] = value;
    end else if (figure_values[name] != value) begin
      $display("figure %s is %s here and %s in an earlier test, which the run reports", name, value,
               figure_values[name]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Resets start high and fall after time 0, so every asynchronous reset
  // sees an edge in a two-state simulation too.
  logic [7:0]   adc_rst_n = '1;
  logic         dsp_rst_n = 1'b1;
  logic         presetn   = 1'b1;
  logic [119:0] adc_data  [8];
  logic [31:0]  adc_index [8];
  logic [79:0]  adc_trim  [8];
  logic [767:0] dsp_data;
  logic [7:0]   dsp_valid;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [15:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         test_mode = 1'b0;
  logic [41:0]  scan_out;

  tiadc_top dut (
    .adc0_clk_hi (adc_clk_hi[0]),
    .adc0_clk_lo (adc_clk_lo[0]),
    .adc0_data   (adc_data[0]),
    .adc0_index  (adc_index[0]),
    .adc0_trim   (adc_trim[0]),
    .adc1_clk_hi (adc_clk_hi[1]),
    .adc1_clk_lo (adc_clk_lo[1]),
    .adc1_data   (adc_data[1]),
    .adc1_index  (adc_index[1]),
    .adc1_trim   (adc_trim[1]),
    .adc2_clk_hi (adc_clk_hi[2]),
    .adc2_clk_lo (adc_clk_lo[2]),
    .adc2_data   (adc_data[2]),
    .adc2_index  (adc_index[2]),
    .adc2_trim   (adc_trim[2]),
    .adc3_clk_hi (adc_clk_hi[3]),
    .adc3_clk_lo (adc_clk_lo[3]),
    .adc3_data   (adc_data[3]),
    .adc3_index  (adc_index[3]),
    .adc3_trim   (adc_trim[3]),
    .adc4_clk_hi (adc_clk_hi[4]),
    .adc4_clk_lo (adc_clk_lo[4]),
    .adc4_data   (adc_data[4]),
    .adc4_index  (adc_index[4]),
    .adc4_trim   (adc_trim[4]),
    .adc5_clk_hi (adc_clk_hi[5]),
    .adc5_clk_lo (adc_clk_lo[5]),
    .adc5_data   (adc_data[5]),
    .adc5_index  (adc_index[5]),
    .adc5_trim   (adc_trim[5]),
    .adc6_clk_hi (adc_clk_hi[6]),
    .adc6_clk_lo (adc_clk_lo[6]),
    .adc6_data   (adc_data[6]),
    .adc6_index  (adc_index[6]),
    .adc6_trim   (adc_trim[6]),
    .adc7_clk_hi (adc_clk_hi[7]),
    .adc7_clk_lo (adc_clk_lo[7]),
    .adc7_data   (adc_data[7]),
    .adc7_index  (adc_index[7]),
    .adc7_trim   (adc_trim[7]),
    .adc_rst_n   (adc_rst_n),
    .dsp_clk_hi  (dsp_clk_hi),
    .dsp_clk_lo  (dsp_clk_lo),
    .dsp_rst_n   (dsp_rst_n),
    .dsp_data    (dsp_data),
    .dsp_valid   (dsp_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (42'h0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Converters and checkers
  // ---------------------------------------------------------------------------
  // rate_lo_request is the rate the bench has asked of the top; the converter
  // models follow it only once the lane has gone quiet. dsp_rate_lo selects
  // the DSP clock at which the bus is sampled, and dsp_loose admits a held
  // bus word while the DSP clock switches.
  logic          rate_lo_request = 1'b0;
  logic          dsp_rate_lo     = 1'b0;
  logic          dsp_loose       = 1'b0;
  logic          armed           = 1'b0;

  // converter errors and signal, taken by every converter on signal_change
  real           signal_amplitude = 480.0;
  real           signal_noise     = 12.0;
  real           signal_base_ghz  = 0.0113;
  real           signal_step_ghz  = 0.0017;
  real           error_offset [8][10];
  real           error_gain   [8][10];
  real           error_skew   [8][10];
  event          signal_change;

  logic          converter_check = 1'b0;
  logic [1:0]    check_mode    [8];
  logic          lane_learned  [8];
  int            learned_offset [8][10];
  int            learned_gain   [8][10];

  // words of a controlled window and the one engine pass they give
  logic          window_record = 1'b0;
  int            lane_obs_slots   [8] = '{default: 8};
  int            window_runs      [8][8];
  int            window_run_count [8];
  int            window_passes    [8];
  int            window_fault     [8];
  longint        window_offset    [8][10];
  longint        window_gain      [8][10];
  int            window_trim      [8][10];

  logic [7:0]    converter_lo;
  int            converter_violations [8];
  int unsigned   lane_produced [8];
  int unsigned   lane_checked  [8];
  int unsigned   lane_gaps     [8];
  int unsigned   lane_resyncs  [8];
  int unsigned   lane_skipped  [8];
  int unsigned   lane_errors   [8];
  longint        lane_latency  [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    converter_model #(
      .LANE (i)
    ) u_converter (
      .clk_hi          (adc_clk_hi[i]),
      .clk_lo          (adc_clk_lo[i]),
      .rate_lo         (rate_lo_request),
      .checking        (converter_check),
      .adc_index       (adc_index[i]),
      .adc_trim        (adc_trim[i]),
      .adc_data        (adc_data[i]),
      .result_valid    (),
      .result_stamp_ps (),
      .rate_now        (converter_lo[i]),
      .violations      (converter_violations[i]),
      .words_read      (),
      .real_words      ()
    );

    // A slow sine below a quarter of full scale, with noise, leaves the
    // calibration loops at an applied offset of 0 and a gain trim of 0 or -1,
    // both exact for such samples, so every bus word equals the converter's.
    initial begin
      #(0.001);
      -> signal_change;
    end

    always @(signal_change) begin
      u_converter.set_signal(signal_amplitude, signal_base_ghz + signal_step_ghz * i, 0.0, signal_noise);
      for (int j = 0; j < 10; j++)
        u_converter.set_sub_adc(j, error_offset[i][j], error_gain[i][j], error_skew[i][j]);
    end

    always @(raise_errors) begin
      u_converter.raise_errors = raise_errors;
      u_checker.raise_errors   = raise_errors;
    end

    always @(bench_restart) begin
      u_converter.follow_rate(1'b0);
      u_converter.time_origin_ns = $realtime;
      u_checker.restart();
    end

    top_lane_checker #(
      .LANE (i)
    ) u_checker (
      .clk_hi      (adc_clk_hi[i]),
      .clk_lo      (adc_clk_lo[i]),
      .half_hi_ns  (half_hi_ns),
      .half_lo_ns  (half_lo_ns),
      .source_lo   (converter_lo[i]),
      .adc_index   (adc_index[i]),
      .adc_data    (adc_data[i]),
      .dsp_clk_hi  (dsp_clk_hi),
      .dsp_clk_lo  (dsp_clk_lo),
      .dsp_rate_lo (dsp_rate_lo),
      .dsp_loose   (dsp_loose),
      .armed       (armed),
      .mode        (check_mode[i]),
      .dsp_data    (dsp_data[96*i +: 96]),
      .dsp_valid   (dsp_valid[i]),
      .produced    (lane_produced[i]),
      .checked     (lane_checked[i]),
      .gaps        (lane_gaps[i]),
      .resyncs     (lane_resyncs[i]),
      .skipped     (lane_skipped[i]),
      .errors      (lane_errors[i]),
      .latency_ps     (lane_latency[i]),
      .learned        (lane_learned[i]),
      .learned_offset (learned_offset[i]),
      .learned_gain   (learned_gain[i]),
      .record           (window_record),
      .obs_slots        (lane_obs_slots[i]),
      .record_runs      (window_runs[i]),
      .record_run_count (window_run_count[i]),
      .record_passes    (window_passes[i]),
      .record_fault     (window_fault[i]),
      .expected_offset  (window_offset[i]),
      .expected_gain    (window_gain[i]),
      .expected_trim    (window_trim[i])
    );
  end

  // ---------------------------------------------------------------------------
  // APB requester
  // ---------------------------------------------------------------------------
  top_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ---------------------------------------------------------------------------
  // Capture history
  // ---------------------------------------------------------------------------
  // Every bus cycle with both chosen lanes valid, as the capture sees it
  localparam int HISTORY = 4096;

  int            capture_lane_a = 0;
  int            capture_lane_b = 1;
  logic [191:0]  history_word [HISTORY];
  realtime       history_time [HISTORY];
  int            history_count = 0;

  task automatic history_sample();
    if (!armed || dsp_loose)
      return;
    if (dsp_valid[capture_lane_a] === 1'b1 && dsp_valid[capture_lane_b] === 1'b1) begin
      history_word[history_count % HISTORY] = {dsp_data[96*capture_lane_b +: 96], dsp_data[96*capture_lane_a +: 96]};
      history_time[history_count % HISTORY] = $realtime;
      history_count++;
    end
  endtask

  always @(negedge dsp_clk_hi) if (!dsp_rate_lo) history_sample();
  always @(negedge dsp_clk_lo) if (dsp_rate_lo)  history_sample();

  // ---------------------------------------------------------------------------
  // Bus statistics
  // ---------------------------------------------------------------------------
  longint        dsp_cycles    = 0;
  longint        bus_samples   = 0;

  always @(negedge dsp_clk_hi) begin
    if (!dsp_rate_lo) begin
      dsp_cycles++;
      if (armed && !$isunknown(dsp_valid))
        bus_samples += 8 * $countones(dsp_valid);
    end
  end

  always @(negedge dsp_clk_lo) begin
    if (dsp_rate_lo) begin
      dsp_cycles++;
      if (armed && !$isunknown(dsp_valid))
        bus_samples += 8 * $countones(dsp_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Watches
  // ---------------------------------------------------------------------------
  // quiet_lanes: dsp_valid of these lanes must stay low (lane held in reset)
  // irq_forbidden: the interrupt must not rise
  logic [7:0]    quiet_lanes   = '0;
  bit            irq_forbidden = 1'b0;
  int            failures      = 0;

  always @(negedge dsp_clk_hi) begin
    if (armed && (dsp_valid & quiet_lanes) != 0)
      fail($sformatf("dsp_valid %b while lanes %b are in reset", dsp_valid, quiet_lanes));
  end

  always @(posedge irq) begin
    if (irq_forbidden)
      fail("irq rose with no FIFO error expected");
  end

  always @(negedge pclk) begin
    if (armed && presetn && $isunknown(irq))
      fail("irq unknown");
  end

  // idle_watch: lanes whose converter must see all-15 words only (disabled)
  // trim_watch: lanes whose trims must hold trim_expect
  logic [7:0]    idle_watch  = '0;
  logic [7:0]    trim_watch  = '0;
  logic [79:0]   trim_expect [8];

  for (genvar i = 0; i < 8; i++) begin : g_watch
    always @(adc_index[i]) begin
      if (armed && idle_watch[i] && adc_index[i] !== '1)
        fail($sformatf("lane %0d sends index word %h while disabled", i, adc_index[i]));
    end

    always @(adc_trim[i] or trim_watch[i]) begin
      if (armed && trim_watch[i] && adc_trim[i] !== trim_expect[i])
        fail($sformatf("lane %0d trims %h, expected %h", i, adc_trim[i], trim_expect[i]));
    end
  end

  // test mode: every lane's converter outputs change at rising scan_clk edges only
  bit            scan_watch   = 1'b0;
  realtime       scan_rise_ns = -1.0;
  int unsigned   scan_changes [8];

  always @(posedge scan_clk)
    scan_rise_ns = $realtime;

  for (genvar i = 0; i < 8; i++) begin : g_scan_watch
    always @(adc_index[i] or adc_trim[i]) begin
      if (scan_watch) begin
        scan_changes[i]++;
        if ($realtime != scan_rise_ns)
          fail($sformatf("lane %0d converter outputs changed %0.3f ns after the rising scan_clk edge",
                         i, $realtime - scan_rise_ns));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s (at %0.3f ns)", message, test_time());
    if (raise_errors)
      $error("%s", message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic dsp_wait(input int cycles);
    repeat (cycles) begin
      if (dsp_rate_lo)
        @(negedge dsp_clk_lo);
      else
        @(negedge dsp_clk_hi);
    end
  endtask

  task automatic pclk_wait(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic wait_valid(input logic [7:0] mask, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while ((dsp_valid & mask) !== mask) begin
      dsp_wait(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: dsp_valid %b never covered %b", what, dsp_valid, mask));
        return;
      end
    end
  endtask

  // Every lane in the mask must show dsp_valid low at least once
  task automatic wait_invalid(input logic [7:0] mask, input int timeout_cycles, input string what);
    logic [7:0] seen;
    int         waited;
    seen   = '0;
    waited = 0;
    while ((seen & mask) != mask) begin
      seen |= ~dsp_valid;
      if ((seen & mask) == mask)
        break;
      dsp_wait(1);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: dsp_valid never fell on lanes %b", what, mask & ~seen));
        return;
      end
    end
  endtask

  int unsigned gap_mark [8];

  task automatic mark_gaps();
    for (int i = 0; i < 8; i++)
      gap_mark[i] = lane_gaps[i];
  endtask

  task automatic expect_gaps(input logic [7:0] mask, input int count, input string what);
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && lane_gaps[i] != gap_mark[i] + count)
        fail($sformatf("%s: lane %0d had %0d gaps in dsp_valid, expected %0d", what, i, lane_gaps[i] - gap_mark[i], count));
    end
  endtask

  // Each lane in the mask must have delivered new checked words
  int unsigned checked_mark [8];

  task automatic mark_checked();
    for (int i = 0; i < 8; i++)
      checked_mark[i] = lane_checked[i];
  endtask

  task automatic expect_progress(input logic [7:0] mask, input int minimum, input string what);
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && lane_checked[i] < checked_mark[i] + minimum)
        fail($sformatf("%s: lane %0d delivered %0d checked words, expected at least %0d", what, i, lane_checked[i] - checked_mark[i], minimum));
    end
  endtask

  // Lane register access that may meet the lane in reset: retried until OKAY
  task automatic wait_lane_ready(input int lane, input int tries);
    logic [31:0] data;
    bit          error;
    for (int k = 0; k < tries; k++) begin
      apb.read(lane_address(lane, L_INFO), data, error);
      if (!error) begin
        check(data[2:0] == 3'(lane), $sformatf("lane %0d INFO lane_id %0d", lane, data[2:0]));
        return;
      end
    end
    fail($sformatf("lane %0d still refuses access after %0d tries", lane, tries));
  endtask

  task automatic wait_dsp_ready(input int tries);
    logic [31:0] data;
    bit          error;
    for (int k = 0; k < tries; k++) begin
      apb.read(CTRL, data, error);
      if (!error)
        return;
    end
    fail($sformatf("DSP registers still refuse access after %0d tries", tries));
  endtask

  task automatic set_rate(input bit low, input logic [7:0] lanes);
    rate_lo_request = low;
    dsp_rate_lo     = low;
    dsp_loose       = 1'b1;
    fork
      apb.write_ok(CTRL, (low ? RATE_LO : 32'h0) | 32'(lanes));
      wait_invalid(lanes, 400, "rate switch");
    join
    wait_valid(lanes, 600, "realignment after the rate switch");
    dsp_wait(8);
    dsp_loose = 1'b0;
  endtask

  // Resets, then the chosen lanes out of reset and enabled at the high rate
  task automatic bring_up(input logic [7:0] lanes, input logic [7:0] enabled);
    #(0.01);
    adc_rst_n     = '0;
    dsp_rst_n     = 1'b0;
    presetn       = 1'b0;
    lane_clock_on = lanes;
    clocks_go     = 1'b1;
    #(25.0);
    @(negedge pclk);
    presetn   = 1'b1;
    dsp_rst_n = 1'b1;
    adc_rst_n = lanes;
    pclk_wait(3);
    armed           = 1'b1;
    converter_check = 1'b1;
    trim_watch      = lanes;
    if (enabled != 0) begin
      apb.write_ok(CTRL, 32'(enabled));
      wait_valid(enabled, 300, "first alignment");
    end
  endtask

  // A single test ends the simulation with its verdict. A test of a list
  // gives its result and the run goes on with the next test.
  task automatic finish_run(input string name);
    int unsigned lane_faults;
    bit          passed;
    lane_faults = 0;
    for (int i = 0; i < 8; i++)
      lane_faults += lane_errors[i] + converter_violations[i] - violation_mark[i];
    $display("run %s: %0d DSP cycles, %0d bus words checked, %0d APB accesses (%0d PSLVERR), %0.1f ns",
             name, dsp_cycles, lane_checked.sum(), apb.accesses, apb.errors, test_time());
    for (int i = 0; i < 8; i++)
      $display("lane %0d: %0d words produced, %0d checked on the bus, %0d gaps, %0d restarts, %0d words skipped at restarts",
               i, lane_produced[i], lane_checked[i], lane_gaps[i], lane_resyncs[i], lane_skipped[i]);
    passed = (failures == 0 && lane_faults == 0 && apb.failures == 0);
    if (test_list.size() > 1) begin
      report_figure("cycles", $sformatf("%0d", dsp_cycles));
      list_cycles += dsp_cycles;
      if (passed) begin
        $display("run %s passed", name);
      end else begin
        $display("run %s failed: %0d bench failures, %0d bus word faults, %0d APB failures", name, failures,
                 lane_faults, apb.failures);
        failed_tests.push_back(name);
      end
      return;
    end
    $display("FIGURE cycles %0d", dsp_cycles);
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d bench failures, %0d bus word faults, %0d APB failures", name, failures, lane_faults, apb.failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Capture readback
  // ---------------------------------------------------------------------------
  task automatic read_capture(input int word, input int count, output logic [191:0] words [$]);
    logic [31:0]  data;
    logic [191:0] assembled;
    words.delete();
    apb.write_ok(CAP_ADDR, 32'(word));
    for (int w = 0; w < count; w++) begin
      for (int part = 0; part < 6; part++) begin
        apb.read_ok(CAP_DATA, data);
        assembled[32*part +: 32] = data;
      end
      words.push_back(assembled);
    end
  endtask

  function automatic int history_find(input logic [191:0] word);
    int first;
    first = (history_count > HISTORY) ? history_count - HISTORY : 0;
    for (int k = history_count - 1; k >= first; k--)
      if (history_word[k % HISTORY] == word)
        return k;
    return -1;
  endfunction

  // Oldest and newest captured words (and the one after the oldest) must be
  // bus words the given distance apart, the oldest taken no earlier than
  // start_ns and the newest no later than end_ns.
  task automatic check_capture(input int oldest, input int count, input realtime start_ns, input realtime end_ns,
                               input string what);
    logic [191:0] words [$];
    int           first;
    int           second;
    int           last;
    read_capture(oldest, 2, words);
    first  = history_find(words[0]);
    second = history_find(words[1]);
    read_capture((oldest + count - 1) % 1024, 1, words);
    last   = history_find(words[0]);
    if (first < 0 || last < 0 || (count > 1 && second < 0)) begin
      fail($sformatf("%s: captured words not seen on the bus (oldest %0d, next %0d, newest %0d)", what, first, second, last));
      return;
    end
    if (count > 1)
      check(second == first + 1, $sformatf("%s: words %0d and %0d are bus words %0d and %0d", what, oldest, (oldest + 1) % 1024, first, second));
    check(last == first + count - 1, $sformatf("%s: oldest and newest words are %0d bus words apart, expected %0d", what, last - first, count - 1));
    check(history_time[first % HISTORY] >= start_ns, $sformatf("%s: oldest word from %0.3f ns, before %0.3f ns", what, history_time[first % HISTORY], start_ns));
    check(history_time[last % HISTORY] <= end_ns + 4.0 * half_lo_ns, $sformatf("%s: newest word from %0.3f ns, after %0.3f ns", what, history_time[last % HISTORY], end_ns));
  endtask

  task automatic wait_capture_done(input int tries, output logic [31:0] status);
    for (int k = 0; k < tries; k++) begin
      apb.read_ok(CAP_STATUS, status);
      if (status[1])
        return;
      dsp_wait(64);
    end
    fail($sformatf("capture not done, CAP_STATUS %08h", status));
  endtask

  // ---------------------------------------------------------------------------
  // Calibration with known converter errors
  // ---------------------------------------------------------------------------
  // Every lane calibrates at STEP 8 against offsets, gains and skews of zero
  // mean, then stops. Its frozen correction is learned from the bus words and
  // must cancel the errors, and every later word must follow it exactly. A
  // reset of every lane must then bring back the plain words and trims.
  localparam int CAL_CYCLES = 1700;

  task automatic calibrate_lanes();
    logic [31:0] data;
    logic [79:0] trims [8];
    // skews in ps: none so small that its trim may stay at 128
    real         skew_ps [10] = '{-27.0, -21.0, -15.0, -12.0, -9.0, 9.0, 12.0, 15.0, 21.0, 27.0};

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 4.0 * ((3 * j + i) % 10) - 18.0;
        error_gain[i][j]   = 0.012 * (((7 * j + i) % 10) - 4.5);
        error_skew[i][j]   = skew_ps[(3 * j + 5 + i) % 10];
      end
      check_mode[i] = 2'd1;
    end
    trim_watch       = 8'h00;
    signal_amplitude = 1400.0;
    signal_noise     = 1.0;
    signal_base_ghz  = 0.041;
    signal_step_ghz  = 0.0023;
    -> signal_change;

    for (int i = 0; i < 8; i++)
      apb.write_ok(lane_address(i, L_STEP), 32'd8);
    for (int i = 0; i < 8; i++)
      apb.write_ok(lane_address(i, L_SKEW_BLOCKS), 32'd1);
    for (int i = 0; i < 8; i++)
      apb.write_ok(lane_address(i, L_SKEW_DB), 32'd100 + i);
    dsp_wait(CAL_CYCLES);

    // stop every lane's calibration, then learn the frozen correction
    for (int i = 0; i < 8; i++)
      apb.write_ok(lane_address(i, L_CTRL), 32'h0);
    dsp_wait(100);
    for (int i = 0; i < 8; i++) begin
      trims[i]       = adc_trim[i];
      trim_expect[i] = adc_trim[i];
      check_mode[i]  = 2'd2;
    end
    trim_watch = 8'hFF;
    for (int k = 0; k < 400; k++) begin
      int count;
      count = 0;
      for (int i = 0; i < 8; i++)
        count += lane_learned[i];
      if (count == 8)
        break;
      dsp_wait(1);
    end

    // the correction and trims must move against the converter's errors
    for (int i = 0; i < 8; i++) begin
      int offset_miss;
      int gain_miss;
      check(lane_learned[i], $sformatf("lane %0d correction not learned", i));
      offset_miss = 0;
      gain_miss   = 0;
      for (int j = 0; j < 10; j++) begin
        int trim;
        int gain_target;
        trim        = trims[i][8*j +: 8];
        gain_target = int'(-1024.0 * error_gain[i][j]);
        $display("lane %0d sub-ADC %0d: offset %0d (error %0.1f), gain trim %0d (target %0d), skew trim %0d (skew %0.1f ps)",
                 i, j, learned_offset[i][j], error_offset[i][j], learned_gain[i][j], gain_target, trim, error_skew[i][j]);
        offset_miss += (learned_offset[i][j] - int'(error_offset[i][j])) ** 2;
        gain_miss   += (learned_gain[i][j] - gain_target) ** 2;
        check(learned_offset[i][j] - int'(error_offset[i][j]) <= 10 && int'(error_offset[i][j]) - learned_offset[i][j] <= 10,
              $sformatf("lane %0d sub-ADC %0d offset %0d for an error of %0.1f LSB", i, j, learned_offset[i][j], error_offset[i][j]));
        check(learned_gain[i][j] - gain_target <= 10 && gain_target - learned_gain[i][j] <= 10,
              $sformatf("lane %0d sub-ADC %0d gain trim %0d, expected about %0d", i, j, learned_gain[i][j], gain_target));
        // a late sub-ADC (positive skew) must be advanced, to a lower code
        if (error_skew[i][j] > 20.0)
          check(trim <= 128 - 40, $sformatf("lane %0d sub-ADC %0d skew trim %0d for %0.1f ps late", i, j, trim, error_skew[i][j]));
        else if (error_skew[i][j] > 8.0)
          check(trim <= 128 - 12, $sformatf("lane %0d sub-ADC %0d skew trim %0d for %0.1f ps late", i, j, trim, error_skew[i][j]));
        else if (error_skew[i][j] < -20.0)
          check(trim >= 128 + 40, $sformatf("lane %0d sub-ADC %0d skew trim %0d for %0.1f ps early", i, j, trim, -error_skew[i][j]));
        else
          check(trim >= 128 + 12, $sformatf("lane %0d sub-ADC %0d skew trim %0d for %0.1f ps early", i, j, trim, -error_skew[i][j]));
      end
      $display("lane %0d residual after calibration: offset %0.2f LSB rms, gain trim %0.2f codes rms", i,
               $sqrt(real'(offset_miss) / 10.0), $sqrt(real'(gain_miss) / 10.0));
      check(offset_miss <= 10 * 25 && gain_miss <= 10 * 25,
            $sformatf("lane %0d residual after calibration above 5 rms", i));
    end

    // Two offset states of each lane, read through APB, must give the learned
    // offsets, and the other registers keep their written values.
    dsp_wait(64);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        int j;
        int state;
        int applied;
        j = (3 * i + 7 * k) % 10;
        apb.read_ok(lane_address(i, L_OFFSET + j), data);
        state   = int'(data);
        applied = (state + 262144) >>> 19;
        applied = (applied > 255) ? 255 : applied;
        check(data[31:28] == {4{data[27]}}, $sformatf("lane %0d OFFSET_%0d %08h not sign-extended", i, j, data));
        check(applied == learned_offset[i][j], $sformatf("lane %0d OFFSET_%0d %08h applies %0d, the bus words show %0d",
                                                          i, j, data, applied, learned_offset[i][j]));
      end
      apb.read_expect(lane_address(i, L_SKEW_DB), 32'd100 + i, 32'hFFFF_FFFF);
    end

    // reset of every lane: plain words and nominal trims again
    for (int i = 0; i < 8; i++)
      check_mode[i] = 2'd1;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 0.0;
        error_gain[i][j]   = 0.0;
        error_skew[i][j]   = 0.0;
      end
    end
    signal_amplitude = 480.0;
    signal_noise     = 12.0;
    signal_base_ghz  = 0.0113;
    signal_step_ghz  = 0.0017;
    -> signal_change;
    trim_watch = 8'h00;
    adc_rst_n  = 8'h00;
    dsp_wait(6);
    for (int i = 0; i < 8; i++)
      trim_expect[i] = {10{8'd128}};
    trim_watch = 8'hFF;
    #(20.0);
    adc_rst_n = 8'hFF;
    wait_valid(8'hFF, 400, "realignment after every lane's reset");
    dsp_wait(16);
    for (int i = 0; i < 8; i++)
      check_mode[i] = 2'd0;
    mark_checked();
    dsp_wait(200);
    expect_progress(8'hFF, 150, "after every lane's reset");
    for (int i = 0; i < 8; i++) begin
      apb.read_expect(lane_address(i, L_STEP),    32'd16,   32'hFFFF_FFFF);
      apb.read_expect(lane_address(i, L_SKEW_DB), 32'h1000, 32'hFFFF_FFFF);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Engine passes in a controlled window
  // ---------------------------------------------------------------------------
  // Every lane, just reset and disabled, sees a noiseless sine with known
  // offsets, gains and skews. Its clock is held while CTRL changes the enables, so
  // the words that count are exactly 31, one gap, then 540. The gap falls on
  // the 32nd word of the first block, which is discarded, and the second run
  // gives 16 passes and so one skew decision. STATUS then counts 16 passes,
  // and the states and trims are those that the specification's update gives
  // from the recorded words.
  // A held converter clock is outside normal use: the FIFO of a lane may read
  // stale words meanwhile and flag a fill error, so the bus goes unchecked
  // until the lanes have been reset again.
  localparam int WINDOW_FIRST  = 31;
  localparam int WINDOW_SECOND = 540;

  task automatic lane_edges(input int count);
    for (int i = 0; i < 8; i++)
      lane_edges_left[i] = count;
    for (int i = 0; i < 8; i++)
      wait (lane_edges_left[i] == 0);
    #(2.0 * period_hi_ns);
  endtask

  task automatic calibration_window();
    // skews in ps, each far enough from zero to move its trim at the decision
    real skew_ps [10] = '{-40.0, -35.0, -30.0, -25.0, -20.0, 20.0, 25.0, 30.0, 35.0, 40.0};

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 4.0 * ((j + 3 * i) % 10) - 18.0;
        error_gain[i][j]   = 0.01 * (((7 * j + i) % 10) - 4.5);
        error_skew[i][j]   = skew_ps[(3 * j + i) % 10];
      end
      check_mode[i] = 2'd3;
    end
    idle_watch       = 8'h00;
    trim_watch       = 8'h00;
    signal_amplitude = 300.0;
    signal_noise     = 0.0;
    signal_base_ghz  = 0.3;
    signal_step_ghz  = 0.01;
    -> signal_change;

    lane_edges(0);
    window_record = 1'b1;
    apb.write_ok(CTRL, 32'hFF);
    lane_edges(WINDOW_FIRST);
    apb.write_ok(CTRL, 32'h00);
    lane_edges(1);
    apb.write_ok(CTRL, 32'hFF);
    lane_edges(WINDOW_SECOND);
    apb.write_ok(CTRL, 32'h00);
    for (int i = 0; i < 8; i++)
      lane_edges_left[i] = -1;
    dsp_wait(64);
    window_record = 1'b0;
    #(1.0);

    for (int i = 0; i < 8; i++) begin
      logic [79:0] trims;
      check(window_run_count[i] == 2 && window_runs[i][0] == WINDOW_FIRST && window_runs[i][1] == WINDOW_SECOND,
            $sformatf("lane %0d window: %0d runs of real words, %0d and %0d long", i, window_run_count[i],
                      window_runs[i][0], window_runs[i][1]));
      check(window_fault[i] < 0, $sformatf("lane %0d window: word %0d is not its converter's own", i, window_fault[i]));
      for (int j = 0; j < 10; j++)
        trims[8*j +: 8] = 8'(window_trim[i][j]);
      $display("lane %0d window: %0d passes, trims %h, OFFSET_0 %0d, GAIN_0 %0d", i, window_passes[i], trims,
               window_offset[i][0], window_gain[i][0]);
      check(adc_trim[i] === trims, $sformatf("lane %0d trims %h after %0d passes, expected %h", i, adc_trim[i],
                                              window_passes[i], trims));
      apb.read_expect(lane_address(i, L_STATUS), 32'(window_passes[i]) << 8, 32'h0000_FF00);
    end

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        apb.read_expect(lane_address(i, L_OFFSET + j), 32'(window_offset[i][j]), 32'hFFFF_FFFF);
        apb.read_expect(lane_address(i, L_GAIN + j),   32'(window_gain[i][j]),   32'hFFFF_FFFF);
      end
    end

    // the plain input again, and every lane from reset
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 0.0;
        error_gain[i][j]   = 0.0;
        error_skew[i][j]   = 0.0;
      end
      check_mode[i] = 2'd0;
    end
    signal_amplitude = 480.0;
    signal_noise     = 12.0;
    signal_base_ghz  = 0.0113;
    signal_step_ghz  = 0.0017;
    -> signal_change;
    adc_rst_n = 8'h00;
    dsp_wait(6);
    adc_rst_n = 8'hFF;
    dsp_wait(16);
    idle_watch = 8'hFF;
    trim_watch = 8'hFF;
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  // All lanes streaming at the high rate with a continuous capture running.
  // The bus must carry 64 valid samples every DSP cycle, each word in order
  // and equal to the converter's, with the same latency on every lane.
  task automatic run_workload();
    localparam int WINDOW = 1024;
    longint        start_cycles;
    longint        start_samples;
    real           per_cycle;
    realtime       start_ns;
    realtime       end_ns;
    longint        low;
    longint        high;
    logic [31:0]   data;

    bring_up(8'hFF, 8'hFF);
    capture_lane_a = 0;
    capture_lane_b = 7;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (7 << 4) | 0);
    dsp_wait(32);
    mark_gaps();
    mark_checked();

    start_ns      = $realtime;
    start_cycles  = dsp_cycles;
    start_samples = bus_samples;
    dsp_wait(WINDOW);
    end_ns        = $realtime;
    per_cycle     = real'(bus_samples - start_samples) / real'(dsp_cycles - start_cycles);
    if (per_cycle == 64.0)
      report_figure("samples_per_cycle", "64");
    else
      report_figure("samples_per_cycle", $sformatf("%0.3f", per_cycle));
    report_figure("steady_start_ns", $sformatf("%0.0f", start_ns));
    report_figure("steady_end_ns", $sformatf("%0.0f", end_ns));
    check(per_cycle == 64.0, $sformatf("bus carried %0.3f samples per DSP cycle, expected 64", per_cycle));
    expect_gaps(8'hFF, 0, "workload");
    expect_progress(8'hFF, WINDOW - 2, "workload");

    low  = lane_latency[0];
    high = lane_latency[0];
    for (int i = 1; i < 8; i++) begin
      low  = (lane_latency[i] < low)  ? lane_latency[i] : low;
      high = (lane_latency[i] > high) ? lane_latency[i] : high;
    end
    report_figure("latency_ps", $sformatf("%0d", lane_latency[0]));
    for (int i = 0; i < 8; i++)
      report_figure($sformatf("latency_ps_lane%0d_hi", i), $sformatf("%0d", lane_latency[i]));
    check(high - low <= 40, $sformatf("latency from converter sample to bus differs across lanes: %0d to %0d ps", low, high));

    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0001_FFFF);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (7 << 4) | 0);
    wait_capture_done(4, data);
    check(data[12:2] == 11'd1024, $sformatf("continuous capture over the workload counted %0d words", data[12:2]));

    calibrate_lanes();
    finish_run("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------
  task automatic lane_reset_group(input logic [7:0] group, input int other);
    for (int i = 0; i < 8; i++)
      if (group[i])
        trim_expect[i] = {10{8'd128}};
    adc_rst_n = adc_rst_n & ~group;
    pclk_wait(4);
    for (int i = 0; i < 8; i++) begin
      if (group[i]) begin
        apb.expect_error_now(1'b0, lane_address(i, L_INFO), 32'h0);
        apb.expect_error_now(1'b1, lane_address(i, L_SKEW_DB), 32'h1234);
      end
    end
    apb.read_expect(lane_address(other, L_INFO), 32'(other), 32'h7);
    check(adc_index[other] === '1, $sformatf("lane %0d index %h while disabled", other, adc_index[other]));
    adc_rst_n = adc_rst_n | group;
    for (int i = 0; i < 8; i++)
      if (group[i])
        wait_lane_ready(i, 10);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [15:0] unmapped [$] = '{16'h0018, 16'h001C, 16'h0030, 16'h0040, 16'h0100, 16'h0FFC,
                                  16'h1800, 16'h1F00, 16'h2000, 16'h8000, 16'hFFFC};

    bring_up(8'hFF, 8'h00);
    idle_watch = 8'hFF;

    // identity and reset values
    apb.read_expect(ID,         ID_VALUE,     32'hFFFF_FFFF);
    apb.read_expect(CTRL,       32'h0,        32'hFFFF_FFFF);
    apb.read_expect(ALIGN,      32'h0,        32'hFFFF_FFFF);
    apb.read_expect(STATUS,     32'h0,        32'hFFFF_FFFF);
    apb.read_expect(IRQ_EN,     32'h0,        32'hFFFF_FFFF);
    apb.read_expect(IRQ_STATUS, 32'h0,        32'hFFFF_FFFF);
    apb.read_expect(CAP_CTRL,   32'h0,        32'hFFFF_FFFF);
    apb.read_expect(CAP_STATUS, 32'h0,        32'hFFFF_FFFF);
    apb.read_expect(CAP_ADDR,   32'h0,        32'hFFFF_FFFF);
    check(irq === 1'b0, "irq set after reset");

    // PCLK registers
    apb.write_ok(IRQ_EN, 32'hFFFF_FFFF);
    apb.read_expect(IRQ_EN, 32'h3, 32'hFFFF_FFFF);
    apb.write_ok(IRQ_EN, 32'h0);
    apb.write_ok(CAP_ADDR, 32'hFFFF_EA5B);
    apb.read_expect(CAP_ADDR, 32'h0A5B, 32'hFFFF_FFFF);
    apb.write_ok(CAP_ADDR, 32'h0);
    apb.write_ok(ALIGN, 32'h0);
    apb.read_expect(ALIGN, 32'h0, 32'hFFFF_FFFF);

    // unmapped addresses
    foreach (unmapped[k]) begin
      apb.expect_error_now(1'b0, unmapped[k], 32'h0);
      apb.expect_error_now(1'b1, unmapped[k], 32'hFFFF_FFFF);
    end
    apb.read_expect(ID, ID_VALUE, 32'hFFFF_FFFF);

    // every lane through the bridge: identity and reset values
    for (int i = 0; i < 8; i++) begin
      apb.read_ok(lane_address(i, L_INFO), data);
      check(data[2:0] == 3'(i), $sformatf("lane %0d INFO lane_id %0d", i, data[2:0]));
      check(data[15:8] == 8'd8 || data[15:8] == 8'd4, $sformatf("lane %0d INFO OBS_SLOTS %0d", i, data[15:8]));
      lane_obs_slots[i] = (data[15:8] == 8'd4) ? 4 : 8;
      check(data[31:16] == 16'h0 && data[7:3] == 5'h0, $sformatf("lane %0d INFO %08h", i, data));
      apb.write_ok(lane_address(i, L_SKEW_DB), 32'hFF00_0100 + i);
    end
    for (int i = 0; i < 8; i++)
      apb.read_expect(lane_address(i, L_SKEW_DB), 32'h0000_0100 + i, 32'hFFFF_FFFF);

    // lane register fields
    apb.read_expect(lane_address(4, L_CTRL),        32'hF,      32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_STEP),        32'd16,     32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_SKEW_BLOCKS), 32'd16,     32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_STATUS),      32'h0,      32'h0000_00FF);
    apb.read_expect(lane_address(4, L_OFFSET + 0),  32'h0,      32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_GAIN + 9),    32'h0,      32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_TRIM + 0),    32'd128,    32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_TRIM + 9),    32'd128,    32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, 6'h06),         32'h0,      32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, 6'h3F),         32'h0,      32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_STEP), 32'd5);
    apb.read_expect(lane_address(4, L_STEP), 32'd8, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_STEP), 32'd31);
    apb.read_expect(lane_address(4, L_STEP), 32'd16, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_STEP), 32'd12);
    apb.read_expect(lane_address(4, L_STEP), 32'd12, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_SKEW_BLOCKS), 32'd0);
    apb.read_expect(lane_address(4, L_SKEW_BLOCKS), 32'd1, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_SKEW_DB), 32'h00AB_CDEF);
    apb.read_expect(lane_address(4, L_SKEW_DB), 32'h00AB_CDEF, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_STEP), 32'd12, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_SKEW_BLOCKS), 32'd1, 32'hFFFF_FFFF);

    // states and trims take writes only with calibration off
    apb.write_ok(lane_address(4, L_TRIM + 3), 32'd77);
    apb.read_expect(lane_address(4, L_TRIM + 3), 32'd128, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_CTRL), 32'hFFFF_FFFE);
    apb.read_expect(lane_address(4, L_CTRL), 32'hE, 32'hFFFF_FFFF);
    trim_expect[4][31:24] = 8'd77;
    apb.write_ok(lane_address(4, L_TRIM + 3), 32'hFFFF_FF4D);
    apb.read_expect(lane_address(4, L_TRIM + 3), 32'd77, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_OFFSET + 2), 32'h0800_0005);
    apb.read_expect(lane_address(4, L_OFFSET + 2), 32'hF800_0005, 32'hFFFF_FFFF);
    apb.write_ok(lane_address(4, L_GAIN + 7), 32'hF012_3456);
    apb.read_expect(lane_address(4, L_GAIN + 7), 32'h0012_3456, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_SKEW_DB), 32'h00AB_CDEF, 32'hFFFF_FFFF);

    // each lane in reset refuses access at once, and its reset restores its registers
    lane_reset_group(8'h55, 1);
    lane_reset_group(8'hAA, 0);
    for (int i = 0; i < 8; i++)
      apb.read_expect(lane_address(i, L_SKEW_DB), 32'h1000, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_CTRL),       32'hF,   32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_STEP),       32'd16,  32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_TRIM + 3),   32'd128, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_OFFSET + 2), 32'h0,   32'hFFFF_FFFF);
    apb.read_expect(lane_address(4, L_GAIN + 7),   32'h0,   32'hFFFF_FFFF);

    calibration_window();

    // the DSP domain in reset refuses access at once, PCLK registers still answer
    dsp_rst_n = 1'b0;
    pclk_wait(4);
    apb.expect_error_now(1'b0, CTRL,       32'h0);
    apb.expect_error_now(1'b1, CTRL,       32'hFF);
    apb.expect_error_now(1'b0, STATUS,     32'h0);
    apb.expect_error_now(1'b0, CAP_STATUS, 32'h0);
    apb.expect_error_now(1'b0, CAP_DATA,   32'h0);
    apb.read_expect(ID,     ID_VALUE, 32'hFFFF_FFFF);
    apb.read_expect(IRQ_EN, 32'h0,    32'h3);
    dsp_rst_n = 1'b1;
    wait_dsp_ready(10);
    apb.read_expect(CTRL, 32'h0, 32'h1FF);

    // lanes start from the written enable
    idle_watch = 8'hBD;
    apb.write_ok(CTRL, 32'h42);
    wait_valid(8'h42, 300, "enable of lanes 1 and 6");
    apb.read_expect(CTRL, 32'h42, 32'hFFFF_FFFF);
    dsp_wait(64);
    check((dsp_valid & 8'hBD) == 0, $sformatf("dsp_valid %b with only lanes 1 and 6 enabled", dsp_valid));
    apb.read_expect(STATUS, 32'h0000_4200, 32'hFFFF_FFFF);
    apb.read_expect(lane_address(6, L_STATUS), 32'h5, 32'h0000_00FF);
    apb.read_expect(lane_address(5, L_STATUS), 32'h0, 32'h0000_00FF);
    finish_run("registers");
  endtask

  // ---------------------------------------------------------------------------
  // Run: lane reset
  // ---------------------------------------------------------------------------
  // adc_rst_n[i] alone in mid-traffic, released at a PCLK falling edge with
  // an access to that lane starting in the same cycle. The lane's FIFO must
  // realign with dsp_valid low meanwhile and every other lane runs on.
  task automatic lane_reset_pulse(input int lane, input real hold_ns, input logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          aborted;

    mark_gaps();
    mark_checked();
    for (int j = 0; j < 10; j++)
      error_skew[lane][j] = 0.0;
    -> signal_change;
    #(0.37);
    adc_rst_n[lane] = 1'b0;
    dsp_wait(6);
    quiet_lanes[lane] = 1'b1;
    check(adc_index[lane] === '1 && adc_trim[lane] === {10{8'd128}},
          $sformatf("lane %0d in reset sends index %h, trims %h", lane, adc_index[lane], adc_trim[lane]));
    if (hold_ns > 40.0) begin
      pclk_wait(3);
      apb.expect_error_now(1'b0, lane_address(lane, L_STEP), 32'h0);
    end
    #(hold_ns);
    @(negedge pclk);
    quiet_lanes[lane] = 1'b0;
    adc_rst_n[lane]   = 1'b1;
    apb.start_now     = 1'b1;
    apb.access(1'b1, lane_address(lane, L_SKEW_DB), value, data, error, aborted);
    $display("lane %0d: write in the first cycle after reset ended with %s", lane, error ? "PSLVERR" : "OKAY");
    wait_lane_ready(lane, 20);
    apb.read_expect(lane_address(lane, L_SKEW_DB), error ? 32'h1000 : value, 32'h00FF_FFFF);
    wait_valid(8'hFF, 400, $sformatf("realignment after adc_rst_n[%0d]", lane));
    dsp_wait(48);
    expect_gaps(8'hFF & ~(8'h1 << lane), 0, $sformatf("adc_rst_n[%0d]", lane));
    expect_gaps(8'h1 << lane, 1, $sformatf("adc_rst_n[%0d]", lane));
    expect_progress(8'hFF, 40, $sformatf("after adc_rst_n[%0d]", lane));
  endtask

  // Every lane in turn, with hold times from under one lane cycle to several
  // PCLK cycles. Before its reset each lane builds skew sums far beyond the
  // dead band on two sub-ADCs, with SKEW_BLOCKS at 255 so that no decision
  // falls due. The reset must clear them: the skews are gone from then on,
  // so the decisions after it, every 16 passes, must leave every trim at 128.
  localparam int SKEW_SETTLE = 640;

  task automatic run_lane_reset();
    real hold_ns [8] = '{30.0, 1.0, 61.0, 0.4, 75.0, 12.0, 1.0, 55.0};
    bring_up(8'hFF, 8'hFF);
    apb.write_ok(IRQ_EN, 32'h1);
    irq_forbidden = 1'b1;
    for (int i = 0; i < 8; i++) begin
      apb.write_ok(lane_address(i, L_SKEW_BLOCKS), 32'd255);
      error_skew[i][0] =  500.0;
      error_skew[i][5] = -500.0;
      -> signal_change;
    end
    dsp_wait(64);
    for (int k = 0; k < 8; k++)
      lane_reset_pulse((3 + 5 * k) % 8, hold_ns[k], 32'h00C0_FF00 + k);
    dsp_wait(SKEW_SETTLE);
    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0001_FFFF);
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h1);
    finish_run("lane_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: DSP reset
  // ---------------------------------------------------------------------------
  // dsp_rst_n alone in mid-traffic clears the enables and the capture. The
  // enable written in the first cycle after it must either take effect or end
  // with PSLVERR and leave nothing behind.
  task automatic run_dsp_reset();
    logic [31:0] data;
    bit          error;
    bit          aborted;

    bring_up(8'hFF, 8'hFF);
    capture_lane_a = 4;
    capture_lane_b = 1;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (1 << 4) | 4);
    dsp_wait(100);
    mark_checked();
    #(0.21);
    dsp_rst_n   = 1'b0;
    dsp_wait(1);
    quiet_lanes = 8'hFF;
    apb.expect_error(1'b0, CTRL, 32'h0);
    apb.expect_error(1'b1, CAP_CTRL, CAP_ARM);
    @(negedge pclk);
    quiet_lanes = 8'h00;
    dsp_rst_n   = 1'b1;
    apb.start_now = 1'b1;
    apb.access(1'b1, CTRL, 32'hFF, data, error, aborted);
    $display("CTRL write in the first cycle after dsp_rst_n ended with %s", error ? "PSLVERR" : "OKAY");
    if (error) begin
      wait_dsp_ready(20);
      apb.read_expect(CTRL, 32'h0, 32'h1FF);
      apb.write_ok(CTRL, 32'hFF);
    end
    apb.read_expect(CTRL, 32'hFF, 32'h1FF);
    apb.read_expect(CAP_STATUS, 32'h0, 32'h0000_1FFF);
    apb.read_expect(CAP_CTRL, 32'h0, 32'h0001_0177);
    wait_valid(8'hFF, 400, "realignment after dsp_rst_n");
    dsp_wait(128);
    expect_progress(8'hFF, 100, "after dsp_rst_n");
    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0001_FFFF);
    finish_run("dsp_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: rate switch and presetn
  // ---------------------------------------------------------------------------
  // Both switches in mid-traffic, with presetn alone at the low rate in
  // between: the bus must not notice presetn, and CTRL keeps its value.
  task automatic run_rate();
    logic [31:0] data;
    bit          error;
    bit          aborted;

    bring_up(8'hFF, 8'hFF);
    dsp_wait(64);

    mark_checked();
    set_rate(1'b1, 8'hFF);
    apb.read_expect(STATUS, 32'h0001_FF00, 32'h0001_FFFF);
    dsp_wait(96);
    expect_progress(8'hFF, 80, "after the switch to the low rate");
    for (int i = 0; i < 8; i++)
      report_figure($sformatf("latency_ps_lane%0d_lo", i), $sformatf("%0d", lane_latency[i]));

    mark_gaps();
    mark_checked();
    @(negedge pclk);
    presetn = 1'b0;
    pclk_wait(3);
    presetn = 1'b1;
    apb.start_now = 1'b1;
    apb.access(1'b0, ID, 32'h0, data, error, aborted);
    $display("ID read in the first cycle after presetn ended with %s", error ? "PSLVERR" : "OKAY");
    check(error || data == ID_VALUE, $sformatf("ID read after presetn gave %08h", data));
    apb.read_expect(CTRL, RATE_LO | 32'hFF, 32'h1FF);
    apb.read_expect(IRQ_EN, 32'h0, 32'h3);
    dsp_wait(96);
    expect_gaps(8'hFF, 0, "presetn at the low rate");
    expect_progress(8'hFF, 150, "presetn at the low rate");

    mark_checked();
    set_rate(1'b0, 8'hFF);
    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0001_FFFF);
    dsp_wait(96);
    expect_progress(8'hFF, 80, "after the switch back to the high rate");
    finish_run("rate");
  endtask

  // ---------------------------------------------------------------------------
  // Run: lane handshake resets
  // ---------------------------------------------------------------------------
  // A reset of either side after an odd or even number of accesses, or during
  // one, must neither replay the last write nor lose the next one.
  task automatic lane_access_then_reset(input int lane, input int count);
    for (int k = 0; k < count; k++)
      apb.write_ok(lane_address(lane, L_SKEW_DB), 32'h0000_0A00 + k);
    adc_rst_n[lane] = 1'b0;
    pclk_wait(2);
    adc_rst_n[lane] = 1'b1;
    wait_lane_ready(lane, 20);
    apb.read_expect(lane_address(lane, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
    pclk_wait(8);
    apb.read_expect(lane_address(lane, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
    apb.write_ok(lane_address(lane, L_SKEW_DB), 32'h0000_0B00 + count);
    apb.read_expect(lane_address(lane, L_SKEW_DB), 32'h0000_0B00 + count, 32'h00FF_FFFF);
  endtask

  task automatic run_handshake_lane();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    logic [31:0] previous;

    bring_up(8'h24, 8'h24);
    dsp_wait(32);
    mark_gaps();

    lane_access_then_reset(2, 3);
    lane_access_then_reset(2, 2);
    lane_access_then_reset(2, 1);

    // lane reset while the request is pending
    fork
      apb.access(1'b1, lane_address(2, L_SKEW_DB), 32'h0000_0C01, data, error, aborted);
      begin
        wait (psel && penable);
        #(7.0);
        adc_rst_n[2] = 1'b0;
        pclk_wait(3);
        adc_rst_n[2] = 1'b1;
      end
    join
    $display("lane write during adc_rst_n ended with %s", error ? "PSLVERR" : "OKAY");
    wait_lane_ready(2, 20);
    apb.read_expect(lane_address(2, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
    apb.write_ok(lane_address(2, L_SKEW_DB), 32'h0000_0C02);
    apb.read_expect(lane_address(2, L_SKEW_DB), 32'h0000_0C02, 32'h00FF_FFFF);

    // presetn while a lane request is pending: the write may or may not land,
    // but it never lands twice and the next one is not lost
    apb.read_ok(lane_address(2, L_SKEW_DB), previous);
    fork
      apb.access(1'b1, lane_address(2, L_SKEW_DB), 32'h0000_0D01, data, error, aborted);
      begin
        wait (psel && penable);
        #(7.0);
        presetn = 1'b0;
        pclk_wait(2);
        presetn = 1'b1;
        apb.start_now = 1'b1;
      end
    join
    check(aborted, "access not aborted by presetn");
    apb.read_ok(ID, data);
    check(data == ID_VALUE, "ID after presetn");
    apb.read_ok(lane_address(2, L_SKEW_DB), data);
    check(data[23:0] == previous[23:0] || data[23:0] == 24'h000D01, $sformatf("SKEW_DB after presetn during a write: %08h", data));
    apb.write_ok(lane_address(2, L_SKEW_DB), 32'h0000_0D02);
    pclk_wait(10);
    apb.read_expect(lane_address(2, L_SKEW_DB), 32'h0000_0D02, 32'h00FF_FFFF);

    // the untouched lane ran on, the reset one realigned
    wait_valid(8'h24, 400, "lane 2 after its resets");
    dsp_wait(32);
    expect_gaps(8'h20, 0, "lane handshake resets");
    finish_run("handshake_lane");
  endtask

  // ---------------------------------------------------------------------------
  // Run: DSP and capture handshake resets
  // ---------------------------------------------------------------------------
  task automatic dsp_access_then_reset(input int count, input logic [7:0] lanes);
    for (int k = 0; k < count; k++)
      apb.write_ok(CAP_CTRL, 32'(((k + 1) << 4) | k));
    dsp_rst_n = 1'b0;
    pclk_wait(2);
    dsp_rst_n = 1'b1;
    wait_dsp_ready(20);
    apb.read_expect(CAP_CTRL, 32'h0, 32'h0001_0177);
    apb.read_expect(CTRL, 32'h0, 32'h1FF);
    pclk_wait(8);
    apb.read_expect(CAP_CTRL, 32'h0, 32'h0001_0177);
    apb.write_ok(CTRL, 32'(lanes));
    apb.read_expect(CTRL, 32'(lanes), 32'h1FF);
    wait_valid(lanes, 400, $sformatf("enable written after dsp_rst_n (%0d accesses before)", count));
  endtask

  task automatic run_handshake_dsp();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          aborted;

    bring_up(8'h81, 8'h81);
    capture_lane_a = 7;
    capture_lane_b = 0;
    dsp_wait(32);

    dsp_access_then_reset(3, 8'h81);
    dsp_access_then_reset(2, 8'h81);

    // DSP reset while the enable write is pending
    apb.write_ok(CTRL, 32'h0);
    fork
      apb.access(1'b1, CTRL, 32'h81, data, error, aborted);
      begin
        wait (psel && penable);
        #(3.0);
        dsp_rst_n = 1'b0;
        pclk_wait(3);
        dsp_rst_n = 1'b1;
      end
    join
    $display("CTRL write during dsp_rst_n ended with %s", error ? "PSLVERR" : "OKAY");
    wait_dsp_ready(20);
    apb.read_expect(CTRL, 32'h0, 32'h1FF);
    pclk_wait(8);
    apb.read_expect(CTRL, 32'h0, 32'h1FF);
    apb.write_ok(CTRL, 32'h81);
    wait_valid(8'h81, 400, "enable after a reset during the write");

    // a finished one-shot capture is not replayed by presetn
    apb.write_ok(CAP_CTRL, CAP_ARM | (0 << 4) | 7);
    wait_capture_done(40, status);
    check(status[12:2] == 11'd1024, $sformatf("one-shot capture counted %0d words", status[12:2]));
    mark_gaps();
    @(negedge pclk);
    presetn = 1'b0;
    pclk_wait(2);
    presetn = 1'b1;
    apb.start_now = 1'b1;
    apb.access(1'b0, CAP_STATUS, 32'h0, data, error, aborted);
    check(error || (data[1:0] == 2'b10 && data[12:2] == 11'd1024), $sformatf("CAP_STATUS %08h right after presetn", data));
    pclk_wait(8);
    apb.read_expect(CAP_STATUS, 32'h0000_1002, 32'h0000_1FFF);
    apb.read_expect(CTRL, 32'h81, 32'h1FF);

    // presetn during a CAP_CTRL write: no capture started twice
    fork
      apb.access(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | (0 << 4) | 7, data, error, aborted);
      begin
        wait (psel && penable);
        #(6.0);
        presetn = 1'b0;
        pclk_wait(2);
        presetn = 1'b1;
      end
    join
    wait_dsp_ready(10);
    apb.read_ok(CAP_STATUS, status);
    $display("CAP_STATUS after presetn during the arm write: %08h", status);
    if (status[0]) begin
      apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
      wait_capture_done(4, status);
    end
    apb.read_ok(CAP_STATUS, data);
    pclk_wait(20);
    apb.read_expect(CAP_STATUS, data, 32'h03FF_1FFF);
    expect_gaps(8'h81, 0, "presetn with the lanes streaming");

    // DSP reset in the middle of a capture: it stops and does not restart
    apb.write_ok(CAP_CTRL, CAP_ARM | (0 << 4) | 7);
    dsp_wait(100);
    dsp_rst_n = 1'b0;
    pclk_wait(2);
    dsp_rst_n = 1'b1;
    wait_dsp_ready(20);
    apb.read_expect(CAP_STATUS, 32'h0, 32'h03FF_1FFF);
    pclk_wait(10);
    apb.read_expect(CAP_STATUS, 32'h0, 32'h03FF_1FFF);
    apb.write_ok(CTRL, 32'h81);
    wait_valid(8'h81, 400, "enable after the reset during capture");
    mark_checked();
    dsp_wait(32);
    expect_progress(8'h81, 30, "after the reset during capture");
    finish_run("handshake_dsp");
  endtask

  // ---------------------------------------------------------------------------
  // Run: short reset pulses
  // ---------------------------------------------------------------------------
  // A reset of a little over one PCLK cycle, starting just as an access
  // begins: the requester raises its request before it sees the reset, and
  // the responder leaves reset while the request is still high. The access
  // must end consistently, OKAY with the write done or PSLVERR with no effect.
  task automatic run_reset_pulse();
    logic [31:0] data;
    bit          error;
    bit          aborted;

    bring_up(8'h81, 8'h81);
    dsp_wait(32);

    apb.write_ok(CTRL, 32'h0);
    fork
      apb.access(1'b1, CTRL, 32'h81, data, error, aborted);
      begin
        wait (psel && penable);
        #(3.0);
        dsp_rst_n = 1'b0;
        #(12.0);
        dsp_rst_n = 1'b1;
      end
    join
    $display("CTRL write during a 12 ns dsp_rst_n pulse ended with %s", error ? "PSLVERR" : "OKAY");
    wait_dsp_ready(20);
    apb.read_expect(CTRL, error ? 32'h0 : 32'h81, 32'h1FF);
    apb.write_ok(CTRL, 32'h81);
    wait_valid(8'h81, 400, "enable after a short DSP reset");

    fork
      apb.access(1'b1, lane_address(7, L_SKEW_DB), 32'h0000_0E01, data, error, aborted);
      begin
        wait (psel && penable);
        #(3.0);
        adc_rst_n[7] = 1'b0;
        #(12.0);
        adc_rst_n[7] = 1'b1;
      end
    join
    $display("lane write during a 12 ns adc_rst_n pulse ended with %s", error ? "PSLVERR" : "OKAY");
    wait_lane_ready(7, 20);
    apb.read_expect(lane_address(7, L_SKEW_DB), error ? 32'h1000 : 32'h0E01, 32'h00FF_FFFF);
    wait_valid(8'h81, 400, "lane 7 after a short reset");

    // A reset held for many PCLK cycles, asserted from the access phase's first
    // cycle to after the acknowledge: the requester must see it and end the
    // access within a few cycles, never at the time-out.
    for (int k = 0; k < 12; k++) begin
      int          lane;
      int          cycles;
      logic [31:0] value;
      lane   = (k % 2) ? 0 : 7;
      value  = 32'h0000_0F00 + k;
      cycles = 0;
      fork
        apb.access(1'b1, lane_address(lane, L_SKEW_DB), value, data, error, aborted);
        begin
          wait (psel && penable);
          #(1.3 + 3.1 * k);
          adc_rst_n[lane] = 1'b0;
          #(150.0);
          adc_rst_n[lane] = 1'b1;
        end
        begin
          wait (psel && penable);
          while (psel) begin
            @(negedge pclk);
            cycles++;
          end
        end
      join
      check(cycles <= 16, $sformatf("lane %0d write with a reset %0.1f ns into its access phase took %0d PCLK cycles (%s)",
                                    lane, 1.3 + 3.1 * k, cycles, error ? "PSLVERR" : "OKAY"));
      wait_lane_ready(lane, 30);
      apb.read_expect(lane_address(lane, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
    end

    wait_valid(8'h81, 400, "lanes 0 and 7 after the long resets");
    mark_checked();
    dsp_wait(64);
    expect_progress(8'h81, 60, "after the short resets");
    finish_run("reset_pulse");
  endtask

  // ---------------------------------------------------------------------------
  // Run: FIFO start spread and phase drift
  // ---------------------------------------------------------------------------
  // Lane phases spread over a whole cycle and lane resets released over
  // several cycles, then one cycle of drift each way: no slip, no error flag.
  task automatic drift(input logic [7:0] later, input logic [7:0] earlier, input int step_ps, input int cycles);
    for (int i = 0; i < 8; i++)
      lane_adjust_ps[i] = later[i] ? step_ps : (earlier[i] ? -step_ps : 0);
    dsp_wait(cycles);
    for (int i = 0; i < 8; i++)
      lane_adjust_ps[i] = 0;
  endtask

  task automatic run_fifo_drift();
    // about 0.95 of a cycle at 4 ps a cycle
    localparam int LEG = 211;

    for (int i = 0; i < 8; i++)
      lane_phase_ns[i] = 0.111 * i + 0.013;
    dsp_phase_ns = 0.29;

    #(0.01);
    adc_rst_n = '0;
    dsp_rst_n = 1'b0;
    presetn   = 1'b0;
    clocks_go = 1'b1;
    #(25.0);
    @(negedge pclk);
    presetn   = 1'b1;
    dsp_rst_n = 1'b1;
    for (int i = 0; i < 8; i++) begin
      #(1.7);
      adc_rst_n[i] = 1'b1;
    end
    armed = 1'b1;
    apb.write_ok(IRQ_EN, 32'h1);
    apb.write_ok(CTRL, 32'hFF);
    irq_forbidden = 1'b1;
    wait_valid(8'hFF, 300, "first alignment");
    dsp_wait(32);
    mark_gaps();
    mark_checked();

    drift(8'h0F, 8'hF0, 2, LEG);
    drift(8'hF0, 8'h0F, 2, 2 * LEG);
    drift(8'h0F, 8'hF0, 2, LEG);
    dsp_wait(16);
    expect_gaps(8'hFF, 0, "phase drift");
    expect_progress(8'hFF, 4 * LEG, "phase drift");
    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0000_FFFF);
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h1);

    // ALIGN realigns every lane once
    mark_gaps();
    apb.write_ok(ALIGN, 32'h1);
    wait_valid(8'hFF, 400, "ALIGN");
    dsp_wait(32);
    expect_gaps(8'hFF, 1, "ALIGN");
    apb.read_expect(STATUS, 32'h0000_FF00, 32'h0000_FFFF);

    // test mode: every clock root takes scan_clk, and the running lanes' converter
    // outputs change at its rising edges only
    armed           = 1'b0;
    converter_check = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (3) @(negedge scan_clk);
    for (int i = 0; i < 8; i++)
      scan_changes[i] = 0;
    scan_watch = 1'b1;
    repeat (12) @(negedge scan_clk);
    scan_watch = 1'b0;
    for (int i = 0; i < 8; i++)
      check(scan_changes[i] >= 6, $sformatf("lane %0d converter outputs changed %0d times in 12 scan_clk cycles", i, scan_changes[i]));
    finish_run("fifo_drift");
  endtask

  // ---------------------------------------------------------------------------
  // Run: FIFO slip
  // ---------------------------------------------------------------------------
  // A lane clock 0.7% slower than the DSP clock must set its sticky error and
  // the interrupt before any word is lost or repeated, be realigned alone, and
  // run clean once the period is back.
  task automatic run_fifo_slip();
    localparam int SLIP_LANE = 5;
    logic [31:0] data;
    int          waited;

    bring_up(8'h21, 8'h21);
    apb.write_ok(IRQ_EN, 32'h1);
    dsp_wait(32);
    mark_gaps();
    check(irq === 1'b0, "irq before the slip");

    lane_adjust_ps[SLIP_LANE] = 3;
    waited = 0;
    while (irq !== 1'b1 && waited < 1500) begin
      dsp_wait(1);
      waited++;
    end
    $display("slip flagged %0d DSP cycles after the period offset began", waited);
    check(irq === 1'b1, "no interrupt for a lane slipping one cycle every 150");
    apb.read_expect(STATUS, 32'h0000_0020, 32'h0000_00FF);
    apb.read_expect(IRQ_STATUS, 32'h1, 32'h1);
    expect_gaps(8'h01, 0, "slip of another lane");
    check(lane_gaps[SLIP_LANE] > gap_mark[SLIP_LANE], "slipping lane never left alignment");

    lane_adjust_ps[SLIP_LANE] = 0;
    dsp_wait(64);
    wait_valid(8'h21, 400, "realignment after the slip");
    apb.write_ok(STATUS, 32'h0000_0020);
    check(irq === 1'b0, "irq still high when the STATUS clear completed");
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h1);
    apb.read_expect(STATUS, 32'h0000_2100, 32'h0000_FFFF);
    mark_gaps();
    mark_checked();
    dsp_wait(256);
    expect_gaps(8'h21, 0, "after the period offset ended");
    expect_progress(8'h21, 250, "after the period offset ended");
    apb.read_expect(STATUS, 32'h0000_2100, 32'h0000_FFFF);
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h1);
    finish_run("fifo_slip");
  endtask

  // ---------------------------------------------------------------------------
  // Run: one-shot capture
  // ---------------------------------------------------------------------------
  task automatic run_capture_oneshot();
    logic [31:0] status;
    logic [31:0] data;
    realtime     arm_ns;
    realtime     armed_ns;

    bring_up(8'h24, 8'h24);
    capture_lane_a = 2;
    capture_lane_b = 5;
    apb.write_ok(IRQ_EN, 32'h2);
    dsp_wait(16);

    arm_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | (5 << 4) | 2);
    armed_ns = $realtime;
    apb.expect_error(1'b0, CAP_DATA, 32'h0);
    apb.read_ok(CAP_STATUS, status);
    check(status[0] && !status[1], $sformatf("CAP_STATUS %08h while capturing", status));
    apb.read_expect(CAP_CTRL, CAP_ARM | (5 << 4) | 2, 32'h0001_0177);
    check(irq === 1'b0, "irq before the capture is done");

    wait_capture_done(40, status);
    check(status[0] == 1'b0 && status[12:2] == 11'd1024 && status[25:16] == 10'd0,
          $sformatf("one-shot CAP_STATUS %08h", status));
    check(irq === 1'b1, "capture done gave no interrupt");
    apb.read_expect(IRQ_STATUS, 32'h2, 32'h2);
    apb.read_expect(CAP_CTRL, 32'h0, 32'h0001_0000);
    check_capture(0, 1024, arm_ns, $realtime, "one-shot");

    apb.write_ok(CAP_STATUS, 32'h2);
    check(irq === 1'b0, "irq still high when the done clear completed");
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h2);

    // one-shot ignores a trigger, here sent to land near its last word
    capture_lane_a = 5;
    capture_lane_b = 2;
    arm_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | (2 << 4) | 5);
    dsp_wait(1024 - 40);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | (2 << 4) | 5);
    wait_capture_done(40, status);
    check(status[12:2] == 11'd1024, $sformatf("one-shot with a trigger captured %0d words", status[12:2]));
    check_capture(0, 1024, arm_ns, $realtime, "one-shot with a trigger");
    apb.read_expect(IRQ_STATUS, 32'h2, 32'h2);
    finish_run("capture_oneshot");
  endtask

  // ---------------------------------------------------------------------------
  // Run: continuous capture
  // ---------------------------------------------------------------------------
  task automatic run_capture_continuous();
    logic [31:0] status;
    realtime     start_ns;
    realtime     trigger_ns;
    int          count;
    int          next;

    bring_up(8'h81, 8'h81);
    capture_lane_a = 7;
    capture_lane_b = 0;
    dsp_wait(16);

    // trigger before any arm is ignored
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
    apb.read_expect(CAP_STATUS, 32'h0, 32'h03FF_1FFF);

    // stopped before the buffer fills
    start_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (0 << 4) | 7);
    dsp_wait(300);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
    trigger_ns = $realtime;
    wait_capture_done(4, status);
    count = status[12:2];
    next  = status[25:16];
    check(count > 300 && count < 500 && next == count, $sformatf("continuous CAP_STATUS %08h", status));
    check_capture(0, count, start_ns, trigger_ns, "continuous, short");

    // trigger in the same write as the arm, so in the capture's first cycle
    start_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
    trigger_ns = $realtime;
    apb.read_ok(CAP_STATUS, status);
    if (status[0]) begin
      $display("a trigger written with the arm was ignored, CAP_STATUS %08h", status);
      apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
      trigger_ns = $realtime;
      wait_capture_done(4, status);
      count = status[12:2];
      check_capture(0, count, start_ns, trigger_ns, "continuous, trigger with the arm ignored");
    end else begin
      count = status[12:2];
      next  = status[25:16];
      $display("a trigger written with the arm stopped the capture after %0d words", count);
      check(status[1] && count >= 1 && count <= 2 && next == count, $sformatf("arm with trigger CAP_STATUS %08h", status));
      check_capture(0, count, start_ns, trigger_ns, "continuous, trigger with the arm");
    end

    // wrapped: the oldest word is at the next write address
    start_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (0 << 4) | 7);
    dsp_wait(1100);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
    trigger_ns = $realtime;
    wait_capture_done(4, status);
    count = status[12:2];
    next  = status[25:16];
    $display("wrapped capture: next write address %0d", next);
    check(count == 1024 && next > 76 && next < 400, $sformatf("wrapped CAP_STATUS %08h", status));
    check_capture(next, 1024, start_ns, trigger_ns, "continuous, wrapped");

    // arm while running restarts from word 0
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (0 << 4) | 7);
    dsp_wait(200);
    start_ns = $realtime;
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_CONT | (0 << 4) | 7);
    dsp_wait(100);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | (0 << 4) | 7);
    trigger_ns = $realtime;
    wait_capture_done(4, status);
    count = status[12:2];
    check(count > 100 && count < 300, $sformatf("rearmed CAP_STATUS %08h", status));
    check_capture(0, count, start_ns, trigger_ns, "continuous, rearmed");
    finish_run("capture_continuous");
  endtask

  // ---------------------------------------------------------------------------
  // Post-trigger capture: bus log
  // ---------------------------------------------------------------------------
  // Every high-rate DSP cycle is logged with all eight lanes, numbered from 0,
  // so a captured word can be placed to the cycle. Log entry k is the bus word
  // that the capture registers at the end of cycle k.
  localparam int          LOG_CYCLES = 16384;

  logic [767:0]  log_data  [LOG_CYCLES];
  logic [7:0]    log_valid [LOG_CYCLES];
  int            bus_cycle     = 0;
  int            trigger_delay = -1;

  always @(negedge dsp_clk_hi) begin
    if (!dsp_rate_lo) begin
      log_data[bus_cycle % LOG_CYCLES]  = dsp_data;
      log_valid[bus_cycle % LOG_CYCLES] = dsp_valid;
      bus_cycle++;
    end
  end

  function automatic logic [31:0] cap_post(input int words);
    return 32'(words) << 20;
  endfunction

  function automatic logic [31:0] cap_lanes();
    return 32'((capture_lane_b << 4) | capture_lane_a);
  endfunction

  function automatic bit pair_valid(input int cycle);
    logic [7:0] valid;
    valid = log_valid[cycle % LOG_CYCLES];
    return valid[capture_lane_a] === 1'b1 && valid[capture_lane_b] === 1'b1;
  endfunction

  function automatic logic [191:0] pair_word(input int cycle);
    logic [767:0] bus;
    bus = log_data[cycle % LOG_CYCLES];
    return {bus[96*capture_lane_b +: 96], bus[96*capture_lane_a +: 96]};
  endfunction

  // Newest word of a capture triggered in cycle trigger: the trigger's own
  // word (or the last one before it) for N = 0, else the N-th take after the
  // trigger word
  function automatic int post_newest(input int trigger, input int words);
    int cycle;
    int left;
    cycle = trigger;
    if (words == 0) begin
      while (!pair_valid(cycle) && cycle > 0)
        cycle--;
      return cycle;
    end
    cycle = trigger_word(trigger);
    left  = words;
    while (left > 0 && cycle < bus_cycle) begin
      cycle++;
      if (pair_valid(cycle))
        left--;
    end
    return cycle;
  endfunction

  function automatic int takes_between(input int first, input int last);
    int takes;
    takes = 0;
    for (int c = first + 1; c <= last; c++)
      takes += pair_valid(c);
    return takes;
  endfunction

  function automatic int take_before(input int cycle, input int back);
    int c;
    c = cycle;
    for (int k = 0; k < back; k++) begin
      c--;
      while (!pair_valid(c) && c > 0)
        c--;
    end
    return c;
  endfunction

  function automatic int first_gap(input int cycle);
    int c;
    c = cycle;
    while (pair_valid(c) && c < bus_cycle)
      c++;
    return c;
  endfunction

  function automatic int take_after(input int cycle);
    int c;
    c = cycle + 1;
    while (!pair_valid(c) && c < bus_cycle)
      c++;
    return c;
  endfunction

  // The trigger word is the first take from the trigger's cycle on
  function automatic int trigger_word(input int trigger);
    return pair_valid(trigger) ? trigger : take_after(trigger);
  endfunction

  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                               output int start, output int finish, output logic [31:0] data, output bit error);
    bit aborted;
    @(negedge pclk);
    start         = bus_cycle;
    apb.start_now = 1'b1;
    apb.access(write, address, value, data, error, aborted);
    finish        = bus_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Post-trigger capture: checks
  // ---------------------------------------------------------------------------
  // The word of each listed bus cycle must sit as many words before the
  // newest as there are takes between them.
  task automatic check_cycles(input int newest, input int count, input int next_address, input int cycles [$],
                              input string what);
    foreach (cycles[k]) begin
      logic [191:0] words [$];
      int           back;
      int           address;
      if (cycles[k] > newest || !pair_valid(cycles[k]))
        continue;
      back = takes_between(cycles[k], newest);
      if (back >= count)
        continue;
      address = (next_address - 1 - back + 2048) % 1024;
      read_capture(address, 1, words);
      check(words[0] === pair_word(cycles[k]),
            $sformatf("%s: word %0d is not the bus word of cycle %0d, %0d takes before the newest", what, address,
                      cycles[k], back));
    end
  endtask

  // A stopped capture triggered in cycle trigger with N words: the newest
  // word N takes after the trigger word, then the trigger word and its
  // neighbours and the oldest words in their places. With N = 1023 the
  // trigger word is the oldest, at the next write address.
  task automatic check_post(input int trigger, input int words, input bit wrapped, input bit done, input string what,
                            output int newest);
    check_stopped(trigger, words, -1, wrapped, done, what, newest);
  endtask

  // As check_post, for a count cut short by a second trigger in cycle stop
  // (-1 for none), which keeps the word of its own cycle and ends there.
  task automatic check_stopped(input int trigger, input int words, input int stop, input bit wrapped, input bit done,
                               input string what, output int newest);
    logic [31:0] status;
    int          count;
    int          next_address;
    int          oldest;
    int          first;
    int          after;
    int          cycles [$];
    logic [191:0] stored [$];

    apb.read_ok(CAP_STATUS, status);
    count        = status[12:2];
    next_address = status[25:16];
    newest       = (stop < 0) ? post_newest(trigger, words) : post_newest(stop, 0);
    while (newest >= bus_cycle - 1) begin
      dsp_wait(64);
      newest = (stop < 0) ? post_newest(trigger, words) : post_newest(stop, 0);
    end
    first = trigger_word(trigger);
    $display("%s: N %0d, trigger in cycle %0d, trigger word from cycle %0d, stop %0d, newest from cycle %0d, CAP_STATUS %08h",
             what, words, trigger, first, stop, newest, status);
    check(status[1:0] == {done, 1'b0}, $sformatf("%s: CAP_STATUS %08h, expected done %0d and not running", what, status, done));
    check(!status[13], $sformatf("%s: CAP_STATUS %08h shows the count running after the stop", what, status));
    if ($test$plusargs("post_trace")) begin
      string pattern;
      pattern = "";
      for (int c = trigger; c <= ((stop > newest) ? stop : newest); c++)
        pattern = {pattern, pair_valid(c) ? "1" : "0"};
      $display("POST_TRACE %0d %0d %0d %0d %s", trigger, words, newest, stop, pattern);
    end
    check_status_bits(status, what);
    if (wrapped)
      check(count == 1024, $sformatf("%s: count %0d, expected 1024", what, count));
    else
      check(count < 1024 && next_address == count, $sformatf("%s: CAP_STATUS %08h before the buffer wrapped", what, status));
    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(words), 32'hFFFF_FFFF);

    // the stop point first, from the newest word
    read_capture((next_address + 1023) % 1024, 1, stored);
    if (stored[0] !== pair_word(newest)) begin
      int found;
      found = -1;
      for (int c = trigger - 64; c < bus_cycle; c++)
        if (pair_valid(c) && pair_word(c) === stored[0])
          found = c;
      fail($sformatf("%s: newest word from cycle %0d, %0d takes after the trigger word; expected cycle %0d, %0d takes",
                     what, found, (found >= first) ? takes_between(first, found) : -1, newest,
                     (newest >= first) ? takes_between(first, newest) : -1));
    end

    // the trigger word where software looks for it: N + 1 words before the
    // next write address after the count, as many as were taken after it
    // after a second trigger
    if (words > 0 && first <= newest) begin
      after = takes_between(first, newest);
      check(stop >= 0 || after == words, $sformatf("%s: %0d takes after the trigger word, N %0d", what, after, words));
      read_capture((next_address + 2047 - after) % 1024, 1, stored);
      check(stored[0] === pair_word(first),
            $sformatf("%s: word %0d (next write address - 1 - %0d) is not the trigger word from cycle %0d", what,
                      (next_address + 2047 - after) % 1024, after, first));
    end

    oldest = take_before(newest, count - 1);
    cycles = '{trigger, take_before(trigger, 1), take_after(trigger), oldest, take_after(oldest)};
    if (first != trigger && first != take_after(trigger))
      cycles.push_back(first);
    if (words > 2)
      cycles.push_back(take_before(newest, 1));
    check_cycles(newest, count, next_address, cycles, what);
  endtask

  task automatic check_status_bits(input logic [31:0] status, input string what);
    check((status & 32'hFC00_C000) == 0, $sformatf("%s: CAP_STATUS %08h sets bits that read 0", what, status));
  endtask

  // A CAP_STATUS read after the count started in cycle first: running, with
  // bit 13 as given, if the read ended before the newest word was written,
  // and done with bit 13 clear if it began after that.
  task automatic check_status_window(input logic [31:0] status, input int start, input int finish, input int first,
                                     input int newest, input bit counting, input string what, output bit checked);
    checked = 1'b1;
    if (start > first && finish < newest)
      check(status[1:0] == 2'b01 && status[13] == counting,
            $sformatf("%s: CAP_STATUS %08h read in cycles %0d to %0d, count ends at %0d", what, status, start, finish,
                      newest));
    else if (start > newest + 2)
      check(status[1:0] == 2'b10 && !status[13],
            $sformatf("%s: CAP_STATUS %08h read in cycles %0d to %0d, count ended at %0d", what, status, start, finish,
                      newest));
    else begin
      checked = 1'b0;
      $display("%s: CAP_STATUS read in cycles %0d to %0d meets the end of the count at %0d, not checked",
               what, start, finish, newest);
    end
  endtask

  task automatic arm_post(input bit continuous, input int words);
    logic [31:0] value;
    value = CAP_ARM | (continuous ? CAP_CONT : 32'h0) | cap_lanes() | cap_post(words);
    apb.write_ok(CAP_CTRL, value);
    apb.read_expect(CAP_CTRL, value, 32'hFFFF_FFFF);
  endtask

  // The trigger word is known once the delay has been measured by an N = 0
  // reference.
  task automatic trigger_post(output int trigger, output int start, output int finish);
    logic [31:0] data;
    bit          error;
    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
    check(!error, "trigger write ended with PSLVERR");
    trigger = start + trigger_delay;
  endtask

  // N = 0 reference: the newest word is the trigger's, which gives the number
  // of DSP cycles from the start of the trigger access to the trigger's cycle.
  task automatic measure_trigger(input int run_cycles, input string what);
    logic [31:0]  status;
    logic [191:0] words [$];
    int           start;
    int           finish;
    int           trigger;
    int           found;
    int           newest;

    arm_post(1'b1, 0);
    dsp_wait(run_cycles);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    read_capture((status[25:16] + 1023) % 1024, 1, words);
    found = -1;
    for (int c = start; c <= finish; c++)
      if (pair_valid(c) && pair_word(c) === words[0])
        found = c;
    if (found < 0) begin
      fail($sformatf("%s: newest word not seen on the bus during the trigger access", what));
      return;
    end
    if (trigger_delay < 0)
      trigger_delay = found - start;
    $display("%s: trigger access in cycles %0d to %0d, trigger word from cycle %0d, %0d cycles after the start",
             what, start, finish, found, found - start);
    report_figure("trigger_delay_cycles", $sformatf("%0d", found - start));
    check(found - start == trigger_delay, $sformatf("%s: trigger word %0d cycles after the access start, earlier %0d",
                                                    what, found - start, trigger_delay));
    check_post(found, 0, run_cycles > 1100, 1'b1, what, newest);
  endtask

  // Streaming lanes 2 and 5, captured as pair (2, 5)
  task automatic post_bring_up();
    bring_up(8'h24, 8'h24);
    capture_lane_a = 2;
    capture_lane_b = 5;
    dsp_wait(32);
  endtask

  // ---------------------------------------------------------------------------
  // Run: post-trigger count of 0
  // ---------------------------------------------------------------------------
  // As release 1.2: every trigger keeps the word of the same cycle after the
  // start of its access, and stops with it.
  task automatic run_capture_post_zero();
    post_bring_up();
    apb.read_expect(CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
    measure_trigger(1200, "N = 0, first");
    measure_trigger(1300, "N = 0, second");
    measure_trigger(400, "N = 0 before the wrap");
    finish_run("capture_post_zero");
  endtask

  // ---------------------------------------------------------------------------
  // Run: post-trigger counts of 1, a middle value and 1023
  // ---------------------------------------------------------------------------
  task automatic post_wrapped(input int words, input string what);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          trigger;
    int          start;
    int          finish;
    int          read_start;
    int          read_finish;
    int          newest;
    bit          checked;

    arm_post(1'b1, words);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    read_start = bus_cycle;
    apb.read(CAP_STATUS, status, error);
    read_finish = bus_cycle;
    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(words), 32'hFFF0_FFFF);
    wait_capture_done(40, data);
    check_post(trigger, words, 1'b1, 1'b1, what, newest);
    check(!error, "CAP_STATUS read after the trigger ended with PSLVERR");
    check_status_window(status, read_start, read_finish, trigger, newest, words > 0, what, checked);
  endtask

  task automatic run_capture_post_count();
    post_bring_up();
    measure_trigger(1200, "reference");
    post_wrapped(1,    "N = 1");
    post_wrapped(300,  "N = 300");
    post_wrapped(1023, "N = 1023");
    finish_run("capture_post_count");
  endtask

  // ---------------------------------------------------------------------------
  // Run: trigger before the buffer has wrapped
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_early();
    logic [31:0]  status;
    logic [191:0] words [$];
    int           trigger;
    int           start;
    int           finish;
    int           arm_start;
    int           newest;
    int           first;

    post_bring_up();
    measure_trigger(1200, "reference");

    arm_start = bus_cycle;
    arm_post(1'b1, 100);
    dsp_wait(200);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    check_post(trigger, 100, 1'b0, 1'b1, "N = 100 before the wrap", newest);
    first = take_before(newest, status[12:2] - 1);
    check(first >= arm_start && first <= arm_start + 200,
          $sformatf("word 0 from cycle %0d, the arm started in cycle %0d", first, arm_start));

    // the count that wraps the buffer
    arm_post(1'b1, 1000);
    dsp_wait(300);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    check_post(trigger, 1000, 1'b1, 1'b1, "N = 1000 wrapping during the count", newest);
    finish_run("capture_post_early");
  endtask

  // ---------------------------------------------------------------------------
  // Run: CAP_CTRL fields
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_fields();
    logic [31:0]  status;
    logic [31:0]  stopped;
    logic [191:0] words [$];
    int           trigger;
    int           start;
    int           finish;
    int           newest;

    post_bring_up();
    apb.read_expect(CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
    apb.write_ok(CAP_CTRL, 32'hFFFC_FFFF);
    apb.read_expect(CAP_CTRL, 32'h3FF0_0177, 32'hFFFF_FFFF);

    // N written while idle is only read back: the arm of the reference takes
    // its own N of 0 and its trigger stops at once
    apb.write_ok(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200));
    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200), 32'hFFFF_FFFF);
    measure_trigger(1200, "reference armed with N = 0 after N = 200 written");

    // an arm takes its own N over the one written while idle
    apb.write_ok(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200));
    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200), 32'hFFFF_FFFF);
    arm_post(1'b1, 77);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    check_post(trigger, 77, 1'b1, 1'b1, "N = 77 from the arm after N = 200 written", newest);

    // a late trigger after the count takes lanes and mode but keeps N, so
    // the trigger word is still found from the N read back
    apb.read_ok(CAP_STATUS, stopped);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER);
    apb.read_expect(CAP_CTRL, cap_post(77), 32'hFFFF_FFFF);
    apb.read_expect(CAP_STATUS, stopped, 32'hFFFF_FFFF);
    read_capture((stopped[25:16] + 1023 - 77) % 1024, 1, words);
    check(words[0] === pair_word(trigger_word(trigger)), "late trigger: no trigger word at next - 1 - N read back");

    // one-shot holds the field and does not use it
    arm_post(1'b0, 5);
    dsp_wait(400);
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | cap_lanes());
    apb.read_expect(CAP_STATUS, 32'h1, 32'h2003);
    wait_capture_done(40, status);
    check(status[1:0] == 2'b10 && status[12:2] == 11'd1024 && status[25:16] == 10'd0 && !status[13],
          $sformatf("one-shot with N = 5: CAP_STATUS %08h", status));
    apb.read_expect(CAP_CTRL, cap_lanes() | cap_post(5), 32'hFFFF_FFFF);

    // a write with trigger while stopped takes lanes and mode, not N
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | 32'h0000_0025 | cap_post(9));
    apb.read_expect(CAP_CTRL, CAP_CONT | 32'h0000_0025 | cap_post(5), 32'hFFFF_FFFF);
    apb.read_expect(CAP_STATUS, 32'h0000_1002, 32'h0000_3FFF);

    // without trigger, N is taken with them
    apb.write_ok(CAP_CTRL, cap_lanes() | cap_post(9));
    apb.read_expect(CAP_CTRL, cap_lanes() | cap_post(9), 32'hFFFF_FFFF);
    apb.read_expect(CAP_STATUS, 32'h0000_1002, 32'h0000_3FFF);
    finish_run("capture_post_fields");
  endtask

  // ---------------------------------------------------------------------------
  // Run: CAP_STATUS during the count
  // ---------------------------------------------------------------------------
  // CAP_STATUS is read over and over from the trigger to the stop, and each
  // read that lies wholly inside or after the count is checked.
  task automatic run_capture_post_status();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          checked;
    int          trigger;
    int          start;
    int          finish;
    int          newest;
    int          counted;
    int          read_start [$];
    int          read_finish [$];
    logic [31:0] read_status [$];

    post_bring_up();
    measure_trigger(1200, "reference");

    // N = 0: bit 13 stays 0 while running and after the stop
    arm_post(1'b1, 0);
    dsp_wait(300);
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b01 && !status[13], $sformatf("N = 0 before the trigger: CAP_STATUS %08h", status));
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    check_post(trigger, 0, 1'b0, 1'b1, "N = 0", newest);

    // N = 800: 0 before the trigger
    arm_post(1'b1, 800);
    dsp_wait(1200);
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b01 && !status[13] && status[12:2] == 11'd1024,
          $sformatf("N = 800 before the trigger: CAP_STATUS %08h", status));
    trigger_post(trigger, start, finish);
    apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(800), 32'hFFFF_FFFF);

    // 1 through the count, 0 after the stop
    for (int k = 0; k < 40; k++) begin
      timed_access(1'b0, CAP_STATUS, 32'h0, start, finish, data, error);
      check(!error, "CAP_STATUS read during the count ended with PSLVERR");
      read_start.push_back(start);
      read_finish.push_back(finish);
      read_status.push_back(data);
      if (data[1])
        break;
    end
    check_post(trigger, 800, 1'b1, 1'b1, "CAP_STATUS during the count", newest);
    counted = 0;
    foreach (read_status[k]) begin
      check_status_window(read_status[k], read_start[k], read_finish[k], trigger, newest, 1'b1,
                          "CAP_STATUS during the count", checked);
      if (checked && read_finish[k] < newest) begin
        counted++;
        check(read_status[k][12:2] == 11'd1024, $sformatf("count %0d during the count, expected 1024",
                                                          read_status[k][12:2]));
      end
      check_status_bits(read_status[k], "CAP_STATUS during the count");
    end
    $display("%0d CAP_STATUS reads inside the count of 800", counted);
    check(counted >= 3, $sformatf("only %0d CAP_STATUS reads inside the count of 800", counted));
    finish_run("capture_post_status");
  endtask

  // ---------------------------------------------------------------------------
  // Run: requests that meet the count
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_meet();
    logic [31:0]  status;
    logic [31:0]  data;
    bit           error;
    int           trigger;
    int           start;
    int           finish;
    int           read_start;
    int           read_finish;
    int           newest;
    int           restart;

    post_bring_up();
    measure_trigger(1200, "reference");

    // a write of N, lanes and mode during the count is ignored
    arm_post(1'b1, 700);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    apb.write_ok(CAP_CTRL, 32'h0000_0001 | cap_post(2));
    apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(700), 32'hFFFF_FFFF);
    wait_capture_done(40, data);
    check_post(trigger, 700, 1'b1, 1'b1, "write of N during the count", newest);

    // CAP_DATA during the count: PSLVERR, CAP_ADDR unchanged, capture undisturbed
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    apb.write_ok(CAP_ADDR, 32'h0000_0D55);
    trigger_post(trigger, start, finish);
    read_start = bus_cycle;
    apb.expect_error(1'b0, CAP_DATA, 32'h0);
    read_finish = bus_cycle;
    apb.read_expect(CAP_ADDR, 32'h0000_0D55, 32'hFFFF_FFFF);
    wait_capture_done(40, data);
    check_post(trigger, 1023, 1'b1, 1'b1, "CAP_DATA read during the count", newest);
    check(read_finish < newest, $sformatf("CAP_DATA read in cycles %0d to %0d, after the count ended at %0d",
                                          read_start, read_finish, newest));

    // arm during the count: restart at word 0 with the new lanes, mode and N
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    capture_lane_a = 5;
    capture_lane_b = 2;
    restart = bus_cycle;
    arm_post(1'b1, 40);
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b01 && status[12:2] < 11'd300 && status[25:16] == status[11:2],
          $sformatf("arm during the count: CAP_STATUS %08h", status));
    dsp_wait(1200);
    apb.read_expect(CAP_STATUS, 32'h0000_1001, 32'h0000_1FFF);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, data);
    check_post(trigger, 40, 1'b1, 1'b1, "arm during the count", newest);
    check(newest - restart > 1200, "arm during the count: capture stopped early");

    // arm and trigger in one write: the arm wins
    arm_post(1'b1, 3);
    dsp_wait(100);
    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_TRIGGER | CAP_CONT | cap_lanes() | cap_post(3));
    dsp_wait(100);
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b01 && status[12:2] > 11'd100, $sformatf("arm with trigger, N = 3: CAP_STATUS %08h", status));

    finish_run("capture_post_meet");
  endtask

  // ---------------------------------------------------------------------------
  // Run: second trigger during the count
  // ---------------------------------------------------------------------------
  // The second trigger stops the count one DSP edge after its write, as a
  // trigger with N = 0 would. The trigger's N stays, and so does every word.
  task automatic run_capture_post_retrigger();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          trigger;
    int          second;
    int          start;
    int          finish;
    int          newest;

    post_bring_up();
    measure_trigger(1200, "reference");

    // right after the first, with another N in its data
    arm_post(1'b1, 600);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes() | cap_post(3), start, finish, data, error);
    check(!error, "second trigger ended with PSLVERR");
    second = start + trigger_delay;

    // A read that starts after the write has completed is performed at least
    // a DSP edge after the stop.
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b10 && !status[13] && status[12:2] == 11'd1024,
          $sformatf("CAP_STATUS %08h after the second trigger", status));
    check_stopped(trigger, 600, second, 1'b1, 1'b1, "second trigger during the count", newest);
    check(newest - trigger < 600, $sformatf("second trigger: the count ran %0d cycles", newest - trigger));

    // the way out of a count whose lane stops delivering words
    arm_post(1'b1, 500);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    dsp_wait(50);
    apb.write_ok(CTRL, 32'h04);
    wait_invalid(8'h20, 200, "lane 5 disabled during the count");
    dsp_wait(4);
    apb.read_ok(CAP_STATUS, status);
    dsp_wait(64);
    apb.read_ok(CAP_STATUS, data);
    check(status[1:0] == 2'b01 && status[13] && data == status,
          $sformatf("count with lane 5 disabled: CAP_STATUS %08h, then %08h", status, data));
    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
    check(!error, "second trigger with lane 5 disabled ended with PSLVERR");
    second = start + trigger_delay;
    check(!pair_valid(second), $sformatf("second trigger cycle %0d has a valid word", second));
    apb.read_ok(CAP_STATUS, data);
    check(data[1:0] == 2'b10 && !data[13] && data[25:16] == status[25:16] && data[12:2] == status[12:2],
          $sformatf("CAP_STATUS %08h after the second trigger, %08h before", data, status));
    check_stopped(trigger, 500, second, 1'b1, 1'b1, "second trigger with lane 5 disabled", newest);
    apb.write_ok(CTRL, 32'h24);
    wait_valid(8'h24, 600, "lane 5 enabled again");
    finish_run("capture_post_retrigger");
  endtask

  // ---------------------------------------------------------------------------
  // Run: done clear in the cycle the count ends
  // ---------------------------------------------------------------------------
  // A CAP_CTRL write followed at once by a trigger gives the cycles between
  // two such writes. A CAP_STATUS write that follows a trigger the same way
  // is taken to be performed as far after it. With N one less than that, the
  // count ends in the cycle of the done clear and done stays set. With N two
  // less it ends a cycle earlier and the clear takes done, and with N equal it
  // ends a cycle later.
  task automatic trigger_then(input logic [15:0] address, input logic [31:0] value, output int trigger,
                              output int then_start, output int then_finish);
    logic [31:0] data;
    bit          error;
    int          start;
    int          finish;
    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
    check(!error, "trigger write ended with PSLVERR");
    then_start = bus_cycle;
    apb.write_ok(address, value);
    then_finish = bus_cycle;
    trigger = start + trigger_delay;
  endtask

  task automatic measure_write_distance(output int distance);
    logic [31:0]  status;
    logic [31:0]  data;
    logic [191:0] words [$];
    bit           error;
    int           start;
    int           finish;
    int           second;

    arm_post(1'b1, 0);
    dsp_wait(200);
    timed_access(1'b1, CAP_CTRL, CAP_CONT | cap_lanes(), start, finish, data, error);
    check(!error, "CAP_CTRL write while running ended with PSLVERR");
    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes());
    wait_capture_done(40, status);
    read_capture((status[25:16] + 1023) % 1024, 1, words);
    second = -1;
    for (int c = finish; c < bus_cycle; c++)
      if (pair_valid(c) && pair_word(c) === words[0])
        second = c;
    check(second > 0, "trigger right after a write: newest word not found on the bus");
    distance = second - (start + trigger_delay);
    $display("a write and the one right after it are performed %0d DSP cycles apart", distance);
    report_figure("write_distance_cycles", $sformatf("%0d", distance));
  endtask

  task automatic run_capture_post_done_clear();
    logic [31:0]  status;
    int           distance;
    int           trigger;
    int           then_start;
    int           then_finish;
    int           newest;

    post_bring_up();
    measure_trigger(1200, "reference");
    measure_write_distance(distance);

    for (int k = 0; k < 3; k++) begin
      arm_post(1'b1, distance - 2 + k);
      dsp_wait(200);
      trigger_then(CAP_STATUS, 32'h2, trigger, then_start, then_finish);
      for (int tries = 0; tries < 40; tries++) begin
        apb.read_ok(CAP_STATUS, status);
        if (!status[0])
          break;
        dsp_wait(64);
      end
      check_post(trigger, distance - 2 + k, 1'b0, k > 0, $sformatf("done clear %0d cycles after the count ends", 1 - k),
                 newest);
    end
    finish_run("capture_post_done_clear");
  endtask

  // ---------------------------------------------------------------------------
  // Run: arm at the edge where the count ends
  // ---------------------------------------------------------------------------
  // An arm that follows a trigger at once is performed at the edge that
  // writes the word of cycle trigger + distance - 1. With N = distance - 1 the
  // count ends at that edge, with one less one edge before it and with one
  // more one edge after it. The arm restarts the capture in all three, and
  // its word 0 lies as far after the arm's edge in each.
  task automatic run_capture_post_arm_end();
    logic [31:0] status;
    int          distance;
    int          words;
    int          restart_words;
    int          trigger;
    int          arm_cycle;
    int          arm_start;
    int          arm_finish;
    int          end_cycle;
    int          start;
    int          finish;
    int          newest;
    int          first;
    int          offsets [3];
    string       what;

    post_bring_up();
    measure_trigger(1200, "reference");
    measure_write_distance(distance);

    for (int k = 0; k < 3; k++) begin
      words         = distance - 2 + k;
      restart_words = 30 + k;
      what          = (k == 0) ? "arm one edge after the count ends" :
                      (k == 1) ? "arm at the edge where the count ends" : "arm one edge before the count ends";
      arm_post(1'b1, words);
      dsp_wait(400);
      trigger_then(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(restart_words), trigger, arm_start,
                   arm_finish);
      arm_cycle = trigger + distance - 1;
      end_cycle = post_newest(trigger, words);
      $display("%s: N %0d, trigger in cycle %0d, count ends in cycle %0d, arm edge ends cycle %0d", what, words,
               trigger, end_cycle, arm_cycle);
      check(end_cycle - arm_cycle == k - 1,
            $sformatf("%s: count ends in cycle %0d, the arm's edge ends cycle %0d", what, end_cycle, arm_cycle));
      if ($test$plusargs("post_trace")) begin
        string pattern;
        pattern = "";
        for (int c = trigger; c <= arm_cycle + 1; c++)
          pattern = {pattern, pair_valid(c) ? "1" : "0"};
        $display("POST_ARM_TRACE %0d %0d %0d %s", trigger, words, arm_cycle, pattern);
      end

      // the arm wins: running, done clear, count from word 0
      apb.read_ok(CAP_STATUS, status);
      check(status[1:0] == 2'b01 && !status[13] && status[12:2] < 11'd300 && status[25:16] == status[11:2],
            $sformatf("%s: CAP_STATUS %08h", what, status));
      apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(restart_words), 32'hFFFF_FFFF);

      // the restarted capture, stopped before it wraps
      dsp_wait(300);
      trigger_post(trigger, start, finish);
      wait_capture_done(40, status);
      check_post(trigger, restart_words, 1'b0, 1'b1, $sformatf("%s, restarted", what), newest);
      first      = take_before(newest, status[12:2] - 1);
      offsets[k] = first - arm_cycle;
      $display("%s: word 0 from cycle %0d, the arm's edge ends cycle %0d, access ended in cycle %0d", what, first,
               arm_cycle, arm_finish);
      check(first >= arm_cycle && first <= arm_finish,
            $sformatf("%s: word 0 from cycle %0d, the arm's edge ends cycle %0d", what, first, arm_cycle));
    end
    check(offsets[0] == offsets[1] && offsets[1] == offsets[2],
          $sformatf("word 0 %0d, %0d and %0d cycles after the arm's edge", offsets[0], offsets[1], offsets[2]));
    finish_run("capture_post_arm_end");
  endtask

  // ---------------------------------------------------------------------------
  // Run: invalid cycles during the count
  // ---------------------------------------------------------------------------
  // Lane B disabled and enabled again, then ALIGN, while the count runs: the
  // count waits out every cycle without both words.
  task automatic run_capture_post_pause();
    logic [31:0] status;
    logic [31:0] data;
    int          trigger;
    int          start;
    int          finish;
    int          newest;
    int          pause_start;
    int          align_start;
    int          gap;
    int          align_gap;

    post_bring_up();
    measure_trigger(1200, "reference");
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);

    pause_start = bus_cycle;
    apb.write_ok(CTRL, 32'h04);
    wait_invalid(8'h20, 200, "lane 5 disabled");
    dsp_wait(4);
    apb.read_ok(CAP_STATUS, status);
    dsp_wait(64);
    apb.read_ok(CAP_STATUS, data);
    check(status[1:0] == 2'b01 && status[13] && data == status,
          $sformatf("count with lane 5 disabled: CAP_STATUS %08h, then %08h", status, data));
    apb.write_ok(CTRL, 32'h24);
    wait_valid(8'h24, 600, "lane 5 enabled again");
    dsp_wait(100);
    align_start = bus_cycle;
    apb.write_ok(ALIGN, 32'h1);
    wait_valid(8'h24, 600, "ALIGN during the count");

    wait_capture_done(40, status);
    check_post(trigger, 1023, 1'b1, 1'b1, "lane disabled and ALIGN during the count", newest);
    check(newest - trigger - 1023 >= 2 * 19 && newest > align_start,
          $sformatf("count from cycle %0d to %0d skipped %0d cycles", trigger, newest, newest - trigger - 1023));
    gap = first_gap(pause_start);
    align_gap = first_gap(align_start);
    check_cycles(newest, 1024, status[25:16], '{gap - 1, take_after(gap), align_gap - 1, take_after(align_gap)},
                 "words around the pauses");

    // trigger in a cycle without a valid word: the next take is the trigger
    // word, and N takes follow it
    arm_post(1'b1, 50);
    dsp_wait(1200);
    apb.write_ok(CTRL, 32'h04);
    wait_invalid(8'h20, 200, "lane 5 disabled before the trigger");
    dsp_wait(8);
    trigger_post(trigger, start, finish);
    check(!pair_valid(trigger), $sformatf("trigger cycle %0d has a valid word", trigger));
    apb.write_ok(CTRL, 32'h24);
    wait_valid(8'h24, 600, "lane 5 enabled after the trigger");
    wait_capture_done(40, status);
    check_post(trigger, 50, 1'b1, 1'b1, "trigger while lane 5 is disabled", newest);

    // arm and trigger before any word: the trigger word is word 0
    apb.write_ok(CTRL, 32'h04);
    wait_invalid(8'h20, 200, "lane 5 disabled before the arm");
    dsp_wait(8);
    arm_post(1'b1, 5);
    trigger_post(trigger, start, finish);
    check(!pair_valid(trigger), $sformatf("trigger cycle %0d has a valid word", trigger));
    apb.read_ok(CAP_STATUS, status);
    check(status == 32'h0000_2001, $sformatf("arm and trigger before any word: CAP_STATUS %08h", status));
    apb.write_ok(CTRL, 32'h24);
    wait_valid(8'h24, 600, "lane 5 enabled after the arm and trigger");
    wait_capture_done(40, status);
    check(status[12:2] == 11'd6 && status[25:16] == 10'd6,
          $sformatf("arm and trigger before any word, N = 5: CAP_STATUS %08h", status));
    check_post(trigger, 5, 1'b0, 1'b1, "arm and trigger before any word", newest);
    finish_run("capture_post_pause");
  endtask

  // ---------------------------------------------------------------------------
  // Run: dsp_rst_n alone during the count
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_dsp_reset();
    logic [31:0]  status;
    logic [31:0]  data;
    logic [191:0] words [$];
    bit           error;
    bit           aborted;
    int           trigger;
    int           start;
    int           finish;
    int           read_start;
    int           address;
    int           reset_cycle;
    int           found;
    int           newest;

    post_bring_up();
    measure_trigger(1200, "reference");
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    read_start = bus_cycle;
    apb.read_ok(CAP_STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("CAP_STATUS %08h during the count", status));
    address = status[25:16];
    dsp_wait(100);

    #(0.21);
    dsp_rst_n   = 1'b0;
    reset_cycle = bus_cycle;
    dsp_wait(1);
    quiet_lanes = 8'hFF;
    apb.expect_error_now(1'b0, CAP_STATUS, 32'h0);
    apb.expect_error_now(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes());
    @(negedge pclk);
    quiet_lanes   = 8'h00;
    dsp_rst_n     = 1'b1;
    apb.start_now = 1'b1;
    apb.access(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(9), data, error, aborted);
    $display("CAP_CTRL arm in the first cycle after dsp_rst_n ended with %s", error ? "PSLVERR" : "OKAY");
    check(error, "CAP_CTRL arm in the first cycle after dsp_rst_n ended without PSLVERR");
    wait_dsp_ready(20);
    apb.read_expect(CAP_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb.read_expect(CAP_CTRL,   32'h0, 32'hFFFF_FFFF);
    apb.read_expect(CTRL,       32'h0, 32'h1FF);

    // the count is dropped: no done when it would have ended
    dsp_wait(1100);
    apb.read_expect(CAP_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb.read_expect(IRQ_STATUS, 32'h0, 32'h2);

    // the SRAM keeps the words written before the reset
    read_capture((address + 724) % 1024, 2, words);
    found = -1;
    for (int c = read_start - 700; c < reset_cycle; c++)
      if (pair_valid(c) && pair_word(c) === words[0])
        found = c;
    check(found > read_start - 500 && found < read_start - 200,
          $sformatf("word %0d after dsp_rst_n is from cycle %0d, CAP_STATUS was read in cycle %0d", (address + 724) % 1024,
                    found, read_start));
    if (found > 0)
      check(words[1] === pair_word(take_after(found)), "the word after it is not the next take");

    // a new capture runs normally
    apb.write_ok(CTRL, 32'h24);
    wait_valid(8'h24, 400, "realignment after dsp_rst_n");
    dsp_wait(32);
    arm_post(1'b1, 9);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    wait_capture_done(40, status);
    check_post(trigger, 9, 1'b1, 1'b1, "N = 9 after dsp_rst_n", newest);
    finish_run("capture_post_dsp_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: presetn alone during the count
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_apb_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          trigger;
    int          start;
    int          finish;
    int          reset_cycle;
    int          newest;

    post_bring_up();
    measure_trigger(1200, "reference");
    apb.write_ok(IRQ_EN, 32'h2);
    apb.write_ok(CAP_ADDR, 32'h0000_0A0A);
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    irq_forbidden = 1'b1;

    @(negedge pclk);
    presetn     = 1'b0;
    reset_cycle = bus_cycle;
    pclk_wait(3);
    presetn       = 1'b1;
    apb.start_now = 1'b1;
    apb.access(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(4), data, error, aborted);
    $display("CAP_CTRL arm in the first cycle after presetn ended with %s", error ? "PSLVERR" : "OKAY");
    check(error, "CAP_CTRL arm in the first cycle after presetn ended without PSLVERR");
    apb.read_expect(IRQ_EN,   32'h0, 32'hFFFF_FFFF);
    apb.read_expect(CAP_ADDR, 32'h0, 32'hFFFF_FFFF);

    wait_capture_done(40, status);
    check_post(trigger, 1023, 1'b1, 1'b1, "presetn during the count", newest);
    check(reset_cycle > trigger && reset_cycle < newest,
          $sformatf("presetn in cycle %0d, the count ran from %0d to %0d", reset_cycle, trigger, newest));
    pclk_wait(4);
    apb.read_expect(IRQ_STATUS, 32'h2, 32'h2);
    check(irq === 1'b0, "irq high with IRQ_EN reset");
    irq_forbidden = 1'b0;
    apb.write_ok(IRQ_EN, 32'h2);
    pclk_wait(2);
    check(irq === 1'b1, "irq low with done set and IRQ_EN written again");
    finish_run("capture_post_apb_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run: adc_rst_n of a chosen lane during the count
  // ---------------------------------------------------------------------------
  task automatic run_capture_post_lane_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          trigger;
    int          start;
    int          finish;
    int          reset_cycle;
    int          release_cycle;
    int          newest;
    int          gap;

    post_bring_up();
    measure_trigger(1200, "reference");
    arm_post(1'b1, 1023);
    dsp_wait(1200);
    trigger_post(trigger, start, finish);
    dsp_wait(100);

    #(0.37);
    adc_rst_n[5] = 1'b0;
    reset_cycle  = bus_cycle;
    dsp_wait(6);
    quiet_lanes[5] = 1'b1;
    apb.read_ok(CAP_STATUS, status);
    dsp_wait(64);
    apb.read_ok(CAP_STATUS, data);
    check(status[1:0] == 2'b01 && status[13] && data == status,
          $sformatf("count with lane 5 in reset: CAP_STATUS %08h, then %08h", status, data));
    apb.expect_error_now(1'b0, lane_address(5, L_INFO), 32'h0);

    @(negedge pclk);
    quiet_lanes[5] = 1'b0;
    adc_rst_n[5]   = 1'b1;
    release_cycle  = bus_cycle;
    apb.start_now  = 1'b1;
    apb.access(1'b1, lane_address(5, L_SKEW_DB), 32'h0000_0C0C, data, error, aborted);
    $display("lane 5 write in the first cycle after adc_rst_n[5] ended with %s", error ? "PSLVERR" : "OKAY");
    check(error, "lane 5 write in the first cycle after adc_rst_n[5] ended without PSLVERR");
    wait_lane_ready(5, 20);
    apb.read_expect(lane_address(5, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
    wait_valid(8'h24, 400, "realignment after adc_rst_n[5]");

    wait_capture_done(40, status);
    check_post(trigger, 1023, 1'b1, 1'b1, "adc_rst_n[5] during the count", newest);
    apb.read_ok(CAP_STATUS, status);
    check(newest > release_cycle && newest - trigger - 1023 >= release_cycle - reset_cycle,
          $sformatf("count from cycle %0d to %0d across the reset in cycles %0d to %0d", trigger, newest, reset_cycle,
                    release_cycle));
    gap = first_gap(reset_cycle);
    check_cycles(newest, 1024, status[25:16], '{gap - 1, take_after(gap), take_after(take_after(gap))},
                 "words around the lane reset");
    finish_run("capture_post_lane_reset");
  endtask

  // ---------------------------------------------------------------------------
  // Post-trigger runs
  // ---------------------------------------------------------------------------
  // Each post-trigger run has a process of its own, which keeps every compiled
  // process of the bench small enough to build in reasonable time. In a list
  // the process clears post_run when its test returns.
  int post_run = 0;

  initial forever begin
    wait (post_run == 1);
    run_capture_post_zero();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 2);
    run_capture_post_count();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 3);
    run_capture_post_early();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 4);
    run_capture_post_fields();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 5);
    run_capture_post_status();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 6);
    run_capture_post_meet();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 7);
    run_capture_post_retrigger();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 8);
    run_capture_post_done_clear();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 9);
    run_capture_post_pause();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 10);
    run_capture_post_dsp_reset();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 11);
    run_capture_post_apb_reset();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 12);
    run_capture_post_lane_reset();
    post_run = 0;
  end

  initial forever begin
    wait (post_run == 13);
    run_capture_post_arm_end();
    post_run = 0;
  end

  // ---------------------------------------------------------------------------
  // Between the tests of a list
  // ---------------------------------------------------------------------------
  task automatic finish_list();
    string names;
    $display("FIGURE cycles %0d", list_cycles);
    foreach (figure_names[k])
      $display("FIGURE %s %s", figure_names[k], figure_values[figure_names[k]]);
    if (failed_tests.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      names = failed_tests[0];
      for (int k = 1; k < failed_tests.size(); k++)
        names = {names, ", ", failed_tests[k]};
      $display("BENCH FAIL %0d of %0d tests: %s", failed_tests.size(), test_list.size(), names);
    end
    $finish;
  endtask

  task automatic restart_bench();
    armed           = 1'b0;
    converter_check = 1'b0;
    irq_forbidden   = 1'b0;
    scan_watch      = 1'b0;
    clocks_go       = 1'b0;
    wait (clocks_active == 0);
    #(10.0);

    // ports as at time 0
    adc_rst_n       = '1;
    dsp_rst_n       = 1'b1;
    presetn         = 1'b1;
    test_mode       = 1'b0;
    lane_clock_on   = '1;
    lane_edges_left = '{default: -1};
    rate_lo_request = 1'b0;
    dsp_rate_lo     = 1'b0;
    dsp_loose       = 1'b0;

    // converters and checkers
    signal_amplitude = 480.0;
    signal_noise     = 12.0;
    signal_base_ghz  = 0.0113;
    signal_step_ghz  = 0.0017;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 0.0;
        error_gain[i][j]   = 0.0;
        error_skew[i][j]   = 0.0;
      end
      violation_mark[i] = converter_violations[i];
    end
    window_record  = 1'b0;
    lane_obs_slots = '{default: 8};
    -> signal_change;
    -> bench_restart;

    // watches, counts and logs
    quiet_lanes    = '0;
    idle_watch     = '0;
    trim_watch     = '0;
    failures       = 0;
    scan_rise_ns   = -1.0;
    scan_changes   = '{default: 0};
    capture_lane_a = 0;
    capture_lane_b = 1;
    history_count  = 0;
    dsp_cycles     = 0;
    bus_samples    = 0;
    bus_cycle      = 0;
    trigger_delay  = -1;
    for (int c = 0; c < LOG_CYCLES; c++)
      log_valid[c] = '0;
    apb.accesses    = 0;
    apb.errors      = 0;
    apb.aborts      = 0;
    apb.failures    = 0;
    apb.last_waited = 0;
    apb.start_now   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  string test;
  string test_name;
  int    seed;
  real   watchdog_ns;

  task automatic set_up_test(input string name);
    pclk_locked  = name.len() > 12 && name.substr(0, 11) == "capture_post";
    pclk_half_ns = pclk_locked ? 5.5 * period_hi_ns : 5.0;
    apb.half_ns  = pclk_half_ns;

    // lanes a few picoseconds apart, the DSP clock about half a cycle away
    for (int i = 0; i < 8; i++) begin
      lane_phase_ns[i]  = 0.05 + 0.004 * ((i + seed) % 8);
      lane_adjust_ps[i] = 0;
    end
    dsp_phase_ns = 0.45;
    $display("run %s, seed %0d, high-rate period %0.5f ns", name, seed, period_hi_ns);
    for (int i = 0; i < 8; i++) begin
      check_mode[i]  = 2'd0;
      trim_expect[i] = {10{8'd128}};
      for (int j = 0; j < 10; j++) begin
        error_offset[i][j] = 0.0;
        error_gain[i][j]   = 0.0;
        error_skew[i][j]   = 0.0;
      end
    end
  endtask

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_hi_ns));
    half_hi_ns = period_hi_ns / 2.0;
    half_lo_ns = period_hi_ns * 0.75;

    first = 0;
    for (int k = 0; k <= test.len(); k++) begin
      if (k == test.len() || test[k] == ",") begin
        test_list.push_back(test.substr(first, k - 1));
        first = k + 1;
      end
    end

    raise_errors     = test_list.size() < 2;
    apb.raise_errors = raise_errors;

    foreach (test_list[t]) begin
      test_name = test_list[t];
      if (t > 0)
        restart_bench();
      test_start_ns = $realtime;
      test_index    = t;
      test_running  = 1'b1;
      set_up_test(test_name);

      case (test_name)
        "workload":           run_workload();
        "registers":          run_registers();
        "lane_reset":         run_lane_reset();
        "dsp_reset":          run_dsp_reset();
        "rate":               run_rate();
        "handshake_lane":     run_handshake_lane();
        "handshake_dsp":      run_handshake_dsp();
        "reset_pulse":        run_reset_pulse();
        "fifo_drift":         run_fifo_drift();
        "fifo_slip":          run_fifo_slip();
        "capture_oneshot":    run_capture_oneshot();
        "capture_continuous": run_capture_continuous();
        "capture_post_zero":       post_run = 1;
        "capture_post_count":      post_run = 2;
        "capture_post_early":      post_run = 3;
        "capture_post_fields":     post_run = 4;
        "capture_post_status":     post_run = 5;
        "capture_post_meet":       post_run = 6;
        "capture_post_retrigger":  post_run = 7;
        "capture_post_done_clear": post_run = 8;
        "capture_post_pause":      post_run = 9;
        "capture_post_dsp_reset":  post_run = 10;
        "capture_post_apb_reset":  post_run = 11;
        "capture_post_lane_reset": post_run = 12;
        "capture_post_arm_end":    post_run = 13;
        default: begin
          $display("BENCH FAIL unknown run %s", test_name);
          $finish;
        end
      endcase
      wait (post_run == 0);
      test_running = 1'b0;
    end

    // $finish of a single test lets this process run on to here
    if (test_list.size() > 1)
      finish_list();
  end

  // The watchdog restarts with every test of a list.
  initial begin
    int      watched;
    realtime now_ns;
    watchdog_ns = 40000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      wait (test_running);
      watched = test_index;
      now_ns  = $realtime;
      #(test_start_ns + watchdog_ns - now_ns);
      if (test_running && test_index == watched) begin
        $display("BENCH FAIL watchdog at %0.1f ns in run %s", test_time(), test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
