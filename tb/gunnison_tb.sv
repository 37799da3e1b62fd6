module gunnison_tb;

    localparam int BANDS = 30;
    localparam int WORDS = 512;
    localparam int SCORE_WORDS = 497;
    localparam int LOGDET_HIGH = 495;
    localparam int LOGDET_LOW = 496;
    localparam int VALID_WORD = 511;
    localparam logic [15:0] VALID_MARK = 16'hA5C3;
    localparam int CROSS_WORDS = 465;
    localparam int BAND_SUM_BASE = 465;
    localparam int COUNT_WORD = 495;
    localparam int TRAIN_WORDS = 496;
    localparam int MAX_COUNT = 255;

    localparam int FRAME = 525;
    localparam int SCORING_SLOTS = 497;
    localparam int LATENCY_LIMIT = 538;
    localparam logic [31:0] THRESHOLD_OFF = 32'h7FFF_FFFF;
    localparam logic [31:0] NO_CLASS_LABEL = 32'h7FFF_FFF8;

    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CTRL = 8'h01;
    localparam logic [7:0] REG_THRESHOLD = 8'h02;
    localparam logic [7:0] REG_CLASS_EN = 8'h03;
    localparam logic [7:0] REG_STATUS = 8'h04;
    localparam logic [7:0] REG_COMMAND = 8'h05;
    localparam logic [7:0] REG_DROP_COUNT = 8'h06;
    localparam logic [7:0] REG_LABEL_COUNT = 8'h07;
    localparam logic [7:0] REG_WIN_ADDR = 8'h08;
    localparam logic [7:0] REG_WIN_DATA = 8'h09;

    localparam logic [31:0] CTRL_STREAM = 32'h1;
    localparam logic [31:0] CTRL_TRAIN = 32'h2;

    localparam int STATUS_BUSY = 0;
    localparam int STATUS_TRAIN_BUSY = 7;
    localparam int STATUS_CLEAR_REFUSED = 8;
    localparam int STATUS_ABORT = 9;
    localparam int STATUS_BAD_CLASS = 10;

    localparam int RESULT_NONE = 0;
    localparam int RESULT_DONE = 1;
    localparam int RESULT_TOO_FEW = 2;
    localparam int RESULT_DAMAGED = 3;
    localparam int RESULT_PIVOT = 4;
    localparam int RESULT_REFUSED = 6;

    localparam int FACTOR_BANK = 0;
    localparam int TRAIN_BANK = 1;

    localparam int MAX_IMAGES = 32;
    localparam int MAX_PIXELS = 1024;
    localparam int SCORING_PIXELS = 64;
    localparam int TRAINING_PIXELS = 40;
    localparam int FIRST_TRAINING_PIXEL = 64;
    localparam int FIRST_FREE_PIXEL = 104;
    localparam int EXPECTED_IMAGE = 8;
    localparam int COPY_CLASSES = 6;
    localparam int COPY_TRAINING = 80;
    localparam int COPY_SCORING = 192;

    localparam int RESET_CLK_CYCLES = 8;
    localparam int RESET_RCLK_CYCLES = 4;

    // ports
    logic        clk;
    logic        rst_n;
    logic        pix_valid;
    logic        pix_ready;
    logic [15:0] pix_data;
    logic        lbl_valid;
    logic        lbl_ready;
    logic [31:0] lbl_data;
    logic        rclk;
    logic        rrst_n;
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    gunnison dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .pix_valid(pix_valid),
        .pix_ready(pix_ready),
        .pix_data (pix_data),
        .lbl_valid(lbl_valid),
        .lbl_ready(lbl_ready),
        .lbl_data (lbl_data),
        .rclk     (rclk),
        .rrst_n   (rrst_n),
        .reg_req  (reg_req),
        .reg_we   (reg_we),
        .reg_addr (reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack  (reg_ack),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // loops over the bands run to band_count, a variable, because Verilator
    // unrolls a constant 30-step loop at every call site
    int          band_count;

    // run control
    string       test_name;
    string       case_dir;
    int          seed;
    int          errors;
    longint      watchdog_cycles;
    longint      cycle;
    bit          judging;
    longint unsigned random_state;
    int          num_classes;
    logic [7:0]  all_classes;

    // clocks
    real         clk_period;
    real         rclk_half;
    realtime     rclk_hold_until;
    realtime     last_edge_time;

    initial begin
        clk_period = 8.7;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.7;
        clk = 1'b0;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // rclk may be held low for one phase so that a request meets the
    // core at a chosen cycle of the row
    initial begin
        rclk_half = 20.0;
        rclk_hold_until = 0.0;
        rclk = 1'b0;
        #3.1;
        forever begin
            rclk = 1'b1;
            #(rclk_half);
            rclk = 1'b0;
            #(rclk_half);
            if (rclk_hold_until > $realtime)
                #(rclk_hold_until - $realtime);
        end
    end

    // reporting
    function automatic void fail(input string text);
        errors++;
        if (errors <= 40)
            $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    endfunction

    function automatic void note(input string text);
        $display("note: %s", text);
    endfunction

    task automatic finish_bench();
        repeat (4) @(posedge clk);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $finish;
    endtask

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    // test vectors
    logic [15:0] case_factor_banks [8 * WORDS];
    logic [15:0] case_pixels [SCORING_PIXELS * BANDS];
    logic [31:0] case_labels [SCORING_PIXELS];
    logic [15:0] case_train_pixels [TRAINING_PIXELS * BANDS];
    logic [31:0] case_train_bank [WORDS];
    logic [15:0] case_factor_expected [WORDS];
    bit          have_factor_expected;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_cases();
        string names [5];
        names = '{"factor_banks.hex", "pixels.hex", "labels.hex", "train_pixels.hex", "train_bank.hex"};
        foreach (names[i]) begin
            if (!file_exists({case_dir, "/", names[i]})) begin
                fail({"test vector file missing: ", case_dir, "/", names[i]});
                finish_bench();
            end
        end
        for (int w = 0; w < 8 * WORDS; w++)
            case_factor_banks[w] = 16'h0;
        $readmemh({case_dir, "/factor_banks.hex"}, case_factor_banks);
        $readmemh({case_dir, "/pixels.hex"}, case_pixels);
        $readmemh({case_dir, "/labels.hex"}, case_labels);
        $readmemh({case_dir, "/train_pixels.hex"}, case_train_pixels);
        $readmemh({case_dir, "/train_bank.hex"}, case_train_bank);
        have_factor_expected = file_exists({case_dir, "/factor_expected.hex"});
        if (have_factor_expected)
            $readmemh({case_dir, "/factor_expected.hex"}, case_factor_expected);
    endtask

    // pixels and factor-bank images known to the bench
    logic [11:0] band_value [MAX_PIXELS * BANDS];
    logic [15:0] image_word [MAX_IMAGES * WORDS];
    int          image_total;
    int          pixel_total;
    longint      score_cache [int];

    task automatic build_tables();
        for (int p = 0; p < SCORING_PIXELS; p++)
            for (int b = 0; b < band_count; b++)
                band_value[p * BANDS + b] = case_pixels[p * BANDS + b][11:0];
        for (int p = 0; p < TRAINING_PIXELS; p++)
            for (int b = 0; b < band_count; b++)
                band_value[(FIRST_TRAINING_PIXEL + p) * BANDS + b] = case_train_pixels[p * BANDS + b][11:0];
        pixel_total = FIRST_FREE_PIXEL;
        for (int c = 0; c < 8; c++)
            for (int w = 0; w < WORDS; w++)
                image_word[c * WORDS + w] = case_factor_banks[c * WORDS + w];
        for (int w = 0; w < WORDS; w++)
            image_word[EXPECTED_IMAGE * WORDS + w] = have_factor_expected ? case_factor_expected[w] : 16'h0;
        image_total = EXPECTED_IMAGE + 1;
    endtask

    function automatic int new_pixel();
        if (pixel_total >= MAX_PIXELS) begin
            fail("bench pixel table full");
            return 0;
        end
        pixel_total++;
        return pixel_total - 1;
    endfunction

    function automatic int new_image(input int source);
        if (image_total >= MAX_IMAGES) begin
            fail("bench image table full");
            return source;
        end
        for (int w = 0; w < WORDS; w++)
            image_word[image_total * WORDS + w] = image_word[source * WORDS + w];
        image_total++;
        return image_total - 1;
    endfunction

    // bit-exact scoring
    function automatic longint lane_score(input int image, input int pixel);
        longint score;
        longint accumulator;
        longint residual;
        int     word;
        int     key;
        key = image * 4096 + pixel;
        if (score_cache.exists(key))
            return score_cache[key];
        score = 0;
        word = image * WORDS;
        for (int i = 0; i < band_count; i++) begin
            accumulator = 0;
            for (int j = 0; j <= i; j++) begin
                accumulator += longint'($signed(image_word[word])) * longint'(band_value[pixel * BANDS + j]);
                word++;
            end
            accumulator -= longint'($signed(image_word[word])) * 4096;
            word++;
            residual = (accumulator + 128) >>> 8;
            if (residual > 32767)
                residual = 32767;
            if (residual < -32768)
                residual = -32768;
            score += residual * residual;
        end
        score += longint'($signed({image_word[image * WORDS + LOGDET_HIGH], image_word[image * WORDS + LOGDET_LOW]}));
        score_cache[key] = score;
        return score;
    endfunction

    function automatic longint label_score(input longint score);
        longint shifted;
        shifted = score >>> 8;
        if (shifted > 64'sd134217727)
            shifted = 64'sd134217727;
        if (shifted < -64'sd134217728)
            shifted = -64'sd134217728;
        return shifted;
    endfunction

    typedef logic [7:0][7:0] image_set_t;

    function automatic logic [31:0] label_word(input int pixel, input logic [7:0] mask,
                                                input image_set_t images, input logic [31:0] threshold);
        longint best_score;
        longint candidate;
        longint shown;
        int     best;
        logic   reject;
        logic [63:0] packed_score;
        best = -1;
        best_score = 0;
        for (int c = 0; c < num_classes; c++) begin
            if (mask[c]) begin
                candidate = lane_score(int'(images[c]), pixel);
                if (best < 0 || candidate < best_score) begin
                    best = c;
                    best_score = candidate;
                end
            end
        end
        if (best < 0)
            return NO_CLASS_LABEL;
        shown = label_score(best_score);
        reject = shown > longint'($signed(threshold));
        packed_score = shown;
        return {packed_score[27:0], reject, 3'(best)};
    endfunction

    // configuration epochs: the mask and factor images that a frame may see
    typedef struct packed {
        logic [63:0] request;
        logic [63:0] done;
        logic [7:0]  mask;
        image_set_t  images;
    } epoch_t;

    epoch_t      epochs [$];
    int          epoch_now;
    logic [31:0] threshold_now;
    logic [7:0]  mask_now;
    image_set_t  images_now;

    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    function automatic int begin_epoch(input logic [7:0] mask, input image_set_t images);
        epoch_t item;
        item.request = cycle;
        item.done = NEVER;
        item.mask = mask;
        item.images = images;
        epochs.push_back(item);
        mask_now = mask;
        images_now = images;
        return epochs.size() - 1;
    endfunction

    function automatic void end_epoch(input int index);
        epochs[index].done = cycle;
    endfunction

    // every pixel in flight has been discarded, so history restarts
    function automatic void restart_epochs(input logic [7:0] mask);
        epoch_t item;
        epochs.delete();
        item.request = 0;
        item.done = 0;
        item.mask = mask;
        item.images = images_now;
        epochs.push_back(item);
        epoch_now = 0;
        mask_now = mask;
    endfunction

    // label checking
    typedef struct packed {
        logic [31:0] pixel;
        logic [63:0] accepted;
    } expect_t;

    expect_t     expect_q [$];
    longint      label_cycles [$];
    longint      accept_cycles [$];
    int          label_total;
    longint      last_label_cycle;
    longint      latency_max;
    int          latency_judged;
    longint      last_ready_low;
    bit          valid_pending;
    longint      valid_since;
    bit          stalled;
    logic [31:0] stalled_data;
    bit          cross_check_file;
    bit          tally_labels;
    int          label_misses;

    function automatic void judge_latency(input longint first_valid);
        longint latency;
        if (expect_q.size() == 0)
            return;
        if (last_ready_low >= expect_q[0].accepted)
            return;
        latency = first_valid - longint'(expect_q[0].accepted);
        latency_judged++;
        if (latency > latency_max)
            latency_max = latency;
        if (latency > LATENCY_LIMIT)
            fail($sformatf("label of pixel %0d came %0d cycles after its last band",
                           expect_q[0].pixel, latency));
    endfunction

    function automatic void check_label(input logic [31:0] data);
        expect_t     item;
        int          low;
        int          high;
        int          matched;
        logic [31:0] expected;
        bit          plain;
        if (expect_q.size() == 0) begin
            fail($sformatf("label %h with no pixel outstanding", data));
            return;
        end
        item = expect_q.pop_front();
        label_total++;
        last_label_cycle = cycle;
        label_cycles.push_back(cycle);

        // the accuracy test counts labels of another class instead of failing
        if (tally_labels) begin
            expected = label_word(int'(item.pixel), mask_now, images_now, threshold_now);
            if (expected[2:0] != data[2:0])
                label_misses++;
            return;
        end

        low = epoch_now;
        for (int e = epochs.size() - 1; e > low; e--) begin
            if (longint'(epochs[e].done) < longint'(item.accepted)) begin
                low = e;
                break;
            end
        end
        high = low;
        for (int e = low + 1; e < epochs.size(); e++)
            if (longint'(epochs[e].request) <= cycle - SCORING_SLOTS)
                high = e;

        matched = -1;
        for (int e = low; e <= high; e++) begin
            expected = label_word(int'(item.pixel), epochs[e].mask, epochs[e].images, threshold_now);
            if (expected == data) begin
                matched = e;
                break;
            end
        end
        if (matched < 0) begin
            expected = label_word(int'(item.pixel), epochs[low].mask, epochs[low].images, threshold_now);
            fail($sformatf("label of pixel %0d is %h, expected %h (mask %h)%s", item.pixel, data, expected,
                           epochs[low].mask, high > low ? " or a later configuration" : ""));
            return;
        end
        epoch_now = matched;

        plain = cross_check_file && item.pixel < SCORING_PIXELS && epochs[matched].mask == all_classes &&
                threshold_now == THRESHOLD_OFF;
        for (int c = 0; c < num_classes; c++)
            if (int'(epochs[matched].images[c]) != c)
                plain = 1'b0;
        if (plain && case_labels[item.pixel] != data)
            fail($sformatf("label of pixel %0d is %h, labels.hex holds %h", item.pixel, data,
                           case_labels[item.pixel]));
    endfunction

    // pixel source
    typedef struct packed {
        logic [15:0] word;
        logic [15:0] gap;
        logic [15:0] pixel;
        logic [4:0]  band;
        logic        flag_change;
    } band_t;

    band_t       band_q [$];
    bit          source_present;
    bit          source_gap_loaded;
    int          source_gap;
    bit          band_taken;
    int          src_pixel;
    int          src_band;
    bit          src_train;
    int          training_accepted;
    longint      stream_start_cycle;
    longint      last_accept_cycle;

    always @(negedge clk) begin
        if (source_present && band_taken) begin
            source_present = 1'b0;
            source_gap_loaded = 1'b0;
            void'(band_q.pop_front());
        end
        if (!source_present && band_q.size() > 0) begin
            if (!source_gap_loaded) begin
                source_gap = int'(band_q[0].gap);
                source_gap_loaded = 1'b1;
            end
            if (source_gap > 0) begin
                source_gap--;
            end else begin
                source_present = 1'b1;
                src_pixel = int'(band_q[0].pixel);
                src_band = int'(band_q[0].band);
                src_train = band_q[0].word[12];
            end
        end
        pix_valid = source_present;
        pix_data = source_present ? band_q[0].word : 16'h0;

        // a source that breaks the hold rule: the training flag is set while
        // the band waits and clear in the cycle that takes it
        if (source_present && band_q[0].flag_change && !pix_ready)
            pix_data[12] = 1'b1;
    end

    function automatic void flush_source();
        band_q.delete();
        source_present = 1'b0;
        source_gap_loaded = 1'b0;
    endfunction

    // pixel with its flag and label; gaps before band 0 and between bands
    task automatic queue_pixel(input int pixel, input bit training, input int label,
                               input int pixel_gap, input int band_gap_max, input int band_gap_chance);
        band_t item;
        for (int b = 0; b < band_count; b++) begin
            item.word = {3'(label), training, band_value[pixel * BANDS + b]};
            if (b == 0)
                item.gap = 16'(pixel_gap);
            else if (band_gap_max > 0 && random_below(100) < band_gap_chance)
                item.gap = 16'(random_range(1, band_gap_max));
            else
                item.gap = 16'h0;
            item.pixel = 16'(pixel);
            item.band = 5'(b);
            item.flag_change = 1'b0;
            band_q.push_back(item);
        end
    endtask

    // label sink
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;

    int          ready_mode;
    int          ready_hold;
    bit          ready_choppy;
    int          long_stalls;

    always @(negedge clk) begin
        case (ready_mode)
            READY_HIGH: lbl_ready = 1'b1;
            READY_LOW: lbl_ready = 1'b0;
            default: begin
                if (ready_hold > 0) begin
                    ready_hold--;
                    if (ready_choppy)
                        lbl_ready = random_below(3) != 0;
                end else begin
                    ready_choppy = 1'b0;
                    case (random_below(7))
                        0: begin
                            lbl_ready = 1'b0;
                            ready_hold = random_range(1100, 2700);
                            long_stalls++;
                        end
                        1, 2: begin
                            ready_choppy = 1'b1;
                            ready_hold = random_range(50, 1200);
                        end
                        default: begin
                            lbl_ready = 1'b1;
                            ready_hold = random_range(800, 5000);
                        end
                    endcase
                end
            end
        endcase
    end

    // core clock monitor
    logic [7:0]  reset_history;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        last_edge_time <= $realtime;
        reset_history <= {reset_history[6:0], rst_n};
        band_taken <= pix_valid && pix_ready;

        if (cycle > watchdog_cycles) begin
            fail("watchdog expired");
            $display("BENCH FAIL watchdog in test %s", test_name);
            $finish;
        end

        if (judging) begin
            if (!reset_history[2] && (pix_ready || lbl_valid))
                fail($sformatf("pix_ready %b lbl_valid %b while the core is in reset", pix_ready, lbl_valid));

            if (stalled && reset_history[2] && rst_n) begin
                if (!lbl_valid)
                    fail("lbl_valid fell before the label was taken");
                else if (lbl_data != stalled_data)
                    fail($sformatf("lbl_data changed from %h to %h while stalled", stalled_data, lbl_data));
            end
            stalled = lbl_valid && !lbl_ready;
            stalled_data = lbl_data;

            if (!lbl_ready)
                last_ready_low = cycle;

            if (pix_valid && pix_ready) begin
                if (src_band == BANDS - 1) begin
                    last_accept_cycle = cycle;
                    if (src_train) begin
                        training_accepted++;
                    end else begin
                        expect_q.push_back('{pixel: 32'(src_pixel), accepted: cycle});
                        accept_cycles.push_back(cycle);
                    end
                end
            end

            if (lbl_valid) begin
                if (!valid_pending) begin
                    valid_pending = 1'b1;
                    valid_since = cycle;
                    judge_latency(cycle);
                end
                if (lbl_ready) begin
                    check_label(lbl_data);
                    valid_pending = 1'b0;
                end
            end else begin
                valid_pending = 1'b0;
            end
        end
    end

    // register port master
    logic        ack_sample;
    logic [31:0] rdata_sample;
    logic        ack_previous;
    bit          port_abort;
    int          port_timeout;
    longint      access_ack_cycle;

    logic [31:0] rdata_expected;

    always @(posedge rclk) begin
        if (judging && rrst_n && !port_abort && !(port_pending && !port_write) && reg_rdata != rdata_expected)
            fail($sformatf("reg_rdata changed to %h outside a read", reg_rdata));
        ack_sample <= reg_ack;
        rdata_sample <= reg_rdata;
        ack_previous <= reg_ack;
        if (judging && rrst_n && reg_ack && !ack_previous && !reg_req)
            fail("reg_ack rose with no request");
    end

    // one process runs the handshake, so each call site stays small
    logic        port_pending;
    logic        port_write;
    logic [7:0]  port_address;
    logic [31:0] port_data;
    logic [31:0] port_result;
    bit          port_completed;
    bit          reset_in_access;
    longint      settle_cycle;

    task automatic port_server();
        int waited;
        bit done;
        forever begin
            wait (port_pending);
            port_completed = 1'b0;
            port_result = 32'h0;
            @(negedge rclk);
            reset_in_access = cycle < settle_cycle || !rst_n;
            reg_we = port_write;
            reg_addr = port_address;
            reg_wdata = port_data;
            reg_req = 1'b1;
            waited = 0;
            done = 1'b0;
            while (!done) begin
                @(negedge rclk);
                waited++;
                if (port_abort || ack_sample)
                    done = 1'b1;
                if (waited > port_timeout) begin
                    fail($sformatf("no acknowledge for %s of register %h", port_write ? "write" : "read",
                                   port_address));
                    finish_bench();
                end
            end
            if (!port_abort) begin
                port_result = rdata_sample;
                access_ack_cycle = cycle;
                if (!port_write)
                    rdata_expected = rdata_sample;
                if (port_address != REG_WIN_DATA && !reset_in_access && (waited < 5 || waited > 6))
                    fail($sformatf("reg_ack rose %0d rclk edges after reg_req was sampled", waited - 2));
            end
            reg_req = 1'b0;
            waited = 0;
            while (!port_abort && ack_sample) begin
                @(negedge rclk);
                waited++;
                if (!ack_sample && !reset_in_access && (waited < 5 || waited > 6))
                    fail($sformatf("reg_ack fell %0d rclk edges after reg_req was sampled low", waited - 2));
                if (waited > port_timeout) begin
                    fail($sformatf("reg_ack stuck high after register %h", port_address));
                    finish_bench();
                end
            end
            port_completed = !port_abort;
            port_pending = 1'b0;
        end
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
        port_write = write;
        port_address = address;
        port_data = data;
        port_pending = 1'b1;
        wait (!port_pending);
        read_data = port_result;
        completed = port_completed;
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit          completed;
        reg_access(1'b1, address, data, ignored, completed);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit completed;
        reg_access(1'b0, address, 32'h0, data, completed);
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string text);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", text, address, data,
                           expected, mask));
    endtask

    // window
    function automatic logic [31:0] window_address(input int bank, input int class_index, input int word,
                                                   input bit increment);
        return {15'h0, increment, 3'h0, 1'(bank), 3'(class_index), 9'(word)};
    endfunction

    task automatic window_write(input int bank, input int class_index, input int word, input logic [31:0] data);
        reg_write(REG_WIN_ADDR, window_address(bank, class_index, word, 1'b0));
        reg_write(REG_WIN_DATA, data);
    endtask

    task automatic window_read(input int bank, input int class_index, input int word, output logic [31:0] data);
        reg_write(REG_WIN_ADDR, window_address(bank, class_index, word, 1'b0));
        reg_read(REG_WIN_DATA, data);
    endtask

    task automatic expect_window(input int bank, input int class_index, input int word,
                                 input logic [31:0] expected, input string text);
        logic [31:0] data;
        window_read(bank, class_index, word, data);
        if (data != expected)
            fail($sformatf("%s: %s bank %0d word %0d reads %h, expected %h", text,
                           bank == FACTOR_BANK ? "factor" : "training", class_index, word, data, expected));
    endtask

    // factor banks
    task automatic load_factor_bank(input int class_index, input int image);
        window_write(FACTOR_BANK, class_index, VALID_WORD, 32'h0);
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, class_index, 0, 1'b1));
        for (int w = 0; w < SCORE_WORDS; w++)
            reg_write(REG_WIN_DATA, {16'h0, image_word[image * WORDS + w]});
        window_write(FACTOR_BANK, class_index, VALID_WORD, {16'h0, image_word[image * WORDS + VALID_WORD]});
        images_now[class_index] = 8'(image);
    endtask

    task automatic check_factor_bank(input int class_index, input int image, input int stride, input string text);
        logic [31:0] data;
        int          wrong;
        wrong = 0;
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, class_index, 0, 1'b1));
        for (int w = 0; w < SCORE_WORDS; w++) begin
            if (stride > 1 && w % stride != 0 && w < SCORE_WORDS - 2)
                continue;
            if (stride > 1)
                reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, class_index, w, 1'b1));
            reg_read(REG_WIN_DATA, data);
            if (data != {16'h0, image_word[image * WORDS + w]}) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("%s: factor bank %0d word %0d reads %h, expected %h", text, class_index, w,
                                   data, image_word[image * WORDS + w]));
            end
        end
        expect_window(FACTOR_BANK, class_index, VALID_WORD, {16'h0, VALID_MARK}, text);
        if (wrong > 4)
            fail($sformatf("%s: factor bank %0d has %0d wrong words", text, class_index, wrong));
    endtask

    // training banks
    logic [31:0] train_model [8 * WORDS];

    function automatic void model_clear(input int class_index);
        train_model[class_index * WORDS + COUNT_WORD] = 32'h0;
    endfunction

    function automatic bit model_accumulate(input int class_index, input int pixel);
        int          base;
        logic [31:0] count_word;
        int          count;
        bit          restart;
        logic [31:0] product;
        base = class_index * WORDS;
        count_word = train_model[base + COUNT_WORD];
        count = int'(count_word[7:0]);
        restart = count == 0 || count_word[31];
        if (!restart && count >= MAX_COUNT)
            return 1'b0;
        if (restart)
            count = 0;
        for (int j = 0; j < band_count; j++) begin
            for (int k = 0; k <= j; k++) begin
                product = 32'(band_value[pixel * BANDS + j]) * 32'(band_value[pixel * BANDS + k]);
                if (restart)
                    train_model[base + j * (j + 1) / 2 + k] = product;
                else
                    train_model[base + j * (j + 1) / 2 + k] += product;
            end
            if (restart)
                train_model[base + BAND_SUM_BASE + j] = 32'(band_value[pixel * BANDS + j]);
            else
                train_model[base + BAND_SUM_BASE + j] += 32'(band_value[pixel * BANDS + j]);
        end
        train_model[base + COUNT_WORD] = 32'(count + 1);
        return 1'b1;
    endfunction

    task automatic check_training_bank(input int class_index, input string text);
        logic [31:0] data;
        int          wrong;
        wrong = 0;
        reg_write(REG_WIN_ADDR, window_address(TRAIN_BANK, class_index, 0, 1'b1));
        for (int w = 0; w < TRAIN_WORDS; w++) begin
            reg_read(REG_WIN_DATA, data);
            if (data != train_model[class_index * WORDS + w]) begin
                wrong++;
                if (wrong <= 4)
                    fail($sformatf("%s: training bank %0d word %0d reads %h, expected %h", text, class_index,
                                   w, data, train_model[class_index * WORDS + w]));
            end
        end
        if (wrong > 4)
            fail($sformatf("%s: training bank %0d has %0d wrong words", text, class_index, wrong));
    endtask

    task automatic write_training_bank(input int class_index);
        reg_write(REG_WIN_ADDR, window_address(TRAIN_BANK, class_index, 0, 1'b1));
        for (int w = 0; w < TRAIN_WORDS; w++)
            reg_write(REG_WIN_DATA, train_model[class_index * WORDS + w]);
    endtask

    task automatic clear_training_bank(input int class_index);
        reg_write(REG_COMMAND, 32'h2 | 32'(class_index) << 4);
        model_clear(class_index);
    endtask

    // stream waits
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_source_idle(input int limit, input string text);
        int waited;
        waited = 0;
        while (band_q.size() > 0 || source_present) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: pixel stream stopped with %0d bands left", text, band_q.size()));
                finish_bench();
            end
        end
    endtask

    task automatic wait_labels(input int limit, input string text);
        int waited;
        wait_source_idle(limit, text);
        waited = 0;
        while (expect_q.size() > 0) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%s: %0d labels missing", text, expect_q.size()));
                expect_q.delete();
                return;
            end
        end
    endtask

    task automatic wait_train_idle(input string text);
        logic [31:0] status;
        int          quiet;
        int          polls;
        quiet = 0;
        polls = 0;
        while (quiet < 2) begin
            wait_cycles(200);
            reg_read(REG_STATUS, status);
            quiet = status[STATUS_TRAIN_BUSY] ? 0 : quiet + 1;
            polls++;
            if (polls > 2000) begin
                fail({text, ": TRAIN_BUSY never fell"});
                finish_bench();
            end
        end
    endtask

    task automatic set_mask(input logic [7:0] mask);
        int index;
        index = begin_epoch(mask, images_now);
        reg_write(REG_CLASS_EN, {24'h0, mask});
        end_epoch(index);
    endtask

    task automatic set_threshold(input logic [31:0] value);
        if (expect_q.size() != 0 || band_q.size() != 0)
            fail("bench changed THRESHOLD with pixels in flight");
        reg_write(REG_THRESHOLD, value);
        threshold_now = value;
    endtask

    task automatic send_training(input int first, input int count, input int label, input string text);
        for (int p = 0; p < count; p++)
            queue_pixel(first + p, 1'b1, label, 0, 0, 0);
        wait_source_idle(count * 4000 + 4000, text);
        wait_train_idle(text);
    endtask

    task automatic factor_class(input int class_index, output int result, output longint run_cycles);
        logic [31:0] status;
        longint      start;
        int          polls;
        start = cycle;
        reg_write(REG_COMMAND, 32'h1 | 32'(class_index) << 4);
        polls = 0;
        do begin
            wait_cycles(300);
            reg_read(REG_STATUS, status);
            polls++;
            if (polls > 20000) begin
                fail($sformatf("factor run of class %0d never finished", class_index));
                finish_bench();
            end
        end while (status[STATUS_BUSY]);
        result = int'(status[3:1]);
        run_cycles = cycle - start;
        if (int'(status[6:4]) != class_index)
            fail($sformatf("ENGINE_CLASS reads %0d after a command for class %0d", status[6:4], class_index));
    endtask

    // resets
    logic [31:0] port_phase;

    task automatic power_up(input int clk_cycles, input int rclk_cycles);
        rst_n = 1'b0;
        rrst_n = 1'b0;
        fork
            repeat (clk_cycles) @(posedge clk);
            repeat (rclk_cycles) @(posedge rclk);
        join
        #(clk_period / 3.0);
        rst_n = 1'b1;
        rrst_n = 1'b1;
        settle_cycle = cycle + 20;
        repeat (6) @(posedge clk);
        #0.1;
        judging = 1'b1;
    endtask

    // the pixels in flight are discarded once the reset reaches the core
    task automatic core_reset(input int clk_cycles, input realtime phase);
        @(posedge clk);
        #(phase);
        core_reset_now(clk_cycles, phase);
    endtask

    task automatic core_reset_now(input int clk_cycles, input realtime phase);
        rst_n = 1'b0;
        reset_in_access = 1'b1;
        settle_cycle = NEVER;
        repeat (4) @(posedge clk);
        #0.1;
        flush_source();
        expect_q.delete();
        threshold_now = THRESHOLD_OFF;
        restart_epochs(8'h0);
        if (clk_cycles > 4)
            repeat (clk_cycles - 4) @(posedge clk);
        #(phase);
        rst_n = 1'b1;
        settle_cycle = cycle + 8;
    endtask

    task automatic port_reset(input int rclk_cycles);
        int clk_edges;
        port_abort = 1'b1;
        rdata_expected = 32'h0;
        reset_in_access = 1'b1;
        settle_cycle = NEVER;
        rrst_n = 1'b0;
        clk_edges = 0;
        fork
            repeat (rclk_cycles) @(posedge rclk);
            repeat (RESET_CLK_CYCLES) @(posedge clk);
        join
        #1.3;
        rrst_n = 1'b1;
        settle_cycle = cycle + 20;
        reg_req = 1'b0;
        port_abort = 1'b0;
    endtask

    // double-precision factors from the training model of a class
    real         covariance [BANDS * BANDS];
    real         cholesky [BANDS * BANDS];
    real         inverse [BANDS * BANDS];
    real         mean [BANDS];

    function automatic real magnitude(input real value);
        return value < 0.0 ? -value : value;
    endfunction

    task automatic check_factor_close(input int class_index, input string text);
        int          base;
        real         count;
        real         sum;
        real         logdet;
        real         expected;
        logic [31:0] data;
        int          word;
        int          wrong;
        longint      got;
        base = class_index * WORDS;
        count = real'(train_model[base + COUNT_WORD][7:0]);
        for (int j = 0; j < band_count; j++)
            mean[j] = real'(train_model[base + BAND_SUM_BASE + j]) / count;
        for (int j = 0; j < band_count; j++)
            for (int k = 0; k <= j; k++)
                covariance[j * BANDS + k] = real'(train_model[base + j * (j + 1) / 2 + k]) / count - mean[j] * mean[k];
        logdet = 0.0;
        for (int j = 0; j < band_count; j++) begin
            for (int k = 0; k <= j; k++) begin
                sum = covariance[j * BANDS + k];
                for (int m = 0; m < k; m++)
                    sum -= cholesky[j * BANDS + m] * cholesky[k * BANDS + m];
                if (k == j)
                    cholesky[j * BANDS + j] = $sqrt(sum);
                else
                    cholesky[j * BANDS + k] = sum / cholesky[k * BANDS + k];
            end
            logdet += 2.0 * $ln(cholesky[j * BANDS + j]);
        end
        for (int j = 0; j < band_count; j++) begin
            inverse[j * BANDS + j] = 1.0 / cholesky[j * BANDS + j];
            for (int k = 0; k < j; k++) begin
                sum = 0.0;
                for (int m = k; m < j; m++)
                    sum += cholesky[j * BANDS + m] * inverse[m * BANDS + k];
                inverse[j * BANDS + k] = -sum / cholesky[j * BANDS + j];
            end
        end

        // a loose check of a whole class; the accuracy test holds words to
        // the specification's bounds
        wrong = 0;
        word = 0;
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, class_index, 0, 1'b1));
        for (int j = 0; j < band_count; j++) begin
            for (int k = 0; k <= j + 1; k++) begin
                if (k <= j) begin
                    expected = inverse[j * BANDS + k] * 65536.0;
                end else begin
                    sum = 0.0;
                    for (int m = 0; m <= j; m++)
                        sum += inverse[j * BANDS + m] * mean[m];
                    expected = sum * 16.0;
                end
                reg_read(REG_WIN_DATA, data);
                got = longint'($signed(data[15:0]));
                if (magnitude(real'(got) - expected) > 2.0 + 0.02 * magnitude(expected)) begin
                    wrong++;
                    if (wrong <= 4)
                        fail($sformatf("%s: word %0d is %0d, double precision gives %0.2f", text, word, got, expected));
                end
                word++;
            end
        end
        reg_read(REG_WIN_DATA, data);
        got = longint'(data[15:0]) << 16;
        reg_read(REG_WIN_DATA, data);
        got = longint'($signed(32'(got) | data[15:0]));
        expected = logdet * 65536.0;
        if (magnitude(real'(got) - expected) > 3277.0)
            fail($sformatf("%s: log-determinant %0d, double precision gives %0.1f", text, got, expected));
        expect_window(FACTOR_BANK, class_index, VALID_WORD, {16'h0, VALID_MARK}, text);
        if (wrong > 4)
            fail($sformatf("%s: %0d words outside the tolerance", text, wrong));
    endtask

    // tests
    task automatic read_id();
        logic [31:0] id;
        reg_read(REG_ID, id);
        num_classes = int'(id[15:8]);
        if (id[31:16] != 16'h474D || id[7:0] != 8'h01 || num_classes < 6 || num_classes > 8) begin
            fail($sformatf("ID reads %h", id));
            num_classes = 8;
        end
        all_classes = 8'((1 << num_classes) - 1);
        if (case_factor_banks[(num_classes - 1) * WORDS + VALID_WORD] != VALID_MARK)
            fail($sformatf("factor_banks.hex holds fewer than %0d classes", num_classes));
    endtask

    task automatic start_classes(input logic [7:0] mask, input bit load);
        for (int c = 0; c < num_classes; c++)
            if (mask[c] && load)
                load_factor_bank(c, c);
        set_mask(mask);
    endtask

    function automatic int scoring_pixel(input int index);
        return index % SCORING_PIXELS;
    endfunction

    task automatic report_stream_figures(input int skip);
        longint interval;
        longint largest;
        longint smallest;
        largest = 0;
        smallest = NEVER;
        for (int i = skip + 1; i < label_cycles.size(); i++) begin
            interval = label_cycles[i] - label_cycles[i - 1];
            largest = interval > largest ? interval : largest;
            smallest = interval < smallest ? interval : smallest;
        end
        for (int i = skip + 1; i < accept_cycles.size(); i++) begin
            interval = accept_cycles[i] - accept_cycles[i - 1];
            largest = interval > largest ? interval : largest;
        end
        if (smallest < FRAME)
            fail($sformatf("labels %0d cycles apart, closer than one frame", smallest));
        $display("FIGURE pixel_interval_cycles %0d", largest);
        $display("FIGURE label_latency_cycles %0d", latency_max);
    endtask

    task automatic test_workload();
        start_classes(all_classes, 1'b1);
        cross_check_file = 1'b1;
        ready_mode = READY_HIGH;
        reg_write(REG_CTRL, CTRL_STREAM);
        wait_cycles(20);
        stream_start_cycle = cycle;
        $display("FIGURE stream_start_ns %0d", longint'($realtime));
        for (int p = 0; p < SCORING_PIXELS; p++)
            queue_pixel(p, 1'b0, 0, 0, 0, 0);
        wait_labels(80000, "workload");
        $display("FIGURE stream_end_ns %0d", longint'($realtime));
        if (label_cycles.size() != SCORING_PIXELS || latency_judged != SCORING_PIXELS)
            fail($sformatf("%0d labels, %0d latencies judged", label_cycles.size(), latency_judged));
        report_stream_figures(4);
        expect_register(REG_LABEL_COUNT, 32'(SCORING_PIXELS), 32'hFFFF_FFFF, "LABEL_COUNT");
    endtask

    // scoring pixels whose band 29 is offered as training and taken as
    // scoring, while no label credit is held and then while a pixel waits
    task automatic test_flag_change();
        band_t item;
        start_classes(all_classes, 1'b1);
        ready_mode = READY_LOW;
        reg_write(REG_CTRL, CTRL_STREAM);
        wait_cycles(20);

        // two frames take both credits
        queue_pixel(0, 1'b0, 0, 0, 0, 0);
        queue_pixel(1, 1'b0, 0, 0, 0, 0);
        wait_source_idle(4000, "two pixels");
        wait_cycles(600);

        for (int p = 2; p < 4; p++) begin
            queue_pixel(p, 1'b0, 0, 0, 0, 0);
            item = band_q[band_q.size() - 1];
            item.flag_change = 1'b1;
            band_q[band_q.size() - 1] = item;
        end
        wait_source_idle(4000, "pixels with a changed flag");
        if (training_accepted != 0)
            fail($sformatf("%0d training pixels taken", training_accepted));
        wait_cycles(1500);
        if (label_total != 0)
            fail($sformatf("%0d labels taken while lbl_ready was low", label_total));

        ready_mode = READY_HIGH;
        wait_labels(6000, "labels after the stall");
        if (label_total != 4)
            fail($sformatf("%0d labels of 4", label_total));
        expect_register(REG_LABEL_COUNT, 32'd4, 32'hFFFF_FFFF, "LABEL_COUNT");
        expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF, "no pixel dropped");
    endtask

    task automatic test_random();
        logic [7:0]  mask;
        logic [7:0]  second_mask;
        longint      scores [$];
        int          count;
        int          drops;
        int          pixel;

        do
            mask = 8'(random_word()) & all_classes;
        while ($countones(mask) < 3 || mask == all_classes);
        do
            second_mask = mask & ~8'(1 << random_below(num_classes));
        while (second_mask == mask);
        start_classes(mask, 1'b1);

        for (int p = 0; p < SCORING_PIXELS; p++) begin
            logic [31:0] word;
            word = label_word(p, mask, images_now, THRESHOLD_OFF);
            scores.push_back(longint'($signed(word[31:4])));
        end
        scores.sort();
        set_threshold(32'(scores[SCORING_PIXELS / 2]));
        note($sformatf("mask %h then %h, threshold %0d", mask, second_mask, scores[SCORING_PIXELS / 2]));

        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        ready_mode = READY_RANDOM;
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        count = 48;
        drops = 0;
        for (int i = 0; i < count; i++) begin
            int gap;
            int label;
            case (random_below(10))
                0, 1, 2, 3, 4: gap = 0;
                5, 6, 7: gap = random_range(1, 600);
                default: gap = random_range(600, 2200);
            endcase
            if (random_below(6) == 0) begin
                label = random_below(8);
                pixel = FIRST_TRAINING_PIXEL + random_below(TRAINING_PIXELS);
                queue_pixel(pixel, 1'b1, label, gap, 4, 15);
                if (label < num_classes)
                    void'(model_accumulate(label, pixel));
                else
                    drops++;
            end
            queue_pixel(random_below(SCORING_PIXELS), 1'b0, random_below(8), gap, 4, 15);
        end

        // mask change with the stream running
        while (band_q.size() > count * BANDS / 2)
            wait_cycles(100);
        set_mask(second_mask);
        while (band_q.size() > count * BANDS / 4)
            wait_cycles(100);
        set_mask(mask);

        wait_labels(200000, "random");
        ready_mode = READY_HIGH;

        // training pixels that shared the stream
        wait_train_idle("training between scoring pixels");
        expect_register(REG_DROP_COUNT, 32'(drops), 32'hFFFF, "training labels beyond NUM_CLASSES");
        for (int c = 0; c < num_classes; c++) begin
            expect_window(TRAIN_BANK, c, COUNT_WORD, train_model[c * WORDS + COUNT_WORD], "count after mixed traffic");
            if (train_model[c * WORDS + COUNT_WORD] != 0)
                for (int w = 0; w < 3; w++) begin
                    int word;
                    word = random_below(TRAIN_WORDS);
                    expect_window(TRAIN_BANK, c, word, train_model[c * WORDS + word], "sums after mixed traffic");
                end
        end
        if (latency_judged < 8)
            fail($sformatf("only %0d latencies judged", latency_judged));
        note($sformatf("%0d labels, %0d long stalls, %0d latencies judged, largest %0d", label_total,
                       long_stalls, latency_judged, latency_max));
        $display("FIGURE label_latency_cycles %0d", latency_max);
    endtask

    task automatic test_train();
        int          result;
        longint      run_cycles;
        logic [31:0] data;
        int          short_class;
        int          flat_class;
        int          flat_first;
        int          scaled_first;
        int          centre [BANDS];
        int          spread [BANDS];

        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);

        // first accumulation against the model's bank, with window traffic
        // to another training bank while it runs
        for (int w = 0; w < 16; w++) begin
            train_model[w] = random_word();
            window_write(TRAIN_BANK, 0, w, train_model[w]);
        end
        for (int p = 0; p < TRAINING_PIXELS; p++)
            queue_pixel(FIRST_TRAINING_PIXEL + p, 1'b1, 3, 0, 0, 0);
        while (band_q.size() > 0) begin
            int word;
            word = random_below(16);
            if (random_below(3) == 0) begin
                train_model[word] = random_word();
                window_write(TRAIN_BANK, 0, word, train_model[word]);
            end else begin
                expect_window(TRAIN_BANK, 0, word, train_model[word], "window read during training");
            end
        end
        wait_source_idle(8000, "training class 3");
        wait_train_idle("training class 3");
        for (int p = 0; p < TRAINING_PIXELS; p++)
            void'(model_accumulate(3, FIRST_TRAINING_PIXEL + p));
        for (int w = 0; w < TRAIN_WORDS; w++)
            if (train_model[3 * WORDS + w] != case_train_bank[w]) begin
                fail($sformatf("bench training model differs from train_bank.hex at word %0d", w));
                break;
            end
        check_training_bank(3, "after 40 pixels");

        // factor and read back
        if (!have_factor_expected)
            fail("factor_expected.hex is missing, so the factor bank cannot be checked");
        factor_class(3, result, run_cycles);
        note($sformatf("factor run of class 3 took %0d cycles", run_cycles));
        if (result != RESULT_DONE)
            fail($sformatf("ENGINE_RESULT %0d after factoring 40 pixels", result));
        expect_register(REG_CLASS_EN, 32'h8, 32'h8, "class 3 enabled by the engine");
        expect_window(TRAIN_BANK, 3, COUNT_WORD, 32'h0, "count cleared after the run");
        check_factor_bank(3, EXPECTED_IMAGE, 1, "first factor run");
        images_now[3] = 8'(EXPECTED_IMAGE);
        model_clear(3);

        // classify with the new factors
        load_factor_bank(2, 2);
        load_factor_bank(4, 4);
        set_mask(8'h1C);
        ready_mode = READY_HIGH;
        for (int p = 0; p < 16; p++)
            queue_pixel(p * 4 % SCORING_PIXELS, 1'b0, 0, 0, 0, 0);
        wait_labels(20000, "classify with trained class 3");

        // the count restarts, so the same pixels give the same bank
        send_training(FIRST_TRAINING_PIXEL, TRAINING_PIXELS, 3, "second training of class 3");
        for (int p = 0; p < TRAINING_PIXELS; p++)
            void'(model_accumulate(3, FIRST_TRAINING_PIXEL + p));
        expect_window(TRAIN_BANK, 3, COUNT_WORD, 32'(TRAINING_PIXELS), "second count");
        for (int w = 0; w < 8; w++) begin
            int word;
            word = random_below(TRAIN_WORDS);
            expect_window(TRAIN_BANK, 3, word, train_model[3 * WORDS + word], "second accumulation");
        end
        factor_class(3, result, run_cycles);
        if (result != RESULT_DONE)
            fail($sformatf("ENGINE_RESULT %0d after the second run", result));
        check_factor_bank(3, EXPECTED_IMAGE, 1, "second factor run");
        model_clear(3);

        // too few pixels leaves everything as it was
        short_class = 1;
        load_factor_bank(short_class, short_class);
        set_mask(mask_now | 8'(1 << short_class));
        send_training(FIRST_TRAINING_PIXEL, 30, short_class, "30 pixels");
        for (int p = 0; p < 30; p++)
            void'(model_accumulate(short_class, FIRST_TRAINING_PIXEL + p));
        factor_class(short_class, result, run_cycles);
        if (result != RESULT_TOO_FEW)
            fail($sformatf("ENGINE_RESULT %0d after a run on 30 pixels", result));
        expect_register(REG_CLASS_EN, {24'h0, mask_now}, 32'hFF, "enables after a refused run");
        for (int w = 0; w < 6; w++) begin
            int word;
            word = w == 0 ? COUNT_WORD : random_below(TRAIN_WORDS);
            expect_window(TRAIN_BANK, short_class, word, train_model[short_class * WORDS + word],
                          "training bank after a refused run");
        end
        check_factor_bank(short_class, short_class, 16, "factor bank after a refused run");

        // a constant band gives a zero pivot
        flat_class = num_classes - 1;
        load_factor_bank(flat_class, flat_class);
        set_mask(mask_now | 8'(1 << flat_class));
        flat_first = pixel_total;
        for (int p = 0; p < 32; p++) begin
            int pixel;
            pixel = new_pixel();
            for (int b = 0; b < band_count; b++)
                band_value[pixel * BANDS + b] = b == 17 ? 12'd0 : 12'(random_below(4096));
        end
        clear_training_bank(flat_class);
        send_training(flat_first, 32, flat_class, "constant band");
        factor_class(flat_class, result, run_cycles);
        note($sformatf("factor run with a constant band took %0d cycles", run_cycles));
        if (result != RESULT_PIVOT)
            fail($sformatf("ENGINE_RESULT %0d after a run with a constant band", result));
        expect_register(REG_CLASS_EN, {24'h0, mask_now}, 32'hFF, "enables after a pivot error");
        expect_window(TRAIN_BANK, flat_class, COUNT_WORD, 32'h0, "count cleared after a pivot error");
        check_factor_bank(flat_class, flat_class, 16, "factor bank after a pivot error");

        // the old factors still classify
        for (int p = 0; p < 8; p++)
            queue_pixel(p * 7 % SCORING_PIXELS, 1'b0, 0, 0, 0, 0);
        wait_labels(20000, "classify after the failed runs");
        expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF, "no training pixel dropped");

        // a class of unequal spreads, loaded through the window and checked
        // against a double-precision factorization; band 1 follows band 0
        // within 10 DN, which gives a pivot near the specification's limit
        scaled_first = pixel_total;
        for (int b = 0; b < band_count; b++) begin
            centre[b] = b == 0 ? 2048 : random_range(500, 3500);
            spread[b] = b == 0 ? 2000 : random_range(20, 300);
        end
        for (int p = 0; p < 80; p++) begin
            int pixel;
            pixel = new_pixel();
            for (int b = 0; b < band_count; b++)
                band_value[pixel * BANDS + b] = 12'(centre[b] + random_range(-spread[b], spread[b]));
            band_value[pixel * BANDS + 1] = band_value[pixel * BANDS] + 12'(random_range(-10, 10));
        end
        model_clear(0);
        for (int p = 0; p < 80; p++)
            void'(model_accumulate(0, scaled_first + p));
        write_training_bank(0);
        factor_class(0, result, run_cycles);
        if (result != RESULT_DONE)
            fail($sformatf("ENGINE_RESULT %0d for 80 pixels of unequal spread", result));
        check_factor_close(0, "unequal-spread class");
    endtask

    // near-copy scene: six classes trained and factored on chip, then held to
    // the specification's factor accuracy against double-precision factors
    logic [15:0] copy_train [COPY_CLASSES * COPY_TRAINING * BANDS];
    logic [15:0] copy_pixels [COPY_SCORING * BANDS];
    logic [15:0] copy_reference [COPY_CLASSES * WORDS];

    task automatic check_copy_bank(input int class_index, input int image);
        logic [31:0] data;
        int          base;
        int          error;
        int          largest;
        int          size;
        bit          wide;
        int          outside;
        int          worst;
        longint      got;
        longint      expected;
        outside = 0;
        worst = 0;
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, class_index, 0, 1'b1));
        for (int j = 0; j < band_count; j++) begin
            base = j * (j + 3) / 2;
            largest = 0;
            for (int k = 0; k <= j; k++) begin
                size = int'($signed(image_word[image * WORDS + base + k]));
                size = size < 0 ? -size : size;
                largest = size > largest ? size : largest;
            end
            for (int k = 0; k <= j + 1; k++) begin
                reg_read(REG_WIN_DATA, data);
                got = longint'($signed(data[15:0]));
                expected = longint'($signed(image_word[image * WORDS + base + k]));
                error = int'(got > expected ? got - expected : expected - got);
                wide = k > j ? error > 2 : 512 * (error - 1) > largest;
                worst = error > worst ? error : worst;
                if (wide) begin
                    outside++;
                    if (outside <= 3)
                        fail($sformatf("class %0d word %0d is %0d, double precision gives %0d (largest word of the row %0d)",
                                       class_index, base + k, got, expected, largest));
                end
            end
        end
        reg_read(REG_WIN_DATA, data);
        got = longint'(data[15:0]) << 16;
        reg_read(REG_WIN_DATA, data);
        got = longint'($signed(32'(got) | data[15:0]));
        expected = longint'($signed({image_word[image * WORDS + LOGDET_HIGH], image_word[image * WORDS + LOGDET_LOW]}));
        if (got - expected > 6554 || expected - got > 6554)
            fail($sformatf("class %0d log-determinant %0d, double precision gives %0d", class_index, got, expected));
        note($sformatf("class %0d: largest word error %0d steps, %0d words outside the bound, log-determinant off by %0d",
                       class_index, worst, outside, got > expected ? got - expected : expected - got));
        if (outside > 3)
            fail($sformatf("class %0d has %0d words outside the bound", class_index, outside));
    endtask

    task automatic test_accuracy();
        int     result;
        longint run_cycles;
        int     first;
        int     image;
        int     pixel;

        if (!file_exists({case_dir, "/copy_train.hex"}) || !file_exists({case_dir, "/copy_pixels.hex"}) ||
            !file_exists({case_dir, "/copy_reference.hex"})) begin
            fail("near-copy scene files missing");
            finish_bench();
        end
        $readmemh({case_dir, "/copy_train.hex"}, copy_train);
        $readmemh({case_dir, "/copy_pixels.hex"}, copy_pixels);
        $readmemh({case_dir, "/copy_reference.hex"}, copy_reference);

        // training and factoring
        for (int c = 0; c < COPY_CLASSES; c++)
            clear_training_bank(c);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        first = pixel_total;
        for (int p = 0; p < COPY_CLASSES * COPY_TRAINING; p++) begin
            pixel = new_pixel();
            for (int b = 0; b < band_count; b++)
                band_value[pixel * BANDS + b] = copy_train[p * BANDS + b][11:0];
        end
        for (int c = 0; c < COPY_CLASSES; c++)
            send_training(first + c * COPY_TRAINING, COPY_TRAINING, c, "near-copy training");
        for (int c = 0; c < COPY_CLASSES; c++) begin
            factor_class(c, result, run_cycles);
            if (result != RESULT_DONE)
                fail($sformatf("ENGINE_RESULT %0d for near-copy class %0d", result, c));
        end
        expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF, "no training pixel dropped");

        // factor words against double precision
        for (int c = 0; c < COPY_CLASSES; c++) begin
            image = new_image(0);
            for (int w = 0; w < WORDS; w++)
                image_word[image * WORDS + w] = copy_reference[c * WORDS + w];
            check_copy_bank(c, image);
            images_now[c] = 8'(image);
        end

        // labels against those of double-precision factors
        set_mask(8'((1 << COPY_CLASSES) - 1));
        reg_write(REG_CTRL, CTRL_STREAM);
        ready_mode = READY_HIGH;
        tally_labels = 1'b1;
        first = pixel_total;
        for (int p = 0; p < COPY_SCORING; p++) begin
            pixel = new_pixel();
            for (int b = 0; b < band_count; b++)
                band_value[pixel * BANDS + b] = copy_pixels[p * BANDS + b][11:0];
            queue_pixel(pixel, 1'b0, 0, 0, 0, 0);
        end
        wait_labels(COPY_SCORING * 600 + 4000, "near-copy labels");
        note($sformatf("near-copy labels: %0d of %0d agree with double-precision factors",
                       label_total - label_misses, label_total));
        if (label_total != COPY_SCORING)
            fail($sformatf("%0d near-copy labels of %0d", label_total, COPY_SCORING));
        if (100 * (label_total - label_misses) < 99 * COPY_SCORING)
            fail($sformatf("%0d near-copy labels of %0d differ from double precision", label_misses, label_total));
    endtask

    task automatic test_rewrite();
        int          result;
        logic [31:0] status;
        logic [31:0] data;
        logic [7:0]  mask;
        int          old_epoch;
        int          off_epoch;
        int          new_epoch;
        image_set_t  next_images;
        int          queued;
        longint      start;
        int          extra;
        int          window_reads;
        int          drops;
        int          steady_from;

        steady_from = 4;
        if (!have_factor_expected) begin
            fail("factor_expected.hex is missing, so the rewrite cannot be checked");
            return;
        end

        mask = 8'h5C & all_classes;
        start_classes(mask, 1'b1);
        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        for (int w = 0; w < TRAIN_WORDS; w++)
            train_model[3 * WORDS + w] = case_train_bank[w];
        write_training_bank(3);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        ready_mode = READY_HIGH;

        queued = 0;
        for (int p = 0; p < 8; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        wait_cycles(4 * FRAME);

        // the command, with the epochs that it walks through
        next_images = images_now;
        next_images[3] = 8'(EXPECTED_IMAGE);
        off_epoch = begin_epoch(mask & ~8'h08, images_now);
        new_epoch = begin_epoch(mask | 8'h08, next_images);
        start = cycle;
        reg_write(REG_COMMAND, 32'h1 | 32'h3 << 4);

        // requests that meet the running engine
        reg_write(REG_COMMAND, 32'h1 | 32'h2 << 4);
        reg_read(REG_STATUS, status);
        if (status[STATUS_BUSY] && int'(status[3:1]) != RESULT_REFUSED)
            fail($sformatf("a second factor command left ENGINE_RESULT at %0d", status[3:1]));
        reg_write(REG_COMMAND, 32'h2 | 32'h3 << 4);
        reg_read(REG_STATUS, status);
        if (status[STATUS_BUSY] && !status[STATUS_CLEAR_REFUSED])
            fail("a clear of the class being factored was not refused");
        reg_write(REG_STATUS, 32'(1 << STATUS_CLEAR_REFUSED));
        reg_read(REG_DROP_COUNT, data);
        drops = int'(data[15:0]);

        // stream on while the engine runs, with window traffic
        window_reads = 0;
        do begin
            int class_index;
            while (band_q.size() < 4 * BANDS) begin
                queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
                queued++;
            end
            if (window_reads == 2) begin
                queue_pixel(FIRST_TRAINING_PIXEL, 1'b1, 3, 0, 0, 0);
                drops++;
                steady_from = accept_cycles.size() + 8;
            end
            class_index = random_below(num_classes);
            if (mask[class_index] && class_index != 3) begin
                int word;
                word = random_below(SCORE_WORDS);
                expect_window(FACTOR_BANK, class_index, word, {16'h0, image_word[class_index * WORDS + word]},
                              "window read during a rewrite");
            end else begin
                expect_window(TRAIN_BANK, class_index == 3 ? 2 : class_index, COUNT_WORD, 32'h0,
                              "training window read during a rewrite");
            end
            window_reads++;
            reg_read(REG_STATUS, status);
            if (cycle - start > 3000000) begin
                fail("factor run during classification never finished");
                finish_bench();
            end
        end while (status[STATUS_BUSY]);
        end_epoch(off_epoch);
        end_epoch(new_epoch);
        result = int'(status[3:1]);
        note($sformatf("rewrite under traffic took %0d cycles, %0d window reads", cycle - start, window_reads));
        if (result != RESULT_DONE || int'(status[6:4]) != 3)
            fail($sformatf("STATUS %h after the rewrite", status));
        images_now = next_images;
        mask_now = mask | 8'h08;

        for (extra = 0; extra < 6; extra++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        wait_labels(40000, "rewrite");
        report_stream_figures(steady_from);
        expect_register(REG_CLASS_EN, {24'h0, mask | 8'h08}, 32'hFF, "enables after the rewrite");
        expect_window(FACTOR_BANK, 3, VALID_WORD, {16'h0, VALID_MARK}, "valid mark after the rewrite");
        expect_register(REG_DROP_COUNT, 32'(drops), 32'hFFFF, "training pixel for the class being factored");
        reg_read(REG_STATUS, status);
        if (status[STATUS_ABORT] || status[STATUS_BAD_CLASS])
            fail($sformatf("STATUS %h after the rewrite", status));
    endtask

    function automatic logic [31:0] walk_value(input int bank, input int class_index, input int word);
        logic [31:0] value;
        value = 32'h9E37_79B9 * 32'(bank * 4096 + class_index * 512 + word + 1);
        return bank == FACTOR_BANK ? {16'h0, value[31:16]} : value;
    endfunction

    task automatic test_review();
        logic [31:0] data;
        logic [31:0] pattern;
        logic [7:0]  mask;
        int          last;
        int          queued;
        int          reads;

        // registers after reset
        expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
        expect_register(REG_THRESHOLD, THRESHOLD_OFF, 32'hFFFF_FFFF, "THRESHOLD after reset");
        expect_register(REG_CLASS_EN, 32'h0, 32'hFFFF_FFFF, "CLASS_EN after reset");
        expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
        expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
        expect_register(REG_LABEL_COUNT, 32'h0, 32'hFFFF_FFFF, "LABEL_COUNT after reset");
        reg_write(8'h0A, 32'hFFFF_FFFF);
        expect_register(8'h0A, 32'h0, 32'hFFFF_FFFF, "unused address");
        expect_register(8'hFF, 32'h0, 32'hFFFF_FFFF, "unused address");
        reg_write(REG_CLASS_EN, 32'hFFFF_FFFF);
        expect_register(REG_CLASS_EN, {24'h0, all_classes}, 32'hFFFF_FFFF, "CLASS_EN width");
        reg_write(REG_CLASS_EN, 32'h0);
        reg_write(REG_THRESHOLD, 32'h8000_0001);
        expect_register(REG_THRESHOLD, 32'h8000_0001, 32'hFFFF_FFFF, "THRESHOLD write");
        reg_write(REG_THRESHOLD, THRESHOLD_OFF);

        // clear after power-up
        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        for (int c = 0; c < num_classes; c++)
            expect_window(TRAIN_BANK, c, COUNT_WORD, 32'h0, "count word after COMMAND clear");

        // window write and read of every bank
        for (int c = 0; c < num_classes; c++) begin
            pattern = 32'h5A3C_0000 | 32'(c) << 8 | 32'(c);
            window_write(FACTOR_BANK, c, 0, {16'h0, 16'h8001 ^ pattern[15:0]});
            window_write(FACTOR_BANK, c, 300, {16'h0, ~pattern[15:0]});
            window_write(FACTOR_BANK, c, 510, 32'hFFFF_0000 | pattern);
            window_write(TRAIN_BANK, c, 0, pattern);
            window_write(TRAIN_BANK, c, 497, ~pattern);
        end
        for (int c = 0; c < num_classes; c++) begin
            pattern = 32'h5A3C_0000 | 32'(c) << 8 | 32'(c);
            expect_window(FACTOR_BANK, c, 0, {16'h0, 16'h8001 ^ pattern[15:0]}, "factor window");
            expect_window(FACTOR_BANK, c, 300, {16'h0, ~pattern[15:0]}, "factor window");
            expect_window(FACTOR_BANK, c, 510, {16'h0, pattern[15:0]}, "factor window");
            expect_window(TRAIN_BANK, c, 0, pattern, "training window");
            expect_window(TRAIN_BANK, c, 497, ~pattern, "training window");
        end

        // one-hot addresses, so that a stuck or swapped address bit aliases two words
        for (int bank = 0; bank < 2; bank++)
            for (int c = 0; c < num_classes; c++)
                for (int bit_index = -1; bit_index < 9; bit_index++) begin
                    int word;
                    word = bit_index < 0 ? 0 : 1 << bit_index;
                    if (bank == TRAIN_BANK && word == COUNT_WORD)
                        continue;
                    window_write(bank, c, word, walk_value(bank, c, word));
                end
        for (int bank = 0; bank < 2; bank++)
            for (int c = 0; c < num_classes; c++)
                for (int bit_index = -1; bit_index < 9; bit_index++) begin
                    int word;
                    word = bit_index < 0 ? 0 : 1 << bit_index;
                    expect_window(bank, c, word, walk_value(bank, c, word), "address walk");
                end

        // address increment
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, 1, 100, 1'b1));
        for (int w = 0; w < 3; w++)
            reg_write(REG_WIN_DATA, 32'h1230 + 32'(w));
        expect_register(REG_WIN_ADDR, window_address(FACTOR_BANK, 1, 103, 1'b1), 32'h0001_1FFF,
                        "WIN_ADDR after three accesses");
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, 1, 100, 1'b1));
        for (int w = 0; w < 3; w++) begin
            reg_read(REG_WIN_DATA, data);
            if (data != 32'h1230 + 32'(w))
                fail($sformatf("incrementing read %0d gave %h", w, data));
        end

        // classes beyond NUM_CLASSES
        if (num_classes < 8) begin
            window_read(FACTOR_BANK, num_classes, 0, data);
            if (data != 0)
                fail($sformatf("window read of class %0d returned %h", num_classes, data));
            expect_register(REG_STATUS, 32'(1 << STATUS_BAD_CLASS), 32'(1 << STATUS_BAD_CLASS),
                            "BAD_CLASS after a window read");
            reg_write(REG_STATUS, 32'(1 << STATUS_BAD_CLASS));
            expect_register(REG_STATUS, 32'h0, 32'(1 << STATUS_BAD_CLASS), "BAD_CLASS cleared");
            reg_write(REG_COMMAND, 32'h1 | 32'(num_classes) << 4);
            expect_register(REG_STATUS, 32'(1 << STATUS_BAD_CLASS), 32'(1 << STATUS_BAD_CLASS),
                            "BAD_CLASS after a factor command");
            reg_write(REG_STATUS, 32'(1 << STATUS_BAD_CLASS));
        end else begin
            note("NUM_CLASSES is 8, so no label or class lies beyond it");
        end

        // operations 0 and 3 are ignored
        window_write(TRAIN_BANK, 0, COUNT_WORD, 32'h5);
        reg_write(REG_COMMAND, 32'h3);
        reg_write(REG_COMMAND, 32'h0);
        reg_write(REG_COMMAND, 32'h3 | 32'(num_classes) << 4);
        reg_write(REG_COMMAND, 32'h0 | 32'(num_classes) << 4);
        expect_register(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND reads 0");
        expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after ignored commands");
        expect_window(TRAIN_BANK, 0, COUNT_WORD, 32'h5, "count word after ignored commands");
        clear_training_bank(0);

        // dropped training pixels
        reg_write(REG_CTRL, CTRL_STREAM);
        queue_pixel(FIRST_TRAINING_PIXEL, 1'b1, 0, 0, 0, 0);
        wait_source_idle(4000, "training with CTRL.TRAIN low");
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        last = 1;
        for (int label = num_classes; label < 8; label++) begin
            queue_pixel(FIRST_TRAINING_PIXEL + 1, 1'b1, label, 0, 0, 0);
            last++;
        end
        wait_source_idle(8000, "training pixels beyond NUM_CLASSES");
        wait_train_idle("dropped pixels");
        expect_register(REG_DROP_COUNT, 32'(last), 32'hFFFF, "dropped training pixels");
        expect_window(TRAIN_BANK, 0, COUNT_WORD, 32'h0, "class 0 after a dropped pixel");

        // a full class
        for (int w = 0; w < TRAIN_WORDS; w += 97)
            train_model[WORDS + w] = random_word();
        train_model[WORDS + COUNT_WORD] = 32'(MAX_COUNT - 1);
        for (int w = 0; w < TRAIN_WORDS; w += 97)
            window_write(TRAIN_BANK, 1, w, train_model[WORDS + w]);
        window_write(TRAIN_BANK, 1, COUNT_WORD, train_model[WORDS + COUNT_WORD]);
        send_training(FIRST_TRAINING_PIXEL + 2, 2, 1, "a class reaching 255 pixels");
        void'(model_accumulate(1, FIRST_TRAINING_PIXEL + 2));
        if (model_accumulate(1, FIRST_TRAINING_PIXEL + 3))
            fail("bench model took a 256th pixel");
        expect_register(REG_DROP_COUNT, 32'(last + 1), 32'hFFFF, "pixel for a full class");
        for (int w = 0; w < TRAIN_WORDS; w += 97)
            expect_window(TRAIN_BANK, 1, w, train_model[WORDS + w], "full class");
        expect_window(TRAIN_BANK, 1, COUNT_WORD, 32'(MAX_COUNT), "full class count");
        reg_write(REG_DROP_COUNT, 32'h0);
        expect_register(REG_DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT cleared by a write");
        send_training(FIRST_TRAINING_PIXEL + 4, 1, 2, "training after a dropped pixel");
        void'(model_accumulate(2, FIRST_TRAINING_PIXEL + 4));
        check_training_bank(2, "training after a dropped pixel");

        // a closed stream takes nothing
        reg_write(REG_CTRL, 32'h0);
        queue_pixel(0, 1'b0, 0, 0, 0, 0);
        wait_cycles(400);
        if (band_q.size() != BANDS)
            fail($sformatf("%0d bands taken while CTRL.STREAM was low", BANDS - band_q.size()));
        flush_source();

        // window reads in every write slot, with lanes 0, 3 and the last one scoring
        mask = 8'h09 | 8'(1 << (num_classes - 1));
        start_classes(mask, 1'b1);
        for (int c = 0; c < num_classes; c++)
            if (!mask[c])
                window_write(FACTOR_BANK, c, 400, 32'(16'hC000 + c));
        reg_write(REG_CTRL, CTRL_STREAM);
        ready_mode = READY_HIGH;
        queued = 0;
        for (int p = 0; p < 6; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        while (label_total < 2)
            wait_cycles(50);
        reads = 0;
        for (int sweep = 0; sweep < 2; sweep++) begin
            for (int offset = -48; offset <= 26; offset++) begin
                int          lane;
                int          word;
                logic [31:0] expected;
                longint      base;
                realtime     target;
                bit          completed;

                while (band_q.size() < 3 * BANDS) begin
                    queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
                    queued++;
                end
                lane = sweep == 0 ? num_classes - 1 : (offset + 48) % num_classes;
                word = mask[lane] ? (offset + 48) * 6 % SCORE_WORDS : 400;
                expected = mask[lane] ? {16'h0, image_word[lane * WORDS + word]} : 32'(16'hC000 + lane);
                reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, lane, word, 1'b0));

                base = last_label_cycle;
                target = last_edge_time + real'(base + FRAME + offset - cycle + 1) * clk_period + 1.37;
                while (target - $realtime < 5.0 * 40.0) begin
                    base += FRAME;
                    target += real'(FRAME) * clk_period;
                end
                forever begin
                    @(negedge rclk);
                    if ($realtime + 5.0 * rclk_half > target)
                        break;
                end
                fork
                    reg_access(1'b0, REG_WIN_DATA, 32'h0, data, completed);
                    begin
                        @(negedge rclk);
                        rclk_hold_until = target;
                    end
                join
                if (data != expected)
                    fail($sformatf("window read of lane %0d word %0d at offset %0d gave %h, expected %h", lane,
                                   word, offset, data, expected));
                reads++;
            end
        end
        wait_labels(20000, "window sweep");
        note($sformatf("%0d window reads across the write slots, %0d labels", reads, label_total));

        // labels held for several frames with pixels back to back, and
        // training pixels that pass the scoring pixels waiting for a credit
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        ready_mode = READY_LOW;
        for (int p = 0; p < 10; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
            if (p % 3 == 2) begin
                queue_pixel(FIRST_TRAINING_PIXEL + 5 + p, 1'b1, 2, 0, 0, 0);
                void'(model_accumulate(2, FIRST_TRAINING_PIXEL + 5 + p));
            end
        end
        wait_cycles(4 * FRAME);
        if (lbl_ready || band_q.size() == 0)
            fail("the stream was not held back by a long label stall");
        ready_mode = READY_HIGH;
        wait_labels(20000, "long label stall");
        wait_train_idle("training during a label stall");
        expect_window(TRAIN_BANK, 2, COUNT_WORD, train_model[2 * WORDS + COUNT_WORD], "training during a label stall");
        expect_window(TRAIN_BANK, 2, 100, train_model[2 * WORDS + 100], "training during a label stall");
        expect_register(REG_LABEL_COUNT, 32'(label_total), 32'hFFFF_FFFF, "LABEL_COUNT");
        reg_write(REG_LABEL_COUNT, 32'h0);
        expect_register(REG_LABEL_COUNT, 32'h0, 32'hFFFF_FFFF, "LABEL_COUNT cleared by a write");

        // no bank is written while test_mode is high, and leaving it takes a core reset
        for (int c = 0; c < num_classes; c++) begin
            window_write(FACTOR_BANK, c, 505, walk_value(FACTOR_BANK, c, 505));
            window_write(TRAIN_BANK, c, 505, walk_value(TRAIN_BANK, c, 505));
        end
        @(negedge clk);
        test_mode = 1'b1;
        wait_cycles(20);
        for (int c = 0; c < num_classes; c++) begin
            window_write(FACTOR_BANK, c, 505, 32'h0000_EEEE);
            window_write(TRAIN_BANK, c, 505, 32'hDDDD_CCCC);
        end
        @(negedge clk);
        test_mode = 1'b0;
        core_reset(RESET_CLK_CYCLES, 2.2);
        for (int c = 0; c < num_classes; c++) begin
            expect_window(FACTOR_BANK, c, 505, walk_value(FACTOR_BANK, c, 505), "factor bank after test_mode");
            expect_window(TRAIN_BANK, c, 505, walk_value(TRAIN_BANK, c, 505), "training bank after test_mode");
        end
    endtask

    task automatic test_resets();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] expected;
        logic [7:0]  mask;
        int          queued;
        int          length;
        longint      release_cycle;
        bit          completed;

        // traffic of labels, scoring and training pixels
        mask = 8'h03;
        start_classes(mask, 1'b1);
        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        ready_mode = READY_HIGH;
        queued = 0;
        for (int p = 0; p < 6; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
            if (p % 2 == 1)
                queue_pixel(FIRST_TRAINING_PIXEL + p, 1'b1, 2, 0, 0, 0);
        end
        while (label_total < 2 || training_accepted < 1)
            wait_cycles(20);
        wait_cycles(random_range(0, 300));

        // core reset alone, and a register access right after it
        core_reset(RESET_CLK_CYCLES + random_below(8), real'(random_below(80)) / 10.0);
        release_cycle = cycle;
        expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL read in the first cycle after rst_n");
        expect_register(REG_THRESHOLD, THRESHOLD_OFF, 32'hFFFF_FFFF, "THRESHOLD after rst_n");
        expect_register(REG_CLASS_EN, 32'h0, 32'hFFFF_FFFF, "CLASS_EN after rst_n");
        reg_read(REG_STATUS, status);
        if (status != 32'h0)
            fail($sformatf("STATUS %h after rst_n", status));
        queue_pixel(0, 1'b0, 0, 0, 0, 0);
        wait_cycles(200);
        if (band_q.size() != BANDS)
            fail("bands taken after rst_n before CTRL.STREAM was set");
        flush_source();
        window_read(TRAIN_BANK, 2, COUNT_WORD, data);
        if (!data[31] && data > 3)
            fail($sformatf("count word of class 2 reads %h after rst_n during training", data));
        clear_training_bank(2);
        for (int c = 0; c < 2; c++)
            expect_window(FACTOR_BANK, c, VALID_WORD, {16'h0, VALID_MARK}, "valid mark kept by rst_n");
        set_mask(mask);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        for (int p = 0; p < 3; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        wait_labels(20000, "labels after rst_n");

        // a window read waiting in the row meets a core reset
        for (int p = 0; p < 4; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        length = label_total;
        while (label_total == length)
            wait_cycles(1);
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, 1, 7, 1'b0));
        length = label_total;
        while (label_total == length)
            wait_cycles(1);
        wait_cycles(10);
        release_cycle = NEVER;
        fork
            begin
                reg_access(1'b0, REG_WIN_DATA, 32'h0, data, completed);
                if (access_ack_cycle < release_cycle)
                    fail("window read acknowledged during the core reset");
            end
            begin
                wait_cycles(60);
                core_reset(RESET_CLK_CYCLES, 2.1);
                release_cycle = cycle;
            end
        join
        if (data != 32'h0)
            fail($sformatf("window read across rst_n returned %h, expected 0", data));
        expect_register(REG_STATUS, 32'(1 << STATUS_ABORT), 32'(1 << STATUS_ABORT), "ABORT after rst_n");
        reg_write(REG_STATUS, 32'(1 << STATUS_ABORT));
        expect_register(REG_STATUS, 32'h0, 32'(1 << STATUS_ABORT), "ABORT cleared");
        expect_window(FACTOR_BANK, 1, 7, {16'h0, image_word[WORDS + 7]}, "window read after ABORT");

        // core reset one cycle after an acknowledge
        reg_write(REG_THRESHOLD, 32'h0012_3456);
        fork
            reg_access(1'b0, REG_THRESHOLD, 32'h0, data, completed);
            begin
                @(posedge rclk);
                while (!reg_ack)
                    @(posedge rclk);
                @(posedge rclk);
                core_reset(RESET_CLK_CYCLES, 4.4);
            end
        join
        if (data != 32'h0012_3456)
            fail($sformatf("read acknowledged before rst_n returned %h", data));
        wait_cycles(20);
        if (reg_rdata != 32'h0012_3456)
            fail($sformatf("reg_rdata changed to %h by rst_n", reg_rdata));
        expect_register(REG_THRESHOLD, THRESHOLD_OFF, 32'hFFFF_FFFF, "THRESHOLD after rst_n");

        // port reset alone while a window read waits for a write slot
        set_mask(mask);
        reg_write(REG_CTRL, CTRL_STREAM);
        reg_write(REG_THRESHOLD, 32'h0000_7777);
        threshold_now = 32'h0000_7777;
        for (int p = 0; p < 6; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, 0, 11, 1'b0));
        length = label_total;
        while (label_total == length)
            wait_cycles(1);
        wait_cycles(15);
        fork
            reg_access(1'b0, REG_WIN_DATA, 32'h0, data, completed);
            begin
                wait_cycles(90);
                port_reset(RESET_RCLK_CYCLES);
            end
        join
        if (completed)
            fail("window read completed across rrst_n although it waited for a slot");
        if (reg_ack || reg_rdata != 32'h0)
            fail($sformatf("reg_ack %b reg_rdata %h after rrst_n", reg_ack, reg_rdata));
        reg_write(REG_THRESHOLD, 32'h0000_7777);
        expect_register(REG_THRESHOLD, 32'h0000_7777, 32'hFFFF_FFFF, "write in the first cycle after rrst_n");
        expect_register(REG_CLASS_EN, {24'h0, mask}, 32'hFFFF_FFFF, "CLASS_EN kept by rrst_n");
        expect_register(REG_CTRL, CTRL_STREAM, 32'hFFFF_FFFF, "CTRL kept by rrst_n");
        expect_window(FACTOR_BANK, 1, 12, {16'h0, image_word[WORDS + 12]}, "window read after rrst_n");
        window_write(FACTOR_BANK, num_classes - 1, 505, 32'h0000_1357);
        expect_window(FACTOR_BANK, num_classes - 1, 505, 32'h0000_1357, "window write after rrst_n");

        // port reset one cycle after an acknowledge
        fork
            reg_access(1'b0, REG_THRESHOLD, 32'h0, data, completed);
            begin
                @(posedge rclk);
                while (!reg_ack)
                    @(posedge rclk);
                @(posedge rclk);
                port_reset(RESET_RCLK_CYCLES);
            end
        join
        if (data != 32'h0000_7777)
            fail($sformatf("read acknowledged before rrst_n returned %h", data));
        expect_register(REG_THRESHOLD, 32'h0000_7777, 32'hFFFF_FFFF, "read in the first cycle after rrst_n");
        wait_labels(20000, "labels across rrst_n");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_THRESHOLD, THRESHOLD_OFF);
        threshold_now = THRESHOLD_OFF;

        // every cycle of a transfer, each reset alone and both together
        sweep_resets();
    endtask

    task automatic measure_transfer(output int length);
        logic [31:0] data;
        bit          completed;
        longint      start;
        start = cycle;
        reg_access(1'b0, REG_THRESHOLD, 32'h0, data, completed);
        length = int'(cycle - start);
    endtask

    task automatic sweep_resets();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] threshold;
        logic [15:0] spare;
        int          length;
        int          kind;
        int          access;
        bit          completed;
        bit          aborted;

        measure_transfer(length);
        length += 6;
        note($sformatf("reset sweep over %0d cycles of a transfer", length));
        spare = 16'h0;
        window_write(FACTOR_BANK, 0, 505, 32'h0);
        threshold = THRESHOLD_OFF;
        for (kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < length; offset++) begin
                access = offset % 3;
                value = 32'(offset * 3 + kind) << 4 | 32'h5;
                if (access == 0) begin
                    reg_write(REG_WIN_ADDR, window_address(FACTOR_BANK, 0, 505, 1'b0));
                    previous = {16'h0, spare};
                end
                data = 32'h0;
                completed = 1'b0;
                fork
                    if (access == 0)
                        reg_access(1'b1, REG_WIN_DATA, {16'h0, value[15:0]}, data, completed);
                    else if (access == 1)
                        reg_access(1'b1, REG_THRESHOLD, value, data, completed);
                    else
                        reg_access(1'b0, REG_ID, 32'h0, data, completed);
                    begin
                        wait_cycles(offset);
                        #(real'(offset % 7) * 1.1);
                        case (kind)
                            0: core_reset(RESET_CLK_CYCLES, 0.3);
                            1: port_reset(RESET_RCLK_CYCLES);
                            default: begin
                                fork
                                    core_reset_now(RESET_CLK_CYCLES, 0.3);
                                    port_reset(RESET_RCLK_CYCLES);
                                join
                            end
                        endcase
                    end
                join

                aborted = 1'b0;
                if (kind != 1) begin
                    reg_read(REG_STATUS, status);
                    aborted = status[STATUS_ABORT];
                    if (aborted)
                        reg_write(REG_STATUS, 32'(1 << STATUS_ABORT));
                end
                if (kind == 1 && completed && access == 2 && data[31:16] != 16'h474D)
                    fail($sformatf("ID read across rrst_n at cycle %0d of a transfer gave %h", offset, data));
                if (kind == 0 && !completed)
                    fail($sformatf("access lost by rst_n at cycle %0d of a transfer", offset));
                if (kind == 0 && completed && access == 2 && data[31:16] != 16'h474D)
                    fail($sformatf("ID read across rst_n at cycle %0d of a transfer gave %h", offset, data));

                if (access == 0) begin
                    window_read(FACTOR_BANK, 0, 505, data);
                    if (data != previous && data != {16'h0, value[15:0]})
                        fail($sformatf("window write across reset kind %0d at cycle %0d left %h", kind, offset,
                                       data));
                    spare = data[15:0];
                end else if (access == 1) begin
                    reg_read(REG_THRESHOLD, data);
                    if (kind == 0 && data != THRESHOLD_OFF && data != value)
                        fail($sformatf("THRESHOLD reads %h after rst_n at cycle %0d of its write", data, offset));
                    if (kind == 1 && data != threshold && data != value)
                        fail($sformatf("THRESHOLD reads %h after rrst_n at cycle %0d of its write", data, offset));
                    if (kind == 2 && data != THRESHOLD_OFF)
                        fail($sformatf("THRESHOLD reads %h after both resets at cycle %0d of its write", data,
                                       offset));
                    threshold = data;
                end else begin
                    expect_register(REG_ID, {16'h474D, 8'(num_classes), 8'h01}, 32'hFFFF_FFFF,
                                    "ID read after a reset");
                end
                if (kind != 1)
                    threshold = THRESHOLD_OFF;
                if (kind != 1)
                    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n");
            end
            if (kind == 1) begin
                reg_write(REG_THRESHOLD, THRESHOLD_OFF);
                threshold = THRESHOLD_OFF;
            end
        end
    endtask

    task automatic test_reset_banks();
        logic [31:0] data;
        logic [31:0] status;
        int          result;
        longint      run_cycles;
        int          count;
        int          pixel;
        int          queued;
        int          polls;
        logic [31:0] guard [16];

        for (int c = 0; c < num_classes; c++)
            clear_training_bank(c);
        for (int w = 0; w < 16; w++) begin
            guard[w] = random_word();
            window_write(TRAIN_BANK, 1, TRAIN_WORDS + w, guard[w]);
        end
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        ready_mode = READY_HIGH;
        send_training(FIRST_TRAINING_PIXEL, 3, 1, "training before the resets");
        for (int p = 0; p < 3; p++)
            void'(model_accumulate(1, FIRST_TRAINING_PIXEL + p));

        // core reset at random phases of a training pixel
        for (int round = 0; round < 5; round++) begin
            pixel = FIRST_TRAINING_PIXEL + 3 + round;
            count = training_accepted;
            queue_pixel(pixel, 1'b1, 1, 0, 0, 0);
            while (training_accepted == count)
                wait_cycles(1);
            wait_cycles(random_range(0, 1100));
            core_reset(RESET_CLK_CYCLES + random_below(4), real'(random_below(87)) / 10.0);
            reg_read(REG_STATUS, status);
            if (status[STATUS_TRAIN_BUSY])
                fail("TRAIN_BUSY set after rst_n");
            window_read(TRAIN_BANK, 1, COUNT_WORD, data);
            if (data == 32'h8000_0000) begin
                note($sformatf("round %0d: rst_n left the bank marked", round));
                train_model[WORDS + COUNT_WORD] = data;
            end else if (data == train_model[WORDS + COUNT_WORD]) begin
                note($sformatf("round %0d: rst_n came before the first write", round));
            end else if (data == train_model[WORDS + COUNT_WORD] + 1) begin
                note($sformatf("round %0d: the pixel finished before rst_n", round));
                void'(model_accumulate(1, pixel));
            end else begin
                fail($sformatf("count word %h after rst_n during training, model %h", data,
                               train_model[WORDS + COUNT_WORD]));
                train_model[WORDS + COUNT_WORD] = data;
            end
            if (!data[31])
                for (int w = 0; w < 4; w++) begin
                    int word;
                    word = w == 0 ? 0 : w == 1 ? CROSS_WORDS - 1 : w == 2 ? BAND_SUM_BASE : random_below(TRAIN_WORDS);
                    expect_window(TRAIN_BANK, 1, word, train_model[WORDS + word], "unmarked bank after rst_n");
                end
            reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        end
        send_training(FIRST_TRAINING_PIXEL + 20, 1, 1, "training after the resets");
        void'(model_accumulate(1, FIRST_TRAINING_PIXEL + 20));
        check_training_bank(1, "after resets during training");
        for (int w = 0; w < 16; w++)
            expect_window(TRAIN_BANK, 1, TRAIN_WORDS + w, guard[w], "word outside the sums");

        // core reset early in a factor run
        load_factor_bank(3, 3);
        for (int w = 0; w < TRAIN_WORDS; w++)
            train_model[3 * WORDS + w] = case_train_bank[w];
        write_training_bank(3);
        reg_write(REG_COMMAND, 32'h1 | 32'h3 << 4);
        wait_cycles(random_range(200, 2000));
        core_reset(RESET_CLK_CYCLES, 1.7);
        window_read(TRAIN_BANK, 3, COUNT_WORD, data);
        if (data[31]) begin
            factor_class(3, result, run_cycles);
            if (result != RESULT_DAMAGED)
                fail($sformatf("ENGINE_RESULT %0d for a bank marked by rst_n", result));
        end else if (data == 32'(TRAINING_PIXELS)) begin
            note("rst_n came before the engine's first write");
            for (int w = 0; w < 4; w++) begin
                int word;
                word = random_below(TRAIN_WORDS);
                expect_window(TRAIN_BANK, 3, word, train_model[3 * WORDS + word], "untouched bank after rst_n");
            end
        end else begin
            fail($sformatf("count word %h after rst_n during a factor run", data));
        end
        expect_window(FACTOR_BANK, 3, VALID_WORD, {16'h0, VALID_MARK}, "valid mark before any rewrite");

        // core reset during the factor-bank rewrite, slowed by scoring frames
        write_training_bank(3);
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        queued = 0;
        for (int p = 0; p < 6; p++) begin
            queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
            queued++;
        end
        reg_write(REG_COMMAND, 32'h1 | 32'h3 << 4);
        polls = 0;
        do begin
            while (band_q.size() < 3 * BANDS) begin
                queue_pixel(scoring_pixel(queued), 1'b0, 0, 0, 0, 0);
                queued++;
            end
            window_read(FACTOR_BANK, 3, VALID_WORD, data);
            reg_read(REG_STATUS, status);
            polls++;
            if (polls > 20000 || !status[STATUS_BUSY])
                break;
        end while (data[15:0] == VALID_MARK);
        if (data[15:0] == VALID_MARK) begin
            fail($sformatf("the valid mark never fell during the rewrite (STATUS %h)", status));
        end else begin
            core_reset(RESET_CLK_CYCLES, 3.3);
            expect_window(FACTOR_BANK, 3, VALID_WORD, 32'h0, "valid mark after rst_n during the rewrite");
            expect_register(REG_CLASS_EN, 32'h0, 32'hFF, "CLASS_EN after rst_n during the rewrite");
            window_read(TRAIN_BANK, 3, COUNT_WORD, data);
            if (!data[31])
                fail($sformatf("count word %h after rst_n during the rewrite", data));
            train_model[3 * WORDS + COUNT_WORD] = data;
            factor_class(3, result, run_cycles);
            if (result != RESULT_DAMAGED)
                fail($sformatf("ENGINE_RESULT %0d for a bank marked during the rewrite", result));
        end

        // a marked bank restarts from zero
        reg_write(REG_CTRL, CTRL_STREAM | CTRL_TRAIN);
        train_model[3 * WORDS + COUNT_WORD] = 32'h8000_0000;
        send_training(FIRST_TRAINING_PIXEL + 30, 1, 3, "training a marked bank");
        void'(model_accumulate(3, FIRST_TRAINING_PIXEL + 30));
        for (int w = 0; w < 6; w++) begin
            int word;
            word = w == 0 ? COUNT_WORD : w == 1 ? 0 : random_below(TRAIN_WORDS);
            expect_window(TRAIN_BANK, 3, word, train_model[3 * WORDS + word], "restarted bank");
        end
    endtask

    initial begin
        band_count = BANDS;
        errors = 0;
        cycle = 0;
        judging = 1'b0;
        last_edge_time = 0;
        reset_history = 8'hFF;
        band_taken = 1'b0;
        source_present = 1'b0;
        source_gap_loaded = 1'b0;
        source_gap = 0;
        src_pixel = 0;
        src_band = 0;
        src_train = 1'b0;
        training_accepted = 0;
        ready_mode = READY_LOW;
        ready_hold = 0;
        ready_choppy = 1'b0;
        long_stalls = 0;
        label_total = 0;
        last_label_cycle = 0;
        latency_max = 0;
        latency_judged = 0;
        last_ready_low = 0;
        valid_pending = 1'b0;
        valid_since = 0;
        stalled = 1'b0;
        stalled_data = 32'h0;
        cross_check_file = 1'b0;
        tally_labels = 1'b0;
        label_misses = 0;
        ack_sample = 1'b0;
        ack_previous = 1'b0;
        rdata_sample = 32'h0;
        port_abort = 1'b0;
        port_pending = 1'b0;
        reset_in_access = 1'b0;
        settle_cycle = NEVER;
        rdata_expected = 32'h0;
        port_timeout = 400;
        access_ack_cycle = 0;
        stream_start_cycle = 0;
        last_accept_cycle = 0;
        threshold_now = THRESHOLD_OFF;
        mask_now = 8'h0;
        for (int c = 0; c < 8; c++)
            images_now[c] = 8'(c);
        restart_epochs(8'h0);
        for (int w = 0; w < 8 * WORDS; w++)
            train_model[w] = 32'h0;

        rst_n = 1'b0;
        rrst_n = 1'b0;
        pix_valid = 1'b0;
        pix_data = 16'h0;
        lbl_ready = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 8'h0;
        reg_wdata = 32'h0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
        void'(random_word());
        watchdog_cycles = 4_000_000;

        load_cases();
        build_tables();
        fork
            port_server();
        join_none

        if (test_name == "resets")
            power_up(RESET_CLK_CYCLES, RESET_RCLK_CYCLES);
        else
            power_up(16, 6);
        read_id();

        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "train": test_train();
            "rewrite": test_rewrite();
            "review": test_review();
            "resets": test_resets();
            "reset_banks": test_reset_banks();
            "accuracy": test_accuracy();
            "flag_change": test_flag_change();
            default: fail({"unknown test ", test_name});
        endcase
        finish_bench();
    end

endmodule
