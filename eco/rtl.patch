Release 2.1 RTL, made as a change of release 2.0's layout. VERSION reads
0x0201. timing_loop gives the sign of the host's rate at the loop (rate_up,
rate_down), a rate within 0x600000 of 0 counting as none, and every
slot_sync reads it. The wrap finder takes no edge-pulse wrap against that
sign, and after a wrap it takes an edge pulse that the sign agrees with as
a tentative wrap back. A tentative wrap is taken back by any symbol of m = 0
outside the edge slot that the wrap leaves its pulses in, and confirmed by
a symbol of either sign or by a pulse beside the data slots on the wrap's
side. No register is added. Apply with patch -p1 from the repository root.

--- a/rtl/ppmrx_pkg.sv
+++ b/rtl/ppmrx_pkg.sv
@@ -34,7 +34,7 @@
 
   // Register defaults
   parameter logic [15:0] ID_VALUE = 16'h5052;
-  parameter logic [15:0] VERSION_VALUE = 16'h0200;
+  parameter logic [15:0] VERSION_VALUE = 16'h0201;
   parameter logic [9:0] DWELL_DEFAULT = 10'd128;
   parameter logic [15:0] MIN_PHOTONS_DEFAULT = 16'd64;
   parameter logic [15:0] MARKER_PERIOD_DEFAULT = 16'd3788;
--- a/rtl/slot_sync.sv
+++ b/rtl/slot_sync.sv
@@ -16,6 +16,9 @@
   input  logic [15:0] min_photons,
   input  logic [4:0]  engines,
 
+  input  logic        rate_up,
+  input  logic        rate_down,
+
   output logic        err_valid,
   output logic [2:0]  err_offset,
   output logic [7:0]  err_stamp,
@@ -850,31 +853,50 @@
   // and -1 when a slot earlier. A zone counts only after three symbols of
   // one sign, so that a background photon beside a pulse does not arm it. A
   // wrap found on an edge pulse (m = 0 in the first or last slot) stays
-  // tentative over further edge pulses. It is taken back by a symbol of the
-  // dead zone and confirmed by a symbol of either sign.
+  // tentative while further edge pulses fall in the slot that the wrap
+  // leaves them in. Any other symbol of m = 0 takes it back. A symbol of
+  // either sign, or a pulse beside the data slots on the side that the wrap
+  // moves the last pulse to, confirms it. No edge pulse wraps against the
+  // sign of the host's rate at the loop, and after a wrap an edge pulse that
+  // the rate's sign agrees with is a tentative wrap back.
   always_comb begin
     logic signed [2:0] base;
     logic signed [2:0] moved;
     logic              wrap_advance;
     logic              wrap_retard;
     logic              edge_pulse;
+    logic              edge_advance;
+    logic              edge_retard;
+    logic              own_edge;
+    logic              side_confirm;
 
     base = 3'($signed(shift)) + (stage1_advanced ? 3'sd1 : 3'sd0) - (stage1_retarded ? 3'sd1 : 3'sd0);
     zone_next = zone;
     tentative_next = tentative;
     arm_count_next = arm_count;
