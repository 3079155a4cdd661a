// ============================================================================
// bist_status_tb.v  BIST status reads under synchroniser metastability
// ============================================================================

`timescale 1ns/1ps

module bist_status_tb;

    localparam real CLK_NS      = 7.518;
    localparam real SMP_NS      = 24.414;
    localparam real RING_NS     = 100.0;
    localparam real DRIVE_NS    = 10.0;
    localparam real SAMPLE_NS   = 2.0;
    localparam      WATCH_LIMIT = 700;
    localparam      AFTER_END   = 20;
    localparam      SHOWN       = 10;

    localparam [6:0] CTRL        = 7'h01;
    localparam [6:0] STATUS      = 7'h02;
    localparam [6:0] BIST_CTRL   = 7'h0C;
    localparam [6:0] BIST_RESULT = 7'h0D;

    // stuck bit 5 of ws5, bit 7 of BIST_RESULT
    localparam [31:0] RESULT_WANT = 32'h0000_0080;
    localparam [31:0] STATUS_WANT = 32'h0000_000C;

    // status synchroniser bits: 0 busy, 1 done, 2 fail, 14:3 result,
    // 15 core in reset, 16 sample domain in reset
    localparam SYNCS = 17;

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
    // case
    // ------------------------------------------------------------------
    // fail, done and busy delay that one bit at every change of its input;
    // random delays each changed bit with a chance of one half.
    string       name;
    integer      seed;
    reg   [16:0] delay_mask;
    reg          random_case;
    reg          case_known;

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "none";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_case = 1'b0;
        case_known  = 1'b1;
        delay_mask  = 17'h00000;
        if (name == "fail")
            delay_mask = 17'h00004;
        else if (name == "done")
            delay_mask = 17'h00002;
        else if (name == "busy")
            delay_mask = 17'h00001;
        else if (name == "random") begin
            delay_mask  = 17'h1FFFF;
            random_case = 1'b1;
        end else
            case_known = 1'b0;
    end

    // ------------------------------------------------------------------
    // synchroniser metastability
    // ------------------------------------------------------------------
    // At a ring_clk edge where a synchroniser's input differs from its first
    // stage, a chosen first stage keeps its old value across that edge. The
    // force is made in the edge's active region, so the design's own update
    // of the stage is overridden, and released 1 ns later; the stage then
    // holds the old value until the next edge takes the input.
    wire        ring_clk_core = dut.u_core.u_ring.ring_clk;
    wire [16:0] sync_in       = dut.u_core.u_ring.status_core;
    reg  [16:0] delayed_last  = 17'd0;
    integer     delays [0:SYNCS-1];
    integer     random_value;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < SYNCS; bit_index = bit_index + 1) begin : g_meta
            reg choose;

            initial
                delays[bit_index] = 0;

            always @(posedge ring_clk_core) begin
                choose = 1'b0;
                if (delay_mask[bit_index] && !delayed_last[bit_index] && rst_n &&
                    sync_in[bit_index] !== dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta) begin
                    if (random_case) begin
                        random_value = $random(seed);
                        choose = random_value[0];
                    end else begin
                        choose = 1'b1;
                    end
                end
                delayed_last[bit_index] = choose;
                if (choose) begin
                    delays[bit_index] = delays[bit_index] + 1;
                    $display("delay: status bit %0d keeps %b at %0.1f ns", bit_index,
                             dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta, $realtime);
                    if (dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta)
                        force dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta = 1'b1;
                    else
                        force dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta = 1'b0;
                    #1.0;
                    release dut.u_core.u_ring.g_status_sync[bit_index].u_sync.sync_meta;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // STATUS at every ring_clk edge
    // ------------------------------------------------------------------
    // After a CTRL read the frame address stays 0x01, and the read address
    // is that shifted by ring_din, which idles at 0. The read value is thus
    // what a STATUS read whose bit 7 is sampled at this edge returns.
    reg          watching  = 1'b0;
    reg          busy_seen = 1'b0;
    reg          ended     = 1'b0;
    reg   [31:0] word;
    reg   [31:0] word_last = 32'd0;
    integer      edges     = 0;
    integer      after_end = 0;
    integer      bad       = 0;

    task mismatch(input [8*48-1:0] what);
        begin
            bad = bad + 1;
            if (bad <= SHOWN)
                $display("mismatch: STATUS 0x%08h after 0x%08h at %0.1f ns, %0s",
                         word, word_last, $realtime, what);
        end
    endtask

    always @(posedge ring_clk_core) begin
        if (watching) begin
            word  = dut.u_core.u_ring.read_value;
            edges = edges + 1;
            if (dut.u_core.u_ring.read_addr !== STATUS)
                mismatch("read address is not STATUS");
            else if (^word[3:1] === 1'bx)
                mismatch("unknown BIST bits");
            else begin
                if (word[2] && word[1])
                    mismatch("bist_done with bist_busy");
                if (word[2] && word[3] !== 1'b1)
                    mismatch("bist_done with bist_fail 0");
                if (word_last[1] && !word[1] && !word[2])
                    mismatch("bist_busy falls with bist_done 0");
                if (word[1])
                    busy_seen = 1'b1;
                if (busy_seen && !word[1])
                    ended = 1'b1;
            end
            if (ended)
                after_end = after_end + 1;
            word_last = word;
        end
    end

    // ------------------------------------------------------------------
    // one march
    // ------------------------------------------------------------------
    reg   [31:0] unused;
    reg   [31:0] ctrl;
    reg   [31:0] status;
    reg   [31:0] result;
    integer      delays_total;
    integer      delays_case;
    integer      index;

    initial begin
        #1.0;
        if (!case_known) begin
            $display("BISTSTATUS FAIL unknown case %0s", name);
            $finish;
        end

        #1000.0;
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        force dut.u_core.u_xform.u_port.u_ws5.u_sram.A_DOUT[5] = 1'b1;

        frame(1'b1, BIST_CTRL, 32'h1, unused);
        frame(1'b0, CTRL, 32'h0, ctrl);
        @(negedge ring_clk);
        watching = 1'b1;
        while (after_end < AFTER_END && edges < WATCH_LIMIT)
            @(posedge ring_clk_core);
        @(negedge ring_clk);
        watching = 1'b0;

        frame(1'b0, STATUS, 32'h0, status);
        frame(1'b0, BIST_RESULT, 32'h0, result);

        delays_total = 0;
        delays_case  = 0;
        for (index = 0; index < SYNCS; index = index + 1) begin
            delays_total = delays_total + delays[index];
            if (index < 3 && delay_mask[index])
                delays_case = delays_case + delays[index];
        end
        $display("case %0s: %0d edges watched, %0d delays, %0d mismatches, STATUS 0x%08h, BIST_RESULT 0x%08h",
                 name, edges, delays_total, bad, status, result);

        if (ctrl !== 32'h0)
            $display("BISTSTATUS FAIL CTRL reads 0x%08h", ctrl);
        else if (!ended)
            $display("BISTSTATUS FAIL no march end seen in %0d edges (busy seen %b)", edges, busy_seen);
        else if (delays_case == 0)
            $display("BISTSTATUS FAIL no busy, done or fail change was delayed");
        else if (bad != 0)
            $display("BISTSTATUS FAIL %0d STATUS words mix two BIST states", bad);
        else if (status !== STATUS_WANT)
            $display("BISTSTATUS FAIL final STATUS 0x%08h, expected 0x%08h", status, STATUS_WANT);
        else if (result !== RESULT_WANT)
            $display("BISTSTATUS FAIL final BIST_RESULT 0x%08h, expected 0x%08h", result, RESULT_WANT);
        else
            $display("BISTSTATUS PASS");
        $finish;
    end

endmodule
