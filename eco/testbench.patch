Release 1.3 testbench: the rate steps, the sign reversals and a lone lane's wraps
in the bench, with each lane held to 0 symbols a slot off from a step to the
next and to TURN_FRAMING_BOUND after a step that turns its pulses back,
VERSION 0x0103, exact slip counts in the Doppler run, and +then=NAME+NAME for
several tests in one run. Apply with patch -p1 from the repository root.

--- a/tb/ppmrx_tb.sv
+++ b/tb/ppmrx_tb.sv
@@ -28,6 +28,7 @@
   localparam int LANE_SLIP_RET = 5;
   localparam int LANE_MISSED_MARKERS = 6;
   localparam int LANE_MARKERS = 7;
+  localparam logic [15:0] RELEASE = 16'h0103;
 
   // Register fields
   localparam int EVENT_GROUP_DROP = 12;
@@ -407,6 +408,23 @@
   logic [3:0] keep_previous = 4'h0;
   int keep_rise_group [LANES] = '{-1, -1, -1, -1};
 
+  // Words a slot off away from a wrap
+  // The model takes a word decided one slot early or late only near a wrap,
+  // so while a lane turns its pulses back such a word is marked near a slip
+  // for its own check and counted with the symbols off. Outside a turn it
+  // stays a word wrong, and stray_off counts it for the rate sequence.
+  bit lane_turning [LANES] = '{0, 0, 0, 0};
+  int stray_off [LANES] = '{0, 0, 0, 0};
+  int turn_marked [LANES] = '{-1, -1, -1, -1};
+
+  function automatic bit slot_off(int lane, int index, logic [31:0] word);
+    int slot;
+    if (word == '0 || !transmitter[lane].sent.exists(index) || word == transmitter[lane].sent[index].word)
+      return 0;
+    slot = decided_slot(word);
+    return slot == transmitter[lane].sent[index].decided - 1 || slot == transmitter[lane].sent[index].decided + 1;
+  endfunction
+
   always @(posedge core_clk) begin
     core_cycle++;
     if (!core_rst_n) begin
@@ -437,8 +455,26 @@
       fail("decoder group withdrawn or changed before dec_ready");
 
     if (dec_valid && dec_ready && core_rst_n) begin
+
+      // mark the words a slot off away from a wrap
+      turn_marked = '{-1, -1, -1, -1};
+      if (model.synced && !model.searching_gap)
+        for (int i = 0; i < LANES; i++)
+          if (dec_keep[i] && slot_off(i, model.lane_index(i, model.next_group), dec_data[32*i +: 32]) &&
+              !transmitter[i].sent[model.lane_index(i, model.next_group)].near_slip) begin
+            if (lane_turning[i]) begin
+              turn_marked[i] = model.lane_index(i, model.next_group);
+              transmitter[i].sent[turn_marked[i]].near_slip = 1;
+            end else begin
+              stray_off[i]++;
+            end
+          end
       model.check_group(dec_data, dec_keep, dec_marker);
       for (int i = 0; i < LANES; i++)
+        if (turn_marked[i] >= 0)
+          transmitter[i].sent[turn_marked[i]].near_slip = 0;
+
+      for (int i = 0; i < LANES; i++)
         if (dec_keep[i] && !keep_previous[i])
           keep_rise_group[i] = model.next_group - 1;
       keep_previous = dec_keep;
@@ -1266,7 +1302,7 @@
     #(RESET_LENGTH);
     @(posedge reg_clk);
     core_rst_n = 1'b1;
-    expect_register(VERSION, 16'h0102, "VERSION right after the core reset");
+    expect_register(VERSION, RELEASE, "VERSION right after the core reset");
 
     // run again after the core resets
     configure_receiver(DWELL_SYMBOLS, marker_period, HYPOTHESES, 0);
@@ -1374,7 +1410,7 @@
     write_register(CONTROL, {3'b000, 5'(HYPOTHESES), 8'h00});
     note("reset values");
     expect_register(ID, 16'h5052, "ID");
-    expect_register(VERSION, 16'h0102, "VERSION");
+    expect_register(VERSION, RELEASE, "VERSION");
     expect_register(DWELL, 16'd128, "DWELL");
     expect_register(MIN_PHOTONS, 16'd64, "MIN_PHOTONS");
     expect_register(MARKER_PERIOD, 16'd3788, "MARKER_PERIOD");
@@ -1396,7 +1432,7 @@
     write_register(ID, 16'hFFFF);
     expect_register(ID, 16'h5052, "ID after a write");
     write_register(VERSION, 16'h0);
-    expect_register(VERSION, 16'h0102, "VERSION after a write");
+    expect_register(VERSION, RELEASE, "VERSION after a write");
     foreach (unmapped[k]) begin
       write_register(unmapped[k], 16'hFFFF);
       expect_register(unmapped[k], 16'h0, "unmapped address");
@@ -1571,16 +1607,18 @@
     write_register(DOPPLER_HI, 16'h0);
     #(3000.0);
 
-    // every lane slipped with the transmitter, one way only
+    // Every lane slipped with the transmitter, one way only and exactly. A
+    // lane still short of a slip here, 75 symbols after the return to rate 0,
+    // would take it later against the drift of the next phase or not at all.
     for (int i = 0; i < LANES; i++) begin
       wraps = negative ? transmitter[i].short_symbols - short_before[i] : transmitter[i].long_symbols - long_before[i];
       read_register(lane_register(i, negative ? LANE_SLIP_RET : LANE_SLIP_ADV), value);
       slips = value;
       read_register(lane_register(i, negative ? LANE_SLIP_ADV : LANE_SLIP_RET), value);
       note($sformatf("lane %0d: %0d transmitter wraps, %0d slips, %0d the other way", i, wraps, slips, value));
-      if (slips < wraps - 2 || slips > wraps + 2)
+      if (slips != wraps)
         fail($sformatf("lane %0d slipped %0d times for %0d transmitter wraps", i, slips, wraps));
-      if (value > 1)
+      if (value != 0)
         fail($sformatf("lane %0d slipped %0d times against the drift", i, value));
     end
   endtask
@@ -2833,74 +2871,511 @@
     end
   endtask
 
-  // Slow Doppler steps
-  // After a hold at rate 0 as long as the framing model's (900 symbols), the
-  // rate steps to 1/1600 or 1/3200 slot per slot, chosen by +rate=N (0 to 3:
-  // +1/1600, -1/1600, +1/3200, -1/3200), for 900 symbols and back to 0 for
-  // 900. Every lane must slip with the drift only, as many times as the
-  // transmitter wraps within two, keep its lock, and deliver every word
-  // beyond five symbols of a wrap exactly. The specification bounds the
-  // symbols off at these steps only for a loop without lock states, so this
-  // test is not in the bench list (make slow-doppler).
-  localparam real SLOW_DRIFTS [4] = '{1.0 / 1600.0, -1.0 / 1600.0, 1.0 / 3200.0, -1.0 / 3200.0};
-  localparam int SLOW_SYMBOLS = 900;
+  // Rate steps
+  // A sequence holds each rate for its count of symbols and then steps to the
+  // next. Rates are coded 0 and +-1 to +-3, for 1/3200, 1/1600 and 1/800 slot
+  // per slot. The slip counters are read at the end of each hold, and that
+  // read must show no slip against the hold's rate (at 0, against the rate
+  // before). At the end of a hold at rate 0 no slip can be pending, because
+  // the pulses stand still on one side of the half-slot point and the lane
+  // phase must lie in the interval that their m allows, so there the sums
+  // must equal the wraps each way. A step that reverses the rate is the one
+  // exception. It can leave a lane one slip short or over each way, when a
+  // slip of the old rate still pending at the step is undone with its wrap,
+  // or one taken just ahead of a wrap that never comes is taken back.
+  localparam real STEP_DRIFTS [4] = '{0.0, 1.0 / 3200.0, 1.0 / 1600.0, 1.0 / 800.0};
+  localparam int STEP_DIVISORS [4] = '{1, 3200, 1600, 800};
+
+  // Symbols framed a slot off or erased that a lane delivers from one step to
+  // the next, the specification's bounds for a step that keeps the direction
+  // of the lane's wraps and for one that turns its pulses back
+  localparam int STEP_FRAMING_BOUND = 0;
+  localparam int TURN_FRAMING_BOUND = 6;
+
+  // LOCK_STATUS polls, and the time left at the end of a hold for the counters
+  localparam realtime HOLD_POLL = 4000.0;
+  localparam realtime HOLD_READS = 8000.0;
+
+  // Every step between two of the rates that does not reverse the sign, the
+  // slow steps from and to 0 first, each after 300 to 5,000 symbols at its
+  // first rate
+  localparam int STEP_RATES [25] = '{0, 1, 0, 2, 0, -1, 0, -2, 0, 3, 2, 1, 3, 1, 2, 3, 0, -3, -2, -1, -3, -1, -2, -3, 0};
+  localparam int STEP_HOLDS [25] = '{5000, 2000, 5000, 300, 300, 5000, 5000, 1000, 2000, 5000, 300, 1000, 300,
+                                     5000, 2000, 300, 700, 300, 5000, 300, 2000, 1000, 300, 1000, 1000};
+
+  // Every step from one sign to the other, between a step from 0 and one back
+  localparam int REVERSAL_RATES [21] = '{0, 3, -3, 2, -2, 1, -1, 3, -2, 3, -1, 2, -3, 1, -2, 2, -1, 1, -3, 3, 0};
+  localparam int REVERSAL_HOLDS [21] = '{1000, 300, 5000, 300, 2000, 1000, 5000, 700, 300, 2000, 300, 5000, 1000,
+                                         300, 700, 1500, 2000, 300, 300, 1000, 1000};
 
-  task automatic run_slow_doppler();
+  function automatic real step_drift(int code);
+    return code < 0 ? -STEP_DRIFTS[-code] : STEP_DRIFTS[code];
+  endfunction
+
+  function automatic int step_sign(int code);
+    return code > 0 ? 1 : (code < 0 ? -1 : 0);
+  endfunction
+
+  function automatic string step_name(int code);
+    if (code == 0)
+      return "0";
+    return $sformatf("%s1/%0d", code < 0 ? "-" : "+", STEP_DIVISORS[code < 0 ? -code : code]);
+  endfunction
+
+  // DOPPLER = round(6 * drift * 2**32)
+  function automatic logic [31:0] doppler_rate(real drift);
+    int magnitude = $rtoi(6.0 * (drift < 0.0 ? -drift : drift) * 4294967296.0 + 0.5);
+    return drift < 0.0 ? -32'(magnitude) : 32'(magnitude);
+  endfunction
+
+  // Commit a rate, with the drift starting as in doppler_phase
+  task automatic step_rate(real drift);
+    logic [31:0] rate = doppler_rate(drift);
+    write_register(DOPPLER_LO, rate[15:0]);
+    for (int i = 0; i < LANES; i++)
+      transmitter[i].drift = drift;
+    write_register(DOPPLER_HI, rate[31:16]);
+  endtask
+
+  // Poll LOCK_STATUS until a time, and fail once if it leaves 0x0FAA
+  task automatic watch_lock(realtime deadline, string when);
     logic [15:0] status;
+    bit reported = 0;
+    while ($realtime + HOLD_POLL < deadline) begin
+      #(HOLD_POLL);
+      read_register(LOCK_STATUS, status);
+      if (status != 16'h0FAA && !reported) begin
+        fail($sformatf("LOCK_STATUS %04h %s", status, when));
+        reported = 1;
+      end
+    end
+    if ($realtime < deadline)
+      #(deadline - $realtime);
+  endtask
+
+  task automatic read_slips(output int ahead [LANES], output int back [LANES]);
     logic [15:0] value;
-    logic [31:0] rate;
-    int choice = 0;
-    int wraps_before [LANES];
-    int wraps;
-    int with_drift;
+    for (int i = 0; i < LANES; i++) begin
+      read_register(lane_register(i, LANE_SLIP_ADV), value);
+      ahead[i] = value;
+      read_register(lane_register(i, LANE_SLIP_RET), value);
+      back[i] = value;
+    end
+  endtask
+
+  task automatic expect_no_losses(string when);
+    for (int i = 0; i < LANES; i++)
+      expect_register(lane_register(i, LANE_LOSS_COUNT), 16'h0, $sformatf("LANE_LOSS_COUNT %0d %s", i, when));
+  endtask
+
+  // Symbols off near the wraps since a start, each charged to the wrap of its
+  // lane whose window holds it, against a bound for one wrap
+  task automatic check_wrap_framing(int tolerated_first [LANES], int wraps_first [LANES], int bound, string when);
+    int total_off = 0;
+    int total_wraps = 0;
+    for (int i = 0; i < LANES; i++) begin
+      int lane_off = 0;
+      int wraps_off = 0;
+      int worst = 0;
+      int worst_wrap = -1;
+      int wraps = transmitter[i].wrap_indices.size() - wraps_first[i];
+      for (int w = wraps_first[i]; w < transmitter[i].wrap_indices.size(); w++) begin
+        int wrap = transmitter[i].wrap_indices[w];
+        int off = 0;
+        for (int t = tolerated_first[i]; t < model.tolerated_indices[i].size(); t++)
+          if (model.tolerated_indices[i][t] >= wrap - SLIP_WINDOW && model.tolerated_indices[i][t] <= wrap + SLIP_WINDOW)
+            off++;
+        lane_off += off;
+        if (off > 0)
+          wraps_off++;
+        if (off > worst) begin
+          worst = off;
+          worst_wrap = wrap;
+        end
+      end
+      total_off += model.tolerated_indices[i].size() - tolerated_first[i];
+      total_wraps += wraps;
+      note($sformatf("lane %0d: %0d symbols off at %0d of %0d wraps %s, at most %0d at one", i, lane_off, wraps_off, wraps, when, worst));
+      if (worst > bound)
+        fail($sformatf("lane %0d: %0d symbols off by a slot or erased at %0d of %0d wraps %s, %0d at the wrap of symbol %0d, the bound is %0d a wrap",
+                       i, lane_off, wraps_off, wraps, when, worst, worst_wrap, bound));
+    end
+    note($sformatf("%0d symbols off by a slot near %0d wraps %s", total_off, total_wraps, when));
+    if (total_off > bound * total_wraps)
+      fail($sformatf("%0d symbols off near %0d wraps %s, the bound is %0d a wrap", total_off, total_wraps, when, bound));
+  endtask
+
+  task automatic run_rate_sequence(int rates [$], int holds [$]);
+    int long_first [LANES];
+    int short_first [LANES];
+    int tolerated_first [LANES];
+    int stray_first [LANES];
+    int tolerated_step [LANES];
+    int stray_step [LANES];
+    int last_way [LANES];
+    int turns [LANES];
+    int turn_off [LANES];
+    int turn_worst [LANES];
+    int step_off;
+    int long_hold [LANES];
+    int short_hold [LANES];
+    int ahead_sum [LANES];
+    int back_sum [LANES];
+    int ahead [LANES];
+    int back [LANES];
+    int reversals = 0;
     int against;
-    int errors_before;
-    real drift;
+    int tolerated_hold;
+    int errors_hold;
+    int groups_hold;
+    int full_hold;
+    realtime hold_end;
+    string when;
+    string counts;
+    string way;
+    logic [15:0] status;
 
-    void'($value$plusargs("rate=%d", choice));
-    drift = SLOW_DRIFTS[choice % 4];
-    rate = 32'($rtoi(6.0 * drift * 4294967296.0));
     ready_random = 1;
     start_receiver(DWELL_SYMBOLS, HYPOTHESES);
     wait_acquisition(HYPOTHESES);
     wait_aligned((2 * marker_period + 200) * SYMBOL_TIME);
     model.may_erase = '{0, 0, 0, 0};
-    #(SLOW_SYMBOLS * SYMBOL_TIME);
-    for (int i = 0; i < LANES; i++)
-      wraps_before[i] = transmitter[i].long_symbols + transmitter[i].short_symbols;
-    errors_before = model.errors;
+    if (doppler_rate(DRIFT) != DOPPLER_RATE)
+      fail($sformatf("testbench plan: DOPPLER %08h for 1/800, expected %08h", doppler_rate(DRIFT), DOPPLER_RATE));
+    for (int i = 0; i < LANES; i++) begin
+      expect_register(lane_register(i, LANE_SLIP_ADV), 16'h0, "LANE_SLIP_ADV before the steps");
+      expect_register(lane_register(i, LANE_SLIP_RET), 16'h0, "LANE_SLIP_RET before the steps");
+      long_first[i] = transmitter[i].long_symbols;
+      short_first[i] = transmitter[i].short_symbols;
+      tolerated_first[i] = model.tolerated_indices[i].size();
+      stray_first[i] = stray_off[i];
+      tolerated_step[i] = tolerated_first[i];
+      stray_step[i] = stray_first[i];
+      last_way[i] = 0;
+      turns[i] = 0;
+      turn_off[i] = 0;
+      turn_worst[i] = 0;
+      ahead_sum[i] = 0;
+      back_sum[i] = 0;
+    end
+    lane_turning = '{0, 0, 0, 0};
+    expect_no_losses("before the steps");
+    hold_end = $realtime + holds[0] * SYMBOL_TIME;
+
+    for (int i = 0; i < LANES; i++) begin
+      long_hold[i] = transmitter[i].long_symbols;
+      short_hold[i] = transmitter[i].short_symbols;
+    end
+    tolerated_hold = model.tolerated;
+    errors_hold = model.errors;
+    groups_hold = model.groups;
+    full_hold = model.full_groups;
+
+    for (int k = 0; k < rates.size(); k++) begin
+      when = k == 0 ? "at 0 before the steps" : $sformatf("at %s after the step from %s", step_name(rates[k]), step_name(rates[k - 1]));
+
+      // hold, then read the slips of the hold
+      watch_lock(hold_end - HOLD_READS, when);
+      read_slips(ahead, back);
+      counts = "";
+      for (int i = 0; i < LANES; i++) begin
+        ahead_sum[i] += ahead[i];
+        back_sum[i] += back[i];
+        counts = {counts, $sformatf(" %0d/%0d:%0d/%0d", transmitter[i].long_symbols - long_hold[i], transmitter[i].short_symbols - short_hold[i],
+                                    ahead[i], back[i])};
+      end
+      note($sformatf("%0d symbols %s, wraps ahead/back:slips ahead/back%s, %0d symbols off, %0d words wrong",
+                     holds[k], when, counts, model.tolerated - tolerated_hold, model.errors - errors_hold));
 
-    // step up, then back to 0
-    write_register(DOPPLER_LO, rate[15:0]);
-    for (int i = 0; i < LANES; i++)
-      transmitter[i].drift = drift;
-    write_register(DOPPLER_HI, rate[31:16]);
-    note($sformatf("DOPPLER %08h, %0.6f slot per slot after %0d symbols at 0", rate, drift, SLOW_SYMBOLS));
-    #(SLOW_SYMBOLS * SYMBOL_TIME);
-    write_register(DOPPLER_LO, 16'h0);
+      // no slip against the rate of the hold, or at 0 against the rate before
+      for (int i = 0; i < LANES; i++) begin
+        case (rates[k] != 0 ? step_sign(rates[k]) : (k > 0 ? step_sign(rates[k - 1]) : 0))
+          1: against = back[i];
+          -1: against = ahead[i];
+          default: against = ahead[i] + back[i];
+        endcase
+        if (against != 0)
+          fail($sformatf("lane %0d slipped %0d ahead and %0d back %s, %0d against the drift", i, ahead[i], back[i], when, against));
+      end
+
+      if (model.groups - groups_hold != model.full_groups - full_hold)
+        fail($sformatf("%0d groups with erasures %s", (model.groups - groups_hold) - (model.full_groups - full_hold), when));
+
+      // at rate 0 every lane has slipped with its wraps
+      if (rates[k] == 0) begin
+        for (int i = 0; i < LANES; i++) begin
+          int wraps_ahead = transmitter[i].long_symbols - long_first[i];
+          int wraps_back = transmitter[i].short_symbols - short_first[i];
+          if (ahead_sum[i] - back_sum[i] != wraps_ahead - wraps_back ||
+              ahead_sum[i] > wraps_ahead + reversals || ahead_sum[i] < wraps_ahead - reversals)
+            fail($sformatf("lane %0d slipped %0d ahead and %0d back for %0d wraps ahead and %0d back over %0d reversals, %s",
+                           i, ahead_sum[i], back_sum[i], wraps_ahead, wraps_back, reversals, when));
+        end
+        expect_no_losses(when);
+      end
+      if ($realtime < hold_end)
+        #(hold_end - $realtime);
+
+      // hold each lane to the bound of the step, for the symbols delivered since it
+      counts = "";
+      for (int i = 0; i < LANES; i++) begin
+        step_off = model.tolerated_indices[i].size() - tolerated_step[i] + stray_off[i] - stray_step[i];
+        if (lane_turning[i]) begin
+          turn_off[i] += step_off;
+          if (step_off > turn_worst[i])
+            turn_worst[i] = step_off;
+          counts = {counts, $sformatf(" %0d:%0d", i, step_off)};
+          if (step_off > TURN_FRAMING_BOUND)
+            fail($sformatf("lane %0d: %0d symbols off by a slot or erased %s, which turned its pulses back, the bound at a turn is %0d",
+                           i, step_off, when, TURN_FRAMING_BOUND));
+        end else if (step_off > STEP_FRAMING_BOUND) begin
+          fail($sformatf("lane %0d: %0d symbols off by a slot or erased %s, which kept the direction of its wraps, the bound is %0d",
+                         i, step_off, when, STEP_FRAMING_BOUND));
+        end
+        tolerated_step[i] = model.tolerated_indices[i].size();
+        stray_step[i] = stray_off[i];
+      end
+      if (counts != "")
+        note($sformatf("symbols off by a slot or erased %s, lane:count for each lane turned back%s", when, counts));
+
+      if (k + 1 == rates.size())
+        break;
+
+      // Take each lane's last wrap from the transmitter, so that a step turns
+      // its pulses back where the new rate has the other sign. The lanes have
+      // no drift of their own, so one hold wraps them one way at most.
+      for (int i = 0; i < LANES; i++) begin
+        if (transmitter[i].long_symbols > long_hold[i] && transmitter[i].short_symbols > short_hold[i])
+          fail($sformatf("testbench plan: lane %0d wrapped both ways %s", i, when));
+        if (transmitter[i].long_symbols > long_hold[i])
+          last_way[i] = 1;
+        else if (transmitter[i].short_symbols > short_hold[i])
+          last_way[i] = -1;
+        lane_turning[i] = last_way[i] * step_sign(rates[k + 1]) < 0;
+        if (lane_turning[i])
+          turns[i]++;
+      end
+
+      // step
+      step_rate(step_drift(rates[k + 1]));
+      hold_end = $realtime + holds[k + 1] * SYMBOL_TIME;
+      for (int i = 0; i < LANES; i++) begin
+        long_hold[i] = transmitter[i].long_symbols;
+        short_hold[i] = transmitter[i].short_symbols;
+      end
+      tolerated_hold = model.tolerated;
+      errors_hold = model.errors;
+      groups_hold = model.groups;
+      full_hold = model.full_groups;
+      note($sformatf("DOPPLER %08h, %0.6f slot per slot after %0d symbols at %s", doppler_rate(step_drift(rates[k + 1])),
+                     step_drift(rates[k + 1]), holds[k], step_name(rates[k])));
+
+      // Slips of the old rate can land just after a reversal, so they are
+      // read at once and left out of the new hold's count.
+      if (step_sign(rates[k]) * step_sign(rates[k + 1]) < 0) begin
+        reversals++;
+        if (rates[k] > 0)
+          way = "ahead";
+        else
+          way = "back";
+        counts = "";
+        for (int i = 0; i < LANES; i++) begin
+          read_register(lane_register(i, rates[k] > 0 ? LANE_SLIP_ADV : LANE_SLIP_RET), status);
+          if (rates[k] > 0)
+            ahead_sum[i] += status;
+          else
+            back_sum[i] += status;
+          counts = {counts, $sformatf(" %0d", status)};
+        end
+        note($sformatf("slips %s with the old rate just after the reversal:%s", way, counts));
+      end
+    end
+
+    // symbols off over the steps, no event and the lock kept
+    lane_turning = '{0, 0, 0, 0};
     for (int i = 0; i < LANES; i++)
-      transmitter[i].drift = 0.0;
-    write_register(DOPPLER_HI, 16'h0);
-    #(SLOW_SYMBOLS * SYMBOL_TIME);
+      note($sformatf("lane %0d: %0d symbols off by a slot or erased over the steps, %0d of them after %0d turns, at most %0d at one",
+                     i, model.tolerated_indices[i].size() - tolerated_first[i] + stray_off[i] - stray_first[i], turn_off[i],
+                     turns[i], turn_worst[i]));
+    expect_events(16'h0000, 16'hFFFF, "after the steps");
+    read_register(LOCK_STATUS, status);
+    if (status != 16'h0FAA)
+      fail($sformatf("LOCK_STATUS %04h after the steps", status));
+    if (model.full_groups != model.groups)
+      fail($sformatf("%0d groups with erasures", model.groups - model.full_groups));
+  endtask
 
-    // slips with the drift only, and the lock kept
-    for (int i = 0; i < LANES; i++) begin
-      wraps = transmitter[i].long_symbols + transmitter[i].short_symbols - wraps_before[i];
-      read_register(lane_register(i, drift > 0 ? LANE_SLIP_ADV : LANE_SLIP_RET), value);
-      with_drift = value;
-      read_register(lane_register(i, drift > 0 ? LANE_SLIP_RET : LANE_SLIP_ADV), value);
-      against = value;
-      read_register(lane_register(i, LANE_LOSS_COUNT), status);
-      note($sformatf("lane %0d: %0d transmitter wraps, %0d slips, %0d against the drift, %0d losses", i, wraps, with_drift, against, status));
-      if (with_drift < wraps - 2 || with_drift > wraps + 2 || against != 0)
-        fail($sformatf("lane %0d slipped %0d times with the drift and %0d against it for %0d wraps", i, with_drift, against, wraps));
-      if (status != 16'h0)
-        fail($sformatf("LANE_LOSS_COUNT %0d reads %0d after the slow step", i, status));
+  function automatic int sequence_symbols(bit reversals);
+    int total = 0;
+    if (reversals)
+      foreach (REVERSAL_HOLDS[k])
+        total += REVERSAL_HOLDS[k];
+    else
+      foreach (STEP_HOLDS[k])
+        total += STEP_HOLDS[k];
+    return total;
+  endfunction
+
+  task automatic run_rate_steps();
+    int rates [$];
+    int holds [$];
+    foreach (STEP_RATES[k]) begin
+      rates.push_back(STEP_RATES[k]);
+      holds.push_back(STEP_HOLDS[k]);
+    end
+    run_rate_sequence(rates, holds);
+  endtask
+
+  task automatic run_rate_reversals();
+    int rates [$];
+    int holds [$];
+    foreach (REVERSAL_RATES[k]) begin
+      rates.push_back(REVERSAL_RATES[k]);
+      holds.push_back(REVERSAL_HOLDS[k]);
+    end
+    run_rate_sequence(rates, holds);
+  endtask
+
+  // Slow Doppler steps
+  // One step from rate 0 to 1/1600 or 1/3200 slot per slot and back, chosen by
+  // +rate=N (0 to 3: +1/1600, -1/1600, +1/3200, -1/3200), each rate held for
+  // 900 symbols, the framing model's longest hold (make slow-doppler).
+  localparam int SLOW_CODES [4] = '{2, -2, 1, -1};
+  localparam int SLOW_SYMBOLS = 900;
+
+  task automatic run_slow_doppler();
+    int choice = 0;
+    int rates [$];
+    int holds [$];
+    void'($value$plusargs("rate=%d", choice));
+    rates = '{0, SLOW_CODES[choice % 4], 0};
+    holds = '{SLOW_SYMBOLS, SLOW_SYMBOLS, SLOW_SYMBOLS};
+    run_rate_sequence(rates, holds);
+  endtask
+
+  // Lone lane
+  // With DOPPLER at 0 and three lanes still, the pulses of one lane drift by
+  // its clock offset, in millionths of a slot a slot, which gives one wrap
+  // in 250 symbols at 200 ppm. Each lane in turn drifts through its wraps
+  // and stops with its pulses back in the middle of their slots, where no
+  // slip can be pending. It must slip once at each wrap, the way of its
+  // drift, and the others not at all, with every symbol framed exactly.
+  localparam int LONE_PPM [LANES] = '{200, -200, 100, -150};
+  localparam int LONE_WRAPS [LANES] = '{8, 8, 4, 6};
+  localparam int LONE_HOLD = 500;
+  localparam real LONE_PHASE_END = 0.02;
+
+  function automatic int lone_symbols(int lane);
+    return LONE_WRAPS[lane] * 1000000 / (SYMBOL_SLOTS * (LONE_PPM[lane] < 0 ? -LONE_PPM[lane] : LONE_PPM[lane]));
+  endfunction
+
+  task automatic run_lone_lane();
+    int wraps_first [LANES];
+    int tolerated_first [LANES];
+    int long_before [LANES];
+    int short_before [LANES];
+    int ahead_sum [LANES];
+    int back_sum [LANES];
+    int ahead [LANES];
+    int back [LANES];
+    int groups_before;
+    int full_before;
+    int polls;
+    int seen_wraps;
+    realtime start;
+    realtime limit;
+    logic [15:0] value;
+    logic [15:0] status;
+    bit reported;
+    string when;
+
+    ready_random = 1;
+    start_receiver(DWELL_SYMBOLS, HYPOTHESES);
+    wait_acquisition(HYPOTHESES);
+    wait_aligned((2 * marker_period + 200) * SYMBOL_TIME);
+    model.may_erase = '{0, 0, 0, 0};
+    wait_markers(1, 2.0 * marker_period * SYMBOL_TIME);
+    expect_no_losses("before the lone drifts");
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      when = $sformatf("with lane %0d drifting alone", lane);
+      read_slips(ahead, back);
+      for (int i = 0; i < LANES; i++) begin
+        if (ahead[i] != 0 || back[i] != 0)
+          fail($sformatf("lane %0d slipped %0d ahead and %0d back before lane %0d drifted", i, ahead[i], back[i], lane));
+        wraps_first[i] = transmitter[i].wrap_indices.size();
+        tolerated_first[i] = model.tolerated_indices[i].size();
+        long_before[i] = transmitter[i].long_symbols;
+        short_before[i] = transmitter[i].short_symbols;
+        ahead_sum[i] = 0;
+        back_sum[i] = 0;
+      end
+      groups_before = model.groups;
+      full_before = model.full_groups;
+
+      // drift through the wraps and stop in the middle of a slot
+      transmitter[lane].drift = LONE_PPM[lane] * 1.0e-6;
+      note($sformatf("lane %0d pulses drift %0d ppm, %0.8f slot per slot, for %0d wraps", lane, LONE_PPM[lane],
+                     transmitter[lane].drift, LONE_WRAPS[lane]));
+      start = $realtime;
+      limit = 1.2 * lone_symbols(lane) * SYMBOL_TIME + 40000.0;
+      polls = 0;
+      reported = 0;
+      seen_wraps = 0;
+      while ((transmitter[lane].wrap_indices.size() - wraps_first[lane] < LONE_WRAPS[lane] ||
+              transmitter[lane].phase > LONE_PHASE_END || transmitter[lane].phase < -LONE_PHASE_END) && $realtime - start < limit) begin
+        #(200.0);
+        if (transmitter[lane].wrap_indices.size() - wraps_first[lane] > seen_wraps) begin
+          seen_wraps++;
+          note($sformatf("lane %0d transmitter wraps at symbol %0d", lane, transmitter[lane].wrap_indices[$]));
+        end
+        if (++polls % 20 != 0)
+          continue;
+
+        // the lock, and the slips of the lone lane as they come
+        read_register(LOCK_STATUS, status);
+        if (status != 16'h0FAA && !reported) begin
+          fail($sformatf("LOCK_STATUS %04h %s", status, when));
+          reported = 1;
+        end
+        read_register(lane_register(lane, LANE_SLIP_ADV), value);
+        ahead_sum[lane] += value;
+        if (value != 0)
+          note($sformatf("lane %0d slipped ahead %0d, the transmitter at symbol %0d", lane, value, transmitter[lane].next_index));
+        read_register(lane_register(lane, LANE_SLIP_RET), value);
+        back_sum[lane] += value;
+        if (value != 0)
+          note($sformatf("lane %0d slipped back %0d, the transmitter at symbol %0d", lane, value, transmitter[lane].next_index));
+      end
+      transmitter[lane].drift = 0.0;
+      if (transmitter[lane].wrap_indices.size() - wraps_first[lane] < LONE_WRAPS[lane])
+        fail($sformatf("testbench plan: lane %0d wrapped %0d times in %0.1f us", lane,
+                       transmitter[lane].wrap_indices.size() - wraps_first[lane], limit / 1000.0));
+      note($sformatf("lane %0d still again at phase %0.3f slot after %0.1f us", lane, transmitter[lane].phase, ($realtime - start) / 1000.0));
+      watch_lock($realtime + LONE_HOLD * SYMBOL_TIME, when);
+
+      // one slip at each wrap of the lone lane, none elsewhere
+      read_slips(ahead, back);
+      for (int i = 0; i < LANES; i++) begin
+        int wraps_ahead = transmitter[i].long_symbols - long_before[i];
+        int wraps_back = transmitter[i].short_symbols - short_before[i];
+        ahead_sum[i] += ahead[i];
+        back_sum[i] += back[i];
+        note($sformatf("lane %0d: %0d wraps ahead and %0d back, %0d slips ahead and %0d back %s", i, wraps_ahead, wraps_back,
+                       ahead_sum[i], back_sum[i], when));
+        if (ahead_sum[i] != wraps_ahead || back_sum[i] != wraps_back)
+          fail($sformatf("lane %0d slipped %0d ahead and %0d back for %0d wraps ahead and %0d back %s", i, ahead_sum[i], back_sum[i],
+                         wraps_ahead, wraps_back, when));
+      end
+      expect_no_losses(when);
+      check_wrap_framing(tolerated_first, wraps_first, STEP_FRAMING_BOUND, when);
+      if (model.groups - groups_before != model.full_groups - full_before)
+        fail($sformatf("%0d groups with erasures %s", (model.groups - groups_before) - (model.full_groups - full_before), when));
     end
-    note($sformatf("%0d words wrong, %0d off by a slot near the wraps", model.errors - errors_before, model.tolerated));
+    expect_events(16'h0000, 16'hFFFF, "after the lone drifts");
     read_register(LOCK_STATUS, status);
     if (status != 16'h0FAA)
-      fail($sformatf("LOCK_STATUS %04h after the slow step", status));
+      fail($sformatf("LOCK_STATUS %04h after the lone drifts", status));
   endtask
 
   // Test plans
@@ -3024,6 +3499,21 @@
         lane_skew = '{0, 40, 100, 150};
         setup_lanes(plan_period(lane_skew, HYPOTHESES), lane_skew, ppm);
       end
+      "rate_steps", "rate_reversals": begin
+
+        // four lane clocks apart within 200 ppm, and time for every hold
+        lane_skew = '{0, 20, 50, 10};
+        watchdog = 1000000.0 + 1.2 * SYMBOL_TIME * sequence_symbols(test_name == "rate_reversals");
+        setup_lanes(plan_period(lane_skew, HYPOTHESES), lane_skew, ppm);
+      end
+      "lone_lane": begin
+        ppm = '{0.0, 0.0, 0.0, 0.0};
+        lane_skew = '{0, 20, 50, 10};
+        watchdog = 1000000.0;
+        for (int i = 0; i < LANES; i++)
+          watchdog += 1.2 * SYMBOL_TIME * (lone_symbols(i) + LONE_HOLD + 1000);
+        setup_lanes(plan_period(lane_skew, HYPOTHESES), lane_skew, ppm);
+      end
       "phase_step", "lane_step": begin
         ppm = '{0.0, 0.0, 0.0, 0.0};
         lane_skew = '{0, 20, 50, 10};
@@ -3086,6 +3576,9 @@
       "phase_step": run_phase_step();
       "lane_step": run_lane_step();
       "slow_doppler": run_slow_doppler();
+      "rate_steps": run_rate_steps();
+      "rate_reversals": run_rate_reversals();
+      "lone_lane": run_lone_lane();
       "marker_counts": run_marker_counts();
       default: ;
     endcase
@@ -3106,10 +3599,13 @@
   endtask
 
   // Main
-  // A run may name a second test with +then=NAME. It starts from all resets
-  // with its own plan, so that two short tests share one run of the bench.
+  // A run may name further tests with +then=NAME, or +then=NAME+NAME for
+  // several in order. Each starts from all resets with its own plan, so that
+  // short tests share one run of the bench.
   initial begin
+    string next_tests;
     string next_test;
+    int cut;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
@@ -3125,7 +3621,17 @@
     configured = 1;
     run_test();
 
-    if ($value$plusargs("then=%s", next_test)) begin
+    if (!$value$plusargs("then=%s", next_tests))
+      next_tests = "";
+    while (next_tests.len() > 0) begin
+
+      // take the next name off the list
+      cut = 0;
+      while (cut < next_tests.len() && next_tests.getc(cut) != "+")
+        cut++;
+      next_test = cut > 0 ? next_tests.substr(0, cut - 1) : "";
+      next_tests = cut + 1 < next_tests.len() ? next_tests.substr(cut + 1, next_tests.len() - 1) : "";
+
       hold_resets();
       lane_gate = '{0, 0, 0, 0};
       lane_burst = '{-1, -1, -1, -1};
