# ============================================================================
# 06_read_reversed.patch : OVFL read data in reversed bit order
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -365,7 +365,7 @@
     end else if (is_age_limit) begin
       read_word = {26'd0, age_limit};
     end else if (is_overflow) begin
-      read_word = {28'd0, overflow_flags};
+      read_word = {28'd0, overflow_flags[0], overflow_flags[1], overflow_flags[2], overflow_flags[3]};
     end else if (is_delete_key_low) begin
       read_word = delete_key_low;
     end else if (is_delete_key_high) begin
