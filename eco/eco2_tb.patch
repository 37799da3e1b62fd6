--- a/tb/gunnison_tb.sv
+++ b/tb/gunnison_tb.sv
@@ -30,7 +30,7 @@
     localparam logic [7:0] REG_WIN_ADDR = 8'h08;
     localparam logic [7:0] REG_WIN_DATA = 8'h09;
     localparam logic [7:0] REG_REJECT_COUNT = 8'h0A;
-    localparam logic [7:0] REVISION = 8'h02;
+    localparam logic [7:0] REVISION = 8'h03;
 
     localparam logic [31:0] CTRL_STREAM = 32'h1;
     localparam logic [31:0] CTRL_TRAIN = 32'h2;
@@ -1200,9 +1200,12 @@
         logic [31:0] id;
         reg_read(REG_ID, id);
         num_classes = int'(id[15:8]);
-        if (id[31:16] != 16'h474D || id[7:0] != REVISION || num_classes < 6 || num_classes > 8) begin
+        if (id[31:16] != 16'h474D || num_classes < 6 || num_classes > 8) begin
             fail($sformatf("ID reads %h", id));
             num_classes = 8;
+        end else if (id[7:0] != REVISION) begin
+            // a wrong revision alone leaves the class count as ID gives it
+            fail($sformatf("ID reads %h, revision %0d, expected %0d", id, id[7:0], REVISION));
         end
         all_classes = 8'((1 << num_classes) - 1);
         if (case_factor_banks[(num_classes - 1) * WORDS + VALID_WORD] != VALID_MARK)
@@ -2495,7 +2498,11 @@
         end
     endtask
 
-    // both counters against the bench, and against the model where segments end
+    // labels and rejected labels at the last read of the counters, which clears them from ECO 2 on
+    int          labels_read;
+    int          rejects_read;
+
+    // both counters against the bench since their last read, and against the model where segments end
     task automatic expect_counts(input int labels, input int first, input int last, input string text);
         int model;
         model = 0;
@@ -2504,8 +2511,11 @@
         if (first < last && rejects_taken != model)
             fail($sformatf("%s: the bench counts %0d rejected labels, reject_count.hex %0d", text, rejects_taken,
                            model));
-        expect_register(REG_REJECT_COUNT, 32'(rejects_taken), 32'hFFFF_FFFF, {text, ": REJECT_COUNT"});
-        expect_register(REG_LABEL_COUNT, 32'(labels), 32'hFFFF_FFFF, {text, ": LABEL_COUNT"});
+        expect_register(REG_REJECT_COUNT, 32'(rejects_taken - rejects_read), 32'hFFFF_FFFF,
+                        {text, ": REJECT_COUNT"});
+        expect_register(REG_LABEL_COUNT, 32'(labels - labels_read), 32'hFFFF_FFFF, {text, ": LABEL_COUNT"});
+        rejects_read = rejects_taken;
+        labels_read = labels;
     endtask
 
     // label offsets from the edge before the request is sampled, up to the
@@ -2514,14 +2524,32 @@
     localparam int LAST_OFFSET = 19;
     localparam int NO_OFFSET = -100;
 
-    // A counter write whose request is sampled 1.37 ns after clk edge E, and
-    // one label taken at edge E + offset.
-    task automatic clear_near_label(input logic [7:0] address, input int offset);
-        logic [31:0] ignored;
+    // a label held by lbl_ready low, with the next pixels behind it
+    task automatic hold_label(inout int queued);
+        while (band_q.size() < 2 * BANDS) begin
+            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
+            queued++;
+        end
+        wait_cycles(1);
+        for (int waited = 0; !lbl_valid; waited++) begin
+            if (waited > 3 * FRAME) begin
+                fail("no label held for a clear");
+                finish_bench();
+            end
+            wait_cycles(1);
+        end
+    endtask
+
+    // A counter write, or a read, whose request is sampled 1.37 ns after clk
+    // edge E, and one label taken at edge E + offset.
+    task automatic access_near_label(input bit write, input logic [7:0] address, input int offset,
+                                     output logic [31:0] data);
         bit          completed;
+        int          before_labels;
         longint      edge_cycle;
         realtime     target;
 
+        before_labels = label_total;
         @(posedge clk);
         #0.1;
         edge_cycle = cycle + 40;
@@ -2532,7 +2560,7 @@
                 break;
         end
         fork
-            reg_access(1'b1, address, 32'h0, ignored, completed);
+            reg_access(write, address, 32'h0, data, completed);
             begin
                 @(negedge rclk);
                 rclk_hold_until = target;
@@ -2547,6 +2575,8 @@
                 ready_mode = READY_LOW;
             end
         join
+        if (label_total != before_labels + 1)
+            fail($sformatf("%0d labels taken by the pulse at offset %0d", label_total - before_labels, offset));
     endtask
 
     task automatic test_reject_count();
@@ -2558,6 +2588,7 @@
         int          after_rejects;
         int          before_labels;
         int          before_rejects;
+        logic [31:0] ignored;
         logic [31:0] value [2];
         logic [31:0] outcome [2];
         logic [7:0]  address [2];
@@ -2618,6 +2649,8 @@
             fail("no label held at the core reset");
         core_reset(RESET_CLK_CYCLES, 2.9);
         rejects_taken = 0;
+        rejects_read = 0;
+        labels_read = 0;
         first_label = label_total;
         expect_counts(0, 0, 0, "after rst_n");
         expect_register(REG_THRESHOLD, THRESHOLD_OFF, 32'hFFFF_FFFF, "THRESHOLD after rst_n");
@@ -2654,36 +2687,27 @@
         set_mask(all_classes);
         address[0] = REG_LABEL_COUNT;
         address[1] = REG_REJECT_COUNT;
-        reg_read(REG_LABEL_COUNT, value[0]);
-        reg_read(REG_REJECT_COUNT, value[1]);
+        // both counters from 0, as from ECO 2 on a read clears them
+        reg_read(REG_LABEL_COUNT, ignored);
+        reg_read(REG_REJECT_COUNT, ignored);
+        value = '{32'h0, 32'h0};
         queued = 0;
         first_one = NO_OFFSET;
         for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
             for (int which = 0; which < 2; which++) begin
-                while (band_q.size() < 2 * BANDS) begin
-                    queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
-                    queued++;
-                end
-                wait_cycles(1);
-                for (int waited = 0; !lbl_valid; waited++) begin
-                    if (waited > 3 * FRAME) begin
-                        fail("no label held for a clear");
-                        finish_bench();
-                    end
-                    wait_cycles(1);
-                end
+                hold_label(queued);
                 before_labels = label_total;
                 before_rejects = rejects_taken;
-                clear_near_label(address[which], offset);
-                if (label_total != before_labels + 1)
-                    fail($sformatf("%0d labels taken by the pulse at offset %0d", label_total - before_labels, offset));
+                access_near_label(1'b1, address[which], offset, ignored);
                 value[0] += 32'(label_total - before_labels);
                 value[1] += 32'(rejects_taken - before_rejects);
                 reg_read(address[which], outcome[which]);
                 if (outcome[which] > 1)
                     fail($sformatf("register %h reads %0d after a clear", address[which], outcome[which]));
-                value[which] = outcome[which];
+                // from ECO 2 on each read clears its counter
+                value[which] = 32'h0;
                 expect_register(address[1 - which], value[1 - which], 32'hFFFF_FFFF, "counter beside a clear");
+                value[1 - which] = 32'h0;
             end
             if (outcome[1] != outcome[0])
                 fail($sformatf("REJECT_COUNT reads %0d after a clear at offset %0d, LABEL_COUNT %0d", outcome[1],
@@ -2706,6 +2730,324 @@
         note($sformatf("%0d labels in all, %0d cycles", label_total, cycle));
     endtask
 
+    // ECO 2: a read of LABEL_COUNT or REJECT_COUNT returns the count and
+    // clears it. read_clear.hex holds a register script from the patched
+    // model, in steps of five words: an operation and four arguments.
+    localparam int OP_STREAM = 1;
+    localparam int OP_DROP = 2;
+    localparam int OP_READ = 3;
+    localparam int OP_WRITE = 4;
+    localparam int STEP_WORDS = 5;
+    localparam int MAX_STEPS = 64;
+
+    logic [31:0] case_script [MAX_STEPS * STEP_WORDS];
+    int          script_steps;
+
+    function automatic string register_name(input logic [7:0] address);
+        case (address)
+            REG_ID: return "ID";
+            REG_DROP_COUNT: return "DROP_COUNT";
+            REG_LABEL_COUNT: return "LABEL_COUNT";
+            REG_REJECT_COUNT: return "REJECT_COUNT";
+            default: return $sformatf("register %h", address);
+        endcase
+    endfunction
+
+    task automatic load_script();
+        if (!file_exists({case_dir, "/read_clear.hex"})) begin
+            fail({"test vector file missing: ", case_dir, "/read_clear.hex"});
+            finish_bench();
+        end
+        for (int w = 0; w < MAX_STEPS * STEP_WORDS; w++)
+            case_script[w] = 32'h0;
+        $readmemh({case_dir, "/read_clear.hex"}, case_script);
+        script_steps = 0;
+        while (script_steps < MAX_STEPS && case_script[script_steps * STEP_WORDS] != 32'h0)
+            script_steps++;
+        if (script_steps < 2) begin
+            fail("read_clear.hex holds no script");
+            finish_bench();
+        end
+    endtask
+
+    // Each step after the labels of the one before. The bench keeps its own
+    // count of each counter since its last clear, and the value that its last
+    // read returned, so that a read that did not clear shows as the sum.
+    task automatic play_script();
+        logic [31:0] step [STEP_WORDS];
+        logic [31:0] data;
+        logic [7:0]  address;
+        int          since [3];
+        logic [31:0] last_read [3];
+        int          last_step [3];
+        int          counter;
+        int          before_labels;
+        int          before_rejects;
+        string       text;
+        string       cause;
+
+        since = '{0, 0, 0};
+        last_read = '{32'h0, 32'h0, 32'h0};
+        last_step = '{-1, -1, -1};
+        for (int s = 0; s < script_steps; s++) begin
+            for (int w = 0; w < STEP_WORDS; w++)
+                step[w] = case_script[s * STEP_WORDS + w];
+            address = step[1][7:0];
+            counter = address == REG_DROP_COUNT ? 0 : address == REG_LABEL_COUNT ? 1 :
+                      address == REG_REJECT_COUNT ? 2 : -1;
+            text = $sformatf("read_clear.hex step %0d", s);
+            case (int'(step[0]))
+                OP_STREAM: begin
+                    if (step[1] + step[2] > SCORING_PIXELS) begin
+                        fail({text, " is not a range of pixels.hex"});
+                        finish_bench();
+                    end
+                    set_mask(step[4][7:0] & all_classes);
+                    write_threshold(step[3]);
+                    before_labels = label_total;
+                    before_rejects = rejects_taken;
+                    for (int p = 0; p < int'(step[2]); p++)
+                        queue_pixel(int'(step[1]) + p, 1'b0, 0, 0, 0, 0);
+                    wait_labels(20000, text);
+                    since[1] += label_total - before_labels;
+                    since[2] += rejects_taken - before_rejects;
+                end
+                OP_DROP: begin
+                    // CTRL.TRAIN is low, so every training pixel is dropped
+                    for (int p = 0; p < int'(step[1]); p++)
+                        queue_pixel(FIRST_TRAINING_PIXEL + p, 1'b1, 0, 0, 0, 0);
+                    wait_source_idle(20000, text);
+                    wait_train_idle(text);
+                    since[0] += int'(step[1]);
+                end
+                OP_READ: begin
+                    reg_read(address, data);
+                    if (counter >= 0 && 32'(since[counter]) != step[2])
+                        fail($sformatf("%s: the bench counts %0d since the last clear of %s, the model %0d", text,
+                                       since[counter], register_name(address), step[2]));
+                    cause = "";
+                    if (counter > 0 && last_step[counter] >= 0 && data == step[2] + last_read[counter])
+                        cause = $sformatf(": the read at step %0d did not clear it", last_step[counter]);
+                    if (data != step[2])
+                        fail($sformatf("%s: %s reads %h, the model %h%s", text, register_name(address), data, step[2],
+                                       cause));
+                    if (counter > 0) begin
+                        since[counter] = 0;
+                        last_read[counter] = data;
+                        last_step[counter] = s;
+                    end
+                end
+                OP_WRITE: begin
+                    reg_write(address, 32'h0);
+                    if (counter >= 0) begin
+                        since[counter] = 0;
+                        last_step[counter] = -1;
+                    end
+                end
+                default: begin
+                    fail({text, " has an unknown operation"});
+                    finish_bench();
+                end
+            endcase
+        end
+    endtask
+
+    // The outcome of a clearing read that meets one label or a reset, in
+    // the order that a later reset or label gives: 0 before, 1 after, or -1
+    // for an outcome that is not allowed.
+    localparam int OUTCOME_BAD = -1;
+
+    // The outcomes over the swept cycles must change once, from 0 to 1;
+    // returns the first cycle with 1. A sweep with an outcome not allowed is
+    // not judged again.
+    function automatic int crossing(input int outcome [$], input int first, input string text);
+        int turn;
+        turn = NO_OFFSET;
+        foreach (outcome[i])
+            if (outcome[i] == OUTCOME_BAD)
+                return NO_OFFSET;
+        foreach (outcome[i]) begin
+            if (outcome[i] == 1 && turn == NO_OFFSET)
+                turn = first + i;
+            if (outcome[i] == 0 && turn != NO_OFFSET) begin
+                fail($sformatf("%s: the outcome at offset %0d comes before the one at offset %0d", text, first + i,
+                               turn));
+                return NO_OFFSET;
+            end
+        end
+        if (turn == NO_OFFSET || turn == first)
+            fail($sformatf("%s: the sweep from offset %0d to %0d does not turn its event", text, first,
+                           first + outcome.size() - 1));
+        return turn;
+    endfunction
+
+    // A read of each counter from 0, with one rejected label taken at each
+    // offset around it. The label must be in the value read or left in the
+    // counter, never both and never neither.
+    task automatic sweep_read_near_label();
+        logic [7:0]  address [2];
+        logic [31:0] returned;
+        logic [31:0] left;
+        int          outcome [2][$];
+        int          turn [2];
+        int          queued;
+        string       text;
+
+        address[0] = REG_LABEL_COUNT;
+        address[1] = REG_REJECT_COUNT;
+        write_threshold(32'h8000_0000);
+        set_mask(all_classes);
+        ready_mode = READY_LOW;
+        queued = 0;
+        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+            for (int which = 0; which < 2; which++) begin
+                hold_label(queued);
+                reg_write(address[which], 32'h0);
+                access_near_label(1'b0, address[which], offset, returned);
+                reg_read(address[which], left);
+                text = $sformatf("%s read at offset %0d returned %0d and left %0d", register_name(address[which]),
+                                 offset, returned, left);
+                if (returned == 32'h1 && left == 32'h0) begin
+                    outcome[which].push_back(0);
+                end else if (returned == 32'h0 && left == 32'h1) begin
+                    outcome[which].push_back(1);
+                end else begin
+                    outcome[which].push_back(OUTCOME_BAD);
+                    if (returned == 32'h1)
+                        fail({text, ": the read did not clear it"});
+                    else if (returned == 32'h0 && left == 32'h0)
+                        fail({text, ": the label of the pulse was lost"});
+                    else
+                        fail({text, ", expected 1 and 0, or 0 and 1"});
+                end
+            end
+        end
+        for (int which = 0; which < 2; which++)
+            turn[which] = crossing(outcome[which], FIRST_OFFSET, {register_name(address[which]), " read near a label"});
+        if (turn[0] != NO_OFFSET && turn[1] != NO_OFFSET) begin
+            if (turn[0] != turn[1])
+                fail($sformatf("a read near a label: LABEL_COUNT crosses it at offset %0d, REJECT_COUNT at %0d",
+                               turn[0], turn[1]));
+            note($sformatf("a read and a label at offset %0d: the read returns 0 and the counter holds 1; %s",
+                           turn[0], "one offset earlier the read returns the label"));
+        end
+        ready_mode = READY_HIGH;
+        wait_labels(20000, "after the reads near a label");
+    endtask
+
+    // both counters hold one rejected label, and nothing else is in flight
+    task automatic one_label(inout int queued);
+        reg_write(REG_LABEL_COUNT, 32'h0);
+        reg_write(REG_REJECT_COUNT, 32'h0);
+        queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
+        queued++;
+        wait_labels(20000, "one label");
+    endtask
+
+    // A read of each counter holding one label, with rst_n (kind 0) or rrst_n
+    // (kind 1) at every cycle of the transfer. rst_n either meets the read
+    // waiting, which then returns 0, or comes after it has returned 1; it
+    // leaves both counters at 0. rrst_n either drops the read, which leaves
+    // 1, or comes after it has cleared the counter, and leaves the other.
+    task automatic sweep_read_resets(input int kind, input int length);
+        logic [7:0]  address [2];
+        logic [31:0] returned;
+        logic [31:0] left;
+        logic [31:0] other;
+        int          outcome [2][$];
+        int          turn [2];
+        int          queued;
+        bit          completed;
+        string       reset_name;
+        string       timing;
+        string       text;
+
+        address[0] = REG_LABEL_COUNT;
+        address[1] = REG_REJECT_COUNT;
+        reset_name = "rrst_n";
+        if (kind == 0)
+            reset_name = "rst_n";
+        queued = 0;
+        for (int offset = 0; offset < length; offset++) begin
+            for (int which = 0; which < 2; which++) begin
+                one_label(queued);
+                returned = 32'h0;
+                completed = 1'b0;
+                fork
+                    reg_access(1'b0, address[which], 32'h0, returned, completed);
+                    begin
+                        wait_cycles(offset);
+                        #(real'(offset % 7) * 1.1);
+                        if (kind == 0)
+                            core_reset(RESET_CLK_CYCLES, 0.3);
+                        else
+                            port_reset(RESET_RCLK_CYCLES);
+                    end
+                join
+                reg_read(address[which], left);
+                reg_read(address[1 - which], other);
+                timing = "across";
+                if (completed)
+                    timing = "completed before";
+                text = $sformatf("%s read %s %s at cycle %0d", register_name(address[which]), timing, reset_name,
+                                 offset);
+                outcome[which].push_back(OUTCOME_BAD);
+                if (kind == 0) begin
+                    if (!completed)
+                        fail({text, " was lost"});
+                    else if (returned > 32'h1)
+                        fail($sformatf("%s returned %0d, expected 1 or 0", text, returned));
+                    else if (left != 32'h0 || other != 32'h0)
+                        fail($sformatf("%s: %0d and %0d left in the counters, expected 0", text, left, other));
+                    else
+                        outcome[which][offset] = int'(returned);
+                    set_mask(all_classes);
+                    write_threshold(32'h8000_0000);
+                    reg_write(REG_CTRL, CTRL_STREAM);
+                end else begin
+                    // a read whose acknowledge rose may have returned 1 without completing
+                    if (other != 32'h1)
+                        fail($sformatf("%s: %s reads %0d, expected 1", text, register_name(address[1 - which]), other));
+                    else if (returned > 32'h1 || (completed && returned != 32'h1))
+                        fail($sformatf("%s returned %0d, expected 1", text, returned));
+                    else if (left == 32'h1 && returned == 32'h1)
+                        fail($sformatf("%s returned %0d and left 1: the read did not clear it", text, returned));
+                    else if (left > 32'h1)
+                        fail($sformatf("%s left %0d, expected 1 or 0", text, left));
+                    else
+                        outcome[which][offset] = left == 32'h0 ? 1 : 0;
+                end
+            end
+        end
+        for (int which = 0; which < 2; which++)
+            turn[which] = crossing(outcome[which], 0, {register_name(address[which]), " read across ", reset_name});
+        if (turn[0] != NO_OFFSET && turn[1] != NO_OFFSET)
+            note($sformatf("%s from cycle %0d of a read of LABEL_COUNT, from cycle %0d of REJECT_COUNT, comes after %s",
+                           reset_name, turn[0], turn[1], "the read has cleared the counter"));
+        expect_register(REG_ID, {16'h474D, 8'(num_classes), REVISION}, 32'hFFFF_FFFF, {"ID after ", reset_name});
+    endtask
+
+    task automatic test_read_clear();
+        int length;
+
+        load_script();
+        threshold_logged = 1'b1;
+        start_classes(all_classes, 1'b1);
+        ready_mode = READY_HIGH;
+        reg_write(REG_CTRL, CTRL_STREAM);
+        play_script();
+        note($sformatf("read_clear.hex: %0d steps, %0d labels, %0d rejected, by cycle %0d", script_steps, label_total,
+                       rejects_taken, cycle));
+
+        sweep_read_near_label();
+        measure_transfer(length);
+        length += 6;
+        note($sformatf("reset sweeps over %0d cycles of a read", length));
+        sweep_read_resets(1, length);
+        sweep_read_resets(0, length);
+        note($sformatf("%0d labels in all, %0d cycles", label_total, cycle));
+    endtask
+
     initial begin
         band_count = BANDS;
         errors = 0;
@@ -2738,6 +3080,8 @@
         tally_labels = 1'b0;
         label_misses = 0;
         rejects_taken = 0;
+        labels_read = 0;
+        rejects_read = 0;
         threshold_logged = 1'b0;
         restart_thresholds();
         ack_sample = 1'b0;
@@ -2806,6 +3150,7 @@
             "accuracy": test_accuracy();
             "flag_change": test_flag_change();
             "reject_count": test_reject_count();
+            "read_clear": test_read_clear();
             default: fail({"unknown test ", test_name});
         endcase
         finish_bench();
