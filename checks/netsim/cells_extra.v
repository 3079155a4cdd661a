// ============================================================================
// cells_extra.v  Clock gate models for netlist simulation
// ============================================================================

// The kit's Liberty gives the clock gates no function, so they are written
// here. The latch is open while CLK is low and GCLK follows CLK while it is
// closed with a 1. The clock pins are kept out of the activity dump, as the
// rest of the clock network is.
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    /* verilator tracing_off */
    input  wire CLK,
    output wire GCLK
);
    reg open;

    always @*
        if (!CLK)
            open = GATE | SCE;

    assign GCLK = CLK & open;
    /* verilator tracing_on */
endmodule

module sg13g2_lgcp_1 (
    input  wire GATE,
    /* verilator tracing_off */
    input  wire CLK,
    output wire GCLK
);
    reg open;

    always @*
        if (!CLK)
            open = GATE;

    assign GCLK = CLK & open;
    /* verilator tracing_on */
endmodule
