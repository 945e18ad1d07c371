Release 2.1 testbench: erased symbols counted apart from symbols a slot off
at every step of the rate, the Doppler run and the lone lanes, the bounds at
a turn set by +turn_framing_bound=N and +turn_erase_bound=N (release 2.0's 6
and 0 by default), and a lane reset or loss in steady drift followed by an
edge-pulse wrap that keeps the lane's direction (tests reset_drift_ahead,
reset_drift_back, loss_drift_ahead and loss_drift_back). VERSION must read
0x0201. Apply with patch -p1 from the repository root.

diff -ruN a/tb/ppmrx_model.sv b/tb/ppmrx_model.sv
--- a/tb/ppmrx_model.sv
+++ b/tb/ppmrx_model.sv
@@ -113,6 +113,8 @@
     bit sweep;
     bit inner;
     bit guard_noise;
+    int edge_index;
+    int edge_slot;
     longint slots_sent;
     longint symbol_start;
     realtime first_marker_time;
@@ -144,6 +146,8 @@
       sweep = 0;
       inner = 0;
       guard_noise = 0;
+      edge_index = -1;
+      edge_slot = 0;
       slots_sent = 0;
       first_marker_time = 0;
       random = new(seed);
@@ -231,6 +235,10 @@
         if (inner)
           slot = 1 + random.below(DATA_SLOTS - 2);
         tie = ties && tie_random.below(4) == 0;
+        if (index == edge_index) begin
+          slot = edge_slot;
+          tie = 0;
+        end
       end
 
       // place the photons
diff -ruN a/tb/ppmrx_tb.sv b/tb/ppmrx_tb.sv
--- a/tb/ppmrx_tb.sv
+++ b/tb/ppmrx_tb.sv
@@ -28,7 +28,7 @@
   localparam int LANE_SLIP_RET = 5;
   localparam int LANE_MISSED_MARKERS = 6;
   localparam int LANE_MARKERS = 7;
-  localparam logic [15:0] RELEASE = 16'h0200;
+  localparam logic [15:0] RELEASE = 16'h0201;
 
   // Register fields
   localparam int EVENT_GROUP_DROP = 12;
@@ -420,6 +420,25 @@
   int stray_off [LANES] = '{0, 0, 0, 0};
   int turn_marked [LANES] = '{-1, -1, -1, -1};
 
