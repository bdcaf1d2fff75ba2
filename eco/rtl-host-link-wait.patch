--- a/rtl/host_link_state.sv
+++ b/rtl/host_link_state.sv
@@ -54,7 +54,11 @@
           end
         end
         default: begin
-          if (other_settled && other_state != CLEAR) begin
+          // back to clear on this side's reset, or where the far side is seen stopping for a reset of
+          // its own, so that neither side runs while the other is held in reset
+          if (!own_alive || other_state == STOP) begin
+            state <= CLEAR;
+          end else if (other_settled && other_state != CLEAR) begin
             state <= RUN;
           end
         end
