// ----------------------------------------------------------------------------
// switch_tb.sv  Lane clock switch pulses and timing at the ports
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module switch_tb;

  // --------------------------------------------------------------------------
  // Limits and run size
  // --------------------------------------------------------------------------
  localparam real LO_PERIOD_NS   = 1.33333;
  localparam int  SWITCH_CYCLES  = 4;

  // The low source runs 150 ppm slow, so that the phase between the two
  // sources sweeps through every value over the run, as a slow drift does.
  localparam real LO_DRIFT       = 150.0e-6;
  localparam real WAIT_NS        = 200.0;

  // +grade (9 or 10 GS/s) sets the high rate to eight samples. The shortest
  // allowed out_clk phase is 90% of the high rate's half period: 400 ps at
  // 1.125 GHz, 360 ps at 1.25 GHz.
  int  grade;
  real hi_period_ns;
  real min_pulse_ns;

  // A reversed or reset switch has no cycle limit of its own. It must settle
  // within a whole switch away and back, 8 cycles of each source.
  real settle_limit_ns;

  localparam int  SOURCE_NONE    = -1;
  localparam int  SOURCE_HI      = 0;
  localparam int  SOURCE_LO      = 1;

  int  switches_each_way;
  int  reset_switches;
  int  reversed_switches;
  int  seed;
  bit  seeded = 1'b0;

  initial begin
    if (!$value$plusargs("switches=%d", switches_each_way))
      switches_each_way = 50;
    if (!$value$plusargs("resets=%d", reset_switches))
      reset_switches = 12;
    if (!$value$plusargs("reversals=%d", reversed_switches))
      reversed_switches = 12;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("grade=%d", grade) || !(grade inside {9, 10})) begin
      $display("BENCH FAIL +grade must be 9 or 10");
      $finish;
    end
    hi_period_ns    = 8.0 / real'(grade);
    min_pulse_ns    = 0.9 * hi_period_ns / 2.0;
    settle_limit_ns = 8.0 * (hi_period_ns + LO_PERIOD_NS);
    $display("SETUP grade %0d hi_period_ps %0.1f lo_period_ps %0.1f min_pulse_ps %0.1f",
             grade, hi_period_ns * 1000.0, LO_PERIOD_NS * 1000.0, min_pulse_ns * 1000.0);
    void'($urandom(seed));
    seeded = 1'b1;
  end

  function automatic real random_ns(input real low_ns, input real high_ns);
    return low_ns + (high_ns - low_ns) * real'($urandom_range(100000)) / 100000.0;
  endfunction

  function automatic string source_name(input int source);
    return (source == SOURCE_HI) ? "clk_hi" : (source == SOURCE_LO) ? "clk_lo" : "none";
  endfunction

  // --------------------------------------------------------------------------
  // Source clocks
  // --------------------------------------------------------------------------
  // Edge times are kept as reals and set before each edge, so an out_clk edge
  // in the same time step finds its source's time already written. $realtime
  // is copied before arithmetic.
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  real  hi_rise_ns = -1.0;
  real  lo_rise_ns = -1.0;
  int   hi_rises   = 0;
  int   lo_rises   = 0;
  real  hi_times [int];
  real  lo_times [int];

  initial begin
    real next_ns;
    real now_ns;
    wait (seeded);
    next_ns = random_ns(1.0, 2.0);
    forever begin
      now_ns = $realtime;
      #(next_ns - now_ns);
      now_ns = $realtime;
      if (!clk_hi) begin
        hi_rise_ns = now_ns;
        hi_rises++;
        hi_times[hi_rises] = now_ns;
      end
      clk_hi  = ~clk_hi;
      next_ns = next_ns + hi_period_ns / 2.0;
    end
  end

  initial begin
    real next_ns;
    real now_ns;
    wait (seeded);
    next_ns = random_ns(1.0, 1.0 + LO_PERIOD_NS);
    forever begin
      now_ns = $realtime;
      #(next_ns - now_ns);
      now_ns = $realtime;
      if (!clk_lo) begin
        lo_rise_ns = now_ns;
        lo_rises++;
        lo_times[lo_rises] = now_ns;
      end
      clk_lo  = ~clk_lo;
      next_ns = next_ns + LO_PERIOD_NS * (1.0 + LO_DRIFT) / 2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------
  logic         rst_n     = 1'b0;
  logic         rate_lo   = 1'b0;
  logic         enable    = 1'b0;
  logic [2:0]   lane_id   = 3'd0;
  logic [119:0] adc_data  = '0;
  logic         out_clk;
  logic [31:0]  adc_index;
  logic [79:0]  adc_trim;
  logic [95:0]  out_data;
  logic         out_valid;
  logic         out_rst_n;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  tiadc_lane dut (
    .clk_hi    (clk_hi),
    .clk_lo    (clk_lo),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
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
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (6'h00),
    .cfg_wdata (32'h0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // converter data changes every cycle of the running clock
  always @(posedge out_clk)
    adc_data <= {$urandom, $urandom, $urandom, $urandom};

  // --------------------------------------------------------------------------
  // out_clk monitor
  // --------------------------------------------------------------------------
  int  errors        = 0;
  bit  armed         = 1'b0;
  real rise_ns       = -1.0;
  real fall_ns       = -1.0;
  real min_high_ns   = 1.0e9;
  real min_low_ns    = 1.0e9;
  int  ambiguous     = 0;
  real reset_low_ns  = 0.0;

  // the source of the last out_clk edge, with its index among that source's edges
  int  edge_source   = SOURCE_NONE;
  int  edge_index    = 0;
  int  edge_count    = 0;
  int  source_changes = 0;

  // Every out_clk edge is kept, numbered from 1, so that a switch is judged
  // from the whole record. A task that polls the monitor can miss an edge
  // that comes 1 ps after an edge of the other source.
  real edge_times   [int];
  int  edge_sources [int];
  int  edge_indices [int];

  // outside a switch, every edge must come from this source
  int  expected      = SOURCE_NONE;

  function automatic void fail(input string text);
    errors++;
    $error("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge out_clk) begin
    real now_ns;
    int  source;
    now_ns = $realtime;
    if (armed && fall_ns >= 0.0) begin
      if (now_ns - fall_ns < min_low_ns)
        min_low_ns = now_ns - fall_ns;
      if (now_ns - fall_ns < min_pulse_ns)
        fail($sformatf("out_clk low for %0.0f ps", (now_ns - fall_ns) * 1000.0));
    end
    rise_ns = now_ns;

    // An edge on both sources at once goes to the source already running.
    if (hi_rise_ns == now_ns && lo_rise_ns == now_ns) begin
      ambiguous++;
      source = (edge_source != SOURCE_NONE) ? edge_source : int'(rate_lo);
    end else if (hi_rise_ns == now_ns) begin
      source = SOURCE_HI;
    end else if (lo_rise_ns == now_ns) begin
      source = SOURCE_LO;
    end else begin
      source = SOURCE_NONE;
      if (armed)
        fail("out_clk rose with neither source clock");
    end
    if (armed && expected != SOURCE_NONE && source != expected)
      fail($sformatf("out_clk edge from %s while %s is selected", source_name(source), source_name(expected)));
    if (armed && rst_n !== 1'b1 && now_ns - reset_low_ns > 0.0015)
      fail("out_clk edge during reset");
    if (source != edge_source && edge_source != SOURCE_NONE)
      source_changes++;
    edge_source = source;
    edge_index  = (source == SOURCE_HI) ? hi_rises : lo_rises;
    edge_count++;
    edge_times[edge_count]   = now_ns;
    edge_sources[edge_count] = source;
    edge_indices[edge_count] = edge_index;
  end

  always @(negedge out_clk) begin
    real now_ns;
    now_ns = $realtime;
    if (armed && rise_ns >= 0.0) begin
      if (now_ns - rise_ns < min_high_ns)
        min_high_ns = now_ns - rise_ns;
      if (now_ns - rise_ns < min_pulse_ns)
        fail($sformatf("out_clk high for %0.0f ps", (now_ns - rise_ns) * 1000.0));
    end
    fall_ns = now_ns;
  end

  always @(out_clk)
    if (armed && $isunknown(out_clk))
      fail("out_clk unknown");

  // --------------------------------------------------------------------------
  // Waits on the monitor
  // --------------------------------------------------------------------------
  // settle: until SOURCE has given the last 8 edges in a row
  task automatic settle(input int source, input real limit_ns, output real settled_ns);
    real start_ns;
    real now_ns;
    int  run;
    start_ns   = $realtime;
    settled_ns = -1.0;
    run        = 0;
    forever begin
      @(posedge out_clk or posedge clk_hi);
      #0.001;
      now_ns = $realtime;
      if (rise_ns > now_ns - 0.002) begin
        if (edge_source == source) begin
          if (run == 0)
            settled_ns = rise_ns - start_ns;
          run++;
        end else begin
          run = 0;
        end
      end
      if (run >= 8)
        return;
      if (now_ns - start_ns > limit_ns + 8.0 * LO_PERIOD_NS) begin
        settled_ns = -1.0;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Switches
  // --------------------------------------------------------------------------
  int  done_hi_to_lo = 0;
  int  done_lo_to_hi = 0;
  int  done_reset    = 0;
  int  done_reversed = 0;
  int  worst_old     = 0;
  int  worst_new     = 0;
  real worst_settle_ns = 0.0;
  int  switch_number = 0;

  // plain switch: the old source stops within 4 of its cycles after the
  // request and the new one runs within 4 of its cycles after that
  task automatic plain_switch(input int target);
    int  old_source;
    int  old_at_request;
    int  new_at_stop;
    int  last_old_index;
    real last_old_ns;
    int  old_cycles;
    int  new_cycles;
    real request_ns;
    int  first_edge;
    int  new_edge;

    old_source     = 1 - target;
    old_at_request = (old_source == SOURCE_HI) ? hi_rises : lo_rises;
    request_ns     = $realtime;
    first_edge     = edge_count + 1;
    new_edge       = 0;
    last_old_index = old_at_request;
    last_old_ns    = request_ns;
    expected       = SOURCE_NONE;
    source_changes = 0;
    rate_lo        = (target == SOURCE_LO);

    // wait for the new source's first edge, then read the old source's last
    // edge before it from the record
    forever begin
      real now_ns;
      @(posedge out_clk or posedge clk_hi or posedge clk_lo);
      #0.001;
      now_ns = $realtime;
      for (int i = first_edge; i <= edge_count && new_edge == 0; i++)
        if (edge_sources[i] == target)
          new_edge = i;
      if (new_edge != 0)
        break;
      if (now_ns - request_ns > WAIT_NS) begin
        fail($sformatf("switch %0d to %s: no edge of the new source %0.0f ns after the request",
                       switch_number, source_name(target), WAIT_NS));
        expected = target;
        return;
      end
    end

    for (int i = first_edge; i < new_edge; i++)
      if (edge_sources[i] == old_source) begin
        last_old_index = edge_indices[i];
        last_old_ns    = edge_times[i];
      end

    // New-source edges at the same time as the last old edge do not count.
    new_at_stop = count_before(target, last_old_ns);
    old_cycles = last_old_index - old_at_request;
    new_cycles = edge_indices[new_edge] - new_at_stop;
    expected   = target;

    $display("SWITCH %0d %s_to_%s request_ns %0.3f old_cycles %0d new_cycles %0d",
             switch_number, (old_source == SOURCE_HI) ? "hi" : "lo", (target == SOURCE_HI) ? "hi" : "lo",
             request_ns, old_cycles, new_cycles);
    if (old_cycles > SWITCH_CYCLES)
      fail($sformatf("switch %0d: old source ran %0d cycles after the request", switch_number, old_cycles));
    if (new_cycles > SWITCH_CYCLES)
      fail($sformatf("switch %0d: new source started %0d cycles after the old one stopped", switch_number, new_cycles));
    if (source_changes != 1)
      fail($sformatf("switch %0d: out_clk changed source %0d times", switch_number, source_changes));
    if (old_cycles > worst_old)
      worst_old = old_cycles;
    if (new_cycles > worst_new)
      worst_new = new_cycles;
    if (target == SOURCE_LO)
      done_hi_to_lo++;
    else
      done_lo_to_hi++;
  endtask

  // the number of a source's rising edges up to STOP_NS
  function automatic int count_before(input int source, input real stop_ns);
    int result;
    result = (source == SOURCE_HI) ? hi_rises : lo_rises;
    while (result > 0 && ((source == SOURCE_HI) ? hi_times[result] : lo_times[result]) > stop_ns)
      result--;
    return result;
  endfunction

  // switch reversed after a random time: the clock must end on the old source
  task automatic reversed_switch(input int target);
    int  old_source;
    real request_ns;
    real reverse_ns;
    real settled_ns;

    old_source     = 1 - target;
    request_ns     = $realtime;
    expected       = SOURCE_NONE;
    source_changes = 0;
    rate_lo        = (target == SOURCE_LO);
    reverse_ns     = random_ns(0.05, 4.0 * LO_PERIOD_NS + 4.0 * hi_period_ns);
    #(reverse_ns);
    rate_lo        = (old_source == SOURCE_LO);
    settle(old_source, settle_limit_ns, settled_ns);
    $display("REVERSED %0d %s_to_%s request_ns %0.3f reversed_after_ns %0.3f settled_ns %0.3f changes %0d",
             switch_number, (old_source == SOURCE_HI) ? "hi" : "lo", (target == SOURCE_HI) ? "hi" : "lo",
             request_ns, reverse_ns, settled_ns, source_changes);
    if (settled_ns < 0.0 || settled_ns > settle_limit_ns)
      fail($sformatf("reversed switch %0d: %s not running alone %0.1f ns after the reversal",
                     switch_number, source_name(old_source), settle_limit_ns));
    if (settled_ns > worst_settle_ns)
      worst_settle_ns = settled_ns;
    if (source_changes > 2)
      fail($sformatf("reversed switch %0d: out_clk changed source %0d times", switch_number, source_changes));
    expected = old_source;
    done_reversed++;
  endtask

  // reset asserted at a random time in a switch and held for a random time:
  // the clock stops in reset and comes back on the selected source alone
  task automatic reset_switch(input int target);
    int  old_source;
    real request_ns;
    real reset_ns;
    real hold_ns;
    real settled_ns;

    old_source     = 1 - target;
    request_ns     = $realtime;
    expected       = SOURCE_NONE;
    rate_lo        = (target == SOURCE_LO);
    reset_ns       = random_ns(0.05, 4.0 * LO_PERIOD_NS + 4.0 * hi_period_ns);
    hold_ns        = random_ns(0.3, 12.0);
    #(reset_ns);
    reset_low_ns = $realtime;
    rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    source_changes = 0;
    edge_source    = SOURCE_NONE;
    settle(target, settle_limit_ns, settled_ns);
    $display("RESET %0d %s_to_%s request_ns %0.3f reset_after_ns %0.3f held_ns %0.3f settled_ns %0.3f",
             switch_number, (old_source == SOURCE_HI) ? "hi" : "lo", (target == SOURCE_HI) ? "hi" : "lo",
             request_ns, reset_ns, hold_ns, settled_ns);
    if (settled_ns < 0.0 || settled_ns > settle_limit_ns)
      fail($sformatf("reset in switch %0d: %s not running alone %0.1f ns after the release",
                     switch_number, source_name(target), settle_limit_ns));
    if (settled_ns > worst_settle_ns)
      worst_settle_ns = settled_ns;
    if (source_changes > 0)
      fail($sformatf("reset in switch %0d: out_clk changed source after the release", switch_number));
    expected = target;
    done_reset++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Plain, reversed and reset switches are drawn in random order, each at a
  // random time after the lane has run for a while on its source.
  initial begin
    int  plain_left;
    int  reset_left;
    int  reversed_left;
    int  target;
    int  draw;
    real settled_ns;

    wait (seeded);
    lane_id = 3'($urandom_range(7));
    #(random_ns(5.0, 10.0));
    rst_n  = 1'b1;
    enable = 1'b1;
    settle(SOURCE_HI, WAIT_NS, settled_ns);
    if (settled_ns < 0.0)
      fail("out_clk never ran on clk_hi after the first reset");
    armed    = 1'b1;
    expected = SOURCE_HI;

    reset_left    = reset_switches;
    reversed_left = reversed_switches;
    forever begin
      plain_left = ((switches_each_way > done_hi_to_lo) ? switches_each_way - done_hi_to_lo : 0)
                 + ((switches_each_way > done_lo_to_hi) ? switches_each_way - done_lo_to_hi : 0);
      if (plain_left + reset_left + reversed_left == 0)
        break;
      #(random_ns(12.0, 40.0));
      target = 1 - int'(rate_lo);
      draw   = $urandom_range(plain_left + reset_left + reversed_left - 1);
      switch_number++;
      if (draw < plain_left) begin
        plain_switch(target);
      end else if (draw < plain_left + reset_left) begin
        reset_switch(target);
        reset_left--;
      end else begin
        reversed_switch(target);
        reversed_left--;
      end
    end
    #(random_ns(12.0, 40.0));

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("SUMMARY hi_to_lo %0d lo_to_hi %0d reset %0d reversed %0d edges %0d ambiguous %0d",
             done_hi_to_lo, done_lo_to_hi, done_reset, done_reversed, edge_count, ambiguous);
    $display("FIGURE switch_min_pulse_ps %0.0f", ((min_high_ns < min_low_ns) ? min_high_ns : min_low_ns) * 1000.0);
    $display("FIGURE switch_min_high_ps %0.0f", min_high_ns * 1000.0);
    $display("FIGURE switch_min_low_ps %0.0f", min_low_ns * 1000.0);
    $display("FIGURE switch_old_cycles_max %0d", worst_old);
    $display("FIGURE switch_new_cycles_max %0d", worst_new);
    $display("FIGURE switch_settle_ns_max %0.3f", worst_settle_ns);
    if (done_hi_to_lo < switches_each_way || done_lo_to_hi < switches_each_way)
      fail($sformatf("only %0d and %0d plain switches completed", done_hi_to_lo, done_lo_to_hi));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
