--- a/rtl/psi_peak.v	2026-12-24 23:40:58.723503074 +0000
+++ b/rtl/psi_peak.v	2026-12-24 23:40:58.872341616 +0000
@@ -42,9 +42,10 @@
 
     wire signed [15:0] amp = fi_amp;
     // both thresholds and both left neighbours are compared at once, and the pixel 0 tests select last
+    // release 1.1: an amplitude equal to the threshold is a defect (release 1.0 compared with >)
     wire               first_slot = (fi_x == 10'd0);
-    wire               above_new = (amp > $signed(threshold));
-    wire               above_line = (amp > line_threshold);
+    wire               above_new = (amp >= $signed(threshold));
+    wire               above_line = (amp >= line_threshold);
     wire               above_threshold = (above_new & load_setting) | (above_line & ~load_setting);
     wire               above_left = first_slot ? (amp != -16'sd32768) : (amp > previous_amp);
     wire               rising = above_threshold && above_left;
