// ============================================================================
// reset_x_tb.v  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS  = 7.518;
    localparam real SMP_PERIOD_NS  = 24.414;
    localparam real RING_PERIOD_NS = 100.0;
    localparam real RESET_NS       = 400.0;
    localparam real AFTER_NS       = 5000.0;

    // ------------------------------------------------------------------
    // clocks, reset and quiet inputs
    // ------------------------------------------------------------------
    reg clk      = 1'b0;
    reg smp_clk  = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n    = 1'b0;

    initial begin
        #1.3;
        forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        #7.1;
        forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
    end

    initial begin
        #23.3;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    wire [15:0] sym_data;
    wire [1:0]  sym_ch;
    wire        sym_clk;
    wire        sym_valid;
    wire        sym_first;
    wire        ring_dout;

    leola_mud dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_clk    (smp_clk),
        .smp_data   (16'h0000),
        .smp_ch     (2'b00),
        .smp_valid  (1'b0),
        .smp_frame  (1'b0),
        .ring_clk   (ring_clk),
        .ring_frame (1'b0),
        .ring_din   (1'b0),
        .ring_dout  (ring_dout),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .sym_clk    (sym_clk),
        .sym_data   (sym_data),
        .sym_ch     (sym_ch),
        .sym_valid  (sym_valid),
        .sym_first  (sym_first)
    );

    // ------------------------------------------------------------------
    // watched signals
    // ------------------------------------------------------------------
    // macro_pins.vh is written from the netlist and probes every control
    // pin of every macro.
    `include "macro_pins.vh"

    localparam OUTPUTS = 6;
    localparam WATCHED = OUTPUTS + MACRO_PINS;

    wire [WATCHED-1:0] watched = {macro_pin, ring_dout, sym_clk, sym_first, sym_valid, sym_ch};

    function [8*160-1:0] watched_name(input integer index);
        case (index)
            0: watched_name = "sym_ch[0]";
            1: watched_name = "sym_ch[1]";
            2: watched_name = "sym_valid";
            3: watched_name = "sym_first";
            4: watched_name = "sym_clk";
            5: watched_name = "ring_dout";
            default: watched_name = macro_pin_name(index - OUTPUTS);
        endcase
    endfunction

    // ------------------------------------------------------------------
    // check from the release of rst_n on
    // ------------------------------------------------------------------
    // Every change of a watched signal and every edge of every clock is a
    // sample. The first unknown time of each signal is kept.
    reg     checking = 1'b0;
    real    first_bad [0:WATCHED-1];
    integer samples = 0;
    integer index;

    task sample;
        begin
            samples = samples + 1;
            for (index = 0; index < WATCHED; index = index + 1)
                if ((watched[index] === 1'bx || watched[index] === 1'bz) && first_bad[index] < 0.0)
                    first_bad[index] = $realtime;
        end
    endtask

    always @(watched)
        if (checking)
            sample;

    always @(clk or smp_clk or ring_clk)
        if (checking)
            sample;

    initial begin
        for (index = 0; index < WATCHED; index = index + 1)
            first_bad[index] = -1.0;
        #(RESET_NS);
        rst_n    = 1'b1;
        checking = 1'b1;
        sample;
        #(AFTER_NS);
        checking = 1'b0;
        report;
        $finish;
    end

    task report;
        integer bad;
        begin
            bad = 0;
            for (index = 0; index < WATCHED; index = index + 1)
                if (first_bad[index] >= 0.0) begin
                    bad = bad + 1;
                    if (bad <= 40)
                        $display("unknown: %0s from %0.3f ns (value now %b)", watched_name(index),
                                 first_bad[index], watched[index]);
                end
            $display("reset: rst_n low for %0.1f ns, then %0.1f ns watched, %0d signals, %0d samples",
                     RESET_NS, AFTER_NS, WATCHED, samples);
            if (bad == 0)
                $display("RESETX PASS");
            else
                $display("RESETX FAIL %0d of %0d signals unknown after reset", bad, WATCHED);
        end
    endtask

endmodule
