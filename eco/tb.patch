--- a/tb/top/top_tb.sv
+++ b/tb/top/top_tb.sv
@@ -122,8 +122,21 @@
     end
   end
 
+  // pclk_locked: PCLK runs at 11 DSP periods, its edges 0.3 of a period after
+  // a DSP edge, so every APB access starts at the same DSP phase and the DSP
+  // side performs it the same number of DSP cycles after its start.
+  bit          pclk_locked    = 1'b0;
+
   initial begin
     wait (clocks_go);
+    if (pclk_locked) begin
+      forever begin
+        repeat (11) @(dsp_clk_hi);
+        #(0.3 * period_hi_ns);
+        pclk     = ~pclk;
+        scan_clk = ~scan_clk;
+      end
+    end
     #(1.0);
     forever begin
       #(pclk_half_ns);
@@ -1851,6 +1864,1145 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Post-trigger capture: bus log
+  // ---------------------------------------------------------------------------
+  // Every high-rate DSP cycle is logged with all eight lanes, numbered from 0,
+  // so a captured word can be placed to the cycle. Log entry k is the bus word
+  // that the capture registers at the end of cycle k.
+  localparam int          LOG_CYCLES = 16384;
+
+  logic [767:0]  log_data  [LOG_CYCLES];
+  logic [7:0]    log_valid [LOG_CYCLES];
+  int            bus_cycle     = 0;
+  int            trigger_delay = -1;
+
+  always @(negedge dsp_clk_hi) begin
+    if (!dsp_rate_lo) begin
+      log_data[bus_cycle % LOG_CYCLES]  = dsp_data;
+      log_valid[bus_cycle % LOG_CYCLES] = dsp_valid;
+      bus_cycle++;
+    end
+  end
+
+  function automatic logic [31:0] cap_post(input int words);
+    return 32'(words) << 20;
+  endfunction
+
+  function automatic logic [31:0] cap_lanes();
+    return 32'((capture_lane_b << 4) | capture_lane_a);
+  endfunction
+
+  function automatic bit pair_valid(input int cycle);
+    logic [7:0] valid;
+    valid = log_valid[cycle % LOG_CYCLES];
+    return valid[capture_lane_a] === 1'b1 && valid[capture_lane_b] === 1'b1;
+  endfunction
+
+  function automatic logic [191:0] pair_word(input int cycle);
+    logic [767:0] bus;
+    bus = log_data[cycle % LOG_CYCLES];
+    return {bus[96*capture_lane_b +: 96], bus[96*capture_lane_a +: 96]};
+  endfunction
+
+  // Newest word of a capture triggered in cycle trigger: the trigger's own
+  // word (or the last one before it) for N = 0, else the N-th take after the
+  // trigger word
+  function automatic int post_newest(input int trigger, input int words);
+    int cycle;
+    int left;
+    cycle = trigger;
+    if (words == 0) begin
+      while (!pair_valid(cycle) && cycle > 0)
+        cycle--;
+      return cycle;
+    end
+    cycle = trigger_word(trigger);
+    left  = words;
+    while (left > 0 && cycle < bus_cycle) begin
+      cycle++;
+      if (pair_valid(cycle))
+        left--;
+    end
+    return cycle;
+  endfunction
+
+  function automatic int takes_between(input int first, input int last);
+    int takes;
+    takes = 0;
+    for (int c = first + 1; c <= last; c++)
+      takes += pair_valid(c);
+    return takes;
+  endfunction
+
+  function automatic int take_before(input int cycle, input int back);
+    int c;
+    c = cycle;
+    for (int k = 0; k < back; k++) begin
+      c--;
+      while (!pair_valid(c) && c > 0)
+        c--;
+    end
+    return c;
+  endfunction
+
+  function automatic int first_gap(input int cycle);
+    int c;
+    c = cycle;
+    while (pair_valid(c) && c < bus_cycle)
+      c++;
+    return c;
+  endfunction
+
+  function automatic int take_after(input int cycle);
+    int c;
+    c = cycle + 1;
+    while (!pair_valid(c) && c < bus_cycle)
+      c++;
+    return c;
+  endfunction
+
+  // The trigger word is the first take from the trigger's cycle on
+  function automatic int trigger_word(input int trigger);
+    return pair_valid(trigger) ? trigger : take_after(trigger);
+  endfunction
+
+  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] value,
+                               output int start, output int finish, output logic [31:0] data, output bit error);
+    bit aborted;
+    @(negedge pclk);
+    start         = bus_cycle;
+    apb.start_now = 1'b1;
+    apb.access(write, address, value, data, error, aborted);
+    finish        = bus_cycle;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Post-trigger capture: checks
+  // ---------------------------------------------------------------------------
+  // The word of each listed bus cycle must sit as many words before the
+  // newest as there are takes between them.
+  task automatic check_cycles(input int newest, input int count, input int next_address, input int cycles [$],
+                              input string what);
+    foreach (cycles[k]) begin
+      logic [191:0] words [$];
+      int           back;
+      int           address;
+      if (cycles[k] > newest || !pair_valid(cycles[k]))
+        continue;
+      back = takes_between(cycles[k], newest);
+      if (back >= count)
+        continue;
+      address = (next_address - 1 - back + 2048) % 1024;
+      read_capture(address, 1, words);
+      check(words[0] === pair_word(cycles[k]),
+            $sformatf("%s: word %0d is not the bus word of cycle %0d, %0d takes before the newest", what, address,
+                      cycles[k], back));
+    end
+  endtask
+
+  // A stopped capture triggered in cycle trigger with N words: the newest
+  // word N takes after the trigger word, then the trigger word and its
+  // neighbours and the oldest words in their places. With N = 1023 the
+  // trigger word is the oldest, at the next write address.
+  task automatic check_post(input int trigger, input int words, input bit wrapped, input bit done, input string what,
+                            output int newest);
+    check_stopped(trigger, words, -1, wrapped, done, what, newest);
+  endtask
+
+  // As check_post, for a count cut short by a second trigger in cycle stop
+  // (-1 for none), which keeps the word of its own cycle and ends there.
+  task automatic check_stopped(input int trigger, input int words, input int stop, input bit wrapped, input bit done,
+                               input string what, output int newest);
+    logic [31:0] status;
+    int          count;
+    int          next_address;
+    int          oldest;
+    int          first;
+    int          after;
+    int          cycles [$];
+    logic [191:0] stored [$];
+
+    apb.read_ok(CAP_STATUS, status);
+    count        = status[12:2];
+    next_address = status[25:16];
+    newest       = (stop < 0) ? post_newest(trigger, words) : post_newest(stop, 0);
+    while (newest >= bus_cycle - 1) begin
+      dsp_wait(64);
+      newest = (stop < 0) ? post_newest(trigger, words) : post_newest(stop, 0);
+    end
+    first = trigger_word(trigger);
+    $display("%s: N %0d, trigger in cycle %0d, trigger word from cycle %0d, stop %0d, newest from cycle %0d, CAP_STATUS %08h",
+             what, words, trigger, first, stop, newest, status);
+    check(status[1:0] == {done, 1'b0}, $sformatf("%s: CAP_STATUS %08h, expected done %0d and not running", what, status, done));
+    check(!status[13], $sformatf("%s: CAP_STATUS %08h shows the count running after the stop", what, status));
+    if ($test$plusargs("post_trace")) begin
+      string pattern;
+      pattern = "";
+      for (int c = trigger; c <= ((stop > newest) ? stop : newest); c++)
+        pattern = {pattern, pair_valid(c) ? "1" : "0"};
+      $display("POST_TRACE %0d %0d %0d %0d %s", trigger, words, newest, stop, pattern);
+    end
+    check_status_bits(status, what);
+    if (wrapped)
+      check(count == 1024, $sformatf("%s: count %0d, expected 1024", what, count));
+    else
+      check(count < 1024 && next_address == count, $sformatf("%s: CAP_STATUS %08h before the buffer wrapped", what, status));
+    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(words), 32'hFFFF_FFFF);
+
+    // the stop point first, from the newest word
+    read_capture((next_address + 1023) % 1024, 1, stored);
+    if (stored[0] !== pair_word(newest)) begin
+      int found;
+      found = -1;
+      for (int c = trigger - 64; c < bus_cycle; c++)
+        if (pair_valid(c) && pair_word(c) === stored[0])
+          found = c;
+      fail($sformatf("%s: newest word from cycle %0d, %0d takes after the trigger word; expected cycle %0d, %0d takes",
+                     what, found, (found >= first) ? takes_between(first, found) : -1, newest,
+                     (newest >= first) ? takes_between(first, newest) : -1));
+    end
+
+    // the trigger word where software looks for it: N + 1 words before the
+    // next write address after the count, as many as were taken after it
+    // after a second trigger
+    if (words > 0 && first <= newest) begin
+      after = takes_between(first, newest);
+      check(stop >= 0 || after == words, $sformatf("%s: %0d takes after the trigger word, N %0d", what, after, words));
+      read_capture((next_address + 2047 - after) % 1024, 1, stored);
+      check(stored[0] === pair_word(first),
+            $sformatf("%s: word %0d (next write address - 1 - %0d) is not the trigger word from cycle %0d", what,
+                      (next_address + 2047 - after) % 1024, after, first));
+    end
+
+    oldest = take_before(newest, count - 1);
+    cycles = '{trigger, take_before(trigger, 1), take_after(trigger), oldest, take_after(oldest)};
+    if (first != trigger && first != take_after(trigger))
+      cycles.push_back(first);
+    if (words > 2)
+      cycles.push_back(take_before(newest, 1));
+    check_cycles(newest, count, next_address, cycles, what);
+  endtask
+
+  task automatic check_status_bits(input logic [31:0] status, input string what);
+    check((status & 32'hFC00_C000) == 0, $sformatf("%s: CAP_STATUS %08h sets bits that read 0", what, status));
+  endtask
+
+  // A CAP_STATUS read after the count started in cycle first: running, with
+  // bit 13 as given, if the read ended before the newest word was written,
+  // and done with bit 13 clear if it began after that.
+  task automatic check_status_window(input logic [31:0] status, input int start, input int finish, input int first,
+                                     input int newest, input bit counting, input string what, output bit checked);
+    checked = 1'b1;
+    if (start > first && finish < newest)
+      check(status[1:0] == 2'b01 && status[13] == counting,
+            $sformatf("%s: CAP_STATUS %08h read in cycles %0d to %0d, count ends at %0d", what, status, start, finish,
+                      newest));
+    else if (start > newest + 2)
+      check(status[1:0] == 2'b10 && !status[13],
+            $sformatf("%s: CAP_STATUS %08h read in cycles %0d to %0d, count ended at %0d", what, status, start, finish,
+                      newest));
+    else begin
+      checked = 1'b0;
+      $display("%s: CAP_STATUS read in cycles %0d to %0d meets the end of the count at %0d, not checked",
+               what, start, finish, newest);
+    end
+  endtask
+
+  task automatic arm_post(input bit continuous, input int words);
+    logic [31:0] value;
+    value = CAP_ARM | (continuous ? CAP_CONT : 32'h0) | cap_lanes() | cap_post(words);
+    apb.write_ok(CAP_CTRL, value);
+    apb.read_expect(CAP_CTRL, value, 32'hFFFF_FFFF);
+  endtask
+
+  // The trigger word is known once the delay has been measured by an N = 0
+  // reference.
+  task automatic trigger_post(output int trigger, output int start, output int finish);
+    logic [31:0] data;
+    bit          error;
+    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
+    check(!error, "trigger write ended with PSLVERR");
+    trigger = start + trigger_delay;
+  endtask
+
+  // N = 0 reference: the newest word is the trigger's, which gives the number
+  // of DSP cycles from the start of the trigger access to the trigger's cycle.
+  task automatic measure_trigger(input int run_cycles, input string what);
+    logic [31:0]  status;
+    logic [191:0] words [$];
+    int           start;
+    int           finish;
+    int           trigger;
+    int           found;
+    int           newest;
+
+    arm_post(1'b1, 0);
+    dsp_wait(run_cycles);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    read_capture((status[25:16] + 1023) % 1024, 1, words);
+    found = -1;
+    for (int c = start; c <= finish; c++)
+      if (pair_valid(c) && pair_word(c) === words[0])
+        found = c;
+    if (found < 0) begin
+      fail($sformatf("%s: newest word not seen on the bus during the trigger access", what));
+      return;
+    end
+    if (trigger_delay < 0)
+      trigger_delay = found - start;
+    $display("%s: trigger access in cycles %0d to %0d, trigger word from cycle %0d, %0d cycles after the start",
+             what, start, finish, found, found - start);
+    $display("FIGURE trigger_delay_cycles %0d", found - start);
+    check(found - start == trigger_delay, $sformatf("%s: trigger word %0d cycles after the access start, earlier %0d",
+                                                    what, found - start, trigger_delay));
+    check_post(found, 0, run_cycles > 1100, 1'b1, what, newest);
+  endtask
+
+  // Streaming lanes 2 and 5, captured as pair (2, 5)
+  task automatic post_bring_up();
+    bring_up(8'h24, 8'h24);
+    capture_lane_a = 2;
+    capture_lane_b = 5;
+    dsp_wait(32);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: post-trigger count of 0
+  // ---------------------------------------------------------------------------
+  // As release 1.2: every trigger keeps the word of the same cycle after the
+  // start of its access, and stops with it.
+  task automatic run_capture_post_zero();
+    post_bring_up();
+    apb.read_expect(CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
+    measure_trigger(1200, "N = 0, first");
+    measure_trigger(1300, "N = 0, second");
+    measure_trigger(400, "N = 0 before the wrap");
+    finish_run("capture_post_zero");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: post-trigger counts of 1, a middle value and 1023
+  // ---------------------------------------------------------------------------
+  task automatic post_wrapped(input int words, input string what);
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          error;
+    int          trigger;
+    int          start;
+    int          finish;
+    int          read_start;
+    int          read_finish;
+    int          newest;
+    bit          checked;
+
+    arm_post(1'b1, words);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    read_start = bus_cycle;
+    apb.read(CAP_STATUS, status, error);
+    read_finish = bus_cycle;
+    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(words), 32'hFFF0_FFFF);
+    wait_capture_done(40, data);
+    check_post(trigger, words, 1'b1, 1'b1, what, newest);
+    check(!error, "CAP_STATUS read after the trigger ended with PSLVERR");
+    check_status_window(status, read_start, read_finish, trigger, newest, words > 0, what, checked);
+  endtask
+
+  task automatic run_capture_post_count();
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    post_wrapped(1,    "N = 1");
+    post_wrapped(300,  "N = 300");
+    post_wrapped(1023, "N = 1023");
+    finish_run("capture_post_count");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: trigger before the buffer has wrapped
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_early();
+    logic [31:0]  status;
+    logic [191:0] words [$];
+    int           trigger;
+    int           start;
+    int           finish;
+    int           arm_start;
+    int           newest;
+    int           first;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+
+    arm_start = bus_cycle;
+    arm_post(1'b1, 100);
+    dsp_wait(200);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    check_post(trigger, 100, 1'b0, 1'b1, "N = 100 before the wrap", newest);
+    first = take_before(newest, status[12:2] - 1);
+    check(first >= arm_start && first <= arm_start + 200,
+          $sformatf("word 0 from cycle %0d, the arm started in cycle %0d", first, arm_start));
+
+    // the count that wraps the buffer
+    arm_post(1'b1, 1000);
+    dsp_wait(300);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    check_post(trigger, 1000, 1'b1, 1'b1, "N = 1000 wrapping during the count", newest);
+    finish_run("capture_post_early");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: CAP_CTRL fields
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_fields();
+    logic [31:0]  status;
+    logic [31:0]  stopped;
+    logic [191:0] words [$];
+    int           trigger;
+    int           start;
+    int           finish;
+    int           newest;
+
+    post_bring_up();
+    apb.read_expect(CAP_CTRL, 32'h0, 32'hFFFF_FFFF);
+    apb.write_ok(CAP_CTRL, 32'hFFFC_FFFF);
+    apb.read_expect(CAP_CTRL, 32'h3FF0_0177, 32'hFFFF_FFFF);
+
+    // N written while idle is only read back: the arm of the reference takes
+    // its own N of 0 and its trigger stops at once
+    apb.write_ok(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200));
+    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200), 32'hFFFF_FFFF);
+    measure_trigger(1200, "reference armed with N = 0 after N = 200 written");
+
+    // an arm takes its own N over the one written while idle
+    apb.write_ok(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200));
+    apb.read_expect(CAP_CTRL, CAP_CONT | cap_lanes() | cap_post(200), 32'hFFFF_FFFF);
+    arm_post(1'b1, 77);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    check_post(trigger, 77, 1'b1, 1'b1, "N = 77 from the arm after N = 200 written", newest);
+
+    // a late trigger after the count takes lanes and mode but keeps N, so
+    // the trigger word is still found from the N read back
+    apb.read_ok(CAP_STATUS, stopped);
+    apb.write_ok(CAP_CTRL, CAP_TRIGGER);
+    apb.read_expect(CAP_CTRL, cap_post(77), 32'hFFFF_FFFF);
+    apb.read_expect(CAP_STATUS, stopped, 32'hFFFF_FFFF);
+    read_capture((stopped[25:16] + 1023 - 77) % 1024, 1, words);
+    check(words[0] === pair_word(trigger_word(trigger)), "late trigger: no trigger word at next - 1 - N read back");
+
+    // one-shot holds the field and does not use it
+    arm_post(1'b0, 5);
+    dsp_wait(400);
+    apb.write_ok(CAP_CTRL, CAP_TRIGGER | cap_lanes());
+    apb.read_expect(CAP_STATUS, 32'h1, 32'h2003);
+    wait_capture_done(40, status);
+    check(status[1:0] == 2'b10 && status[12:2] == 11'd1024 && status[25:16] == 10'd0 && !status[13],
+          $sformatf("one-shot with N = 5: CAP_STATUS %08h", status));
+    apb.read_expect(CAP_CTRL, cap_lanes() | cap_post(5), 32'hFFFF_FFFF);
+
+    // a write with trigger while stopped takes lanes and mode, not N
+    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | 32'h0000_0025 | cap_post(9));
+    apb.read_expect(CAP_CTRL, CAP_CONT | 32'h0000_0025 | cap_post(5), 32'hFFFF_FFFF);
+    apb.read_expect(CAP_STATUS, 32'h0000_1002, 32'h0000_3FFF);
+
+    // without trigger, N is taken with them
+    apb.write_ok(CAP_CTRL, cap_lanes() | cap_post(9));
+    apb.read_expect(CAP_CTRL, cap_lanes() | cap_post(9), 32'hFFFF_FFFF);
+    apb.read_expect(CAP_STATUS, 32'h0000_1002, 32'h0000_3FFF);
+    finish_run("capture_post_fields");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: CAP_STATUS during the count
+  // ---------------------------------------------------------------------------
+  // CAP_STATUS is read over and over from the trigger to the stop, and each
+  // read that lies wholly inside or after the count is checked.
+  task automatic run_capture_post_status();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          error;
+    bit          checked;
+    int          trigger;
+    int          start;
+    int          finish;
+    int          newest;
+    int          counted;
+    int          read_start [$];
+    int          read_finish [$];
+    logic [31:0] read_status [$];
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+
+    // N = 0: bit 13 stays 0 while running and after the stop
+    arm_post(1'b1, 0);
+    dsp_wait(300);
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b01 && !status[13], $sformatf("N = 0 before the trigger: CAP_STATUS %08h", status));
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    check_post(trigger, 0, 1'b0, 1'b1, "N = 0", newest);
+
+    // N = 800: 0 before the trigger
+    arm_post(1'b1, 800);
+    dsp_wait(1200);
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b01 && !status[13] && status[12:2] == 11'd1024,
+          $sformatf("N = 800 before the trigger: CAP_STATUS %08h", status));
+    trigger_post(trigger, start, finish);
+    apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(800), 32'hFFFF_FFFF);
+
+    // 1 through the count, 0 after the stop
+    for (int k = 0; k < 40; k++) begin
+      timed_access(1'b0, CAP_STATUS, 32'h0, start, finish, data, error);
+      check(!error, "CAP_STATUS read during the count ended with PSLVERR");
+      read_start.push_back(start);
+      read_finish.push_back(finish);
+      read_status.push_back(data);
+      if (data[1])
+        break;
+    end
+    check_post(trigger, 800, 1'b1, 1'b1, "CAP_STATUS during the count", newest);
+    counted = 0;
+    foreach (read_status[k]) begin
+      check_status_window(read_status[k], read_start[k], read_finish[k], trigger, newest, 1'b1,
+                          "CAP_STATUS during the count", checked);
+      if (checked && read_finish[k] < newest) begin
+        counted++;
+        check(read_status[k][12:2] == 11'd1024, $sformatf("count %0d during the count, expected 1024",
+                                                          read_status[k][12:2]));
+      end
+      check_status_bits(read_status[k], "CAP_STATUS during the count");
+    end
+    $display("%0d CAP_STATUS reads inside the count of 800", counted);
+    check(counted >= 3, $sformatf("only %0d CAP_STATUS reads inside the count of 800", counted));
+    finish_run("capture_post_status");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: requests that meet the count
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_meet();
+    logic [31:0]  status;
+    logic [31:0]  data;
+    bit           error;
+    int           trigger;
+    int           start;
+    int           finish;
+    int           read_start;
+    int           read_finish;
+    int           newest;
+    int           restart;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+
+    // a write of N, lanes and mode during the count is ignored
+    arm_post(1'b1, 700);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    apb.write_ok(CAP_CTRL, 32'h0000_0001 | cap_post(2));
+    apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(700), 32'hFFFF_FFFF);
+    wait_capture_done(40, data);
+    check_post(trigger, 700, 1'b1, 1'b1, "write of N during the count", newest);
+
+    // CAP_DATA during the count: PSLVERR, CAP_ADDR unchanged, capture undisturbed
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    apb.write_ok(CAP_ADDR, 32'h0000_0D55);
+    trigger_post(trigger, start, finish);
+    read_start = bus_cycle;
+    apb.expect_error(1'b0, CAP_DATA, 32'h0);
+    read_finish = bus_cycle;
+    apb.read_expect(CAP_ADDR, 32'h0000_0D55, 32'hFFFF_FFFF);
+    wait_capture_done(40, data);
+    check_post(trigger, 1023, 1'b1, 1'b1, "CAP_DATA read during the count", newest);
+    check(read_finish < newest, $sformatf("CAP_DATA read in cycles %0d to %0d, after the count ended at %0d",
+                                          read_start, read_finish, newest));
+
+    // arm during the count: restart at word 0 with the new lanes, mode and N
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    capture_lane_a = 5;
+    capture_lane_b = 2;
+    restart = bus_cycle;
+    arm_post(1'b1, 40);
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b01 && status[12:2] < 11'd300 && status[25:16] == status[11:2],
+          $sformatf("arm during the count: CAP_STATUS %08h", status));
+    dsp_wait(1200);
+    apb.read_expect(CAP_STATUS, 32'h0000_1001, 32'h0000_1FFF);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, data);
+    check_post(trigger, 40, 1'b1, 1'b1, "arm during the count", newest);
+    check(newest - restart > 1200, "arm during the count: capture stopped early");
+
+    // arm and trigger in one write: the arm wins
+    arm_post(1'b1, 3);
+    dsp_wait(100);
+    apb.write_ok(CAP_CTRL, CAP_ARM | CAP_TRIGGER | CAP_CONT | cap_lanes() | cap_post(3));
+    dsp_wait(100);
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b01 && status[12:2] > 11'd100, $sformatf("arm with trigger, N = 3: CAP_STATUS %08h", status));
+
+    finish_run("capture_post_meet");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: second trigger during the count
+  // ---------------------------------------------------------------------------
+  // The second trigger stops the count one DSP edge after its write, as a
+  // trigger with N = 0 would. The trigger's N stays, and so does every word.
+  task automatic run_capture_post_retrigger();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          error;
+    int          trigger;
+    int          second;
+    int          start;
+    int          finish;
+    int          newest;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+
+    // right after the first, with another N in its data
+    arm_post(1'b1, 600);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes() | cap_post(3), start, finish, data, error);
+    check(!error, "second trigger ended with PSLVERR");
+    second = start + trigger_delay;
+
+    // A read that starts after the write has completed is performed at least
+    // a DSP edge after the stop.
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b10 && !status[13] && status[12:2] == 11'd1024,
+          $sformatf("CAP_STATUS %08h after the second trigger", status));
+    check_stopped(trigger, 600, second, 1'b1, 1'b1, "second trigger during the count", newest);
+    check(newest - trigger < 600, $sformatf("second trigger: the count ran %0d cycles", newest - trigger));
+
+    // the way out of a count whose lane stops delivering words
+    arm_post(1'b1, 500);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    dsp_wait(50);
+    apb.write_ok(CTRL, 32'h04);
+    wait_invalid(8'h20, 200, "lane 5 disabled during the count");
+    dsp_wait(4);
+    apb.read_ok(CAP_STATUS, status);
+    dsp_wait(64);
+    apb.read_ok(CAP_STATUS, data);
+    check(status[1:0] == 2'b01 && status[13] && data == status,
+          $sformatf("count with lane 5 disabled: CAP_STATUS %08h, then %08h", status, data));
+    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
+    check(!error, "second trigger with lane 5 disabled ended with PSLVERR");
+    second = start + trigger_delay;
+    check(!pair_valid(second), $sformatf("second trigger cycle %0d has a valid word", second));
+    apb.read_ok(CAP_STATUS, data);
+    check(data[1:0] == 2'b10 && !data[13] && data[25:16] == status[25:16] && data[12:2] == status[12:2],
+          $sformatf("CAP_STATUS %08h after the second trigger, %08h before", data, status));
+    check_stopped(trigger, 500, second, 1'b1, 1'b1, "second trigger with lane 5 disabled", newest);
+    apb.write_ok(CTRL, 32'h24);
+    wait_valid(8'h24, 600, "lane 5 enabled again");
+    finish_run("capture_post_retrigger");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: done clear in the cycle the count ends
+  // ---------------------------------------------------------------------------
+  // A CAP_CTRL write followed at once by a trigger gives the cycles between
+  // two such writes. A CAP_STATUS write that follows a trigger the same way
+  // is taken to be performed as far after it. With N one less than that, the
+  // count ends in the cycle of the done clear and done stays set. With N two
+  // less it ends a cycle earlier and the clear takes done, and with N equal it
+  // ends a cycle later.
+  task automatic trigger_then(input logic [15:0] address, input logic [31:0] value, output int trigger,
+                              output int then_start, output int then_finish);
+    logic [31:0] data;
+    bit          error;
+    int          start;
+    int          finish;
+    timed_access(1'b1, CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes(), start, finish, data, error);
+    check(!error, "trigger write ended with PSLVERR");
+    then_start = bus_cycle;
+    apb.write_ok(address, value);
+    then_finish = bus_cycle;
+    trigger = start + trigger_delay;
+  endtask
+
+  task automatic measure_write_distance(output int distance);
+    logic [31:0]  status;
+    logic [31:0]  data;
+    logic [191:0] words [$];
+    bit           error;
+    int           start;
+    int           finish;
+    int           second;
+
+    arm_post(1'b1, 0);
+    dsp_wait(200);
+    timed_access(1'b1, CAP_CTRL, CAP_CONT | cap_lanes(), start, finish, data, error);
+    check(!error, "CAP_CTRL write while running ended with PSLVERR");
+    apb.write_ok(CAP_CTRL, CAP_TRIGGER | CAP_CONT | cap_lanes());
+    wait_capture_done(40, status);
+    read_capture((status[25:16] + 1023) % 1024, 1, words);
+    second = -1;
+    for (int c = finish; c < bus_cycle; c++)
+      if (pair_valid(c) && pair_word(c) === words[0])
+        second = c;
+    check(second > 0, "trigger right after a write: newest word not found on the bus");
+    distance = second - (start + trigger_delay);
+    $display("a write and the one right after it are performed %0d DSP cycles apart", distance);
+    $display("FIGURE write_distance_cycles %0d", distance);
+  endtask
+
+  task automatic run_capture_post_done_clear();
+    logic [31:0]  status;
+    int           distance;
+    int           trigger;
+    int           then_start;
+    int           then_finish;
+    int           newest;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    measure_write_distance(distance);
+
+    for (int k = 0; k < 3; k++) begin
+      arm_post(1'b1, distance - 2 + k);
+      dsp_wait(200);
+      trigger_then(CAP_STATUS, 32'h2, trigger, then_start, then_finish);
+      for (int tries = 0; tries < 40; tries++) begin
+        apb.read_ok(CAP_STATUS, status);
+        if (!status[0])
+          break;
+        dsp_wait(64);
+      end
+      check_post(trigger, distance - 2 + k, 1'b0, k > 0, $sformatf("done clear %0d cycles after the count ends", 1 - k),
+                 newest);
+    end
+    finish_run("capture_post_done_clear");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: arm at the edge where the count ends
+  // ---------------------------------------------------------------------------
+  // An arm that follows a trigger at once is performed at the edge that
+  // writes the word of cycle trigger + distance - 1. With N = distance - 1 the
+  // count ends at that edge, with one less one edge before it and with one
+  // more one edge after it. The arm restarts the capture in all three, and
+  // its word 0 lies as far after the arm's edge in each.
+  task automatic run_capture_post_arm_end();
+    logic [31:0] status;
+    int          distance;
+    int          words;
+    int          restart_words;
+    int          trigger;
+    int          arm_cycle;
+    int          arm_start;
+    int          arm_finish;
+    int          end_cycle;
+    int          start;
+    int          finish;
+    int          newest;
+    int          first;
+    int          offsets [3];
+    string       what;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    measure_write_distance(distance);
+
+    for (int k = 0; k < 3; k++) begin
+      words         = distance - 2 + k;
+      restart_words = 30 + k;
+      what          = (k == 0) ? "arm one edge after the count ends" :
+                      (k == 1) ? "arm at the edge where the count ends" : "arm one edge before the count ends";
+      arm_post(1'b1, words);
+      dsp_wait(400);
+      trigger_then(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(restart_words), trigger, arm_start,
+                   arm_finish);
+      arm_cycle = trigger + distance - 1;
+      end_cycle = post_newest(trigger, words);
+      $display("%s: N %0d, trigger in cycle %0d, count ends in cycle %0d, arm edge ends cycle %0d", what, words,
+               trigger, end_cycle, arm_cycle);
+      check(end_cycle - arm_cycle == k - 1,
+            $sformatf("%s: count ends in cycle %0d, the arm's edge ends cycle %0d", what, end_cycle, arm_cycle));
+      if ($test$plusargs("post_trace")) begin
+        string pattern;
+        pattern = "";
+        for (int c = trigger; c <= arm_cycle + 1; c++)
+          pattern = {pattern, pair_valid(c) ? "1" : "0"};
+        $display("POST_ARM_TRACE %0d %0d %0d %s", trigger, words, arm_cycle, pattern);
+      end
+
+      // the arm wins: running, done clear, count from word 0
+      apb.read_ok(CAP_STATUS, status);
+      check(status[1:0] == 2'b01 && !status[13] && status[12:2] < 11'd300 && status[25:16] == status[11:2],
+            $sformatf("%s: CAP_STATUS %08h", what, status));
+      apb.read_expect(CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(restart_words), 32'hFFFF_FFFF);
+
+      // the restarted capture, stopped before it wraps
+      dsp_wait(300);
+      trigger_post(trigger, start, finish);
+      wait_capture_done(40, status);
+      check_post(trigger, restart_words, 1'b0, 1'b1, $sformatf("%s, restarted", what), newest);
+      first      = take_before(newest, status[12:2] - 1);
+      offsets[k] = first - arm_cycle;
+      $display("%s: word 0 from cycle %0d, the arm's edge ends cycle %0d, access ended in cycle %0d", what, first,
+               arm_cycle, arm_finish);
+      check(first >= arm_cycle && first <= arm_finish,
+            $sformatf("%s: word 0 from cycle %0d, the arm's edge ends cycle %0d", what, first, arm_cycle));
+    end
+    check(offsets[0] == offsets[1] && offsets[1] == offsets[2],
+          $sformatf("word 0 %0d, %0d and %0d cycles after the arm's edge", offsets[0], offsets[1], offsets[2]));
+    finish_run("capture_post_arm_end");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: invalid cycles during the count
+  // ---------------------------------------------------------------------------
+  // Lane B disabled and enabled again, then ALIGN, while the count runs: the
+  // count waits out every cycle without both words.
+  task automatic run_capture_post_pause();
+    logic [31:0] status;
+    logic [31:0] data;
+    int          trigger;
+    int          start;
+    int          finish;
+    int          newest;
+    int          pause_start;
+    int          align_start;
+    int          gap;
+    int          align_gap;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+
+    pause_start = bus_cycle;
+    apb.write_ok(CTRL, 32'h04);
+    wait_invalid(8'h20, 200, "lane 5 disabled");
+    dsp_wait(4);
+    apb.read_ok(CAP_STATUS, status);
+    dsp_wait(64);
+    apb.read_ok(CAP_STATUS, data);
+    check(status[1:0] == 2'b01 && status[13] && data == status,
+          $sformatf("count with lane 5 disabled: CAP_STATUS %08h, then %08h", status, data));
+    apb.write_ok(CTRL, 32'h24);
+    wait_valid(8'h24, 600, "lane 5 enabled again");
+    dsp_wait(100);
+    align_start = bus_cycle;
+    apb.write_ok(ALIGN, 32'h1);
+    wait_valid(8'h24, 600, "ALIGN during the count");
+
+    wait_capture_done(40, status);
+    check_post(trigger, 1023, 1'b1, 1'b1, "lane disabled and ALIGN during the count", newest);
+    check(newest - trigger - 1023 >= 2 * 19 && newest > align_start,
+          $sformatf("count from cycle %0d to %0d skipped %0d cycles", trigger, newest, newest - trigger - 1023));
+    gap = first_gap(pause_start);
+    align_gap = first_gap(align_start);
+    check_cycles(newest, 1024, status[25:16], '{gap - 1, take_after(gap), align_gap - 1, take_after(align_gap)},
+                 "words around the pauses");
+
+    // trigger in a cycle without a valid word: the next take is the trigger
+    // word, and N takes follow it
+    arm_post(1'b1, 50);
+    dsp_wait(1200);
+    apb.write_ok(CTRL, 32'h04);
+    wait_invalid(8'h20, 200, "lane 5 disabled before the trigger");
+    dsp_wait(8);
+    trigger_post(trigger, start, finish);
+    check(!pair_valid(trigger), $sformatf("trigger cycle %0d has a valid word", trigger));
+    apb.write_ok(CTRL, 32'h24);
+    wait_valid(8'h24, 600, "lane 5 enabled after the trigger");
+    wait_capture_done(40, status);
+    check_post(trigger, 50, 1'b1, 1'b1, "trigger while lane 5 is disabled", newest);
+
+    // arm and trigger before any word: the trigger word is word 0
+    apb.write_ok(CTRL, 32'h04);
+    wait_invalid(8'h20, 200, "lane 5 disabled before the arm");
+    dsp_wait(8);
+    arm_post(1'b1, 5);
+    trigger_post(trigger, start, finish);
+    check(!pair_valid(trigger), $sformatf("trigger cycle %0d has a valid word", trigger));
+    apb.read_ok(CAP_STATUS, status);
+    check(status == 32'h0000_2001, $sformatf("arm and trigger before any word: CAP_STATUS %08h", status));
+    apb.write_ok(CTRL, 32'h24);
+    wait_valid(8'h24, 600, "lane 5 enabled after the arm and trigger");
+    wait_capture_done(40, status);
+    check(status[12:2] == 11'd6 && status[25:16] == 10'd6,
+          $sformatf("arm and trigger before any word, N = 5: CAP_STATUS %08h", status));
+    check_post(trigger, 5, 1'b0, 1'b1, "arm and trigger before any word", newest);
+    finish_run("capture_post_pause");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: dsp_rst_n alone during the count
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_dsp_reset();
+    logic [31:0]  status;
+    logic [31:0]  data;
+    logic [191:0] words [$];
+    bit           error;
+    bit           aborted;
+    int           trigger;
+    int           start;
+    int           finish;
+    int           read_start;
+    int           address;
+    int           reset_cycle;
+    int           found;
+    int           newest;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    read_start = bus_cycle;
+    apb.read_ok(CAP_STATUS, status);
+    check(status[1:0] == 2'b01, $sformatf("CAP_STATUS %08h during the count", status));
+    address = status[25:16];
+    dsp_wait(100);
+
+    #(0.21);
+    dsp_rst_n   = 1'b0;
+    reset_cycle = bus_cycle;
+    dsp_wait(1);
+    quiet_lanes = 8'hFF;
+    apb.expect_error_now(1'b0, CAP_STATUS, 32'h0);
+    apb.expect_error_now(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes());
+    @(negedge pclk);
+    quiet_lanes   = 8'h00;
+    dsp_rst_n     = 1'b1;
+    apb.start_now = 1'b1;
+    apb.access(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(9), data, error, aborted);
+    $display("CAP_CTRL arm in the first cycle after dsp_rst_n ended with %s", error ? "PSLVERR" : "OKAY");
+    check(error, "CAP_CTRL arm in the first cycle after dsp_rst_n ended without PSLVERR");
+    wait_dsp_ready(20);
+    apb.read_expect(CAP_STATUS, 32'h0, 32'hFFFF_FFFF);
+    apb.read_expect(CAP_CTRL,   32'h0, 32'hFFFF_FFFF);
+    apb.read_expect(CTRL,       32'h0, 32'h1FF);
+
+    // the count is dropped: no done when it would have ended
+    dsp_wait(1100);
+    apb.read_expect(CAP_STATUS, 32'h0, 32'hFFFF_FFFF);
+    apb.read_expect(IRQ_STATUS, 32'h0, 32'h2);
+
+    // the SRAM keeps the words written before the reset
+    read_capture((address + 724) % 1024, 2, words);
+    found = -1;
+    for (int c = read_start - 700; c < reset_cycle; c++)
+      if (pair_valid(c) && pair_word(c) === words[0])
+        found = c;
+    check(found > read_start - 500 && found < read_start - 200,
+          $sformatf("word %0d after dsp_rst_n is from cycle %0d, CAP_STATUS was read in cycle %0d", (address + 724) % 1024,
+                    found, read_start));
+    if (found > 0)
+      check(words[1] === pair_word(take_after(found)), "the word after it is not the next take");
+
+    // a new capture runs normally
+    apb.write_ok(CTRL, 32'h24);
+    wait_valid(8'h24, 400, "realignment after dsp_rst_n");
+    dsp_wait(32);
+    arm_post(1'b1, 9);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    wait_capture_done(40, status);
+    check_post(trigger, 9, 1'b1, 1'b1, "N = 9 after dsp_rst_n", newest);
+    finish_run("capture_post_dsp_reset");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: presetn alone during the count
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_apb_reset();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    int          trigger;
+    int          start;
+    int          finish;
+    int          reset_cycle;
+    int          newest;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    apb.write_ok(IRQ_EN, 32'h2);
+    apb.write_ok(CAP_ADDR, 32'h0000_0A0A);
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    irq_forbidden = 1'b1;
+
+    @(negedge pclk);
+    presetn     = 1'b0;
+    reset_cycle = bus_cycle;
+    pclk_wait(3);
+    presetn       = 1'b1;
+    apb.start_now = 1'b1;
+    apb.access(1'b1, CAP_CTRL, CAP_ARM | CAP_CONT | cap_lanes() | cap_post(4), data, error, aborted);
+    $display("CAP_CTRL arm in the first cycle after presetn ended with %s", error ? "PSLVERR" : "OKAY");
+    check(error, "CAP_CTRL arm in the first cycle after presetn ended without PSLVERR");
+    apb.read_expect(IRQ_EN,   32'h0, 32'hFFFF_FFFF);
+    apb.read_expect(CAP_ADDR, 32'h0, 32'hFFFF_FFFF);
+
+    wait_capture_done(40, status);
+    check_post(trigger, 1023, 1'b1, 1'b1, "presetn during the count", newest);
+    check(reset_cycle > trigger && reset_cycle < newest,
+          $sformatf("presetn in cycle %0d, the count ran from %0d to %0d", reset_cycle, trigger, newest));
+    pclk_wait(4);
+    apb.read_expect(IRQ_STATUS, 32'h2, 32'h2);
+    check(irq === 1'b0, "irq high with IRQ_EN reset");
+    irq_forbidden = 1'b0;
+    apb.write_ok(IRQ_EN, 32'h2);
+    pclk_wait(2);
+    check(irq === 1'b1, "irq low with done set and IRQ_EN written again");
+    finish_run("capture_post_apb_reset");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: adc_rst_n of a chosen lane during the count
+  // ---------------------------------------------------------------------------
+  task automatic run_capture_post_lane_reset();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit          error;
+    bit          aborted;
+    int          trigger;
+    int          start;
+    int          finish;
+    int          reset_cycle;
+    int          release_cycle;
+    int          newest;
+    int          gap;
+
+    post_bring_up();
+    measure_trigger(1200, "reference");
+    arm_post(1'b1, 1023);
+    dsp_wait(1200);
+    trigger_post(trigger, start, finish);
+    dsp_wait(100);
+
+    #(0.37);
+    adc_rst_n[5] = 1'b0;
+    reset_cycle  = bus_cycle;
+    dsp_wait(6);
+    quiet_lanes[5] = 1'b1;
+    apb.read_ok(CAP_STATUS, status);
+    dsp_wait(64);
+    apb.read_ok(CAP_STATUS, data);
+    check(status[1:0] == 2'b01 && status[13] && data == status,
+          $sformatf("count with lane 5 in reset: CAP_STATUS %08h, then %08h", status, data));
+    apb.expect_error_now(1'b0, lane_address(5, L_INFO), 32'h0);
+
+    @(negedge pclk);
+    quiet_lanes[5] = 1'b0;
+    adc_rst_n[5]   = 1'b1;
+    release_cycle  = bus_cycle;
+    apb.start_now  = 1'b1;
+    apb.access(1'b1, lane_address(5, L_SKEW_DB), 32'h0000_0C0C, data, error, aborted);
+    $display("lane 5 write in the first cycle after adc_rst_n[5] ended with %s", error ? "PSLVERR" : "OKAY");
+    check(error, "lane 5 write in the first cycle after adc_rst_n[5] ended without PSLVERR");
+    wait_lane_ready(5, 20);
+    apb.read_expect(lane_address(5, L_SKEW_DB), 32'h1000, 32'h00FF_FFFF);
+    wait_valid(8'h24, 400, "realignment after adc_rst_n[5]");
+
+    wait_capture_done(40, status);
+    check_post(trigger, 1023, 1'b1, 1'b1, "adc_rst_n[5] during the count", newest);
+    apb.read_ok(CAP_STATUS, status);
+    check(newest > release_cycle && newest - trigger - 1023 >= release_cycle - reset_cycle,
+          $sformatf("count from cycle %0d to %0d across the reset in cycles %0d to %0d", trigger, newest, reset_cycle,
+                    release_cycle));
+    gap = first_gap(reset_cycle);
+    check_cycles(newest, 1024, status[25:16], '{gap - 1, take_after(gap), take_after(take_after(gap))},
+                 "words around the lane reset");
+    finish_run("capture_post_lane_reset");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Post-trigger runs
+  // ---------------------------------------------------------------------------
+  // Each post-trigger run has a process of its own, which keeps every compiled
+  // process of the bench small enough to build in reasonable time.
+  int post_run = 0;
+
+  initial begin
+    wait (post_run == 1);
+    run_capture_post_zero();
+  end
+
+  initial begin
+    wait (post_run == 2);
+    run_capture_post_count();
+  end
+
+  initial begin
+    wait (post_run == 3);
+    run_capture_post_early();
+  end
+
+  initial begin
+    wait (post_run == 4);
+    run_capture_post_fields();
+  end
+
+  initial begin
+    wait (post_run == 5);
+    run_capture_post_status();
+  end
+
+  initial begin
+    wait (post_run == 6);
+    run_capture_post_meet();
+  end
+
+  initial begin
+    wait (post_run == 7);
+    run_capture_post_retrigger();
+  end
+
+  initial begin
+    wait (post_run == 8);
+    run_capture_post_done_clear();
+  end
+
+  initial begin
+    wait (post_run == 9);
+    run_capture_post_pause();
+  end
+
+  initial begin
+    wait (post_run == 10);
+    run_capture_post_dsp_reset();
+  end
+
+  initial begin
+    wait (post_run == 11);
+    run_capture_post_apb_reset();
+  end
+
+  initial begin
+    wait (post_run == 12);
+    run_capture_post_lane_reset();
+  end
+
+  initial begin
+    wait (post_run == 13);
+    run_capture_post_arm_end();
+  end
+
+  // ---------------------------------------------------------------------------
   // Run selection
   // ---------------------------------------------------------------------------
   string test;
@@ -1865,6 +3017,10 @@
     void'($value$plusargs("period_ns=%f", period_hi_ns));
     half_hi_ns = period_hi_ns / 2.0;
     half_lo_ns = period_hi_ns * 0.75;
+    if (test.len() > 12 && test.substr(0, 11) == "capture_post") begin
+      pclk_locked  = 1'b1;
+      pclk_half_ns = 5.5 * period_hi_ns;
+    end
     apb.half_ns = pclk_half_ns;
 
     // lanes a few picoseconds apart, the DSP clock about half a cycle away
@@ -1897,6 +3053,19 @@
       "fifo_slip":          run_fifo_slip();
       "capture_oneshot":    run_capture_oneshot();
       "capture_continuous": run_capture_continuous();
+      "capture_post_zero":       post_run = 1;
+      "capture_post_count":      post_run = 2;
+      "capture_post_early":      post_run = 3;
+      "capture_post_fields":     post_run = 4;
+      "capture_post_status":     post_run = 5;
+      "capture_post_meet":       post_run = 6;
+      "capture_post_retrigger":  post_run = 7;
+      "capture_post_done_clear": post_run = 8;
+      "capture_post_pause":      post_run = 9;
+      "capture_post_dsp_reset":  post_run = 10;
+      "capture_post_apb_reset":  post_run = 11;
+      "capture_post_lane_reset": post_run = 12;
+      "capture_post_arm_end":    post_run = 13;
       default: begin
         $display("BENCH FAIL unknown run %s", test);
         $finish;
