--- a/rtl/top/swl_top.sv
+++ b/rtl/top/swl_top.sv
@@ -522,6 +522,7 @@
     .part_gap         (part_gap),
     .part_table_busy  (part_table_busy),
     .count_delete     (count_delete),
+    .count_overflow   (count_overflow),
     .read_partition   (read_partition),
     .read_event       (read_event),
     .event_value      (event_value),
--- a/rtl/top/swl_top_control.sv
+++ b/rtl/top/swl_top_control.sv
@@ -49,6 +49,7 @@
   input  logic [3:0]       part_gap,
   input  logic [3:0]       part_table_busy,
   input  logic [3:0]       count_delete,
+  input  logic [3:0][3:0]  count_overflow,
 
   output logic [1:0]       read_partition,
   output logic [2:0]       read_event,
@@ -57,7 +58,7 @@
   input  logic [31:0]      result_count
 );
 
-  localparam logic [31:0] BLOCK_ID        = 32'h5357_4C01;
+  localparam logic [31:0] BLOCK_ID        = 32'h5357_4C02;
   localparam logic [13:0] RATE_RESET      = 14'd4096;
   localparam logic [31:0] EPOCH_RESET     = 32'd4096;
   localparam logic [5:0]  AGE_LIMIT_RESET = 6'd32;
@@ -144,6 +145,7 @@
   logic       is_epoch;
   logic       is_age_limit;
   logic       is_cmd;
+  logic       is_overflow;
   logic       is_delete_key_low;
   logic       is_delete_key_high;
   logic       is_seed;
@@ -162,6 +164,7 @@
   assign is_epoch           = held_word == 10'd4;
   assign is_age_limit       = held_word == 10'd5;
   assign is_cmd             = held_word == 10'd6;
+  assign is_overflow        = held_word == 10'd7;
   assign is_delete_key_low  = held_word == 10'd8;
   assign is_delete_key_high = held_word == 10'd9;
   assign is_seed            = (held_word >= 10'd16) & (held_word < 10'd16 + 10'(2 * WAYS));
@@ -170,7 +173,7 @@
   assign is_result_count    = held_word == 10'd97;
 
   assign is_mapped = is_id | is_ctrl | is_status | is_rate | is_epoch | is_age_limit
-                   | is_cmd | is_delete_key_low | is_delete_key_high | is_seed | is_count
+                   | is_cmd | is_overflow | is_delete_key_low | is_delete_key_high | is_seed | is_count
                    | is_request_count | is_result_count;
 
   assign is_read_only = is_id | is_status | is_count | is_request_count | is_result_count;
@@ -281,6 +284,26 @@
     end
   end
 
+  // Overflow flags
+  // A set and a clear of one bit in the same cycle leave it set.
+  logic [3:0] overflow_flags;
+  logic [3:0] overflow_set;
+  logic [3:0] overflow_clear;
+
+  for (genvar p = 0; p < PARTS; p++) begin : g_overflow
+    assign overflow_set[p] = count_overflow[p] != 4'd0;
+  end
+
+  assign overflow_clear = (write_done & is_overflow) ? held_data[3:0] : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      overflow_flags <= '0;
+    end else begin
+      overflow_flags <= overflow_set | (overflow_flags & ~overflow_clear);
+    end
+  end
+
   // Seeds
   // Each seed half is clocked only when it is written or reset.
   for (genvar w = 0; w < WAYS; w++) begin : g_seed
@@ -346,6 +369,8 @@
       read_word = epoch;
     end else if (is_age_limit) begin
       read_word = {26'd0, age_limit};
+    end else if (is_overflow) begin
+      read_word = {28'd0, overflow_flags};
     end else if (is_delete_key_low) begin
       read_word = delete_key_low;
     end else if (is_delete_key_high) begin
