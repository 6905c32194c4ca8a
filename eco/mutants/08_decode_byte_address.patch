# ============================================================================
# 08_decode_byte_address.patch : OVFL decoded at word 28, its byte address
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -163,7 +163,7 @@
   assign is_epoch           = held_word == 10'd4;
   assign is_age_limit       = held_word == 10'd5;
   assign is_cmd             = held_word == 10'd6;
-  assign is_overflow        = held_word == 10'd7;
+  assign is_overflow        = held_word == 10'd28;
   assign is_delete_key_low  = held_word == 10'd8;
   assign is_delete_key_high = held_word == 10'd9;
   assign is_seed            = (held_word >= 10'd16) & (held_word < 10'd16 + 10'(2 * WAYS));
