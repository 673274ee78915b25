deliberate test bug: the ERROR register returns its two flags swapped, a read that
the change must not touch, so the proof of the masked trees has to fail on it

--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -544,3 +544,3 @@
       ADDR_STATUS[11:2]:       read_value = {25'd0, pending_count};
-      ADDR_ERROR[11:2]:        read_value = {30'd0, error_flags};
+      ADDR_ERROR[11:2]:        read_value = {30'd0, error_flags[0], error_flags[1]};
       ADDR_REALM_EN_LO[11:2]:  read_value = realm_en[0];
