`timescale 1ns / 1ps

package scan_shift_watch;
    int sram_count;
    int sram_enable_errors;
endpackage

module sram_enable_watch (
    input logic clk,
    input logic men
);
    import scan_shift_watch::*;

    string macro = $sformatf("%m");

    task automatic check(string when);
        if (men !== 1'b0) begin
            if (sram_enable_errors < 10) begin
                $display("A_MEN of %s is %b %s at %0.1f ns", macro, men, when, $realtime);
            end
            sram_enable_errors++;
        end
    endtask

    initial begin
        sram_count++;
        #1 check("after start");
    end

    always @(men) check("on a change");
    always @(posedge clk) check("at a clock edge");
endmodule

bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_enable_watch enable_watch (.clk(A_CLK), .men(A_MEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_enable_watch enable_watch (.clk(A_CLK), .men(A_MEN));

// The Liberty views give the clock gates as a statetable, which the generated cell models leave out.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (
    input  logic CLK,
    input  logic GATE,
    output logic GCLK
);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int RCLK_CHAIN = 7;
    localparam realtime PERIOD = 40.0;
    localparam realtime RCLK_PHASE = 13.0;
    localparam int MAX_CYCLES = 65536;
    localparam int MIN_WINDOW = 64;

    logic              clk = 1'b0;
    logic              rclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    gunnison dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .pix_valid(1'b0),
        .pix_ready(),
        .pix_data ('0),
        .lbl_valid(),
        .lbl_ready(1'b0),
        .lbl_data (),
        .rclk     (rclk),
        .rrst_n   (1'b1),
        .reg_req  (1'b0),
        .reg_we   (1'b0),
        .reg_addr ('0),
        .reg_wdata('0),
        .reg_rdata(),
        .reg_ack  (),
        .test_mode(1'b1),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // clocks
    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #(RCLK_PHASE);
        forever #(PERIOD / 2) rclk = ~rclk;
    end

    // settings
    int cycles;
    int scan_flops;
    int srams;
    int seed = 1;
    int expected_length[CHAINS];

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", scan_flops) ||
            !$value$plusargs("srams=%d", srams)) begin
            $display("FAIL settings: +cycles, +flops and +srams are all required");
            $fatal(1);
        end
        if (cycles < MIN_WINDOW || cycles > MAX_CYCLES) begin
            $display("FAIL settings: %0d cycles lies outside %0d to %0d", cycles, MIN_WINDOW, MAX_CYCLES);
            $fatal(1);
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected_length[chain] = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
        end
    end

    // shift
    // Bits go in and are read on the falling edge of the chain's own clock, half a period from the shifting
    // edge, so the bit read in cycle t entered the chain in cycle t minus its length.
    bit sent[CHAINS][MAX_CYCLES];
    bit seen[CHAINS][MAX_CYCLES];
    int core_cycle = 0;
    int port_cycle = 0;

    always @(negedge clk) begin
        if (core_cycle < cycles) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain != RCLK_CHAIN) begin
                    seen[chain][core_cycle] = scan_out[chain];
                    sent[chain][core_cycle] = 1'($urandom);
                    scan_in[chain] = sent[chain][core_cycle];
                end
            end
            core_cycle++;
        end
    end

    always @(negedge rclk) begin
        if (port_cycle < cycles) begin
            seen[RCLK_CHAIN][port_cycle] = scan_out[RCLK_CHAIN];
            sent[RCLK_CHAIN][port_cycle] = 1'($urandom);
            scan_in[RCLK_CHAIN] = sent[RCLK_CHAIN][port_cycle];
            port_cycle++;
        end
    end

    // checks
    function automatic int first_mismatch(int chain, int delay);
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] != sent[chain][cycle - delay]) begin
                return cycle;
            end
        end
        return -1;
    endfunction

    function automatic int measured_delay(int chain);
        for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
            if (first_mismatch(chain, delay) < 0) begin
                return delay;
            end
        end
        return 0;
    endfunction

    int failures = 0;
    int total_length = 0;

    initial begin
        wait (cycles > 0 && core_cycle == cycles && port_cycle == cycles);

        for (int chain = 0; chain < CHAINS; chain++) begin
            string domain;
            int measured;
            int mismatch;
            domain = chain == RCLK_CHAIN ? "rclk" : "clk";
            measured = measured_delay(chain);
            if (expected_length[chain] > 0) begin
                mismatch = first_mismatch(chain, expected_length[chain]);
                if (mismatch < 0) begin
                    $display("PASS chain %0d: %0d flops on %s, %0d bits shifted", chain, expected_length[chain],
                             domain, cycles);
                    total_length += expected_length[chain];
                end else begin
                    $display("FAIL chain %0d: output differs from the input delayed by %0d cycles in cycle %0d, %s",
                             chain, expected_length[chain], mismatch,
                             measured > 0 ? $sformatf("and follows it %0d cycles late", measured)
                                          : "and matches it at no delay");
                    failures++;
                end
            end else if (measured > 0) begin
                $display("PASS chain %0d: %0d flops on %s, %0d bits shifted", chain, measured, domain, cycles);
                total_length += measured;
            end else begin
                $display("FAIL chain %0d: output follows the input at no delay from 1 to %0d cycles", chain,
                         cycles - MIN_WINDOW);
                failures++;
            end
        end

        if (total_length == scan_flops) begin
            $display("PASS lengths: the chains hold %0d flops, the netlist has %0d", total_length, scan_flops);
        end else begin
            $display("FAIL lengths: the passing chains hold %0d flops, the netlist has %0d", total_length,
                     scan_flops);
            failures++;
        end

        if (scan_shift_watch::sram_count != srams) begin
            $display("FAIL sram enables: %0d SRAMs watched, the netlist has %0d", scan_shift_watch::sram_count,
                     srams);
            failures++;
        end else if (scan_shift_watch::sram_enable_errors != 0) begin
            $display("FAIL sram enables: A_MEN was high %0d times", scan_shift_watch::sram_enable_errors);
            failures++;
        end else begin
            $display("PASS sram enables: A_MEN stayed low on all %0d SRAMs", srams);
        end

        if (failures != 0) begin
            $fatal(1, "%0d scan shift checks failed", failures);
        end
        $finish;
    end

endmodule
