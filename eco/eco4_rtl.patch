--- a/rtl/train_accum.sv
+++ b/rtl/train_accum.sv
@@ -102,6 +102,8 @@
     logic [2:0] wait_cycle;
     logic [NUM_CLASSES-1:0] pending;
     logic [2:0] pending_class;
+    logic       pending_rst_n;
+    logic       clear_issued;
     logic       refused;
 
     word_t      read_word;
@@ -338,22 +340,29 @@
         end
     end
 
+    // clear_issued marks the cycle in which a clear's count-word write is in the request register. A clear command
+    // taken in the CLEAR cycle may lower the waiting class, so that clear then stays waiting and is written again.
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             refused <= 1'b0;
+            clear_issued <= 1'b0;
         end else begin
             refused <= clear_valid && engine_active && clear_class == active_class;
+            clear_issued <= state == CLEAR && !clear_valid;
         end
     end
 
-    // A waiting clear belongs to the register port's requests, so a core reset keeps it, to be performed after
-    // the reset, and a register-port reset cancels it.
-    always_ff @(posedge gated_clk or negedge port_rst_n) begin
-        if (!port_rst_n) begin
+    // A waiting clear falls only at the edge that loads its write into the bank's pin registers, and only both
+    // resets together cancel it. A core reset before that edge clears clear_issued with the request register, so
+    // the clear is written again after the reset.
+    assign pending_rst_n = rst_n || port_rst_n;
+
+    always_ff @(posedge gated_clk or negedge pending_rst_n) begin
+        if (!pending_rst_n) begin
             pending <= '0;
         end else begin
             for (int c = 0; c < NUM_CLASSES; c++) begin
-                if (state == CLEAR && pending_class == 3'(c)) begin
+                if (clear_issued && pending_class == 3'(c)) begin
                     pending[c] <= 1'b0;
                 end else if (clear_valid && clear_class == 3'(c) && !(engine_active && active_class == 3'(c))) begin
                     pending[c] <= 1'b1;
@@ -442,6 +451,10 @@
                     state <= IDLE;
                 end
             endcase
+            // hold while a clear's write goes to the bank, so that nothing starts before its bit has fallen
+            if (clear_issued) begin
+                state <= state;
+            end
         end
     end
 
