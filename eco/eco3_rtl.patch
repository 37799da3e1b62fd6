--- a/rtl/gunnison.sv
+++ b/rtl/gunnison.sv
@@ -210,6 +210,7 @@
     ) u_train_accum (
         .clk              (clk),
         .rst_n            (core_rst_n),
+        .port_rst_n       (port_core_rst_n),
         .scan_en          (scan_en),
         .test_mode        (test_mode),
         .train_enable     (train_enable),
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -292,8 +292,10 @@
     end
 
     // commands
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // The strobe and its fields are reset by the register port alone, so that a command performed in the cycle in
+    // which a core reset begins still reaches the accumulator.
+    always_ff @(posedge clk or negedge port_rst_n) begin
+        if (!port_rst_n) begin
             cmd_valid <= 1'b0;
             cmd_op    <= 2'd0;
             cmd_class <= 3'd0;
@@ -313,8 +315,13 @@
     logic       status_bad_class;
     logic       status_write;
 
+    logic       status_busy;
+
     assign status_write = register_write && access_addr == ADDR_STATUS;
 
+    // busy is held while the outcome is loaded, so it falls with the load of the result and class
+    assign status_busy = engine_busy || engine_done;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             status_result        <= 3'd0;
@@ -408,7 +415,7 @@
             ADDR_CTRL:        read_data = {30'd0, train_enable, stream_enable};
             ADDR_THRESHOLD:   read_data = threshold;
             ADDR_CLASS_EN:    read_data = 32'(class_enable);
-            ADDR_STATUS:      read_data = {21'd0, status_bad_class, status_abort, status_clear_refused, train_busy, status_class, status_result, engine_busy};
+            ADDR_STATUS:      read_data = {21'd0, status_bad_class, status_abort, status_clear_refused, train_busy, status_class, status_result, status_busy};
             ADDR_DROP_COUNT:  read_data = {16'd0, drop_count};
             ADDR_LABEL_COUNT: read_data = label_count;
             ADDR_WIN_ADDR:    read_data = {15'd0, win_increment, 3'd0, win_bank, win_class, win_word};
--- a/rtl/train_accum.sv
+++ b/rtl/train_accum.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        port_rst_n,
     input  logic        scan_en,
     input  logic        test_mode,
 
@@ -339,10 +340,18 @@
 
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
-            pending <= '0;
             refused <= 1'b0;
         end else begin
             refused <= clear_valid && engine_active && clear_class == active_class;
+        end
+    end
+
+    // A waiting clear belongs to the register port's requests, so a core reset keeps it, to be performed after
+    // the reset, and a register-port reset cancels it.
+    always_ff @(posedge gated_clk or negedge port_rst_n) begin
+        if (!port_rst_n) begin
+            pending <= '0;
+        end else begin
             for (int c = 0; c < NUM_CLASSES; c++) begin
                 if (state == CLEAR && pending_class == 3'(c)) begin
                     pending[c] <= 1'b0;
