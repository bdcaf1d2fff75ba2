--- a/rtl/host_link_state.sv
+++ b/rtl/host_link_state.sv
@@ -54,7 +54,12 @@
           end
         end
         default: begin
-          if (other_settled && other_state != CLEAR) begin
+          // a side that waits goes back to clear on its own reset, or where the far side is seen stopping
+          // (the far side left run for a reset of its own), so that neither side runs while the other is
+          // being reset
+          if (!own_alive || other_state == STOP) begin
+            state <= CLEAR;
+          end else if (other_settled && other_state != CLEAR) begin
             state <= RUN;
           end
         end
