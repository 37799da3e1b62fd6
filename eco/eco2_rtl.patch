--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -69,7 +69,7 @@
     localparam logic [7:0] ADDR_WIN_DATA    = 8'h09;
     localparam logic [7:0] ADDR_REJECT_COUNT = 8'h0A;
 
-    localparam logic [31:0] ID_VALUE = {16'h474D, 8'(NUM_CLASSES), 8'h02};
+    localparam logic [31:0] ID_VALUE = {16'h474D, 8'(NUM_CLASSES), 8'h03};
 
     typedef enum logic [2:0] {
         STATE_IDLE,
@@ -342,7 +342,8 @@
     end
 
     // counters
-    // An event in the cycle of a clearing write is counted after the clear.
+    // A read of the label or reject count clears it as a write does, and an event in the cycle of a clearing
+    // access is counted after the clear.
     logic [15:0] drop_count;
     logic [31:0] label_count;
     logic [31:0] reject_count;
@@ -350,9 +351,12 @@
     logic        label_clear;
     logic        reject_clear;
 
-    assign drop_clear  = register_write && access_addr == ADDR_DROP_COUNT;
-    assign label_clear = register_write && access_addr == ADDR_LABEL_COUNT;
-    assign reject_clear = register_write && access_addr == ADDR_REJECT_COUNT;
+    logic        register_access;
+
+    assign register_access = state == STATE_DECODE && rst_n && !window_access;
+    assign drop_clear      = register_write && access_addr == ADDR_DROP_COUNT;
+    assign label_clear     = register_access && access_addr == ADDR_LABEL_COUNT;
+    assign reject_clear    = register_access && access_addr == ADDR_REJECT_COUNT;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
