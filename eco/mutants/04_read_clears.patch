# ============================================================================
# 04_read_clears.patch : a read of OVFL clears every flag
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -289,7 +289,9 @@
     assign overflow_set[p] = count_overflow[p] != 4'd0;
   end
 
-  assign overflow_clear = (write_done & is_overflow) ? held_data[3:0] : 4'd0;
+  assign overflow_clear = (write_done & is_overflow)            ? held_data[3:0]
+                        : (execute & !held_write & is_overflow) ? 4'hF
+                        : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
