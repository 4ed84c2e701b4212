// ----------------------------------------------------------------------------
// lane_clock_check.sv  Pulse width and switch timing of out_clk
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_clock_check #(
  parameter real MIN_PHASE_NS  = 0.400,
  parameter int  SWITCH_CYCLES = 4,
  parameter real RESUME_NS     = 20.0
) (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rate_lo,
  input  logic rst_n,
  input  logic armed,
  input  logic out_clk,
  output int   errors,
  output int   switches,
  output int   worst_old_cycles,
  output int   worst_new_cycles
);

  real    last_rise_ns;
  real    last_fall_ns;
  real    hi_rise_ns;
  real    lo_rise_ns;
  real    hi_fall_ns;
  real    lo_fall_ns;
  int     source;
  bit     in_switch;
  int     old_source;
  int     old_edges;
  int     new_edges;
  bit     reversed;
  real    last_request_ns;
  real    previous_rise_ns;
  real    last_gap_ns;

  initial begin
    errors           = 0;
    switches         = 0;
    worst_old_cycles = 0;
    worst_new_cycles = 0;
    last_rise_ns     = -1.0;
    last_fall_ns     = -1.0;
    hi_rise_ns       = -1.0;
    lo_rise_ns       = -1.0;
    hi_fall_ns       = -1.0;
    lo_fall_ns       = -1.0;
    source           = -1;
    in_switch        = 0;
    reversed         = 0;
    last_request_ns  = 0.0;
    previous_rise_ns = -1.0;
    last_gap_ns      = 0.0;
  end

  function automatic void fail(input string text);
    if (armed !== 1'b1)
      return;
    errors++;
    $error("BENCH FAIL out_clk at %0t: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Phase widths
  // --------------------------------------------------------------------------
  // $realtime is copied before arithmetic: one simulator rounds it to the time
  // unit inside expressions.
  always @(posedge out_clk) begin
    real now_ns;
    now_ns = $realtime;
    if (last_fall_ns >= 0.0 && now_ns - last_fall_ns < MIN_PHASE_NS)
      fail($sformatf("low phase of %0.3f ns", now_ns - last_fall_ns));
    last_rise_ns = now_ns;
  end

  always @(negedge out_clk) begin
    real now_ns;
    now_ns = $realtime;
    if (last_rise_ns >= 0.0 && now_ns - last_rise_ns < MIN_PHASE_NS)
      fail($sformatf("high phase of %0.3f ns", now_ns - last_rise_ns));
    last_fall_ns = now_ns;
  end

  always @(out_clk)
    if (rst_n === 1'b1 && $isunknown(out_clk))
      fail("out_clk unknown");

  // --------------------------------------------------------------------------
  // Source of each out_clk edge
  // --------------------------------------------------------------------------
  always @(posedge clk_hi) begin
    hi_rise_ns = $realtime;
    if (in_switch && old_source == 0)
      old_edges++;
    if (in_switch && old_source == 1)
      new_edges++;
  end

  always @(posedge clk_lo) begin
    lo_rise_ns = $realtime;
    if (in_switch && old_source == 1)
      old_edges++;
    if (in_switch && old_source == 0)
      new_edges++;
  end

  always @(negedge clk_hi)
    hi_fall_ns = $realtime;

  always @(negedge clk_lo)
    lo_fall_ns = $realtime;

  // The switched edge follows its raw edge through the gate cells in the
  // same time step, so the raw counters are read a little later. When both
  // sources rise in the same time step, the falling edge tells them apart:
  // the high phases differ, and no raw rising edge comes before it.
  always @(posedge out_clk) begin
    int  from;
    real edge_ns;
    real fall_ns;
    edge_ns = $realtime;
    #0.01;
    if (hi_rise_ns == edge_ns && lo_rise_ns == edge_ns) begin
      @(negedge out_clk);
      fall_ns = $realtime;
      #0.01;
      if (hi_fall_ns == fall_ns && lo_fall_ns != fall_ns)
        from = 0;
      else if (lo_fall_ns == fall_ns && hi_fall_ns != fall_ns)
        from = 1;
      else begin
        fail("rising and falling edges match both source clocks");
        from = source;
      end
    end else if (hi_rise_ns == edge_ns)
      from = 0;
    else if (lo_rise_ns == edge_ns)
      from = 1;
    else begin
      fail("rising edge matches neither source clock");
      from = source;
    end
    if (in_switch) begin
      if (from == old_source && !reversed) begin
        if (old_edges > SWITCH_CYCLES)
          fail($sformatf("old source still running %0d cycles after the request", old_edges));
        if (old_edges > worst_old_cycles)
          worst_old_cycles = old_edges;
        new_edges = 0;
      end else if (from != old_source) begin
        if (new_edges > SWITCH_CYCLES)
          fail($sformatf("new source started %0d cycles after the old one stopped", new_edges));
        if (new_edges > worst_new_cycles)
          worst_new_cycles = new_edges;
        in_switch = 0;
        switches++;
      end else begin
        // reversed request: the old source either never stopped or resumes
        if (last_gap_ns > RESUME_NS)
          fail($sformatf("clock stopped %0.3f ns over a reversed request", last_gap_ns));
        if (last_gap_ns > 2.0 || old_edges > 3 * SWITCH_CYCLES)
          in_switch = 0;
      end
    end
    source = from;
  end

  always @(posedge out_clk) begin
    real now_ns;
    now_ns = $realtime;
    last_gap_ns = (previous_rise_ns >= 0.0) ? now_ns - previous_rise_ns : 0.0;
    previous_rise_ns = now_ns;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  always @(rate_lo) begin
    last_request_ns = $realtime;
    if (rst_n !== 1'b1 || source < 0 || $isunknown(rate_lo)) begin
      in_switch = 0;
    end else if (!in_switch && int'(rate_lo) != source) begin
      in_switch  = 1;
      reversed   = 0;
      old_source = source;
      old_edges  = 0;
      new_edges  = 0;
    end else if (in_switch) begin
      reversed = (int'(rate_lo) == old_source);
    end
  end

  // every stop must end
  always begin
    real now_ns;
    #1.0;
    now_ns = $realtime;
    if (rst_n === 1'b1 && in_switch && now_ns - previous_rise_ns > RESUME_NS
        && now_ns - last_request_ns > RESUME_NS) begin
      fail($sformatf("no edge for %0.3f ns after a rate request", now_ns - previous_rise_ns));
      in_switch = 0;
    end
  end

  always @(negedge rst_n) begin
    in_switch = 0;
    source    = -1;
  end

endmodule
