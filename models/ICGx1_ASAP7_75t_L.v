// Integrated clock gate model

module ICGx1_ASAP7_75t_L (
    input  wire  CLK,
    input  wire  ENA,
    input  wire  SE,
    output wire  GCLK
);

    reg enable_latch;

    // Hold the enable while the clock is high
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    // Pass the clock
    assign GCLK = CLK & enable_latch;

endmodule