+  // Erased symbols
+  // A word of zero where the transmitter sent a pulse is an erasure, counted
+  // with the symbol's index. The model takes one near a wrap as tolerated,
+  // and a turning lane's is marked near a slip like a word a slot off, so
+  // erased_tolerated keeps those apart from the words a slot off.
+  int erased_symbols [LANES] = '{0, 0, 0, 0};
+  int erased_tolerated [LANES] = '{0, 0, 0, 0};
+  int erased_indices [LANES][$];
+  int turn_erased_groups = 0;
+
+  // Word delivered for one symbol of each lane
+  int watched_index [LANES] = '{-1, -1, -1, -1};
+  logic [31:0] watched_word [LANES];
+  bit watched_seen [LANES] = '{0, 0, 0, 0};
+
+  function automatic bit erased(int lane, int index, bit kept);
+    return !kept && transmitter[lane].sent.exists(index) && transmitter[lane].sent[index].word != '0;
+  endfunction
+
   function automatic bit slot_off(int lane, int index, logic [31:0] word);
     int slot;
     if (word == '0 || !transmitter[lane].sent.exists(index) || word == transmitter[lane].sent[index].word)
@@ -472,6 +491,36 @@
               stray_off[i]++;
             end
           end
+
+      // count the erasures, and mark those of a turning lane
+      if (model.synced && !model.searching_gap) begin
+        bit turn_erasure;
+        int index;
+        turn_erasure = 0;
+        for (int i = 0; i < LANES; i++) begin
+          index = model.lane_index(i, model.next_group);
+          if (!erased(i, index, dec_keep[i]))
+            continue;
+          erased_symbols[i]++;
+          erased_indices[i].push_back(index);
+          if (lane_turning[i]) begin
+            turn_erasure = 1;
+            if (!transmitter[i].sent[index].near_slip) begin
+              turn_marked[i] = index;
+              transmitter[i].sent[index].near_slip = 1;
+            end
+          end
+          if (transmitter[i].sent[index].near_slip)
+            erased_tolerated[i]++;
+        end
+        if (turn_erasure)
+          turn_erased_groups++;
+        for (int i = 0; i < LANES; i++)
+          if (model.lane_index(i, model.next_group) == watched_index[i]) begin
+            watched_word[i] = dec_data[32*i +: 32];
+            watched_seen[i] = 1;
+          end
+      end
       model.check_group(dec_data, dec_keep, dec_marker);
       for (int i = 0; i < LANES; i++)
         if (turn_marked[i] >= 0)
@@ -1570,9 +1619,10 @@
   localparam logic [31:0] DOPPLER_RATE = 32'd32212255;
 
   // Symbols framed a slot off or erased at one transmitter wrap, the
-  // specification's bound (section Slips), and the model's window around a
+  // specification's bounds (section Slips), and the model's window around a
   // wrap in symbols each way
   localparam int WRAP_FRAMING_BOUND = 0;
+  localparam int WRAP_ERASE_BOUND = 0;
   localparam int SLIP_WINDOW = 5;
 
   task automatic doppler_phase(bit negative);
@@ -1632,6 +1682,7 @@
     logic [15:0] nco_after;
     int tolerated_before;
     int tolerated_first [LANES];
+    int erased_first [LANES];
     int wraps = 0;
 
     ready_random = 1;
@@ -1658,8 +1709,10 @@
 
     // positive then negative rate
     tolerated_before = model.tolerated;
-    for (int i = 0; i < LANES; i++)
+    for (int i = 0; i < LANES; i++) begin
       tolerated_first[i] = model.tolerated_indices[i].size();
+      erased_first[i] = erased_symbols[i];
+    end
     doppler_phase(0);
     doppler_phase(1);
     for (int i = 0; i < LANES; i++)
@@ -1692,11 +1745,14 @@
           worst_wrap = wrap;
         end
       end
-      note($sformatf("lane %0d: %0d symbols off at %0d of %0d wraps, at most %0d at one", i, lane_off, wraps_off,
-                     transmitter[i].wrap_indices.size(), worst));
+      note($sformatf("lane %0d: %0d symbols off at %0d of %0d wraps, at most %0d at one, %0d erased", i, lane_off, wraps_off,
+                     transmitter[i].wrap_indices.size(), worst, erased_symbols[i] - erased_first[i]));
       if (worst > WRAP_FRAMING_BOUND)
         fail($sformatf("lane %0d: %0d symbols off by a slot or erased at %0d of %0d wraps, %0d at the wrap of symbol %0d, the bound is %0d a wrap",
                        i, lane_off, wraps_off, transmitter[i].wrap_indices.size(), worst, worst_wrap, WRAP_FRAMING_BOUND));
+      if (erased_symbols[i] - erased_first[i] > WRAP_ERASE_BOUND * transmitter[i].wrap_indices.size())
+        fail($sformatf("lane %0d: %0d symbols erased over %0d wraps of the Doppler run, the bound is %0d a wrap",
+                       i, erased_symbols[i] - erased_first[i], transmitter[i].wrap_indices.size(), WRAP_ERASE_BOUND));
     end
 
     // the lanes stayed locked
@@ -2892,11 +2948,17 @@
   localparam real STEP_DRIFTS [4] = '{0.0, 1.0 / 3200.0, 1.0 / 1600.0, 1.0 / 800.0};
   localparam int STEP_DIVISORS [4] = '{1, 3200, 1600, 800};
 
-  // Symbols framed a slot off or erased that a lane delivers from one step to
-  // the next, the specification's bounds for a step that keeps the direction
-  // of the lane's wraps and for one that turns its pulses back
+  // Symbols framed a slot off and symbols erased that a lane delivers from
+  // one step to the next, the specification's bounds for a step that keeps
+  // the direction of the lane's wraps and for one that turns its pulses back.
+  // The bounds at a turn are release 2.0's unless +turn_framing_bound=N or
+  // +turn_erase_bound=N sets them.
   localparam int STEP_FRAMING_BOUND = 0;
-  localparam int TURN_FRAMING_BOUND = 6;
+  localparam int STEP_ERASE_BOUND = 0;
+  parameter int TURN_FRAMING_BOUND = 6;
+  parameter int TURN_ERASE_BOUND = 0;
+  int turn_framing_bound = TURN_FRAMING_BOUND;
+  int turn_erase_bound = TURN_ERASE_BOUND;
 
   // LOCK_STATUS polls, and the time left at the end of a hold for the counters
   localparam realtime HOLD_POLL = 4000.0;
@@ -3018,11 +3080,19 @@
     int stray_first [LANES];
     int tolerated_step [LANES];
     int stray_step [LANES];
+    int erased_first [LANES];
+    int erased_step [LANES];
+    int erased_tolerated_step [LANES];
     int last_way [LANES];
     int turns [LANES];
     int turn_off [LANES];
     int turn_worst [LANES];
+    int turn_erased [LANES];
+    int turn_erased_worst [LANES];
     int step_off;
+    int step_erased;
+    int turn_groups_first;
+    int turn_groups_hold;
     int long_hold [LANES];
     int short_hold [LANES];
     int ahead_sum [LANES];
@@ -3057,14 +3127,21 @@
       stray_first[i] = stray_off[i];
       tolerated_step[i] = tolerated_first[i];
       stray_step[i] = stray_first[i];
+      erased_first[i] = erased_symbols[i];
+      erased_step[i] = erased_symbols[i];
+      erased_tolerated_step[i] = erased_tolerated[i];
       last_way[i] = 0;
       turns[i] = 0;
       turn_off[i] = 0;
       turn_worst[i] = 0;
+      turn_erased[i] = 0;
+      turn_erased_worst[i] = 0;
       ahead_sum[i] = 0;
       back_sum[i] = 0;
     end
     lane_turning = '{0, 0, 0, 0};
+    turn_groups_first = turn_erased_groups;
+    note($sformatf("bounds at a turn: %0d symbols off by a slot and %0d erased", turn_framing_bound, turn_erase_bound));
     expect_no_losses("before the steps");
     hold_end = $realtime + holds[0] * SYMBOL_TIME;
 
@@ -3076,6 +3153,7 @@
     errors_hold = model.errors;
     groups_hold = model.groups;
     full_hold = model.full_groups;
+    turn_groups_hold = turn_erased_groups;
 
     for (int k = 0; k < rates.size(); k++) begin
       when = k == 0 ? "at 0 before the steps" : $sformatf("at %s after the step from %s", step_name(rates[k]), step_name(rates[k - 1]));
@@ -3104,7 +3182,8 @@
           fail($sformatf("lane %0d slipped %0d ahead and %0d back %s, %0d against the drift", i, ahead[i], back[i], when, against));
       end
 
-      if (model.groups - groups_hold != model.full_groups - full_hold)
+      // erasures of a turning lane are held to their own bound below
+      if (model.groups - groups_hold - (turn_erased_groups - turn_groups_hold) != model.full_groups - full_hold)
         fail($sformatf("%0d groups with erasures %s", (model.groups - groups_hold) - (model.full_groups - full_hold), when));
 
       // at rate 0 every lane has slipped with its wraps
@@ -3122,27 +3201,36 @@
       if ($realtime < hold_end)
         #(hold_end - $realtime);
 
-      // hold each lane to the bound of the step, for the symbols delivered since it
+      // Hold each lane to the bounds of the step, for the symbols delivered
+      // since it. The model's tolerated words include the erasures near a
+      // wrap, which are taken out of the symbols off and counted as erased.
       counts = "";
       for (int i = 0; i < LANES; i++) begin
-        step_off = model.tolerated_indices[i].size() - tolerated_step[i] + stray_off[i] - stray_step[i];
+        step_erased = erased_symbols[i] - erased_step[i];
+        step_off = model.tolerated_indices[i].size() - tolerated_step[i] + stray_off[i] - stray_step[i]
+                   - (erased_tolerated[i] - erased_tolerated_step[i]);
         if (lane_turning[i]) begin
           turn_off[i] += step_off;
+          turn_erased[i] += step_erased;
           if (step_off > turn_worst[i])
             turn_worst[i] = step_off;
-          counts = {counts, $sformatf(" %0d:%0d", i, step_off)};
-          if (step_off > TURN_FRAMING_BOUND)
-            fail($sformatf("lane %0d: %0d symbols off by a slot or erased %s, which turned its pulses back, the bound at a turn is %0d",
-                           i, step_off, when, TURN_FRAMING_BOUND));
-        end else if (step_off > STEP_FRAMING_BOUND) begin
-          fail($sformatf("lane %0d: %0d symbols off by a slot or erased %s, which kept the direction of its wraps, the bound is %0d",
-                         i, step_off, when, STEP_FRAMING_BOUND));
+          if (step_erased > turn_erased_worst[i])
+            turn_erased_worst[i] = step_erased;
+          counts = {counts, $sformatf(" %0d:%0d/%0d", i, step_off, step_erased)};
+          if (step_off > turn_framing_bound || step_erased > turn_erase_bound)
+            fail($sformatf("lane %0d: %0d symbols off by a slot and %0d erased %s, which turned its pulses back, the bounds at a turn are %0d off and %0d erased",
+                           i, step_off, step_erased, when, turn_framing_bound, turn_erase_bound));
+        end else if (step_off > STEP_FRAMING_BOUND || step_erased > STEP_ERASE_BOUND) begin
+          fail($sformatf("lane %0d: %0d symbols off by a slot and %0d erased %s, which kept the direction of its wraps, the bounds are %0d off and %0d erased",
+                         i, step_off, step_erased, when, STEP_FRAMING_BOUND, STEP_ERASE_BOUND));
         end
         tolerated_step[i] = model.tolerated_indices[i].size();
         stray_step[i] = stray_off[i];
+        erased_step[i] = erased_symbols[i];
+        erased_tolerated_step[i] = erased_tolerated[i];
       end
       if (counts != "")
-        note($sformatf("symbols off by a slot or erased %s, lane:count for each lane turned back%s", when, counts));
+        note($sformatf("symbols off by a slot and erased %s, lane:off/erased for each lane turned back%s", when, counts));
 
       if (k + 1 == rates.size())
         break;
@@ -3173,6 +3261,7 @@
       errors_hold = model.errors;
       groups_hold = model.groups;
       full_hold = model.full_groups;
+      turn_groups_hold = turn_erased_groups;
       note($sformatf("DOPPLER %08h, %0.6f slot per slot after %0d symbols at %s", doppler_rate(step_drift(rates[k + 1])),
                      step_drift(rates[k + 1]), holds[k], step_name(rates[k])));
 
@@ -3200,14 +3289,14 @@
     // symbols off over the steps, no event and the lock kept
     lane_turning = '{0, 0, 0, 0};
     for (int i = 0; i < LANES; i++)
-      note($sformatf("lane %0d: %0d symbols off by a slot or erased over the steps, %0d of them after %0d turns, at most %0d at one",
-                     i, model.tolerated_indices[i].size() - tolerated_first[i] + stray_off[i] - stray_first[i], turn_off[i],
-                     turns[i], turn_worst[i]));
+      note($sformatf("lane %0d: %0d symbols off by a slot or erased over the steps, %0d erased, %0d off and %0d erased after %0d turns, at most %0d off and %0d erased at one",
+                     i, model.tolerated_indices[i].size() - tolerated_first[i] + stray_off[i] - stray_first[i],
+                     erased_symbols[i] - erased_first[i], turn_off[i], turn_erased[i], turns[i], turn_worst[i], turn_erased_worst[i]));
     expect_events(16'h0000, 16'hFFFF, "after the steps");
     read_register(LOCK_STATUS, status);
     if (status != 16'h0FAA)
       fail($sformatf("LOCK_STATUS %04h after the steps", status));
-    if (model.full_groups != model.groups)
+    if (model.full_groups + (turn_erased_groups - turn_groups_first) != model.groups)
       fail($sformatf("%0d groups with erasures", model.groups - model.full_groups));
   endtask
 
@@ -3278,6 +3367,7 @@
   task automatic run_lone_lane();
     int wraps_first [LANES];
     int tolerated_first [LANES];
+    int erased_first [LANES];
     int long_before [LANES];
     int short_before [LANES];
     int ahead_sum [LANES];
@@ -3311,6 +3401,7 @@
           fail($sformatf("lane %0d slipped %0d ahead and %0d back before lane %0d drifted", i, ahead[i], back[i], lane));
         wraps_first[i] = transmitter[i].wrap_indices.size();
         tolerated_first[i] = model.tolerated_indices[i].size();
+        erased_first[i] = erased_symbols[i];
         long_before[i] = transmitter[i].long_symbols;
         short_before[i] = transmitter[i].short_symbols;
         ahead_sum[i] = 0;
@@ -3375,6 +3466,12 @@
       end
       expect_no_losses(when);
       check_wrap_framing(tolerated_first, wraps_first, STEP_FRAMING_BOUND, when);
+      for (int i = 0; i < LANES; i++) begin
+        note($sformatf("lane %0d: %0d symbols erased %s", i, erased_symbols[i] - erased_first[i], when));
+        if (erased_symbols[i] - erased_first[i] > STEP_ERASE_BOUND)
+          fail($sformatf("lane %0d: %0d symbols erased %s, the bound is %0d", i, erased_symbols[i] - erased_first[i], when,
+                         STEP_ERASE_BOUND));
+      end
       if (model.groups - groups_before != model.full_groups - full_before)
         fail($sformatf("%0d groups with erasures %s", (model.groups - groups_before) - (model.full_groups - full_before), when));
     end
@@ -3384,6 +3481,233 @@
       fail($sformatf("LOCK_STATUS %04h after the lone drifts", status));
   endtask
 
+  // Reacquisition in steady drift
+  // Every lane's pulses drift by 1/16000 slot per slot, one wrap in 800
+  // symbols, and one lane is reset or loses its pulses until it leaves TRACK.
+  // The drift starts so that this lane wraps once in TRACK, once while out of
+  // it, and a third time just after a marker, 800 symbols on. It tracks again
+  // from pulses that sweep the data slots, well before that wrap, which is
+  // then its first since the reacquisition and keeps its direction. The
+  // symbol after the wrap holds its pulse in the edge slot that the wrap
+  // leads to (slot 0 ahead, slot 15 back), so that the finder meets the wrap
+  // on an edge pulse. From its rejoin on, the lane must deliver every symbol
+  // exactly, and so must the other lanes over the whole drift.
+  localparam int REACQUIRE_DIVISOR = 16000;
+  localparam int REACQUIRE_LANE = 2;
+  localparam int REACQUIRE_DARK = 200;
+  localparam int REACQUIRE_CHECKED = 40;
+
+  // Symbols from a drift start to a transmitter's nth wrap, as emit_symbol moves the phase
+  function automatic int wrap_after(real phase, real drift, int wraps);
+    int found = 0;
+    for (int j = 0; j < 100000; j++) begin
+      phase += SYMBOL_SLOTS * drift;
+      if (phase >= 0.5) begin
+        phase -= 1.0;
+        found++;
+      end else if (phase < -0.5) begin
+        phase += 1.0;
+        found++;
+      end
+      if (found == wraps)
+        return j;
+    end
+    return -1;
+  endfunction
+
+  task automatic wait_symbol(int lane, int index);
+    while (transmitter[lane].next_index < index)
+      #(4.0);
+  endtask
+
+  task automatic run_drift_reacquisition(bit loss, bit back);
+    int lane = REACQUIRE_LANE;
+    real drift = (back ? -1.0 : 1.0) / REACQUIRE_DIVISOR;
+    logic [31:0] rate = doppler_rate(drift);
+    int wrap_in_track;
+    int wrap_out;
+    int wrap_edge;
+    int start;
+    int marker;
+    int edge_symbol;
+    int tracked;
+    int rejoin;
+    int lane_off;
+    int lane_erased;
+    int off;
+    int erased_count;
+    int tolerated_first [LANES];
+    int stray_first [LANES];
+    int erased_first [LANES];
+    int erased_tolerated_first [LANES];
+    int long_first [LANES];
+    int short_first [LANES];
+    int ahead_tracked;
+    int back_tracked;
+    int ahead [LANES];
+    int slips_back [LANES];
+    int wraps;
+    int way;
+    int against;
+    realtime limit;
+    logic [15:0] status;
+    string what = loss ? "loss" : "reset";
+
+    ready_random = 1;
+    start_receiver(DWELL_SYMBOLS, HYPOTHESES);
+    wait_acquisition(HYPOTHESES);
+    wait_aligned((2 * marker_period + 200) * SYMBOL_TIME);
+    model.may_erase = '{0, 0, 0, 0};
+
+    // place the third wrap just after a marker of the lane
+    wrap_edge = wrap_after(transmitter[lane].phase, drift, 3);
+    marker = transmitter[lane].marker_end_from(transmitter[lane].next_index + 40 + wrap_edge);
+    start = marker + 4 - wrap_edge;
+    wrap_in_track = start + wrap_after(transmitter[lane].phase, drift, 1);
+    wrap_out = start + wrap_after(transmitter[lane].phase, drift, 2);
+    wrap_edge = marker + 4;
+    edge_symbol = wrap_edge + 1;
+    transmitter[lane].edge_index = edge_symbol;
+    transmitter[lane].edge_slot = back ? DATA_SLOTS - 1 : 0;
+    note($sformatf("lane %0d %s in drift %s: the drift from symbol %0d, wraps of symbols %0d in track, %0d out of it and %0d after marker %0d, edge pulse of symbol %0d in slot %0d",
+                   lane, what, back ? "back" : "ahead", start, wrap_in_track, wrap_out, wrap_edge, marker, edge_symbol, transmitter[lane].edge_slot));
+
+    // start the drift with the lane's symbol
+    write_register(DOPPLER_LO, rate[15:0]);
+    if (transmitter[lane].next_index > start)
+      fail($sformatf("testbench plan: lane %0d at symbol %0d, past the drift start %0d", lane, transmitter[lane].next_index, start));
+    wait_symbol(lane, start);
+    for (int i = 0; i < LANES; i++)
+      transmitter[i].drift = drift;
+    write_register(DOPPLER_HI, rate[31:16]);
+    note($sformatf("DOPPLER %08h, %0.8f slot per slot from symbol %0d of lane %0d", rate, drift, start, lane));
+    for (int i = 0; i < LANES; i++) begin
+      tolerated_first[i] = model.tolerated_indices[i].size();
+      stray_first[i] = stray_off[i];
+      erased_first[i] = erased_symbols[i];
+      erased_tolerated_first[i] = erased_tolerated[i];
+      long_first[i] = transmitter[i].long_symbols;
+      short_first[i] = transmitter[i].short_symbols;
+    end
+
+    // take the lane out of TRACK after its first wrap, and back after its second
+    if (loss) begin
+      wait_symbol(lane, wrap_out - REACQUIRE_DARK);
+      model.may_erase[lane] = 1;
+      transmitter[lane].dark = 1;
+      note($sformatf("lane %0d dark from symbol %0d", lane, transmitter[lane].next_index));
+      limit = $realtime + 4.0 * DWELL_SYMBOLS * SYMBOL_TIME;
+      do begin
+        #(200.0);
+        read_register(LOCK_STATUS, status);
+      end while (status[2*lane +: 2] == 2'(STATE_TRACK) && $realtime < limit);
+      if (status[2*lane +: 2] == 2'(STATE_TRACK))
+        fail($sformatf("lane %0d stays in track without pulses (LOCK_STATUS %04h)", lane, status));
+      note($sformatf("lane %0d out of track at symbol %0d, LOCK_STATUS %04h", lane, transmitter[lane].next_index, status));
+      wait_symbol(lane, wrap_out + 3);
+      transmitter[lane].sweep = 1;
+      transmitter[lane].dark = 0;
+      note($sformatf("lane %0d light again from symbol %0d", lane, transmitter[lane].next_index));
+    end else begin
+      wait_symbol(lane, wrap_out + 3);
+      model.may_erase[lane] = 1;
+      transmitter[lane].sweep = 1;
+      lane_rst_n[lane] = 1'b0;
+      #(RESET_LENGTH);
+      lane_rst_n[lane] = 1'b1;
+      note($sformatf("lane %0d out of reset at symbol %0d", lane, transmitter[lane].next_index));
+    end
+
+    // the lane tracks again before its next wrap, and rejoins before it
+    wait_tracking(4'(1 << lane), acquisition_time(HYPOTHESES) + 4000.0, 50.0);
+    transmitter[lane].sweep = 0;
+    tracked = transmitter[lane].next_index;
+    read_register(lane_register(lane, LANE_SLIP_ADV), status);
+    ahead_tracked = status;
+    read_register(lane_register(lane, LANE_SLIP_RET), status);
+    back_tracked = status;
+    note($sformatf("lane %0d tracking again at symbol %0d, %0d symbols before the wrap of symbol %0d, %0d slips ahead and %0d back until then",
+                   lane, tracked, wrap_edge - tracked, wrap_edge, ahead_tracked, back_tracked));
+    if (tracked <= wrap_out || tracked > wrap_edge - 20)
+      fail($sformatf("testbench plan: lane %0d tracks again at symbol %0d, expected between the wraps of symbols %0d and %0d",
+                     lane, tracked, wrap_out, wrap_edge));
+    wait_rejoin(lane, (2 * marker_period + skew[lane]) * SYMBOL_TIME);
+    rejoin = keep_rise_group[lane];
+    model.may_erase[lane] = 0;
+    if (rejoin < tracked - 40 || rejoin >= wrap_edge)
+      fail($sformatf("testbench plan: lane %0d rejoined at symbol %0d, expected between %0d and the wrap of symbol %0d",
+                     lane, rejoin, tracked, wrap_edge));
+
+    // deliver the wrap and some symbols after it
+    watched_index[lane] = edge_symbol;
+    watched_seen[lane] = 0;
+    limit = $realtime + (edge_symbol + REACQUIRE_CHECKED - model.next_group + 2 * marker_period) * SYMBOL_TIME;
+    while (model.next_group <= edge_symbol + REACQUIRE_CHECKED && $realtime < limit)
+      #(200.0);
+    watched_index[lane] = -1;
+    if (!watched_seen[lane])
+      fail($sformatf("lane %0d: symbol %0d after the wrap was never delivered", lane, edge_symbol));
+    else
+      note($sformatf("lane %0d: wrap %s at symbol %0d, edge pulse of symbol %0d sent %08h (slot %0d), delivered %08h",
+                     lane, back ? "back" : "ahead", wrap_edge, edge_symbol, transmitter[lane].sent[edge_symbol].word,
+                     transmitter[lane].sent[edge_symbol].decided, watched_word[lane]));
+    if (transmitter[lane].wrap_indices.size() < 3 || transmitter[lane].wrap_indices[$] != wrap_edge ||
+        transmitter[lane].wrap_indices[$ - 1] != wrap_out || transmitter[lane].wrap_indices[$ - 2] != wrap_in_track)
+      fail($sformatf("testbench plan: lane %0d did not wrap at symbols %0d, %0d and %0d", lane, wrap_in_track, wrap_out, wrap_edge));
+
+    // symbols off and erased, the lane from its rejoin and the others from the drift start
+    lane_off = stray_off[lane] - stray_first[lane];
+    lane_erased = 0;
+    for (int t = 0; t < model.tolerated_indices[lane].size(); t++)
+      if (model.tolerated_indices[lane][t] >= rejoin)
+        lane_off++;
+    for (int t = 0; t < erased_indices[lane].size(); t++)
+      if (erased_indices[lane][t] >= rejoin) begin
+        lane_erased++;
+        if (transmitter[lane].sent[erased_indices[lane][t]].near_slip)
+          lane_off--;
+      end
+    note($sformatf("lane %0d: %0d symbols off by a slot and %0d erased from its rejoin at symbol %0d through symbol %0d",
+                   lane, lane_off, lane_erased, rejoin, model.next_group - 1));
+    if (lane_off > STEP_FRAMING_BOUND || lane_erased > STEP_ERASE_BOUND)
+      fail($sformatf("lane %0d: %0d symbols off by a slot and %0d erased after its %s in drift, over the wrap of symbol %0d, which kept its direction, the bounds are %0d off and %0d erased",
+                     lane, lane_off, lane_erased, what, wrap_edge, STEP_FRAMING_BOUND, STEP_ERASE_BOUND));
+    for (int i = 0; i < LANES; i++) begin
+      if (i == lane)
+        continue;
+      erased_count = erased_symbols[i] - erased_first[i];
+      off = model.tolerated_indices[i].size() - tolerated_first[i] + stray_off[i] - stray_first[i]
+            - (erased_tolerated[i] - erased_tolerated_first[i]);
+      note($sformatf("lane %0d: %0d symbols off by a slot and %0d erased over %0d wraps since the drift start", i, off,
+                     erased_count, transmitter[i].long_symbols - long_first[i] + transmitter[i].short_symbols - short_first[i]));
+      if (off > STEP_FRAMING_BOUND || erased_count > STEP_ERASE_BOUND)
+        fail($sformatf("lane %0d: %0d symbols off by a slot and %0d erased in steady drift, the bounds are %0d off and %0d erased",
+                       i, off, erased_count, STEP_FRAMING_BOUND, STEP_ERASE_BOUND));
+    end
+
+    // Slips with the drift only, and one of the reacquired lane at its wrap.
+    // The slip counters clear when read, so the lane's count runs from its
+    // read at the reacquisition.
+    read_slips(ahead, slips_back);
+    for (int i = 0; i < LANES; i++) begin
+      way = back ? slips_back[i] : ahead[i];
+      against = back ? ahead[i] : slips_back[i];
+      wraps = back ? transmitter[i].short_symbols - short_first[i] : transmitter[i].long_symbols - long_first[i];
+      if (i == lane)
+        wraps = 1;
+      note($sformatf("lane %0d: %0d slips %s and %0d against for %0d wraps%s", i, way, back ? "back" : "ahead", against, wraps,
+                     i == lane ? " since it tracks again" : ""));
+      if (against != 0 || way > wraps || way < wraps - (i == lane ? 0 : 1))
+        fail($sformatf("lane %0d slipped %0d times with the drift and %0d against it for %0d wraps", i, way, against, wraps));
+    end
+    read_register(LOCK_STATUS, status);
+    if (status != 16'h0FAA)
+      fail($sformatf("LOCK_STATUS %04h after the %s in drift", status, what));
+    for (int i = 0; i < LANES; i++)
+      if (i != lane)
+        expect_register(lane_register(i, LANE_LOSS_COUNT), 16'h0, $sformatf("LANE_LOSS_COUNT %0d", i));
+  endtask
+
   // Test plans
   function automatic void plan_test();
     int lane_skew [LANES];
@@ -3512,6 +3836,10 @@
         watchdog = 1000000.0 + 1.2 * SYMBOL_TIME * sequence_symbols(test_name == "rate_reversals");
         setup_lanes(plan_period(lane_skew, HYPOTHESES), lane_skew, ppm);
       end
+      "reset_drift_ahead", "reset_drift_back", "loss_drift_ahead", "loss_drift_back": begin
+        lane_skew = '{0, 20, 50, 10};
+        setup_lanes(plan_period(lane_skew, HYPOTHESES), lane_skew, ppm);
+      end
       "lone_lane": begin
         ppm = '{0.0, 0.0, 0.0, 0.0};
         lane_skew = '{0, 20, 50, 10};
@@ -3585,6 +3913,10 @@
       "rate_steps": run_rate_steps();
       "rate_reversals": run_rate_reversals();
       "lone_lane": run_lone_lane();
+      "reset_drift_ahead": run_drift_reacquisition(0, 0);
+      "reset_drift_back": run_drift_reacquisition(0, 1);
+      "loss_drift_ahead": run_drift_reacquisition(1, 0);
+      "loss_drift_back": run_drift_reacquisition(1, 1);
       "marker_counts": run_marker_counts();
       default: ;
     endcase
@@ -3618,6 +3950,8 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 12.0;
+    void'($value$plusargs("turn_framing_bound=%d", turn_framing_bound));
+    void'($value$plusargs("turn_erase_bound=%d", turn_erase_bound));
     random = new(seed);
     gap_random = new(seed + 1000);
     count_random = new(seed + 2000);
@@ -3651,6 +3985,8 @@
       shaped_symbols = '{0, 0, 0, 0};
       background_photons = '{0, 0, 0, 0};
       shaded_decoys = '{0, 0, 0, 0};
+      foreach (erased_indices[i])
+        erased_indices[i].delete();
       test_name = next_test;
       test_start = $realtime;
       plan_test();
