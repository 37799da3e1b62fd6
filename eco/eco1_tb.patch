--- a/tb/gunnison_tb.sv
+++ b/tb/gunnison_tb.sv
@@ -29,6 +29,8 @@
     localparam logic [7:0] REG_LABEL_COUNT = 8'h07;
     localparam logic [7:0] REG_WIN_ADDR = 8'h08;
     localparam logic [7:0] REG_WIN_DATA = 8'h09;
+    localparam logic [7:0] REG_REJECT_COUNT = 8'h0A;
+    localparam logic [7:0] REVISION = 8'h02;
 
     localparam logic [31:0] CTRL_STREAM = 32'h1;
     localparam logic [31:0] CTRL_TRAIN = 32'h2;
@@ -59,6 +61,7 @@
     localparam int COPY_CLASSES = 6;
     localparam int COPY_TRAINING = 80;
     localparam int COPY_SCORING = 192;
+    localparam int REJECT_SEGMENTS = 5;
 
     localparam int RESET_CLK_CYCLES = 8;
     localparam int RESET_RCLK_CYCLES = 4;
@@ -412,6 +415,7 @@
     bit          cross_check_file;
     bit          tally_labels;
     int          label_misses;
+    int          rejects_taken;
 
     function automatic void judge_latency(input longint first_valid);
         longint latency;
@@ -428,13 +432,57 @@
                            expect_q[0].pixel, latency));
     endfunction
 
