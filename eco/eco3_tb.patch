--- a/tb/gunnison_tb.sv
+++ b/tb/gunnison_tb.sv
@@ -46,6 +46,7 @@
     localparam int RESULT_TOO_FEW = 2;
     localparam int RESULT_DAMAGED = 3;
     localparam int RESULT_PIVOT = 4;
+    localparam int RESULT_RANGE = 5;
     localparam int RESULT_REFUSED = 6;
 
     localparam int FACTOR_BANK = 0;
@@ -3048,6 +3049,309 @@
         note($sformatf("%0d labels in all, %0d cycles", label_total, cycle));
     endtask
 
+    // A register access whose request is sampled 1.37 ns after the clk edge
+    // at which cycle becomes edge_cycle. rclk is held low once to meet it.
+    task automatic access_at_edge(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                  input longint edge_cycle, output logic [31:0] read_data, output bit completed);
+        realtime target;
+
+        @(posedge clk);
+        #0.1;
+        if (edge_cycle < cycle + 17) begin
+            fail($sformatf("access to register %h asked for cycle %0d at cycle %0d", address, edge_cycle, cycle));
+            edge_cycle = cycle + 17;
+        end
+        target = last_edge_time + real'(edge_cycle - cycle) * clk_period + 1.37;
+        forever begin
+            @(negedge rclk);
+            if ($realtime + 5.0 * rclk_half > target)
+                break;
+        end
+        fork
+            reg_access(write, address, data, read_data, completed);
+            begin
+                @(negedge rclk);
+                rclk_hold_until = target;
+            end
+        join
+    endtask
+
+    task automatic wait_for_cycle(input longint target, input string text);
+        @(posedge clk);
+        #0.1;
+        if (cycle > target)
+            fail($sformatf("%s: cycle %0d had passed at cycle %0d", text, target, cycle));
+        while (cycle < target) begin
+            @(posedge clk);
+            #0.1;
+        end
+    endtask
+
+    // clear of class 1 waiting behind a training pixel of class 0
+    localparam int CLEAR_CLASS = 1;
+    localparam int BLOCKING_CLASS = 0;
+    localparam logic [31:0] CLEAR_COMMAND = 32'h2 | 32'(CLEAR_CLASS) << 4;
+    localparam int CLEAR_LEAD = 30;
+    localparam int FIRST_RESET_OFFSET = -8;
+
+    int          clear_pixels;
+
+    // returns the cycle that follows the edge taking band 29
+    task automatic start_blocking_pixel(output longint taken);
+        int count;
+        count = training_accepted;
+        queue_pixel(FIRST_TRAINING_PIXEL, 1'b1, BLOCKING_CLASS, 0, 0, 0);
+        do begin
+            @(posedge clk);
+            #0.1;
+        end while (training_accepted == count);
+        taken = cycle;
+    endtask
+
+    // The model takes the count word that was read after a miss, so a lost
+    // clear fails once and the pixel after it is still checked.
+    task automatic expect_clear_done(input string text);
+        logic [31:0] data;
+        window_read(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, data);
+        if (data == 32'h0) begin
+            model_clear(CLEAR_CLASS);
+        end else begin
+            fail($sformatf("class %0d count word reads %h after %s, expected 00000000", CLEAR_CLASS, data, text));
+            train_model[CLEAR_CLASS * WORDS + COUNT_WORD] = data;
+        end
+    endtask
+
+    // a clear cancelled by a register-port reset leaves the count as it was
+    task automatic expect_clear_cancelled(input logic [31:0] kept, input string text);
+        logic [31:0] data;
+        window_read(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, data);
+        if (data != kept)
+            fail($sformatf("class %0d count word reads %h after %s, expected %h as before", CLEAR_CLASS, data, text,
+                           kept));
+        train_model[CLEAR_CLASS * WORDS + COUNT_WORD] = data;
+    endtask
+
+    // one more pixel of class 1, which restarts the sums after a clear
+    task automatic train_after_clear(input string text);
+        logic [31:0] data;
+        int          pixel;
+        int          word;
+
+        pixel = FIRST_TRAINING_PIXEL + clear_pixels % TRAINING_PIXELS;
+        clear_pixels++;
+        send_training(pixel, 1, CLEAR_CLASS, text);
+        void'(model_accumulate(CLEAR_CLASS, pixel));
+        window_read(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, data);
+        if (data != train_model[CLEAR_CLASS * WORDS + COUNT_WORD]) begin
+            fail($sformatf("class %0d count word reads %h after the pixel that followed %s, expected %h", CLEAR_CLASS,
+                           data, text, train_model[CLEAR_CLASS * WORDS + COUNT_WORD]));
+            train_model[CLEAR_CLASS * WORDS + COUNT_WORD] = data;
+        end
+        word = random_below(CROSS_WORDS);
+        expect_window(TRAIN_BANK, CLEAR_CLASS, word, train_model[CLEAR_CLASS * WORDS + word], text);
+        word = BAND_SUM_BASE + random_below(BANDS);
+        expect_window(TRAIN_BANK, CLEAR_CLASS, word, train_model[CLEAR_CLASS * WORDS + word], text);
+    endtask
+
+    task automatic test_clear_reset();
+        logic [31:0] data;
+        logic [31:0] status;
+        logic [31:0] ignored;
+        logic [31:0] kept;
+        longint      taken;
+        longint      request;
+        int          length;
+        int          last;
+        bit          completed;
+        string       text;
+
+        for (int c = 0; c < num_classes; c++)
+            clear_training_bank(c);
+        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
+        ready_mode = READY_HIGH;
+        clear_pixels = 3;
+        send_training(FIRST_TRAINING_PIXEL, 3, CLEAR_CLASS, "three pixels of class 1");
+        for (int p = 0; p < 3; p++)
+            void'(model_accumulate(CLEAR_CLASS, FIRST_TRAINING_PIXEL + p));
+        expect_window(TRAIN_BANK, CLEAR_CLASS, COUNT_WORD, 32'h3, "three pixels of class 1");
+
+        // rst_n a few cycles after the clear is acknowledged
+        start_blocking_pixel(taken);
+        reg_read(REG_STATUS, status);
+        // the engine fields keep the outcome of any factor run before this test
+        if (!status[STATUS_TRAIN_BUSY] || status[0])
+            fail($sformatf("no training pixel seen before the clear: STATUS %h, expected TRAIN_BUSY alone busy", status));
+        fork
+            reg_write(REG_COMMAND, CLEAR_COMMAND);
+            begin
+                @(posedge reg_ack);
+                wait_cycles(5);
+                core_reset(RESET_CLK_CYCLES, 2.3);
+            end
+        join
+        expect_clear_done("a core reset 5 cycles past the clear's acknowledge");
+        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
+        train_after_clear("a core reset 5 cycles past the clear's acknowledge");
+
+        // rst_n from before the request is sampled to after the handshake
+        measure_transfer(length);
+        last = length + 6;
+        for (int offset = FIRST_RESET_OFFSET; offset <= last; offset++) begin
+            start_blocking_pixel(taken);
+            request = taken + CLEAR_LEAD;
+            text = $sformatf("a core reset at cycle %0d of the clear's write", offset);
+            fork
+                access_at_edge(1'b1, REG_COMMAND, CLEAR_COMMAND, request, ignored, completed);
+                begin
+                    wait_for_cycle(request + offset, text);
+                    #(0.3 + real'((offset - FIRST_RESET_OFFSET) % 7) * 1.1);
+                    core_reset_now(RESET_CLK_CYCLES, 0.3);
+                end
+            join
+            if (!completed)
+                fail({"clear command lost by ", text});
+            expect_clear_done(text);
+            reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
+            train_after_clear(text);
+        end
+        note($sformatf("rst_n from cycle %0d to %0d of a clear's write, counted from the clk edge %s",
+                       FIRST_RESET_OFFSET, last, "before reg_req is sampled"));
+
+        // rrst_n alone cancels the clear, from the acknowledge to after the handshake
+        for (int edges = 0; edges < 8; edges++) begin
+            start_blocking_pixel(taken);
+            kept = train_model[CLEAR_CLASS * WORDS + COUNT_WORD];
+            text = $sformatf("a port reset %0d rclk edges past the clear's acknowledge", edges);
+            fork
+                access_at_edge(1'b1, REG_COMMAND, CLEAR_COMMAND, taken + CLEAR_LEAD, ignored, completed);
+                begin
+                    @(posedge reg_ack);
+                    repeat (edges) @(posedge rclk);
+                    #1.3;
+                    port_reset(RESET_RCLK_CYCLES);
+                end
+            join
+            wait_train_idle(text);
+            expect_clear_cancelled(kept, text);
+            train_after_clear(text);
+        end
+
+        // both resets together cancel the clear, as at power-up
+        start_blocking_pixel(taken);
+        kept = train_model[CLEAR_CLASS * WORDS + COUNT_WORD];
+        fork
+            access_at_edge(1'b1, REG_COMMAND, CLEAR_COMMAND, taken + CLEAR_LEAD, ignored, completed);
+            begin
+                @(posedge reg_ack);
+                repeat (2) @(posedge rclk);
+                #1.3;
+                fork
+                    core_reset_now(RESET_CLK_CYCLES, 0.3);
+                    port_reset(RESET_RCLK_CYCLES);
+                join
+            end
+        join
+        expect_clear_cancelled(kept, "both resets");
+        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
+        train_after_clear("both resets");
+        note($sformatf("%0d pixels of class 1 by cycle %0d", clear_pixels, cycle));
+    endtask
+
+    // Factor runs of classes 0 and 1 in turn, each ended by a range error on
+    // one variance. The first STATUS read of a run is placed at each cycle of
+    // a span wider than the polling interval, so one read of every band
+    // falls in the cycle in which the run ends.
+    localparam int STATUS_SWEEPS = 3;
+    localparam int POLL_SPAN = 64;
+    localparam int FIRST_POLL = 72;
+    localparam int FIRST_BAD_BAND = 4;
+
+    function automatic int diagonal_word(input int band);
+        return band * (band + 1) / 2 + band;
+    endfunction
+
+    function automatic string engine_fields(input logic [31:0] status);
+        return $sformatf("%h (result %0d, class %0d)", status, status[3:1], status[6:4]);
+    endfunction
+
+    task automatic test_engine_status();
+        logic [31:0] status;
+        logic [31:0] expected;
+        logic [31:0] ignored;
+        longint      command;
+        longint      previous;
+        longint      shortest;
+        longint      longest;
+        int          widest;
+        int          bad_band [2];
+        int          band;
+        int          runs;
+        int          polls;
+        bit          completed;
+
+        // variances and band sums of classes 0 and 1 at 0
+        for (int c = 0; c < 2; c++) begin
+            for (int j = 0; j < band_count; j++)
+                window_write(TRAIN_BANK, c, diagonal_word(j), 32'h0);
+            reg_write(REG_WIN_ADDR, window_address(TRAIN_BANK, c, BAND_SUM_BASE, 1'b1));
+            for (int j = 0; j < band_count; j++)
+                reg_write(REG_WIN_DATA, 32'h0);
+            bad_band[c] = 0;
+        end
+
+        runs = 0;
+        widest = 0;
+        shortest = NEVER;
+        longest = 0;
+        for (int sweep = 0; sweep < STATUS_SWEEPS; sweep++) begin
+            band = random_range(FIRST_BAD_BAND, BANDS - 1);
+            for (int gap = 0; gap < POLL_SPAN; gap++) begin
+                for (int c = 0; c < 2; c++) begin
+                    if (bad_band[c] != band)
+                        window_write(TRAIN_BANK, c, diagonal_word(bad_band[c]), 32'h0);
+                    window_write(TRAIN_BANK, c, diagonal_word(band), 32'hFFFF_FFFF);
+                    window_write(TRAIN_BANK, c, COUNT_WORD, 32'd31);
+                    bad_band[c] = band;
+
+                    // command and polls
+                    @(posedge clk);
+                    #0.1;
+                    command = cycle + 20;
+                    access_at_edge(1'b1, REG_COMMAND, 32'h1 | 32'(c) << 4, command, ignored, completed);
+                    access_at_edge(1'b0, REG_STATUS, 32'h0, command + FIRST_POLL + gap, status, completed);
+                    if (!status[STATUS_BUSY])
+                        fail($sformatf("factor run %0d of class %0d had ended before the first STATUS read", runs, c));
+                    polls = 1;
+                    while (status[STATUS_BUSY]) begin
+                        previous = cycle;
+                        reg_read(REG_STATUS, status);
+                        widest = int'(cycle - previous) > widest ? int'(cycle - previous) : widest;
+                        polls++;
+                        if (polls > 200) begin
+                            fail($sformatf("factor run %0d of class %0d never finished", runs, c));
+                            finish_bench();
+                        end
+                    end
+                    shortest = cycle - command < shortest ? cycle - command : shortest;
+                    longest = cycle - command > longest ? cycle - command : longest;
+
+                    expected = 32'(c) << 4 | 32'(RESULT_RANGE) << 1;
+                    if (status != expected)
+                        fail($sformatf("STATUS reads %s with ENGINE_BUSY 0 after factor run %0d, expected %s",
+                                       engine_fields(status), runs, engine_fields(expected)));
+                    runs++;
+                end
+            end
+        end
+
+        // the sweep must cover the interval between polls and the jitter of the crossing
+        if (widest + 2 > POLL_SPAN)
+            fail($sformatf("polls of STATUS %0d cycles apart, wider than the %0d cycles swept by the first poll",
+                           widest, POLL_SPAN));
+        note($sformatf("%0d factor runs by cycle %0d, STATUS reads at most %0d cycles apart", runs, cycle, widest));
+        note($sformatf("ENGINE_BUSY read 0 from %0d to %0d cycles after the command", shortest, longest));
+    endtask
+
     initial begin
         band_count = BANDS;
         errors = 0;
@@ -3151,6 +3455,12 @@
             "flag_change": test_flag_change();
             "reject_count": test_reject_count();
             "read_clear": test_read_clear();
+            "clear_reset": test_clear_reset();
+            "engine_status": test_engine_status();
+            "reset_status": begin
+                test_engine_status();
+                test_clear_reset();
+            end
             default: fail({"unknown test ", test_name});
         endcase
         finish_bench();
