--- a/tb/gunnison_tb.sv
+++ b/tb/gunnison_tb.sv
@@ -1109,6 +1109,36 @@
         port_abort = 1'b0;
     endtask
 
+    // minimum reset lengths, checked where a test asks for it
+    bit          reset_lengths_checked;
+    realtime     rst_n_fall;
+    realtime     rrst_n_fall;
+    realtime     core_reset_minimum;
+    realtime     port_reset_minimum;
+
+    always @(negedge rst_n)
+        rst_n_fall = $realtime;
+
+    always @(negedge rrst_n)
+        rrst_n_fall = $realtime;
+
+    // one picosecond of slack covers the rounding of realtime
+    always @(posedge rst_n) begin
+        core_reset_minimum = real'(RESET_CLK_CYCLES) * clk_period;
+        if (reset_lengths_checked && $realtime - rst_n_fall < core_reset_minimum - 0.001)
+            fail($sformatf("rst_n held low for %.3f ns, expected at least %.3f ns", $realtime - rst_n_fall,
+                           core_reset_minimum));
+    end
+
+    always @(posedge rrst_n) begin
+        port_reset_minimum = real'(RESET_RCLK_CYCLES) * 2.0 * rclk_half;
+        if (port_reset_minimum < real'(RESET_CLK_CYCLES) * clk_period)
+            port_reset_minimum = real'(RESET_CLK_CYCLES) * clk_period;
+        if (reset_lengths_checked && $realtime - rrst_n_fall < port_reset_minimum - 0.001)
+            fail($sformatf("rrst_n held low for %.3f ns, expected at least %.3f ns", $realtime - rrst_n_fall,
+                           port_reset_minimum));
+    end
+
     // double-precision factors from the training model of a class
     real         covariance [BANDS * BANDS];
     real         cholesky [BANDS * BANDS];
@@ -3093,6 +3123,11 @@
     localparam logic [31:0] CLEAR_COMMAND = 32'h2 | 32'(CLEAR_CLASS) << 4;
     localparam int CLEAR_LEAD = 30;
     localparam int FIRST_RESET_OFFSET = -8;
+    // the clear behind the pixel is performed about 210 rclk edges past its acknowledge, and port resets are placed
+    // at every edge there and in the handshake, 16 edges apart in between
+    localparam int FINE_PORT_EDGE = 200;
+    localparam int LAST_PORT_EDGE = 216;
+    localparam int PORT_EDGE_STEP = 16;
 
     int          clear_pixels;
 
@@ -3121,7 +3156,7 @@
         end
     endtask
 
-    // a clear cancelled by a register-port reset leaves the count as it was
+    // a clear cancelled by both resets leaves the count as it was
     task automatic expect_clear_cancelled(input logic [31:0] kept, input string text);
         logic [31:0] data;
         window_read(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, data);
@@ -3131,26 +3166,133 @@
         train_model[CLEAR_CLASS * WORDS + COUNT_WORD] = data;
     endtask
 
-    // one more pixel of class 1, which restarts the sums after a clear
-    task automatic train_after_clear(input string text);
+    // one more pixel of the class, which restarts the sums after a clear
+    task automatic train_after_clear(input string text, input int class_index = CLEAR_CLASS);
         logic [31:0] data;
         int          pixel;
         int          word;
 
         pixel = FIRST_TRAINING_PIXEL + clear_pixels % TRAINING_PIXELS;
         clear_pixels++;
-        send_training(pixel, 1, CLEAR_CLASS, text);
-        void'(model_accumulate(CLEAR_CLASS, pixel));
-        window_read(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, data);
-        if (data != train_model[CLEAR_CLASS * WORDS + COUNT_WORD]) begin
-            fail($sformatf("class %0d count word reads %h after the pixel that followed %s, expected %h", CLEAR_CLASS,
-                           data, text, train_model[CLEAR_CLASS * WORDS + COUNT_WORD]));
-            train_model[CLEAR_CLASS * WORDS + COUNT_WORD] = data;
+        send_training(pixel, 1, class_index, text);
+        void'(model_accumulate(class_index, pixel));
+        window_read(TRAIN_BANK, class_index, COUNT_WORD, data);
+        if (data != train_model[class_index * WORDS + COUNT_WORD]) begin
+            fail($sformatf("class %0d count word reads %h after the pixel that followed %s, expected %h", class_index,
+                           data, text, train_model[class_index * WORDS + COUNT_WORD]));
+            train_model[class_index * WORDS + COUNT_WORD] = data;
         end
         word = random_below(CROSS_WORDS);
-        expect_window(TRAIN_BANK, CLEAR_CLASS, word, train_model[CLEAR_CLASS * WORDS + word], text);
+        expect_window(TRAIN_BANK, class_index, word, train_model[class_index * WORDS + word], text);
         word = BAND_SUM_BASE + random_below(BANDS);
-        expect_window(TRAIN_BANK, CLEAR_CLASS, word, train_model[CLEAR_CLASS * WORDS + word], text);
+        expect_window(TRAIN_BANK, class_index, word, train_model[class_index * WORDS + word], text);
+    endtask
+
+    // every class holds 3 before each point, so a lost clear or one written to another class reads wrong
+    localparam int FIRST_HALF_CYCLE = -24;
+    localparam logic [31:0] HELD_COUNT = 32'h3;
+
+    task automatic expect_count(input int class_index, input logic [31:0] expected, input string text);
+        logic [31:0] data;
+        window_read(TRAIN_BANK, class_index, COUNT_WORD, data);
+        if (data != expected) begin
+            fail($sformatf("class %0d count word reads %h after %s, expected %h", class_index, data, text, expected));
+            window_write(TRAIN_BANK, class_index, COUNT_WORD, expected);
+        end
+    endtask
+
+    task automatic sweep_clear_core_reset(input int last_half);
+        logic [31:0] ignored;
+        longint      request;
+        realtime     phase;
+        int          target;
+        bit          completed;
+        string       text;
+
+        reg_write(REG_CTRL, 32'h0);
+        for (int c = 0; c < num_classes; c++) begin
+            window_write(TRAIN_BANK, c, COUNT_WORD, HELD_COUNT);
+            train_model[c * WORDS + COUNT_WORD] = HELD_COUNT;
+        end
+
+        // half cycles from the clk edge before reg_req is sampled
+        for (int half = FIRST_HALF_CYCLE; half <= last_half; half++) begin
+            target = (half - FIRST_HALF_CYCLE) % num_classes;
+            text = $sformatf("a core reset at half cycle %0d of the clear", half);
+            phase = 0.3 + real'(half & 1) * clk_period / 2.0;
+            @(posedge clk);
+            #0.1;
+            request = cycle + CLEAR_LEAD;
+            fork
+                access_at_edge(1'b1, REG_COMMAND, 32'h2 | 32'(target) << 4, request, ignored, completed);
+                begin
+                    wait_for_cycle(request + (half >>> 1), text);
+                    #(phase);
+                    core_reset_now(RESET_CLK_CYCLES, phase + 0.1);
+                end
+            join
+            if (!completed)
+                fail({"clear command lost by ", text});
+
+            // the cleared class, then every other class
+            model_clear(target);
+            expect_count(target, 32'h0, text);
+            for (int c = 0; c < num_classes; c++) begin
+                if (c != target)
+                    expect_count(c, train_model[c * WORDS + COUNT_WORD], $sformatf("%s of class %0d", text, target));
+            end
+
+            window_write(TRAIN_BANK, target, COUNT_WORD, HELD_COUNT);
+            train_model[target * WORDS + COUNT_WORD] = HELD_COUNT;
+        end
+    endtask
+
+    // offset 0 puts the second command strobe in the CLEAR cycle of class 3, 1008 cycles past the pixel's last band
+    // as read from the accumulator's state in a probe build, and the offsets either side cover some drift
+    localparam int WAITING_CLASS = 3;
+    localparam int MEET_REQUEST = 1004;
+    localparam int FIRST_MEET_OFFSET = -6;
+    localparam int LAST_MEET_OFFSET = 6;
+
+    task automatic sweep_clear_meets_clear();
+        logic [31:0] ignored;
+        longint      taken;
+        int          cleared [2];
+        bit          completed;
+        string       text;
+
+        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
+        for (int c = 0; c < num_classes; c++) begin
+            window_write(TRAIN_BANK, c, COUNT_WORD, HELD_COUNT);
+            train_model[c * WORDS + COUNT_WORD] = HELD_COUNT;
+        end
+
+        for (int offset = FIRST_MEET_OFFSET; offset <= LAST_MEET_OFFSET; offset++) begin
+            for (int lower = CLEAR_CLASS; lower < WAITING_CLASS; lower++) begin
+                text = $sformatf("a clear of class %0d taken in the cycle of another clear at offset %0d", lower,
+                                 offset);
+                cleared = '{lower, WAITING_CLASS};
+                start_blocking_pixel(taken);
+                void'(model_accumulate(BLOCKING_CLASS, FIRST_TRAINING_PIXEL));
+                access_at_edge(1'b1, REG_COMMAND, 32'h2 | 32'(WAITING_CLASS) << 4, taken + CLEAR_LEAD, ignored,
+                               completed);
+                access_at_edge(1'b1, REG_COMMAND, 32'h2 | 32'(lower) << 4, taken + MEET_REQUEST + offset, ignored,
+                               completed);
+                wait_train_idle(text);
+
+                // both cleared classes and every other class
+                foreach (cleared[i])
+                    model_clear(cleared[i]);
+                for (int c = 0; c < num_classes; c++)
+                    expect_count(c, train_model[c * WORDS + COUNT_WORD], text);
+
+                foreach (cleared[i]) begin
+                    train_after_clear(text, cleared[i]);
+                    window_write(TRAIN_BANK, cleared[i], COUNT_WORD, HELD_COUNT);
+                    train_model[cleared[i] * WORDS + COUNT_WORD] = HELD_COUNT;
+                end
+            end
+        end
     endtask
 
     task automatic test_clear_reset();
@@ -3162,9 +3304,11 @@
         longint      request;
         int          length;
         int          last;
+        int          edges;
         bit          completed;
         string       text;
 
+        reset_lengths_checked = 1'b1;
         for (int c = 0; c < num_classes; c++)
             clear_training_bank(c);
         reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
@@ -3205,7 +3349,8 @@
                 begin
                     wait_for_cycle(request + offset, text);
                     #(0.3 + real'((offset - FIRST_RESET_OFFSET) % 7) * 1.1);
-                    core_reset_now(RESET_CLK_CYCLES, 0.3);
+                    // release as far past a clk edge as the fall, to hold rst_n for the whole 8 cycles
+                    core_reset_now(RESET_CLK_CYCLES, $realtime - last_edge_time);
                 end
             join
             if (!completed)
@@ -3217,10 +3362,10 @@
         note($sformatf("rst_n from cycle %0d to %0d of a clear's write, counted from the clk edge %s",
                        FIRST_RESET_OFFSET, last, "before reg_req is sampled"));
 
-        // rrst_n alone cancels the clear, from the acknowledge to after the handshake
-        for (int edges = 0; edges < 8; edges++) begin
+        // rrst_n alone keeps the clear, from the acknowledge to after its performance
+        edges = 0;
+        while (edges <= LAST_PORT_EDGE) begin
             start_blocking_pixel(taken);
-            kept = train_model[CLEAR_CLASS * WORDS + COUNT_WORD];
             text = $sformatf("a port reset %0d rclk edges past the clear's acknowledge", edges);
             fork
                 access_at_edge(1'b1, REG_COMMAND, CLEAR_COMMAND, taken + CLEAR_LEAD, ignored, completed);
@@ -3232,8 +3377,9 @@
                 end
             join
             wait_train_idle(text);
-            expect_clear_cancelled(kept, text);
+            expect_clear_done(text);
             train_after_clear(text);
+            edges += edges < 8 || edges >= FINE_PORT_EDGE ? 1 : PORT_EDGE_STEP;
         end
 
         // both resets together cancel the clear, as at power-up
@@ -3246,7 +3392,7 @@
                 repeat (2) @(posedge rclk);
                 #1.3;
                 fork
-                    core_reset_now(RESET_CLK_CYCLES, 0.3);
+                    core_reset_now(RESET_CLK_CYCLES, $realtime - last_edge_time);
                     port_reset(RESET_RCLK_CYCLES);
                 join
             end
@@ -3255,6 +3401,16 @@
         reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
         train_after_clear("both resets");
         note($sformatf("%0d pixels of class 1 by cycle %0d", clear_pixels, cycle));
+
+        // rst_n across a clear with CTRL at 0
+        sweep_clear_core_reset(2 * last + 1);
+        text = $sformatf("from half cycle %0d to %0d of a clear with CTRL at 0", FIRST_HALF_CYCLE, 2 * last + 1);
+        note($sformatf("rrst_n from 0 to %0d rclk edges past a clear's acknowledge, rst_n %s", LAST_PORT_EDGE, text));
+
+        // a lower class's clear in the CLEAR cycle of class 3
+        sweep_clear_meets_clear();
+        note($sformatf("clears of classes %0d to %0d at offsets %0d to %0d around the CLEAR cycle of class %0d",
+                       CLEAR_CLASS, WAITING_CLASS - 1, FIRST_MEET_OFFSET, LAST_MEET_OFFSET, WAITING_CLASS));
     endtask
 
     // Factor runs of classes 0 and 1 in turn, each ended by a range error on
@@ -3394,6 +3550,7 @@
         port_abort = 1'b0;
         port_pending = 1'b0;
         reset_in_access = 1'b0;
+        reset_lengths_checked = 1'b0;
         settle_cycle = NEVER;
         rdata_expected = 32'h0;
         port_timeout = 400;