+    // THRESHOLD writes with the cycles that bound them, so that a write in
+    // mid-stream is judged against the cycles in which a label can be formed
+    typedef struct packed {
+        logic [31:0] value;
+        logic [63:0] start;
+        logic [63:0] done;
+    } threshold_write_t;
+
+    threshold_write_t threshold_log [$];
+    bit          threshold_logged;
+
+    function automatic void restart_thresholds();
+        threshold_write_t item;
+        item.value = THRESHOLD_OFF;
+        item.start = 0;
+        item.done = 0;
+        threshold_log.delete();
+        threshold_log.push_back(item);
+    endfunction
+
+    // A label is formed at the east end of the row between one pass of the
+    // scoring slots and the latency limit after its last band, held or not.
+    function automatic logic [31:0] label_threshold(input expect_t item);
+        logic [31:0] value;
+        longint      formed_first;
+        longint      formed_last;
+        if (!threshold_logged)
+            return threshold_now;
+        formed_first = longint'(item.accepted) + SCORING_SLOTS;
+        formed_last = longint'(item.accepted) + LATENCY_LIMIT;
+        value = threshold_log[0].value;
+        foreach (threshold_log[i]) begin
+            if (longint'(threshold_log[i].done) < formed_first)
+                value = threshold_log[i].value;
+            else if (longint'(threshold_log[i].start) <= formed_last)
+                fail($sformatf("THRESHOLD write from cycle %0d to %0d may have met the label of pixel %0d",
+                               threshold_log[i].start, threshold_log[i].done, item.pixel));
+        end
+        return value;
+    endfunction
+
     function automatic void check_label(input logic [31:0] data);
         expect_t     item;
         int          low;
         int          high;
         int          matched;
         logic [31:0] expected;
+        logic [31:0] threshold;
         bit          plain;
+        if (data[3])
+            rejects_taken++;
         if (expect_q.size() == 0) begin
             fail($sformatf("label %h with no pixel outstanding", data));
             return;
@@ -452,6 +500,7 @@
             return;
         end
 
+        threshold = label_threshold(item);
         low = epoch_now;
         for (int e = epochs.size() - 1; e > low; e--) begin
             if (longint'(epochs[e].done) < longint'(item.accepted)) begin
@@ -466,14 +515,14 @@
 
         matched = -1;
         for (int e = low; e <= high; e++) begin
-            expected = label_word(int'(item.pixel), epochs[e].mask, epochs[e].images, threshold_now);
+            expected = label_word(int'(item.pixel), epochs[e].mask, epochs[e].images, threshold);
             if (expected == data) begin
                 matched = e;
                 break;
             end
         end
         if (matched < 0) begin
-            expected = label_word(int'(item.pixel), epochs[low].mask, epochs[low].images, threshold_now);
+            expected = label_word(int'(item.pixel), epochs[low].mask, epochs[low].images, threshold);
             fail($sformatf("label of pixel %0d is %h, expected %h (mask %h)%s", item.pixel, data, expected,
                            epochs[low].mask, high > low ? " or a later configuration" : ""));
             return;
@@ -481,7 +530,7 @@
         epoch_now = matched;
 
         plain = cross_check_file && item.pixel < SCORING_PIXELS && epochs[matched].mask == all_classes &&
-                threshold_now == THRESHOLD_OFF;
+                threshold == THRESHOLD_OFF;
         for (int c = 0; c < num_classes; c++)
             if (int'(epochs[matched].images[c]) != c)
                 plain = 1'b0;
@@ -1031,6 +1080,7 @@
         flush_source();
         expect_q.delete();
         threshold_now = THRESHOLD_OFF;
+        restart_thresholds();
         restart_epochs(8'h0);
         if (clk_cycles > 4)
             repeat (clk_cycles - 4) @(posedge clk);
@@ -1150,7 +1200,7 @@
         logic [31:0] id;
         reg_read(REG_ID, id);
         num_classes = int'(id[15:8]);
-        if (id[31:16] != 16'h474D || id[7:0] != 8'h01 || num_classes < 6 || num_classes > 8) begin
+        if (id[31:16] != 16'h474D || id[7:0] != REVISION || num_classes < 6 || num_classes > 8) begin
             fail($sformatf("ID reads %h", id));
             num_classes = 8;
         end
@@ -1207,6 +1257,7 @@
             fail($sformatf("%0d labels, %0d latencies judged", label_cycles.size(), latency_judged));
         report_stream_figures(4);
         expect_register(REG_LABEL_COUNT, 32'(SCORING_PIXELS), 32'hFFFF_FFFF, "LABEL_COUNT");
+        expect_register(REG_REJECT_COUNT, 32'h0, 32'hFFFF_FFFF, "REJECT_COUNT with THRESHOLD at its reset value");
     endtask
 
     // scoring pixels whose band 29 is offered as training and taken as
@@ -1306,6 +1357,7 @@
 
         wait_labels(200000, "random");
         ready_mode = READY_HIGH;
+        expect_register(REG_REJECT_COUNT, 32'(rejects_taken), 32'hFFFF_FFFF, "REJECT_COUNT after the random stream");
 
         // training pixels that shared the stream
         wait_train_idle("training between scoring pixels");
@@ -1734,8 +1786,9 @@
         expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
         expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
         expect_register(REG_LABEL_COUNT, 32'h0, 32'hFFFF_FFFF, "LABEL_COUNT after reset");
-        reg_write(8'h0A, 32'hFFFF_FFFF);
-        expect_register(8'h0A, 32'h0, 32'hFFFF_FFFF, "unused address");
+        expect_register(REG_REJECT_COUNT, 32'h0, 32'hFFFF_FFFF, "REJECT_COUNT after reset");
+        reg_write(8'h0B, 32'hFFFF_FFFF);
+        expect_register(8'h0B, 32'h0, 32'hFFFF_FFFF, "unused address");
         expect_register(8'hFF, 32'h0, 32'hFFFF_FFFF, "unused address");
         reg_write(REG_CLASS_EN, 32'hFFFF_FFFF);
         expect_register(REG_CLASS_EN, {24'h0, all_classes}, 32'hFFFF_FFFF, "CLASS_EN width");
@@ -2233,7 +2286,7 @@
                                        offset));
                     threshold = data;
                 end else begin
-                    expect_register(REG_ID, {16'h474D, 8'(num_classes), 8'h01}, 32'hFFFF_FFFF,
+                    expect_register(REG_ID, {16'h474D, 8'(num_classes), REVISION}, 32'hFFFF_FFFF,
                                     "ID read after a reset");
                 end
                 if (kind != 1)
@@ -2384,6 +2437,275 @@
         end
     endtask
 
+    // reject count: segments of pixels.hex with their THRESHOLD, class mask
+    // and the model's count, from reject_count.hex
+    logic [31:0] case_reject [REJECT_SEGMENTS * 5];
+    logic [31:0] segment_threshold [REJECT_SEGMENTS];
+    logic [7:0]  segment_mask [REJECT_SEGMENTS];
+    int          segment_first [REJECT_SEGMENTS];
+    int          segment_count [REJECT_SEGMENTS];
+    int          segment_rejects [REJECT_SEGMENTS];
+
+    task automatic load_reject_case();
+        if (!file_exists({case_dir, "/reject_count.hex"})) begin
+            fail({"test vector file missing: ", case_dir, "/reject_count.hex"});
+            finish_bench();
+        end
+        $readmemh({case_dir, "/reject_count.hex"}, case_reject);
+        for (int s = 0; s < REJECT_SEGMENTS; s++) begin
+            segment_threshold[s] = case_reject[s * 5];
+            segment_mask[s] = case_reject[s * 5 + 1][7:0] & all_classes;
+            segment_first[s] = int'(case_reject[s * 5 + 2]);
+            segment_count[s] = int'(case_reject[s * 5 + 3]);
+            segment_rejects[s] = int'(case_reject[s * 5 + 4]);
+            if (segment_first[s] + segment_count[s] > SCORING_PIXELS || segment_count[s] < 2 ||
+                segment_rejects[s] > segment_count[s]) begin
+                fail($sformatf("reject_count.hex segment %0d is not a range of pixels.hex", s));
+                finish_bench();
+            end
+        end
+    endtask
+
+    task automatic queue_segment(input int segment, input bit gaps);
+        for (int p = 0; p < segment_count[segment]; p++)
+            queue_pixel(segment_first[segment] + p, 1'b0, 0, gaps ? random_range(0, 600) : 0, gaps ? 4 : 0, 15);
+    endtask
+
+    task automatic write_threshold(input logic [31:0] value);
+        threshold_write_t item;
+        item.value = value;
+        item.start = cycle;
+        item.done = NEVER;
+        threshold_log.push_back(item);
+        reg_write(REG_THRESHOLD, value);
+        threshold_log[threshold_log.size() - 1].done = cycle;
+        threshold_now = value;
+    endtask
+
+    task automatic wait_label_total(input int count, input string text);
+        int waited;
+        waited = 0;
+        while (label_total < count) begin
+            @(posedge clk);
+            waited++;
+            if (waited > 40000) begin
+                fail($sformatf("%s: %0d labels of %0d", text, label_total, count));
+                finish_bench();
+            end
+        end
+    endtask
+
+    // both counters against the bench, and against the model where segments end
+    task automatic expect_counts(input int labels, input int first, input int last, input string text);
+        int model;
+        model = 0;
+        for (int s = first; s < last; s++)
+            model += segment_rejects[s];
+        if (first < last && rejects_taken != model)
+            fail($sformatf("%s: the bench counts %0d rejected labels, reject_count.hex %0d", text, rejects_taken,
+                           model));
+        expect_register(REG_REJECT_COUNT, 32'(rejects_taken), 32'hFFFF_FFFF, {text, ": REJECT_COUNT"});
+        expect_register(REG_LABEL_COUNT, 32'(labels), 32'hFFFF_FFFF, {text, ": LABEL_COUNT"});
+    endtask
+
+    // label offsets from the edge before the request is sampled, up to the
+    // latest acknowledge that the interface allows
+    localparam int FIRST_OFFSET = -2;
+    localparam int LAST_OFFSET = 19;
+    localparam int NO_OFFSET = -100;
+
+    // A counter write whose request is sampled 1.37 ns after clk edge E, and
+    // one label taken at edge E + offset.
+    task automatic clear_near_label(input logic [7:0] address, input int offset);
+        logic [31:0] ignored;
+        bit          completed;
+        longint      edge_cycle;
+        realtime     target;
+
+        @(posedge clk);
+        #0.1;
+        edge_cycle = cycle + 40;
+        target = last_edge_time + real'(edge_cycle - cycle) * clk_period + 1.37;
+        forever begin
+            @(negedge rclk);
+            if ($realtime + 5.0 * rclk_half > target)
+                break;
+        end
+        fork
+            reg_access(1'b1, address, 32'h0, ignored, completed);
+            begin
+                @(negedge rclk);
+                rclk_hold_until = target;
+            end
+            begin
+                wait (cycle >= edge_cycle + offset - 1);
+                if (cycle != edge_cycle + offset - 1)
+                    fail($sformatf("lbl_ready pulse for offset %0d came late", offset));
+                ready_mode = READY_HIGH;
+                @(posedge clk);
+                #0.1;
+                ready_mode = READY_LOW;
+            end
+        join
+    endtask
+
+    task automatic test_reject_count();
+        int          first_label;
+        int          labels;
+        int          counted;
+        int          queued;
+        int          first_one;
+        int          after_rejects;
+        int          before_labels;
+        int          before_rejects;
+        logic [31:0] value [2];
+        logic [31:0] outcome [2];
+        logic [7:0]  address [2];
+
+        load_reject_case();
+        threshold_logged = 1'b1;
+        expect_register(REG_REJECT_COUNT, 32'h0, 32'hFFFF_FFFF, "REJECT_COUNT after reset");
+        reg_write(REG_REJECT_COUNT, 32'hFFFF_FFFF);
+        expect_register(REG_REJECT_COUNT, 32'h0, 32'hFFFF_FFFF, "REJECT_COUNT after a write");
+
+        // segment 0, THRESHOLD written before the stream opens
+        start_classes(all_classes, 1'b1);
+        set_mask(segment_mask[0]);
+        write_threshold(segment_threshold[0]);
+        ready_mode = READY_HIGH;
+        reg_write(REG_CTRL, CTRL_STREAM);
+        queue_segment(0, 1'b0);
+        queue_segment(1, 1'b0);
+
+        // segment 1, THRESHOLD written once segment 0 is out and its first pixels are in
+        wait_label_total(segment_count[0], "segment 0");
+        if (band_q.size() >= segment_count[1] * BANDS)
+            fail("no pixel of segment 1 in the block at its THRESHOLD write");
+        write_threshold(segment_threshold[1]);
+
+        // labels held by lbl_ready low across a port reset
+        wait_label_total(segment_count[0] + 4, "segment 1");
+        ready_mode = READY_LOW;
+        wait_cycles(3 * FRAME);
+        if (!lbl_valid || band_q.size() == 0)
+            fail("lbl_ready low held no label in segment 1");
+        expect_counts(label_total, 0, 0, "labels held");
+        port_reset(RESET_RCLK_CYCLES);
+        expect_counts(label_total, 0, 0, "labels held after rrst_n");
+        ready_mode = READY_HIGH;
+
+        // segment 2, THRESHOLD written while the last two labels of segment 1 are held
+        labels = segment_count[0] + segment_count[1];
+        wait_label_total(labels - 2, "segment 1");
+        ready_mode = READY_LOW;
+        queue_segment(2, 1'b0);
+        wait_cycles(3 * FRAME);
+        if (!lbl_valid || label_total != labels - 2)
+            fail("lbl_ready low held no label at the end of segment 1");
+        write_threshold(segment_threshold[2]);
+        ready_mode = READY_RANDOM;
+        wait_labels(200000, "segment 2");
+        ready_mode = READY_LOW;
+        expect_counts(label_total, 0, 3, "segments 0 to 2");
+        labels = label_total;
+        counted = rejects_taken;
+
+        // core reset with two labels held and a pixel waiting
+        for (int p = 1; p <= 3; p++)
+            queue_pixel(SCORING_PIXELS - p, 1'b0, 0, 0, 0, 0);
+        wait_cycles(4 * FRAME);
+        if (!lbl_valid || band_q.size() == 0)
+            fail("no label held at the core reset");
+        core_reset(RESET_CLK_CYCLES, 2.9);
+        rejects_taken = 0;
+        first_label = label_total;
+        expect_counts(0, 0, 0, "after rst_n");
+        expect_register(REG_THRESHOLD, THRESHOLD_OFF, 32'hFFFF_FFFF, "THRESHOLD after rst_n");
+
+        // segment 3, from the reset's class mask and THRESHOLD
+        if (segment_mask[3] != 8'h0)
+            set_mask(segment_mask[3]);
+        if (segment_threshold[3] != THRESHOLD_OFF)
+            write_threshold(segment_threshold[3]);
+        ready_mode = READY_HIGH;
+        reg_write(REG_CTRL, CTRL_STREAM);
+        queue_segment(3, 1'b0);
+        wait_labels(20000, "segment 3");
+        expect_counts(label_total - first_label, 3, 4, "segment 3");
+
+        // segment 4, gaps and stalls, and a port reset in mid-stream
+        set_mask(segment_mask[4]);
+        write_threshold(segment_threshold[4]);
+        ready_mode = READY_RANDOM;
+        queue_segment(4, 1'b1);
+        wait_label_total(first_label + segment_count[3] + segment_count[4] / 2, "segment 4");
+        port_reset(RESET_RCLK_CYCLES);
+        wait_labels(200000, "segment 4");
+        ready_mode = READY_LOW;
+        expect_counts(label_total - first_label, 3, 5, "segments 3 and 4");
+        labels += label_total - first_label;
+        counted += rejects_taken;
+        note($sformatf("reject_count.hex: %0d labels taken, %0d rejected, by cycle %0d", labels, counted, cycle));
+
+        // Clears that meet a label, each rejected. LABEL_COUNT and REJECT_COUNT
+        // count a label in the same cycle, so a clear at the same offset from
+        // the same clock phase must leave both at the same value.
+        write_threshold(32'h8000_0000);
+        set_mask(all_classes);
+        address[0] = REG_LABEL_COUNT;
+        address[1] = REG_REJECT_COUNT;
+        reg_read(REG_LABEL_COUNT, value[0]);
+        reg_read(REG_REJECT_COUNT, value[1]);
+        queued = 0;
+        first_one = NO_OFFSET;
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+            for (int which = 0; which < 2; which++) begin
+                while (band_q.size() < 2 * BANDS) begin
+                    queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
+                    queued++;
+                end
+                wait_cycles(1);
+                for (int waited = 0; !lbl_valid; waited++) begin
+                    if (waited > 3 * FRAME) begin
+                        fail("no label held for a clear");
+                        finish_bench();
+                    end
+                    wait_cycles(1);
+                end
+                before_labels = label_total;
+                before_rejects = rejects_taken;
+                clear_near_label(address[which], offset);
+                if (label_total != before_labels + 1)
+                    fail($sformatf("%0d labels taken by the pulse at offset %0d", label_total - before_labels, offset));
+                value[0] += 32'(label_total - before_labels);
+                value[1] += 32'(rejects_taken - before_rejects);
+                reg_read(address[which], outcome[which]);
+                if (outcome[which] > 1)
+                    fail($sformatf("register %h reads %0d after a clear", address[which], outcome[which]));
+                value[which] = outcome[which];
+                expect_register(address[1 - which], value[1 - which], 32'hFFFF_FFFF, "counter beside a clear");
+            end
+            if (outcome[1] != outcome[0])
+                fail($sformatf("REJECT_COUNT reads %0d after a clear at offset %0d, LABEL_COUNT %0d", outcome[1],
+                               offset, outcome[0]));
+            if (first_one != NO_OFFSET && outcome[0] == 0)
+                fail($sformatf("LABEL_COUNT reads 0 after a clear at offset %0d, 1 at offset %0d", offset, first_one));
+            if (first_one == NO_OFFSET && outcome[0] == 1)
+                first_one = offset;
+        end
+        if (first_one == NO_OFFSET || first_one == FIRST_OFFSET)
+            fail("the clears did not cross their labels");
+        note($sformatf("a clear and a label at offset %0d leave 1 in both counters, one offset earlier 0", first_one));
+
+        // the rest drains
+        after_rejects = rejects_taken;
+        ready_mode = READY_HIGH;
+        wait_labels(20000, "after the clears");
+        expect_register(REG_REJECT_COUNT, value[1] + 32'(rejects_taken - after_rejects), 32'hFFFF_FFFF,
+                        "REJECT_COUNT after the clears");
+        note($sformatf("%0d labels in all, %0d cycles", label_total, cycle));
+    endtask
+
     initial begin
         band_count = BANDS;
         errors = 0;
@@ -2415,6 +2737,9 @@
         cross_check_file = 1'b0;
         tally_labels = 1'b0;
         label_misses = 0;
+        rejects_taken = 0;
+        threshold_logged = 1'b0;
+        restart_thresholds();
         ack_sample = 1'b0;
         ack_previous = 1'b0;
         rdata_sample = 32'h0;
@@ -2480,6 +2805,7 @@
             "reset_banks": test_reset_banks();
             "accuracy": test_accuracy();
             "flag_change": test_flag_change();
+            "reject_count": test_reject_count();
             default: fail({"unknown test ", test_name});
         endcase
         finish_bench();
