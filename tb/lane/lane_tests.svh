// ----------------------------------------------------------------------------
// lane_tests.svh  Test sequences of the lane testbench
// ----------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Shared pieces
  // --------------------------------------------------------------------------
  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic random_phase(input real span_ns);
    #(span_ns * real'($urandom_range(1000)) / 1000.0);
  endtask

  // an access that the requester may refuse while it still sees the lane in reset
  task automatic access_after_reset(input bit write, input logic [5:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    int status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_cfg.access(write, address, data, read_data, status);
      if (status == 0)
        return;
    end
    fail($sformatf("no access to %h completed after a reset", address));
  endtask

  task automatic check_register_after_reset(input logic [5:0] address, input logic [31:0] expected,
                                            input string what);
    logic [31:0] data;
    access_after_reset(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // workload: sustained traffic at the high rate, calibration running
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint offsets [SUB_ADCS];
    longint gains   [SUB_ADCS];
    int     trims   [SUB_ADCS];
    longint first_edge;
    longint first_valid;
    longint span_edges;
    longint span_words;
    watchdog_ns = 20000.0;
    u_converter.set_signal(1950.0, 2.0173, 0.0, 2.0);
    bring_up(1'b0, 1'b1);
    wait_edges(64);
    first_edge  = lane_edges;
    first_valid = valid_words;
    wait_edges(6000);
    span_edges = lane_edges - first_edge;
    span_words = valid_words - first_valid;
    if (span_words * 8 == span_edges * 8)
      $display("FIGURE samples_per_cycle 8");
    else
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * real'(span_words) / real'(span_edges));
    $display("FIGURE cycles %0d", lane_edges);
    report_latency("hi");
    if (span_words != span_edges)
      fail($sformatf("%0d valid words in %0d steady lane cycles", span_words, span_edges));

    // matched sub-ADCs: the loops must stay near zero
    freeze_and_check(offsets, gains, trims);
    for (int j = 0; j < SUB_ADCS; j++) begin
      if (magnitude(applied_gain(gains[j])) > 2)
        fail($sformatf("gain ripple: sub-ADC %0d trims its gain by %0d/1024 with matched sub-ADCs", j,
                       applied_gain(gains[j])));
      if (magnitude(applied_offset(offsets[j])) > 6)
        fail($sformatf("offset ripple: sub-ADC %0d applies %0d LSB with matched sub-ADCs", j,
                       applied_offset(offsets[j])));
    end
    wait_edges(40);
  endtask

  // --------------------------------------------------------------------------
  // rate_lo: low rate from reset, lane disabled and enabled in mid-traffic
  // --------------------------------------------------------------------------
  // One invalid word in place of the last word of a block. The partial block
  // is discarded and no pass may start, which freeze_and_check sees in the
  // STATUS block count. A one-cycle enable pulse driven after edge e forces
  // W(e+4) to all 15, so the word on out_data after edge e+13 is invalid.
  task automatic gap_on_block_end();
    int waited;
    waited = 0;
    do begin
      @(posedge out_clk);
      #0.05;
      waited++;
    end while (block_words != 19 && waited < 200);
    enable = 1'b0;
    @(posedge out_clk);
    #0.05;
    enable = 1'b1;
    words_before_gap = -1;
    wait_edges(14);
    if (words_before_gap != 31)
      fail($sformatf("the timed gap followed %0d words of a block, not 31", words_before_gap));
  endtask

  task automatic test_rate_lo();
    longint      offsets [SUB_ADCS];
    longint      gains   [SUB_ADCS];
    int          trims   [SUB_ADCS];
    logic [31:0] status;
    watchdog_ns = 20000.0;
    converter_errors(20.0, 0.02, 3.0);
    u_converter.set_signal(1500.0, 1.3117, 0.0, 1.0);
    bring_up(1'b1, 1'b1);
    wait_edges(900);
    report_latency("lo");
    u_cfg.read_register(STATUS, status);
    if (status[2:0] !== 3'b111)
      fail($sformatf("STATUS %h in traffic at the low rate", status));
    gap_on_block_end();
    wait_edges(100);

    for (int round = 0; round < 2; round++) begin
      random_phase(period_lo_ns);
      enable = 1'b0;
      wait_edges(20);
      if (adc_index !== ALL_IDLE)
        fail($sformatf("adc_index %h with the lane disabled", adc_index));
      wait_edges(12);
      if (out_valid !== 1'b0)
        fail("out_valid with the lane disabled");
      u_cfg.read_register(STATUS, status);
      if (status[0] !== 1'b0 || status[2] !== 1'b0)
        fail($sformatf("STATUS %h with the lane disabled", status));
      random_phase(period_lo_ns);
      enable = 1'b1;
      wait_edges(500 + $urandom_range(200));
    end
    freeze_and_check(offsets, gains, trims);
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // rate_enable: one CTRL write sets the other rate and enables the lane
  // --------------------------------------------------------------------------
  // The lane is disabled and its converter already runs at the new rate. The
  // two bits of the write reach the lane a few ps either side of one lane
  // edge k, in both orders. Every word loaded on the old clock from edge k on
  // must be all 15, and the converter must read no real word before the
  // lane's first edge on the new clock.
  int rate_enable_early_ps [5] = '{2, 5, 15, 30, 24};
  int rate_enable_late_ps  [5] = '{2, 25, 10, 30, 4};

  task automatic rate_enable_case(input bit enable_first, input int early_ps, input int late_ps);
    bit          new_rate;
    string       first_bit;
    string       second_bit;
    string       name;
    real         first_ns;
    real         edge_ns;
    real         now_ns;
    real         write_ns;
    real         rise_ns;
    real         threshold_ns;
    int          old_edges;
    int          new_edges;
    int          real_before;
    logic [31:0] word;
    logic [31:0] status;

    new_rate   = !rate_lo;
    first_bit  = enable_first ? "enable" : "rate_lo";
    second_bit = enable_first ? "rate_lo" : "enable";
    name = $sformatf("%s, %s %0d ps before lane edge k, %s %0d ps after", new_rate ? "high to low" : "low to high",
                     first_bit, early_ps, second_bit, late_ps);

    // disabled lane, converter at the new rate
    enable = 1'b0;
    wait_edges(24);
    if (adc_index !== ALL_IDLE)
      fail($sformatf("%s: adc_index %h with the lane disabled", name, adc_index));
    u_converter.pin_rate(new_rate);
    wait_edges(8 + $urandom_range(8));

    // next edge of the running source
    @(posedge out_clk);
    first_ns = $realtime;
    @(posedge out_clk);
    now_ns  = $realtime;
    edge_ns = 2.0 * now_ns - first_ns;

    // the write, around edge k
    #(edge_ns - now_ns - real'(early_ps) / 1000.0);
    real_before = converter_real_words;
    if (enable_first)
      enable = 1'b1;
    else
      rate_lo = new_rate;
    write_ns = $realtime;
    rise_ns  = -1.0;
    fork
      begin
        @(posedge out_clk);
        rise_ns = $realtime;
      end
    join_none
    #(real'(early_ps + late_ps) / 1000.0);
    if (enable_first)
      rate_lo = new_rate;
    else
      enable = 1'b1;
    now_ns = $realtime;
    if (rise_ns < 0.0 || rise_ns - write_ns < 0.0015 || now_ns - rise_ns < 0.0015) begin
      fail($sformatf("%s: no lane edge between the two changes at %0.3f ns", name, write_ns));
      return;
    end

    // old clock: edge k and every edge up to the stop. The source of an edge
    // is told by its high phase, which is a whole phase of that source.
    threshold_ns = (period_hi_ns + period_lo_ns) / 4.0;
    old_edges    = 0;
    edge_ns      = rise_ns;
    word         = adc_index;
    forever begin
      @(negedge out_clk);
      now_ns = $realtime;
      if ((now_ns - edge_ns > threshold_ns) == new_rate)
        break;
      if (word !== ALL_IDLE)
        fail($sformatf("%s: adc_index %h loaded at edge k+%0d on the old clock", name, word, old_edges));
      old_edges++;
      if (old_edges > 8) begin
        fail($sformatf("%s: the old clock still runs %0d edges after the write", name, old_edges));
        return;
      end
      @(posedge out_clk);
      edge_ns = $realtime;
      #0.02;
      word = adc_index;
    end
    // the converter's read at the first new edge still takes the last old word
    if (converter_real_words != real_before)
      fail($sformatf("%s: the converter read %0d real word(s) at the new rate before the new clock ran, last %h",
                     name, converter_real_words - real_before, u_converter.last_real_word));

    // new clock: real words again, out_valid nine edges after the first
    new_edges = 1;
    while (word === ALL_IDLE && new_edges < 8) begin
      @(posedge out_clk);
      #0.02;
      word = adc_index;
      new_edges++;
    end
    if (word === ALL_IDLE) begin
      fail($sformatf("%s: adc_index still all 15 at edge %0d of the new clock", name, new_edges));
      return;
    end
    for (int n = 1; n <= 72; n++) begin
      @(posedge out_clk);
      #0.03;
      if (adc_index === ALL_IDLE)
        fail($sformatf("%s: adc_index all 15 at edge %0d after the first real word", name, n));
      if (out_valid !== (n >= 9))
        fail($sformatf("%s: out_valid %b at edge %0d after the first real word", name, out_valid, n));
    end
    u_cfg.read_register(STATUS, status);
    if (status[2:0] !== {1'b1, new_rate, 1'b1})
      fail($sformatf("%s: STATUS %h after the write", name, status));
    $display("NOTE rate_enable %s: %0d old-clock edges from edge k, first real word at edge %0d of the new clock",
             name, old_edges, new_edges);
  endtask

  task automatic test_rate_enable();
    longint offsets [SUB_ADCS];
    longint gains   [SUB_ADCS];
    int     trims   [SUB_ADCS];
    int     cases;
    int     switches;
    watchdog_ns              = 30000.0;
    raise_errors             = 1'b0;
    u_converter.raise_errors = 1'b0;
    converter_errors(20.0, 0.02, 2.0);
    u_converter.set_signal(1800.0, 1.4142, 0.0, 1.0);
    bring_up(1'b0, 1'b1);
    wait_edges(200);

    // each order goes high to low, then back
    cases    = 0;
    switches = clock_switches;
    foreach (rate_enable_early_ps[p])
      for (int order = 0; order < 2; order++)
        repeat (2) begin
          rate_enable_case(order == 0, rate_enable_early_ps[p], rate_enable_late_ps[p]);
          cases++;
          wait_edges(60 + $urandom_range(60));
        end
    if (clock_switches - switches != cases)
      fail($sformatf("%0d switches completed in %0d cases", clock_switches - switches, cases));

    u_converter.release_rate();
    freeze_and_check(offsets, gains, trims);
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // switch: rate switches both ways in mid-traffic, some reversed
  // --------------------------------------------------------------------------
  task automatic wait_settled();
    int waited;
    waited = 0;
    #1;
    while ((converter_rate !== rate_lo || u_clock_check.in_switch) && waited < 200) begin
      #1;
      waited++;
    end
    if (waited >= 200)
      fail("rate switch did not settle within 200 ns");
  endtask

  task automatic test_switch(input bit calibrating);
    longint      offsets [SUB_ADCS];
    longint      gains   [SUB_ADCS];
    int          trims   [SUB_ADCS];
    longint      programmed_offsets [SUB_ADCS];
    longint      programmed_gains   [SUB_ADCS];
    int          programmed_trims   [SUB_ADCS];
    logic [31:0] status;
    watchdog_ns = 30000.0;
    converter_errors(30.0, 0.03, 2.0);
    u_converter.set_signal(1800.0, 1.7071, 0.0, 1.0);
    bring_up(1'b0, 1'b1);
    wait_edges(100);
    if (!calibrating) begin
      freeze_and_check(offsets, gains, trims);
      random_states(programmed_offsets, programmed_gains, programmed_trims);
      program_states(programmed_offsets, programmed_gains, programmed_trims);
    end

    for (int round = 0; round < 16; round++) begin
      wait_edges(150 + $urandom_range(250));
      random_phase(2.0 * period_lo_ns);
      if (!calibrating && round % 4 == 3) begin
        // A request that reverses can run the lane for a few words on the
        // other source while the converter, which moves only on an idle word
        // read after a change of rate_lo, stays where it was. Converter and
        // data checks pause until both have settled; the clock checks go on.
        converter_hold = 1'b1;
        u_scoreboard.set_data_checks(0);
        rate_lo = ~rate_lo;
        #(0.3 + real'($urandom_range(60)) / 10.0);
        rate_lo = ~rate_lo;
        wait_settled();
        u_converter.follow_rate(rate_lo);
        wait_edges(30);
        converter_hold = 1'b0;
        u_scoreboard.set_data_checks(1);
      end else begin
        rate_lo = ~rate_lo;
        wait_settled();
      end
      if (calibrating && round == 5) begin
        wait_edges(200);
        enable = 1'b0;
        wait_edges(40);
        enable = 1'b1;
      end
    end
    wait_edges(100);
    u_cfg.read_register(STATUS, status);
    if (status[1] !== rate_lo)
      fail($sformatf("STATUS %h after settling at rate_lo = %0b", status, rate_lo));
    wait_edges(200);
    freeze_and_check(offsets, gains, trims);
    if (!calibrating)
      for (int j = 0; j < SUB_ADCS; j++)
        if (offsets[j] != programmed_offsets[j] || gains[j] != programmed_gains[j] || trims[j] != programmed_trims[j])
          fail($sformatf("sub-ADC %0d states changed across switches with cal_enable = 0", j));
    if (clock_switches < 8)
      fail($sformatf("only %0d completed switches seen", clock_switches));
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // switch_reset: lane resets at random times during switches
  // --------------------------------------------------------------------------
  task automatic test_switch_reset();
    longint offsets [SUB_ADCS];
    longint gains   [SUB_ADCS];
    int     trims   [SUB_ADCS];
    watchdog_ns = 30000.0;
    converter_errors(10.0, 0.01, 1.0);
    u_converter.set_signal(1700.0, 1.1213, 0.0, 1.0);
    bring_up(1'b0, 1'b1);
    wait_edges(150);
    for (int round = 0; round < 10; round++) begin
      wait_edges(120 + $urandom_range(150));
      random_phase(2.0 * period_lo_ns);
      rate_lo = ~rate_lo;
      #(real'($urandom_range(9000)) / 1000.0);
      pulse_reset(1.0 + real'($urandom_range(300)) / 10.0);
      wait_reset_done();
      check_register_after_reset(CTRL, 32'hF, "CTRL after a reset during a switch");
      check_register_after_reset(STEP, 32'd16, "STEP after a reset during a switch");
    end
    wait_edges(300);
    freeze_and_check(offsets, gains, trims);
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // reset: lane reset alone, accesses around it
  // --------------------------------------------------------------------------
  task automatic test_reset();
    longint      offsets [SUB_ADCS];
    longint      gains   [SUB_ADCS];
    int          trims   [SUB_ADCS];
    logic [31:0] data;
    int          status;
    int          aborted;
    watchdog_ns = 40000.0;
    converter_errors(10.0, 0.01, 1.0);
    u_converter.set_signal(1700.0, 0.9371, 0.0, 1.0);
    bring_up(1'b0, 1'b1);
    wait_edges(200);

    // reset in mid-traffic, then an access in the first lane cycle after it ends
    for (int round = 0; round < 3; round++) begin
      wait_edges(150 + $urandom_range(150));
      random_phase(period_hi_ns);
      pulse_reset(2.0 + real'($urandom_range(200)) / 10.0);
      wait (out_rst_n === 1'b1);
      @(posedge out_clk);
      #0.05;
      u_scoreboard.expect_ctrl_write(4'h0, 16, 16, 64'h1000);
      u_cfg.access(1'b1, CTRL, 32'h0, data, status, 1'b1);
      if (status != 0)
        fail($sformatf("write in the first cycle after reset ended with status %0d", status));
      u_cfg.expect_register(CTRL, 32'h0, "CTRL written in the first cycle after reset");
      u_cfg.expect_register(INFO, {16'h0, 8'(obs_slots), 5'h0, lane_id}, "INFO after reset");
    end

    // protocol-compliant access as soon as the requester sees the lane out of reset
    wait_edges(100);
    pulse_reset(5.0);
    check_register_after_reset(CTRL, 32'hF, "CTRL read as soon as the lane leaves reset");
    wait_edges(100);

    // reset after odd and even access counts: nothing is replayed
    for (int count = 1; count <= 4; count++) begin
      u_scoreboard.expect_ctrl_write(4'h0, 16, 16, 64'h1000);
      u_cfg.write_register(CTRL, 32'h0);
      for (int k = 0; k < count; k++)
        u_cfg.write_register(SKEW_DB, 32'h100 * (k + 2));
      wait_edges(20 + $urandom_range(20));
      pulse_reset(2.0 + real'($urandom_range(100)) / 10.0);
      check_register_after_reset(SKEW_DB, 32'h1000, $sformatf("SKEW_DB after %0d accesses and a reset", count + 1));
      check_register_after_reset(CTRL, 32'hF, "CTRL after reset");
      u_cfg.write_register(SKEW_DB, 32'h1000);
      u_cfg.expect_register(SKEW_DB, 32'h1000, "SKEW_DB access after the reset");
      wait_edges(60);
    end

    // reset during an access; the request may stay high through the reset
    aborted = 0;
    for (int round = 0; round < 6; round++) begin
      u_scoreboard.expect_ctrl_write(4'h0, 16, 16, 64'h1000);
      u_cfg.write_register(CTRL, 32'h0);
      wait_edges(10);
      fork
        begin
          u_cfg.access(1'b1, STEP, 32'd9, data, status, 1'b0, real'($urandom_range(40)));
          if (status == 2)
            aborted++;
        end
        begin
          #(8.0 + real'($urandom_range(60)));
          pulse_reset(2.0 + real'($urandom_range(130)) / 10.0);
        end
      join
      check_register_after_reset(STEP, 32'd16, "STEP after a reset during its write");
      check_register_after_reset(CTRL, 32'hF, "CTRL after a reset during an access");
      wait_edges(80);
    end
    $display("NOTE reset: %0d of 6 accesses were aborted by the lane reset", aborted);

    wait_edges(200);
    freeze_and_check(offsets, gains, trims);
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // registers: reset values, access rules, applied coefficients
  // --------------------------------------------------------------------------
  task automatic check_all_registers(input logic [31:0] ctrl, input logic [31:0] step,
                                     input logic [31:0] skew_blocks, input logic [31:0] skew_db,
                                     input string what);
    u_cfg.expect_register(CTRL, ctrl, what);
    u_cfg.expect_register(STEP, step, what);
    u_cfg.expect_register(SKEW_BLOCKS, skew_blocks, what);
    u_cfg.expect_register(SKEW_DB, skew_db, what);
    u_cfg.expect_register(INFO, {16'h0, 8'(obs_slots), 5'h0, lane_id}, what);
  endtask

  task automatic test_registers();
    longint      offsets [SUB_ADCS];
    longint      gains   [SUB_ADCS];
    int          trims   [SUB_ADCS];
    logic [31:0] data;
    logic [5:0]  unused [$];
    watchdog_ns = 40000.0;
    u_converter.set_signal(2040.0, 2.3313, 0.0, 4.0);
    bring_up(1'b0, 1'b0);

    // reset values
    check_all_registers(32'hF, 32'd16, 32'd16, 32'h1000, "reset value");
    u_cfg.expect_register(STATUS, 32'h0, "STATUS of a disabled lane after reset");
    for (int j = 0; j < SUB_ADCS; j++) begin
      u_cfg.expect_register(OFFSET_0 + 6'(j), 32'h0, "OFFSET reset value");
      u_cfg.expect_register(GAIN_0 + 6'(j), 32'h0, "GAIN reset value");
      u_cfg.expect_register(TRIM_0 + 6'(j), 32'd128, "TRIM reset value");
    end
    for (int a = 6; a < 64; a++)
      if (!((a >= 16 && a < 26) || (a >= 32 && a < 42) || (a >= 48 && a < 58)))
        unused.push_back(6'(a));
    foreach (unused[k])
      u_cfg.expect_register(unused[k], 32'h0, "unused address");

    // state writes are ignored while cal_enable = 1
    u_cfg.write_register(OFFSET_0 + 6'd2, 32'h0001234);
    u_cfg.write_register(GAIN_0 + 6'd5, 32'h0004321);
    u_cfg.write_register(TRIM_0 + 6'd7, 32'h55);
    u_cfg.expect_register(OFFSET_0 + 6'd2, 32'h0, "OFFSET written with cal_enable = 1");
    u_cfg.expect_register(GAIN_0 + 6'd5, 32'h0, "GAIN written with cal_enable = 1");
    u_cfg.expect_register(TRIM_0 + 6'd7, 32'd128, "TRIM written with cal_enable = 1");
    if (adc_trim !== ALL_NOMINAL)
      fail($sformatf("adc_trim %h after ignored trim writes", adc_trim));

    // read and write, field widths and clamps
    u_scoreboard.note_unknown();
    u_cfg.write_register(CTRL, 32'hA);
    u_cfg.expect_register(CTRL, 32'hA, "CTRL");
    u_cfg.write_register(CTRL, 32'hFFFF_FFF0);
    u_cfg.expect_register(CTRL, 32'h0, "CTRL reserved bits");
    u_cfg.write_register(STEP, 32'd5);
    u_cfg.expect_register(STEP, 32'd8, "STEP clamped from 5");
    u_cfg.write_register(STEP, 32'd20);
    u_cfg.expect_register(STEP, 32'd16, "STEP clamped from 20");
    u_cfg.write_register(STEP, 32'd12);
    u_cfg.expect_register(STEP, 32'd12, "STEP");
    u_cfg.write_register(STEP, 32'd31);
    u_cfg.expect_register(STEP, 32'd16, "STEP clamped from 31");
    u_cfg.write_register(STEP, 32'd8);
    u_cfg.expect_register(STEP, 32'd8, "STEP");
    u_cfg.write_register(SKEW_BLOCKS, 32'd0);
    u_cfg.expect_register(SKEW_BLOCKS, 32'd1, "SKEW_BLOCKS written 0");
    u_cfg.write_register(SKEW_BLOCKS, 32'h1C8);
    u_cfg.expect_register(SKEW_BLOCKS, 32'hC8, "SKEW_BLOCKS field");
    u_cfg.write_register(SKEW_DB, 32'hFFAB_CDEF);
    u_cfg.expect_register(SKEW_DB, 32'h00AB_CDEF, "SKEW_DB field");
    u_cfg.write_register(INFO, 32'hFFFF_FFFF);
    u_cfg.write_register(STATUS, 32'hFFFF_FFFF);
    foreach (unused[k])
      u_cfg.write_register(unused[k], 32'hFFFF_FFFF);
    foreach (unused[k])
      u_cfg.expect_register(unused[k], 32'h0, "unused address after a write");
    check_all_registers(32'h0, 32'd8, 32'hC8, 32'h00AB_CDEF, "after writes to read-only and unused addresses");

    // state fields, sign extension, trim on the port
    u_cfg.write_register(OFFSET_0 + 6'd1, 32'h07FF_FFFF);
    u_cfg.expect_register(OFFSET_0 + 6'd1, 32'h07FF_FFFF, "OFFSET maximum");
    u_cfg.write_register(OFFSET_0 + 6'd1, 32'h0800_0000);
    u_cfg.expect_register(OFFSET_0 + 6'd1, 32'hF800_0000, "OFFSET sign extension");
    u_cfg.write_register(GAIN_0 + 6'd9, 32'h1234_5678);
    u_cfg.expect_register(GAIN_0 + 6'd9, 32'h0234_5678, "GAIN field");
    u_cfg.write_register(GAIN_0 + 6'd9, 32'h0F00_0001);
    u_cfg.expect_register(GAIN_0 + 6'd9, 32'hFF00_0001, "GAIN sign extension");
    u_cfg.write_register(TRIM_0 + 6'd4, 32'h1FE);
    u_cfg.expect_register(TRIM_0 + 6'd4, 32'hFE, "TRIM field");
    wait_edges(4);
    if (adc_trim[8*4 +: 8] !== 8'hFE)
      fail($sformatf("adc_trim of sub-ADC 4 is %h after TRIM_4 = FE", adc_trim[8*4 +: 8]));

    // applied coefficients on live data, saturation corners included
    random_states(offsets, gains, trims);
    offsets[0] = MAX28;
    offsets[1] = MIN28;
    offsets[2] = 64'sd1 <<< 18;
    offsets[3] = (64'sd1 <<< 18) - 1;
    offsets[4] = -(64'sd1 <<< 18);
    gains[0]   = MAX28;
    gains[1]   = MIN28;
    gains[2]   = -1;
    gains[3]   = 64'sd1 <<< 20;
    u_converter.set_sub_adc(0, 200.0, 0.08, 0.0);
    u_converter.set_sub_adc(1, -200.0, 0.08, 0.0);
    current_step        = 8;
    current_skew_blocks = 200;
    current_skew_db     = 64'hABCDEF;
    program_states(offsets, gains, trims);
    enable = 1'b1;
    wait_edges(800);
    u_cfg.read_register(STATUS, data);
    if (data[2:0] !== 3'b101)
      fail($sformatf("STATUS %h in traffic at the high rate", data));

    // loops running: state writes are ignored
    u_cfg.write_register(STEP, 32'd16);
    current_step = 16;
    u_cfg.write_register(SKEW_BLOCKS, 32'd2);
    current_skew_blocks = 2;
    u_scoreboard.expect_ctrl_write(4'hF, 16, 2, 64'hABCDEF);
    u_cfg.write_register(CTRL, 32'hF);
    wait_edges(100);
    u_cfg.write_register(OFFSET_0 + 6'd6, 32'h0123_4567);
    u_cfg.write_register(GAIN_0 + 6'd6, 32'h0123_4567);
    u_cfg.write_register(TRIM_0 + 6'd6, 32'd3);
    wait_edges(300);
    freeze_and_check(offsets, gains, trims);
    wait_edges(60);
  endtask

  // --------------------------------------------------------------------------
  // converge: known converter errors, fast step, full-scale and clipping input
  // --------------------------------------------------------------------------
  real converge_offset [SUB_ADCS] = '{24.0, -18.0, 9.0, -6.0, 0.0, 15.0, -12.0, 3.0, -9.0, -6.0};
  real converge_gain   [SUB_ADCS] = '{0.03, -0.02, 0.01, -0.03, 0.02, 0.0, -0.01, 0.015, -0.015, 0.0};
  real converge_skew   [SUB_ADCS] = '{3.0, -3.0, 2.0, -2.0, 0.0, 1.0, -1.0, 1.5, -1.5, 0.0};

  int converge_edges = 16000;

  task automatic check_convergence(input longint offsets [SUB_ADCS], input longint gains [SUB_ADCS],
                                   input int trims [SUB_ADCS], input string what, input int offset_tolerance,
                                   input int gain_tolerance, input int trim_tolerance);
    int  expected_offset;
    int  expected_gain;
    int  expected_trim;
    real trim_step_ps;
    trim_step_ps = period_hi_ns * 1000.0 / 4096.0;
    for (int j = 0; j < SUB_ADCS; j++) begin
      expected_offset = int'(converge_offset[j]);
      expected_gain   = int'(-1024.0 * converge_gain[j] / (1.0 + converge_gain[j]));
      expected_trim   = 128 - int'(converge_skew[j] / trim_step_ps);
      $display("NOTE %s sub-ADC %0d: offset %0d (converter %0d), gain trim %0d (about %0d), skew trim %0d (about %0d)",
               what, j, applied_offset(offsets[j]), expected_offset, applied_gain(gains[j]), expected_gain,
               trims[j], expected_trim);
      if (offset_tolerance >= 0 && magnitude(applied_offset(offsets[j]) - expected_offset) > offset_tolerance)
        fail($sformatf("%s: sub-ADC %0d offset %0d LSB, converter error %0d LSB", what, j,
                       applied_offset(offsets[j]), expected_offset));
      if (gain_tolerance >= 0 && magnitude(applied_gain(gains[j]) - expected_gain) > gain_tolerance)
        fail($sformatf("%s: sub-ADC %0d gain trim %0d/1024, expected about %0d", what, j,
                       applied_gain(gains[j]), expected_gain));
      if (trim_tolerance >= 0 && magnitude(trims[j] - expected_trim) > trim_tolerance)
        fail($sformatf("%s: sub-ADC %0d skew trim %0d, expected about %0d", what, j, trims[j], expected_trim));
    end
  endtask

  // The offset estimate is dominated by the signal itself, so the offset loop
  // converges on a small input and the gain and skew loops on a full-scale one.
  task automatic test_converge();
    longint offsets [SUB_ADCS];
    longint gains   [SUB_ADCS];
    int     trims   [SUB_ADCS];
    watchdog_ns = 60000.0;
    void'($value$plusargs("edges=%d", converge_edges));
    for (int j = 0; j < SUB_ADCS; j++)
      u_converter.set_sub_adc(j, converge_offset[j], converge_gain[j], converge_skew[j]);
    u_converter.set_signal(30.0, 2.1173, 0.0, 8.0);
    bring_up(1'b0, 1'b1);
    wait_edges(20);
    freeze_and_check(offsets, gains, trims);

    // offset loop alone
    start_calibration(4'h3, 8, 1, 64'd256);
    wait_edges(converge_edges / 4);
    freeze_and_check(offsets, gains, trims);
    check_convergence(offsets, gains, trims, "small input", 5, -1, -1);

    // gain and skew loops on a full-scale sine
    u_converter.set_signal(1900.0, 2.1173, 0.0, 1.0);
    start_calibration(4'hD, 10, 4, 64'd1024);
    wait_edges(converge_edges);
    freeze_and_check(offsets, gains, trims);
    check_convergence(offsets, gains, trims, "full scale", 5, 26, 12);

    // clipping input, fastest step: the gain and skew loops must not run away
    u_converter.set_signal(3500.0, 2.1173, 0.0, 1.0);
    start_calibration(4'hD, 8, 4, 64'd1024);
    wait_edges(converge_edges / 4);
    freeze_and_check(offsets, gains, trims);
    check_convergence(offsets, gains, trims, "clipping", 5, 64, 16);
    wait_edges(60);
    if (anchor_decisions < 8)
      fail($sformatf("trim sum judged after %0d skew decisions only", anchor_decisions));
  endtask

  // --------------------------------------------------------------------------
  // vectors: replay of the reference model, bit for bit
  // --------------------------------------------------------------------------
  localparam int VECTOR_LINES   = 4096;
  localparam int VECTOR_COMMITS = 8192;

  logic [31:0]  vector_config  [8];
  logic [43:0]  vector_cfg     [256];
  logic [119:0] vector_adc     [VECTOR_LINES];
  logic [31:0]  vector_index   [VECTOR_LINES];
  logic [79:0]  vector_trim    [VECTOR_LINES];
  logic [95:0]  vector_out     [VECTOR_LINES];
  logic [0:0]   vector_valid   [VECTOR_LINES];
  logic [31:0]  vector_commits [VECTOR_COMMITS];
  logic [63:0]  vector_events  [64];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic replay_scenario(input string name);
    string       folder;
    string       files [8];
    int          check_lines;
    int          total_lines;
    int          operations;
    int          commit_count;
    int          line;
    int          mismatches;
    int          enable_edges;
    bit          replaying;
    logic [31:0] data;
    logic [31:0] status;
    logic [79:0] initial_trim;
    int          record;
    longint      offsets [SUB_ADCS];
    longint      gains   [SUB_ADCS];
    int          trims   [SUB_ADCS];
    int          event_count;
    int          next_event;
    int          line_before;
    int          line_after;
    int          lowest;
    int          highest;

    folder = {"tests/cases/lane/", name, "/"};
    files  = '{"config.hex", "cfg.hex", "adc_data.hex", "adc_index.hex", "adc_trim.hex", "out_data.hex",
               "out_valid.hex", "commits.hex"};
    foreach (files[f])
      if (!file_present({folder, files[f]})) begin
        fail($sformatf("vector file %s%s is missing", folder, files[f]));
        return;
      end
    $readmemh({folder, "config.hex"}, vector_config);
    check_lines  = int'(vector_config[0]);
    total_lines  = int'(vector_config[1]);
    operations   = int'(vector_config[4]);
    commit_count = int'(vector_config[5]);
    event_count  = int'(vector_config[6]);
    if (int'(vector_config[3]) != obs_slots) begin
      $display("NOTE vectors %s: made for OBS_SLOTS = %0d, the lane has %0d; not replayed", name,
               vector_config[3], obs_slots);
      return;
    end
    if (total_lines > VECTOR_LINES || operations > 255 || 32 * (commit_count + 1) > VECTOR_COMMITS
        || event_count > 63) begin
      fail($sformatf("vectors %s larger than the bench's memories", name));
      return;
    end
    $readmemh({folder, "cfg.hex"}, vector_cfg);
    $readmemh({folder, "adc_data.hex"}, vector_adc);
    $readmemh({folder, "adc_index.hex"}, vector_index);
    $readmemh({folder, "adc_trim.hex"}, vector_trim);
    $readmemh({folder, "out_data.hex"}, vector_out);
    $readmemh({folder, "out_valid.hex"}, vector_valid);
    $readmemh({folder, "commits.hex"}, vector_commits);
    vector_events[0] = '0;
    if (event_count > 0) begin
      if (!file_present({folder, "events.hex"})) begin
        fail($sformatf("vector file %sevents.hex is missing", folder));
        return;
      end
      $readmemh({folder, "events.hex"}, vector_events);
      if (vector_events[event_count][43:40] !== 4'd0) begin
        fail($sformatf("vectors %s: events.hex does not end after %0d events", name, event_count));
        return;
      end
    end
    next_event = 0;

    // reset with the scenario's lane number, then its register set-up
    replay_active = 1'b0;
    enable        = 1'b0;
    lane_id       = vector_config[2][2:0];
    pulse_reset(12.0);
    wait_reset_done();
    wait_edges(6);
    for (int k = 0; k <= operations; k++) begin
      if (vector_cfg[k][43:40] == 4'd1)
        u_cfg.write_register(vector_cfg[k][37:32], vector_cfg[k][31:0]);
      else if (vector_cfg[k][43:40] == 4'd2)
        u_cfg.expect_register(vector_cfg[k][37:32], vector_cfg[k][31:0], $sformatf("vectors %s set-up", name));
      else
        break;
    end
    for (int j = 0; j < SUB_ADCS; j++)
      initial_trim[8*j +: 8] = 8'(vector_commits[21 + j]);

    // replay from edge 0, the first edge after which adc_index is real
    enable       = 1'b1;
    enable_edges = 0;
    line         = -1;
    mismatches   = 0;
    replaying    = 1;
    fork
      begin
        while (replaying) begin
          @(posedge out_clk);
          #0.1;
          if (line < 0 && adc_index !== ALL_IDLE) begin
            line = 0;
            $display("NOTE vectors %s: edge 0 is lane edge %0d after enable", name, enable_edges + 1);
          end
          if (line < 0) begin
            enable_edges++;
            if (out_valid !== 1'b0 || adc_trim !== initial_trim) begin
              mismatches++;
              fail($sformatf("vectors %s before edge 0: out_valid %b, adc_trim %h", name, out_valid, adc_trim));
            end
            if (enable_edges > 40) begin
              fail($sformatf("vectors %s: adc_index stays idle after enable", name));
              replaying = 0;
            end
            continue;
          end
          if (line < total_lines) begin
            replay_data   = vector_adc[line];
            replay_active = 1'b1;
          end

          // events of this line, driven with its port data
          if (replay_req && cfg_ack === 1'b1)
            replay_req = 1'b0;
          while (next_event < event_count && int'(vector_events[next_event][63:44]) <= line) begin
            if (int'(vector_events[next_event][63:44]) < line) begin
              fail($sformatf("vectors %s: event %0d for line %0d out of order", name, next_event,
                             vector_events[next_event][63:44]));
            end else if (vector_events[next_event][43:40] == 4'd3) begin
              enable = vector_events[next_event][0];
            end else if (vector_events[next_event][43:40] == 4'd1) begin
              if (replay_req || cfg_ack !== 1'b0)
                fail($sformatf("vectors %s line %0d: register write while the last one is open", name, line));
              replay_cfg   = 1'b1;
              replay_write = 1'b1;
              replay_addr  = vector_events[next_event][37:32];
              replay_wdata = vector_events[next_event][31:0];
              replay_req   = 1'b1;
            end else begin
              fail($sformatf("vectors %s: event %0d has op %0d", name, next_event,
                             vector_events[next_event][43:40]));
            end
            next_event++;
          end
          if (line < check_lines && mismatches < 20) begin
            if (adc_index !== vector_index[line] || adc_trim !== vector_trim[line]
                || out_valid !== vector_valid[line][0]
                || (vector_valid[line][0] && out_data !== vector_out[line])) begin
              mismatches++;
              fail($sformatf("vectors %s line %0d: adc_index %h/%h adc_trim %h/%h out_valid %b/%b out_data %h/%h (lane/model)",
                             name, line, adc_index, vector_index[line], adc_trim, vector_trim[line],
                             out_valid, vector_valid[line][0], out_data, vector_out[line]));
            end
          end
          line++;
          if (line >= total_lines + 4000)
            replaying = 0;
        end
      end
      begin
        wait (line >= check_lines || !replaying);
        if (replaying) begin
          if (next_event < event_count)
            fail($sformatf("vectors %s: %0d events not replayed", name, event_count - next_event));
          if (replay_req || cfg_ack !== 1'b0)
            fail($sformatf("vectors %s: register write still open at the end", name));
          replay_cfg  = 1'b0;
          line_before = line;
          u_cfg.write_register(CTRL, 32'h0);
          line_after  = line;
          if (line >= total_lines)
            fail($sformatf("vectors %s: CTRL = 0 landed after the last vector line", name));
          u_cfg.read_register(STATUS, status);
          read_states(offsets, gains, trims);

          // The write lands between the two lines noted. A commit survives a
          // write of cal_enable = 0 made up to 2 edges before it.
          lowest  = 0;
          highest = 0;
          for (int r = 1; r <= commit_count; r++) begin
            if (int'(vector_commits[32 * r]) <= line_before)
              lowest = r;
            if (int'(vector_commits[32 * r]) <= line_after + 2)
              highest = r;
          end
          record = -1;
          for (int r = lowest; r <= highest; r++)
            if (vector_commits[32 * r + 31][7:0] == status[15:8])
              record = r;
          if (record < 0)
            fail($sformatf("vectors %s: STATUS block count %0d, the model committed %0d to %0d passes by then",
                           name, status[15:8], lowest, highest));
          else
            for (int j = 0; j < SUB_ADCS; j++)
              if (offsets[j] != to_signed28(vector_commits[32 * record + 1 + j])
                  || gains[j] != to_signed28(vector_commits[32 * record + 11 + j])
                  || trims[j] != int'(vector_commits[32 * record + 21 + j])) begin
                fail($sformatf("vectors %s: sub-ADC %0d states %0d %0d %0d, commit record %0d has %0d %0d %0d",
                               name, j, offsets[j], gains[j], trims[j], record,
                               to_signed28(vector_commits[32 * record + 1 + j]),
                               to_signed28(vector_commits[32 * record + 11 + j]),
                               vector_commits[32 * record + 21 + j]));
              end
          $display("NOTE vectors %s: %0d lines compared, %0d commits, read back against record %0d", name,
                   check_lines, commit_count, record);
          replaying = 0;
        end
      end
    join
    replay_active = 1'b0;
    enable        = 1'b0;
  endtask

  task automatic test_vectors();
    watchdog_ns = 30000.0;
    bring_up(1'b0, 1'b0);
    u_scoreboard.set_data_checks(0);
    replay_scenario("step8");
    replay_scenario("plain");
    replay_scenario("obs4");
    replay_scenario("gaps");
    wait_edges(20);
  endtask
