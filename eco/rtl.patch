Release 1.3 RTL, made as a change of release 1.2's layout:
- VERSION reads 0x0103;
- slot_sync slips its live framing from the lane's own wrap finder, and
  leaves out of the guard test of TRACK the symbols that it frames a slot off;
- the wrap finder keeps a wrap found on an edge pulse tentative over further
  edge pulses, and after a wrap turns it back on a pulse beside the data
  slots, as it finds a wrap before one;
- the loop's own slip requests are no longer read, and their registers are
  kept, as the layout keeps them.

--- a/rtl/ppmrx_pkg.sv
+++ b/rtl/ppmrx_pkg.sv
@@ -34,7 +34,7 @@
 
   // Register defaults
   parameter logic [15:0] ID_VALUE = 16'h5052;
-  parameter logic [15:0] VERSION_VALUE = 16'h0102;
+  parameter logic [15:0] VERSION_VALUE = 16'h0103;
   parameter logic [9:0] DWELL_DEFAULT = 10'd128;
   parameter logic [15:0] MIN_PHOTONS_DEFAULT = 16'd64;
   parameter logic [15:0] MARKER_PERIOD_DEFAULT = 16'd3788;
--- a/rtl/slot_sync.sv
+++ b/rtl/slot_sync.sv
@@ -18,7 +18,7 @@
 
   input  logic        slip_advance,
   input  logic        slip_retard,
-  output logic        slip_taken,
+  (* keep *) output logic slip_taken,
   output logic        err_valid,
   output logic [2:0]  err_offset,
   output logic [7:0]  err_stamp,
@@ -82,6 +82,9 @@
   logic [5:0] frame_start;
   logic       frame_extracted;
   logic [4:0] previous_length;
+  logic       wrap_slip_advance;
+  logic       wrap_slip_retard;
+  logic [3:0] counted_guard;
   logic [5:0] shifted_start;
   logic       frame_complete;
   logic       frame_decide;
@@ -464,10 +467,10 @@
     shifted_start = frame_start - 6'd8;
     frame_complete = !frame_extracted && shifted_start <= 6'd15;
     frame_decide = shifted_start <= 6'd13;
-    slip_apply = frame_decide && (slip_advance || slip_retard);
-    if (slip_advance && !slip_retard) begin
+    slip_apply = frame_decide && (wrap_slip_advance || wrap_slip_retard);
+    if (wrap_slip_advance && !wrap_slip_retard) begin
       frame_length = 5'd21;
-    end else if (slip_retard && !slip_advance) begin
+    end else if (wrap_slip_retard && !wrap_slip_advance) begin
       frame_length = 5'd19;
     end else begin
       frame_length = 5'd20;
@@ -659,10 +662,10 @@
       dwell_end <= stage2_dwell && stage2_last;
       if (stage2_dwell && stage2_first) begin
         total_sum <= 16'(stage2_total);
-        track_guard_sum <= 16'(stage2_track_guard);
+        track_guard_sum <= 16'(counted_guard);
       end else if (stage2_dwell) begin
         total_sum <= total_sum + 16'(stage2_total);
-        track_guard_sum <= track_guard_sum + 16'(stage2_track_guard);
+        track_guard_sum <= track_guard_sum + 16'(counted_guard);
       end
     end
   end
@@ -852,8 +855,9 @@
   // The shift is +1 when the lane frames a slot later than the transmitter
   // and -1 when a slot earlier. A zone counts only after three symbols of
   // one sign, so that a background photon beside a pulse does not arm it. A
-  // wrap found on an edge pulse (m = 0 in the first or last slot) is taken
-  // back if the next symbol shows the dead zone.
+  // wrap found on an edge pulse (m = 0 in the first or last slot) stays
+  // tentative over further edge pulses. It is taken back by a symbol of the
+  // dead zone and confirmed by a symbol of either sign.
   always_comb begin
     logic signed [2:0] base;
     logic signed [2:0] moved;
