--- a/rtl/dmu_correct_lane.sv
+++ b/rtl/dmu_correct_lane.sv
@@ -145,7 +145,13 @@
   assign round_term = {13'd0, interpolated_q[0]};
   assign corrected = level_term + offset_term + step_term + round_term;
 
-  assign code = corrected[13] ? 12'd0
+  // Hold black at code 0 whatever the offset, so that a black emitter
+  // never glows
+  logic black;
+
+  assign black = (level_offset_q == 12'd0);
+
+  assign code = (black || corrected[13]) ? 12'd0
               : (corrected > 14'sd4095) ? 12'd4095
               : corrected[11:0];
 
