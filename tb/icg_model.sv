// behavioural sg13g2_slgcp_1 for bench builds outside signoff, which
// brings its own model of the cell
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK)
            enable = GATE || SCE;
    end

    assign GCLK = CLK && enable;

endmodule
