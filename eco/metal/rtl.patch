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
