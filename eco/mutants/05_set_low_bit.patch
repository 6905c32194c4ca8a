# ============================================================================
# 05_set_low_bit.patch : flag set from bit 0 of the count only
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -286,7 +286,7 @@
   logic [3:0] overflow_clear;
 
   for (genvar p = 0; p < PARTS; p++) begin : g_overflow
-    assign overflow_set[p] = count_overflow[p] != 4'd0;
+    assign overflow_set[p] = count_overflow[p][0];
   end
 
   assign overflow_clear = (write_done & is_overflow) ? held_data[3:0] : 4'd0;
