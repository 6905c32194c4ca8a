# ============================================================================
# 01_clear_wins.patch : clear wins over set in the same cycle
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -295,7 +295,7 @@
     if (!reset_n) begin
       overflow_flags <= '0;
     end else begin
-      overflow_flags <= overflow_set | (overflow_flags & ~overflow_clear);
+      overflow_flags <= (overflow_set | overflow_flags) & ~overflow_clear;
     end
   end
 