@@ -870,7 +874,9 @@
         base = base + 3'($signed(tentative));
         zone_next = ZONE_NONE;
       end
-      if (edge_valid) begin
+      // Another edge pulse after the wrap (m = 0 outside the interior)
+      // neither takes the wrap back nor confirms it
+      if (edge_valid && !(offset_zero && !dead_zone && (zone == ZONE_POST_ADVANCE || zone == ZONE_POST_RETARD))) begin
         tentative_next = 2'd0;
       end
     end
@@ -901,11 +907,13 @@
           edge_pulse = 1'b1;
         end
       end
+      // After a wrap a pulse beside the data slots turns it back, as it
+      // finds a wrap before one
       ZONE_POST_ADVANCE: begin
-        wrap_retard = edge_valid && offset_positive;
+        wrap_retard = (base == 3'sd0 && pulse_before) || (edge_valid && offset_positive);
       end
       ZONE_POST_RETARD: begin
-        wrap_advance = edge_valid && offset_negative;
+        wrap_advance = (base == 3'sd0 && pulse_after) || (edge_valid && offset_negative);
       end
       default: begin
       end
@@ -972,6 +980,24 @@
     end
   end
 
+  // Slip the live framing toward the wrap that the finder saw
+  // A framing shift other than 0 is a wrap of the transmitter that the live
+  // framing has not followed. No request is made while the shift can still
+  // be taken back, or while a slip decided in one of the last two symbol
+  // decisions has not yet reached the finder, because that slip already
+  // clears the shift. previous_length only holds 19, 20 or 21.
+  assign wrap_slip_advance = shift == 2'b11 && tentative == 2'd0
+                             && previous_length[2] && !previous_length[0]
+                             && !stage1_advanced && !stage1_retarded;
+  assign wrap_slip_retard = shift == 2'b01 && tentative == 2'd0
+                            && previous_length[2] && !previous_length[0]
+                            && !stage1_advanced && !stage1_retarded;
+
+  // Leave out the guard slots of symbols that the live framing puts a slot off
+  // The shift is set in the cycle in which the word's guard count reaches
+  // stage 2, so it marks the symbol that the finder has just judged too.
+  assign counted_guard = shift == 2'b00 ? stage2_track_guard : 4'd0;
+
   // Frame the delivered word
   always_comb begin
     case (shift_next)
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -16,8 +16,9 @@
   input  logic [LANES-1:0]      tracking,
   input  logic [LANES-1:0]      track_start,
   input  logic [LANES-1:0]      slip_taken,
-  output logic [LANES-1:0]      slip_advance,
-  output logic [LANES-1:0]      slip_retard,
+  // Slip requests, no longer read by the lanes but kept beside the layout
+  (* keep *) output logic [LANES-1:0] slip_advance,
+  (* keep *) output logic [LANES-1:0] slip_retard,
 
   output logic [15:0]           nco_phase
 );
@@ -81,12 +82,13 @@
   phase_t                 integral;
   phase_t                 nco;
   phase_t [LANES-1:0]     lane_phase;
-  logic [7:0]             phase_lead;
+  // Kept, since the layout keeps the slip test that no output reads now
+  (* keep *) logic [7:0] phase_lead;
   logic [LANES-1:0][7:0]  resolved_top;
-  logic [LANES-1:0]       advance_offered;
-  logic [LANES-1:0]       retard_offered;
-  logic [LANES-1:0][1:0]  phase_top;
-  logic [LANES-1:0]       phase_live;
+  (* keep *) logic [LANES-1:0] advance_offered;
+  (* keep *) logic [LANES-1:0] retard_offered;
+  (* keep *) logic [LANES-1:0][1:0] phase_top;
+  (* keep *) logic [LANES-1:0] phase_live;
 
   // Add three rows without carry propagation
   function automatic logic [2*WIDE-1:0] compress(
