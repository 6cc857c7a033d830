--- a/rtl/regbank.sv
+++ b/rtl/regbank.sv
@@ -154,7 +154,6 @@
             kind <= TAP_ACCESS;
             wait_count <= '0;
             ack_toggle <= 1'b0;
-            ack_rdata <= '0;
             tap_write <= 1'b0;
             slip_commit <= 1'b0;
             entry_read <= 1'b0;
--- a/rtl/search.sv
+++ b/rtl/search.sv
@@ -93,7 +93,9 @@
             if (mode == ROUND_MODE) begin
                 abandon = !round_want;
             end else if (mode == TRIAL_MODE) begin
-                abandon = !trial_want || tap_write || slip_commit;
+                // a write's pulse abandons the trial through register_request, one edge later, so that
+                // a pulse met in FINISH, SWAP or as the trial leaves IDLE abandons it too
+                abandon = !trial_want || register_request;
             end
         end
     end
