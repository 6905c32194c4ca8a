# ============================================================================
# 09_old_id.patch : ID register left at revision 1
# ============================================================================

--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -57,7 +57,7 @@
   input  logic [31:0]      result_count
 );
 
-  localparam logic [31:0] BLOCK_ID        = 32'h5357_4C02;
+  localparam logic [31:0] BLOCK_ID        = 32'h5357_4C01;
   localparam logic [13:0] RATE_RESET      = 14'd4096;
   localparam logic [31:0] EPOCH_RESET     = 32'd4096;
   localparam logic [5:0]  AGE_LIMIT_RESET = 6'd32;
