--- a/rtl/gunnison.sv
+++ b/rtl/gunnison.sv
@@ -104,6 +104,7 @@
     logic                   train_busy;
     logic                   drop_event;
     logic                   label_event;
+    logic                   reject_event;
 
     logic                   fwin_valid;
     logic                   fwin_ready;
@@ -156,6 +157,7 @@
         .train_busy   (train_busy),
         .drop_event   (drop_event),
         .label_event  (label_event),
+        .reject_event (reject_event),
         .fwin_valid   (fwin_valid),
         .fwin_ready   (fwin_ready),
         .fwin_write   (fwin_write),
@@ -420,6 +422,7 @@
         .lbl_ready      (lbl_ready),
         .lbl_data       (lbl_data),
         .label_event    (label_event),
+        .reject_event   (reject_event),
         .fwin_rvalid    (fwin_rvalid),
         .fwin_rdata     (fwin_rdata),
         .chain_in_valid (chain_valid[NUM_CLASSES]),
--- a/rtl/label_out.sv
+++ b/rtl/label_out.sv
@@ -8,6 +8,7 @@
     output logic [31:0] lbl_data,
 
     output logic        label_event,
+    output logic        reject_event,
     output logic        fwin_rvalid,
     output logic [15:0] fwin_rdata,
 
@@ -76,16 +77,18 @@
         end
     end
 
-    // label event, which also returns the credit, and window responses
+    // label and reject events, and window responses
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            label_event <= 1'b0;
-            fwin_rvalid <= 1'b0;
-            fwin_rdata  <= '0;
+            label_event  <= 1'b0;
+            reject_event <= 1'b0;
+            fwin_rvalid  <= 1'b0;
+            fwin_rdata   <= '0;
         end else begin
-            label_event <= lbl_valid && lbl_ready;
-            fwin_rvalid <= chain_in_valid && chain_in_window;
-            fwin_rdata  <= chain_in_score[15:0];
+            label_event  <= lbl_valid && lbl_ready;
+            reject_event <= lbl_valid && lbl_ready && lbl_data[3];
+            fwin_rvalid  <= chain_in_valid && chain_in_window;
+            fwin_rdata   <= chain_in_score[15:0];
         end
     end
 
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -34,6 +34,7 @@
     input  logic                   train_busy,
     input  logic                   drop_event,
     input  logic                   label_event,
+    input  logic                   reject_event,
 
     output logic                   fwin_valid,
     input  logic                   fwin_ready,
@@ -66,8 +67,9 @@
     localparam logic [7:0] ADDR_LABEL_COUNT = 8'h07;
     localparam logic [7:0] ADDR_WIN_ADDR    = 8'h08;
     localparam logic [7:0] ADDR_WIN_DATA    = 8'h09;
+    localparam logic [7:0] ADDR_REJECT_COUNT = 8'h0A;
 
-    localparam logic [31:0] ID_VALUE = {16'h474D, 8'(NUM_CLASSES), 8'h01};
+    localparam logic [31:0] ID_VALUE = {16'h474D, 8'(NUM_CLASSES), 8'h02};
 
     typedef enum logic [2:0] {
         STATE_IDLE,
@@ -343,16 +345,20 @@
     // An event in the cycle of a clearing write is counted after the clear.
     logic [15:0] drop_count;
     logic [31:0] label_count;
+    logic [31:0] reject_count;
     logic        drop_clear;
     logic        label_clear;
+    logic        reject_clear;
 
     assign drop_clear  = register_write && access_addr == ADDR_DROP_COUNT;
     assign label_clear = register_write && access_addr == ADDR_LABEL_COUNT;
+    assign reject_clear = register_write && access_addr == ADDR_REJECT_COUNT;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            drop_count  <= '0;
-            label_count <= '0;
+            drop_count   <= '0;
+            label_count  <= '0;
+            reject_count <= '0;
         end else begin
             if (drop_clear) begin
                 drop_count <= {15'd0, drop_event};
@@ -365,6 +371,12 @@
             end else if (label_event) begin
                 label_count <= label_count + 32'd1;
             end
+
+            if (reject_clear) begin
+                reject_count <= {31'd0, reject_event};
+            end else if (reject_event) begin
+                reject_count <= reject_count + 32'd1;
+            end
         end
     end
 
@@ -396,6 +408,7 @@
             ADDR_DROP_COUNT:  read_data = {16'd0, drop_count};
             ADDR_LABEL_COUNT: read_data = label_count;
             ADDR_WIN_ADDR:    read_data = {15'd0, win_increment, 3'd0, win_bank, win_class, win_word};
+            ADDR_REJECT_COUNT: read_data = reject_count;
             default:          read_data = 32'd0;
         endcase
     end
