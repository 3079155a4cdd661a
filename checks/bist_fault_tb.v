// ============================================================================
// bist_fault_tb.v  Memory BIST with one stuck macro output bit
// ============================================================================

`timescale 1ns/1ps

module bist_fault_tb;

    localparam real CLK_NS      = 7.518;
    localparam real SMP_NS      = 24.414;
    localparam real RING_NS     = 100.0;
    localparam real DRIVE_NS    = 10.0;
    localparam real SAMPLE_NS   = 2.0;
    localparam      POLLS       = 40;

    localparam [6:0] STATUS      = 7'h02;
    localparam [6:0] BIST_CTRL   = 7'h0C;
    localparam [6:0] BIST_RESULT = 7'h0D;

    // ------------------------------------------------------------------
    // chip in functional mode, sample bus idle
    // ------------------------------------------------------------------
    reg         clk        = 1'b0;
    reg         smp_clk    = 1'b0;
    reg         ring_clk   = 1'b0;
    reg         rst_n      = 1'b0;
    reg         ring_frame = 1'b0;
    reg         ring_din   = 1'b0;
    wire        ring_dout;
    wire [15:0] sym_data;
    wire [1:0]  sym_ch;
    wire        sym_clk;
    wire        sym_valid;
    wire        sym_first;

    initial begin
        #1.3;
        forever #(CLK_NS / 2.0) clk = ~clk;
    end

    initial begin
        #7.1;
        forever #(SMP_NS / 2.0) smp_clk = ~smp_clk;
    end

    initial begin
        #23.3;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    leola_mud dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_clk    (smp_clk),
        .smp_data   (16'h0),
        .smp_ch     (2'b00),
        .smp_valid  (1'b0),
        .smp_frame  (1'b0),
        .ring_clk   (ring_clk),
        .ring_frame (ring_frame),
        .ring_din   (ring_din),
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
    // stuck bits
    // ------------------------------------------------------------------
    // bist_faults.vh is written from the netlist. It holds the task
    // stick(name, found), which forces one data output net of the named
    // macro to 1, and result_bit(name), the macro's bit in BIST_RESULT.
    `include "bist_faults.vh"

    // ------------------------------------------------------------------
    // ring frames
    // ------------------------------------------------------------------
    // Inputs change 10 ns after a rising edge; ring_dout is read 2 ns
    // before the edge that samples the next bit.
    task frame(input write, input [6:0] addr, input [31:0] wdata, output [31:0] rdata);
        reg [39:0] bits;
        integer    i;
        begin
            bits  = {write, addr, wdata};
            rdata = 32'h0;
            @(posedge ring_clk);
            for (i = 0; i < 40; i = i + 1) begin
                #(DRIVE_NS);
                ring_frame = 1'b1;
                ring_din   = bits[39 - i];
                #(RING_NS - DRIVE_NS - SAMPLE_NS);
                if (!write && i >= 8)
                    rdata[39 - i] = ring_dout;
                @(posedge ring_clk);
            end
            #(DRIVE_NS);
            ring_frame = 1'b0;
            ring_din   = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // one march
    // ------------------------------------------------------------------
    string       fault;
    string       expected;
    integer      want;
    integer      polls;
    reg   [31:0] status;
    reg   [31:0] result;
    reg   [31:0] unused;
    reg          found;

    initial begin
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        if (!$value$plusargs("expect=%s", expected))
            expected = fault;
        want = (expected == "none") ? 0 : result_bit(expected);
        if (want < 0) begin
            $display("BISTFAULT FAIL unknown macro %s", expected);
            $finish;
        end

        #1000.0;
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        if (fault != "none") begin
            stick(fault, found);
            if (!found) begin
                $display("BISTFAULT FAIL unknown macro %s", fault);
                $finish;
            end
        end

        frame(1'b1, BIST_CTRL, 32'h1, unused);
        polls = 0;
        status = 32'h2;
        while ((status & 32'h2) != 0 && polls < POLLS) begin
            frame(1'b0, STATUS, 32'h0, status);
            polls = polls + 1;
        end
        frame(1'b0, BIST_RESULT, 32'h0, result);
        $display("fault %s, expected %s: STATUS 0x%08h after %0d polls, BIST_RESULT 0x%03h",
                 fault, expected, status, polls, result[11:0]);

        if ((status & 32'h2) != 0)
            $display("BISTFAULT FAIL BIST still busy after %0d polls", polls);
        else if ((status & 32'h4) == 0)
            $display("BISTFAULT FAIL bist_done is 0");
        else if (((status >> 3) & 32'h1) != (want != 0))
            $display("BISTFAULT FAIL bist_fail is %0d", (status >> 3) & 32'h1);
        else if (result !== want)
            $display("BISTFAULT FAIL BIST_RESULT 0x%03h, expected 0x%03h", result, want);
        else
            $display("BISTFAULT PASS");
        $finish;
    end

endmodule