+
+    // Settle a tentative wrap
+    if (tentative == 2'd1) begin
+      own_edge = base == 3'sd0 ? first_peak[0] : base == -3'sd1 && first_peak[1];
+      side_confirm = pulse_after;
+    end else begin
+      own_edge = base == 3'sd0 ? first_peak[15] : base == 3'sd1 && first_peak[14];
+      side_confirm = pulse_before;
+    end
     if (tentative != 2'd0) begin
-      if (dead_zone) begin
+      if (edge_valid && offset_zero && !own_edge) begin
         base = base + 3'($signed(tentative));
         zone_next = ZONE_NONE;
-      end
-      // Another edge pulse after the wrap (m = 0 outside the interior)
-      // neither takes the wrap back nor confirms it
-      if (edge_valid && !(offset_zero && !dead_zone && (zone == ZONE_POST_ADVANCE || zone == ZONE_POST_RETARD))) begin
+        tentative_next = 2'd0;
+      end else if ((edge_valid && !offset_zero) || side_confirm) begin
         tentative_next = 2'd0;
       end
     end
 
+    // Edge pulses of a wrap each way from the base
+    edge_advance = edge_valid && offset_zero && (base == 3'sd1 ? first_peak[0] : base == 3'sd0 && first_peak[1]);
+    edge_retard = edge_valid && offset_zero && (base == -3'sd1 ? first_peak[15] : base == 3'sd0 && first_peak[14]);
+
     wrap_advance = 1'b0;
     wrap_retard = 1'b0;
     edge_pulse = 1'b0;
@@ -885,7 +907,7 @@
           wrap_advance = 1'b1;
         end else if (edge_valid && offset_negative) begin
           wrap_advance = 1'b1;
-        end else if (edge_valid && offset_zero && (base == 3'sd1 ? first_peak[0] : base == 3'sd0 && first_peak[1])) begin
+        end else if (edge_advance && !rate_down) begin
           wrap_advance = 1'b1;
           edge_pulse = 1'b1;
         end
@@ -896,7 +918,7 @@
           wrap_retard = 1'b1;
         end else if (edge_valid && offset_positive) begin
           wrap_retard = 1'b1;
-        end else if (edge_valid && offset_zero && (base == -3'sd1 ? first_peak[15] : base == 3'sd0 && first_peak[14])) begin
+        end else if (edge_retard && !rate_up) begin
           wrap_retard = 1'b1;
           edge_pulse = 1'b1;
         end
@@ -904,10 +926,12 @@
       // After a wrap a pulse beside the data slots turns it back, as it
       // finds a wrap before one
       ZONE_POST_ADVANCE: begin
-        wrap_retard = (base == 3'sd0 && pulse_before) || (edge_valid && offset_positive);
+        wrap_retard = (base == 3'sd0 && pulse_before) || (edge_valid && offset_positive) || (edge_retard && rate_down);
+        edge_pulse = edge_retard && rate_down;
       end
       ZONE_POST_RETARD: begin
-        wrap_advance = (base == 3'sd0 && pulse_after) || (edge_valid && offset_negative);
+        wrap_advance = (base == 3'sd0 && pulse_after) || (edge_valid && offset_negative) || (edge_advance && rate_up);
+        edge_pulse = edge_advance && rate_up;
       end
       default: begin
       end
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -16,7 +16,9 @@
   input  logic [LANES-1:0]      tracking,
   input  logic [LANES-1:0]      track_start,
 
-  output logic [15:0]           nco_phase
+  output logic [15:0]           nco_phase,
+  output logic                  rate_up,
+  output logic                  rate_down
 );
 
   // Sums are kept as sum and carry rows this wide. The rows are shifted
@@ -199,6 +201,14 @@
     end
   end
 
+  // Sign of the host's rate
+  // A rate within 0x600000 of 0 (about 244 ppm) has no sign, because a
+  // lane's own clock offset can then drift its pulses either way.
+  localparam logic signed [31:0] RATE_FLOOR = 32'sh0060_0000;
+
+  assign rate_up = $signed(loop_doppler) >= RATE_FLOOR;
+  assign rate_down = $signed(loop_doppler) <= -RATE_FLOOR;
+
   // Register lane errors at the loop
   // The range end is chosen from the lane phase a cycle before the error is
   // formed, at most one step away, to keep the choice off the error path.
--- a/rtl/ppmrx.sv
+++ b/rtl/ppmrx.sv
@@ -96,6 +96,8 @@
   logic [3:0]             kp_shift;
   logic [3:0]             ki_shift;
   logic [15:0]            nco_phase;
+  logic                   rate_up;
+  logic                   rate_down;
 
   logic                   request_valid;
   logic                   request_write;
@@ -175,6 +177,8 @@
       .dwell          (dwell),
       .min_photons    (min_photons),
       .engines        (engines),
+      .rate_up        (rate_up),
+      .rate_down      (rate_down),
       .err_valid      (err_valid[i]),
       .err_offset     (err_offset[i]),
       .err_stamp      (err_stamp[i]),
@@ -219,7 +223,9 @@
     .err_stamp    (err_stamp),
     .tracking     (tracking),
     .track_start  (track_start),
-    .nco_phase    (nco_phase)
+    .nco_phase    (nco_phase),
+    .rate_up      (rate_up),
+    .rate_down    (rate_down)
   );
 
   // Align lanes and feed the decoder
