# ============================================================================
# 07_read_sign_extended.patch : OVFL bit 3 extended into bits 31:4
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -365,7 +365,7 @@
     end else if (is_age_limit) begin
       read_word = {26'd0, age_limit};
     end else if (is_overflow) begin
-      read_word = {28'd0, overflow_flags};
+      read_word = 32'(signed'(overflow_flags));
     end else if (is_delete_key_low) begin
       read_word = delete_key_low;
     end else if (is_delete_key_high) begin
