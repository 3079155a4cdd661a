// ============================================================================
// scan_shift_tb.v  Patterns shifted through the four scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS   = 40.0;
    localparam real SAMPLE_NS   = 35.0;
    localparam      MAX_CYCLES  = 4096;
    localparam      MARGIN      = 16;
    localparam      MAX_STREAM  = 4 * (MAX_CYCLES + MARGIN);

    // ------------------------------------------------------------------
    // chip in shift mode
    // ------------------------------------------------------------------
    reg         clk       = 1'b0;
    reg  [15:0] smp_data  = 16'h0;
    wire [15:0] sym_data;
    wire [1:0]  sym_ch;
    wire        sym_clk;
    wire        sym_valid;
    wire        sym_first;
    wire        ring_dout;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    leola_mud dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .smp_clk    (1'b0),
        .smp_data   (smp_data),
        .smp_ch     (2'b00),
        .smp_valid  (1'b0),
        .smp_frame  (1'b0),
        .ring_clk   (1'b0),
        .ring_frame (1'b0),
        .ring_din   (1'b0),
        .ring_dout  (ring_dout),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .sym_clk    (sym_clk),
        .sym_data   (sym_data),
        .sym_ch     (sym_ch),
        .sym_valid  (sym_valid),
        .sym_first  (sym_first)
    );

    // ------------------------------------------------------------------
    // reset nets of the flops
    // ------------------------------------------------------------------
    // scan_resets.vh is written from the chain list. It declares RESETS and
    // drives reset_nets from the netlist's nets on flop reset pins.
    `include "scan_resets.vh"

    integer reset_lows = 0;
    reg     shifting   = 1'b0;

    always @(reset_nets)
        if (shifting && !(&reset_nets))
            reset_lows = reset_lows + 1;

    // ------------------------------------------------------------------
    // chain lengths
    // ------------------------------------------------------------------
    integer expected [0:3];
    integer inverted [0:3];
    integer longest;
    integer phase;
    integer chain;

    initial begin
        longest = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            expected[chain] = 0;
            inverted[chain] = 0;
        end
        if (!$value$plusargs("cycles0=%d", expected[0]) || !$value$plusargs("cycles1=%d", expected[1])
            || !$value$plusargs("cycles2=%d", expected[2]) || !$value$plusargs("cycles3=%d", expected[3])) begin
            $display("SCAN FAIL chain lengths not given");
            $finish;
        end
        void'($value$plusargs("inverted0=%d", inverted[0]));
        void'($value$plusargs("inverted1=%d", inverted[1]));
        void'($value$plusargs("inverted2=%d", inverted[2]));
        void'($value$plusargs("inverted3=%d", inverted[3]));
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (expected[chain] < 1 || expected[chain] > MAX_CYCLES) begin
                $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", chain, expected[chain], MAX_CYCLES);
                $finish;
            end
            if (expected[chain] > longest)
                longest = expected[chain];
        end
        phase = longest + MARGIN;
    end

    // ------------------------------------------------------------------
    // patterns
    // ------------------------------------------------------------------
    // Four phases of equal length: zeros, ones, alternating, and zeros to
    // flush. The alternating pattern starts with a different bit on
    // neighbouring chains, so that chains crossing over would show.
    function pattern_bit(input integer chain_index, input integer cycle);
        integer part;
        begin
            part = cycle / phase;
            if (part == 1)
                pattern_bit = 1'b1;
            else if (part == 2)
                pattern_bit = (cycle + chain_index) % 2;
            else
                pattern_bit = 1'b0;
        end
    endfunction

    reg     captured [0:3][0:MAX_STREAM-1];
    integer cycle;
    integer stream;

    // Outputs are sampled and inputs changed 5 ns before each rising edge,
    // after the falling edge, so that a flop on the falling edge adds no
    // shift cycle.
    initial begin
        #1;
        #(SAMPLE_NS - 1.0);
        stream   = 4 * phase;
        shifting = 1'b1;
        for (cycle = 0; cycle < stream; cycle = cycle + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1)
                captured[chain][cycle] = sym_data[chain];
            if (!(&reset_nets))
                reset_lows = reset_lows + 1;
            smp_data[3:0] = {pattern_bit(3, cycle), pattern_bit(2, cycle), pattern_bit(1, cycle),
                             pattern_bit(0, cycle)};
            #(PERIOD_NS);
        end
        shifting = 1'b0;
        report();
        $finish;
    end

    // ------------------------------------------------------------------
    // verdict
    // ------------------------------------------------------------------
    // The measured length is the delay of the first one of the ones phase.
    // Every later output must be the input of its length before.
    task report;
        integer measured;
        integer misses [0:2];
        integer source;
        integer failed;
        reg     want;
        begin
            failed = 0;
            for (chain = 0; chain < 4; chain = chain + 1) begin
                measured = -1;
                for (cycle = phase; cycle < stream && measured < 0; cycle = cycle + 1)
                    if ((captured[chain][cycle] ^ inverted[chain][0]) === 1'b1)
                        measured = cycle - phase;
                misses[0] = 0;
                misses[1] = 0;
                misses[2] = 0;
                for (cycle = expected[chain]; cycle < stream; cycle = cycle + 1) begin
                    source = cycle - expected[chain];
                    if (source / phase < 3) begin
                        want = pattern_bit(chain, source) ^ inverted[chain][0];
                        if (captured[chain][cycle] !== want)
                            misses[source / phase] = misses[source / phase] + 1;
                    end
                end
                $display("chain %0d: %0d shift cycles measured, %0d expected; mismatches zeros %0d ones %0d alternating %0d",
                         chain, measured, expected[chain], misses[0], misses[1], misses[2]);
                if (measured != expected[chain] || misses[0] != 0 || misses[1] != 0 || misses[2] != 0)
                    failed = failed + 1;
            end
            $display("reset nets: %0d watched, low at %0d samples or changes while shifting", RESETS, reset_lows);
            if (reset_lows != 0)
                failed = failed + 1;
            if (failed == 0)
                $display("SCAN PASS");
            else
                $display("SCAN FAIL %0d findings", failed);
        end
    endtask

endmodule
