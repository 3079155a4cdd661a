// ============================================================================
// mud_clkrst.v  Clock muxes, divider, resets and root gates
// ============================================================================

module mud_clkrst (
    input  wire         clk_pad,
    input  wire         smp_clk_pad,
    input  wire         ring_clk_pad,
    input  wire         rst_pad_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // reset requests
    input  wire         core_reset,
    input  wire         smp_reset,
    input  wire         bist_hold,
    input  wire         bist_active,

    // root gate enables from the sequencer and the sample capture
    input  wire [5:0]   gate_en,
    input  wire         seq_gate_en,
    input  wire         smpwr_gate_en,

    // domain clocks
    output wire         clk,
    output wire         smp_clk,
    output wire         ring_clk,
    output wire         sym_clk_div,
    output wire         sym_phase,

    // unit root clocks
    output wire         clk_eng,
    output wire         clk_wsp,
    output wire         clk_dec,
    output wire         clk_res,
    output wire         clk_out,
    output wire         clk_smprd,
    output wire         clk_bist,
    output wire         clk_seq,
    output wire         clk_smpwr,

    // domain resets, active low
    output wire         core_rst_n,
    output wire         smp_rst_n,
    output wire         ring_rst_n,
    output wire         sym_rst_n,
    output wire         bist_rst_n,
    output wire         free_rst_n,
    output wire         smp_free_rst_n,
    output wire         xs_core_rst_n,
    output wire         xs_smp_rst_n,

    // reset state for status and BIST
    output wire         core_in_reset,
    output wire         smp_in_reset
);

    // ------------------------------------------------------------------
    // test clock muxes
    // ------------------------------------------------------------------
    assign clk = clk_pad;

    mud_clkmux u_smp_clk_mux (
        .clk0    (smp_clk_pad),
        .clk1    (clk_pad),
        .select  (test_mode),
        .clk_out (smp_clk)
    );

    mud_clkmux u_ring_clk_mux (
        .clk0    (ring_clk_pad),
        .clk1    (clk_pad),
        .select  (test_mode),
        .clk_out (ring_clk)
    );

    // ------------------------------------------------------------------
    // pad reset synchronisers
    // ------------------------------------------------------------------
    mud_rst_sync u_rst_free (
        .clk        (clk_pad),
        .rst_in_n   (rst_pad_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_pad_n),
        .rst_out_n  (free_rst_n)
    );

    mud_rst_sync u_rst_smp_free (
        .clk        (smp_clk),
        .rst_in_n   (rst_pad_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_pad_n),
        .rst_out_n  (smp_free_rst_n)
    );

    mud_rst_sync u_rst_ring (
        .clk        (ring_clk),
        .rst_in_n   (rst_pad_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_pad_n),
        .rst_out_n  (ring_rst_n)
    );

    assign bist_rst_n = free_rst_n;

    // ------------------------------------------------------------------
    // reset requests
    // ------------------------------------------------------------------
    // Each request is synchronised into every clock whose reset it drives,
    // so a domain reset asserts just after an edge of its own clock and the
    // registers outside it see the change like any other register output.
    // Test mode masks the requests, whose flops sit on the scan chains.
    wire core_request_seen;
    wire core_request_smp_seen;
    wire smp_request_seen;
    wire bist_hold_smp_seen;
    wire core_hold;
    wire smp_hold;
    wire smp_cross_hold;

    mud_sync u_core_request_sync (
        .clk   (clk_pad),
        .rst_n (free_rst_n),
        .d     (core_reset),
        .q     (core_request_seen)
    );

    mud_sync u_core_request_smp_sync (
        .clk   (smp_clk),
        .rst_n (smp_free_rst_n),
        .d     (core_reset),
        .q     (core_request_smp_seen)
    );

    mud_sync u_smp_request_sync (
        .clk   (smp_clk),
        .rst_n (smp_free_rst_n),
        .d     (smp_reset),
        .q     (smp_request_seen)
    );

    mud_sync u_bist_hold_smp_sync (
        .clk   (smp_clk),
        .rst_n (smp_free_rst_n),
        .d     (bist_hold),
        .q     (bist_hold_smp_seen)
    );

    assign core_hold      = ~test_mode & (core_request_seen | bist_hold);
    assign smp_hold       = ~test_mode & (smp_request_seen | bist_hold_smp_seen);
    assign smp_cross_hold = ~test_mode & core_request_smp_seen;

    // ------------------------------------------------------------------
    // domain resets
    // ------------------------------------------------------------------
    // The core crossing leaves reset only after the sample crossing has,
    // seen through a synchroniser, so that no slot release reaches the
    // sample side while its slot state is still held in reset.
    reg  smp_cross_live;
    wire smp_cross_live_seen;

    assign core_rst_n   = free_rst_n & ~core_hold;
    assign smp_rst_n    = smp_free_rst_n & ~smp_hold;
    assign xs_smp_rst_n = smp_rst_n & ~smp_cross_hold;

    always @(posedge smp_clk or negedge xs_smp_rst_n) begin
        if (!xs_smp_rst_n)
            smp_cross_live <= 1'b0;
        else
            smp_cross_live <= 1'b1;
    end

    mud_sync u_smp_cross_sync (
        .clk   (clk_pad),
        .rst_n (free_rst_n),
        .d     (smp_cross_live),
        .q     (smp_cross_live_seen)
    );

    assign xs_core_rst_n = core_rst_n & (test_mode | smp_cross_live_seen);

    mud_rst_sync u_rst_sym (
        .clk        (sym_clk_div),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_pad_n),
        .rst_out_n  (sym_rst_n)
    );

    // ------------------------------------------------------------------
    // reset state in the core clock
    // ------------------------------------------------------------------
    // A flop in each domain rises after its release and falls with its
    // reset. Its level then crosses into clk through a synchroniser.
    reg  core_running;
    reg  smp_running;
    wire core_running_seen;
    wire smp_running_seen;

    always @(posedge clk_pad or negedge core_rst_n) begin
        if (!core_rst_n)
            core_running <= 1'b0;
        else
            core_running <= 1'b1;
    end

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n)
            smp_running <= 1'b0;
        else
            smp_running <= 1'b1;
    end

    mud_sync u_core_state_sync (
        .clk   (clk_pad),
        .rst_n (free_rst_n),
        .d     (core_running),
        .q     (core_running_seen)
    );

    mud_sync u_smp_state_sync (
        .clk   (clk_pad),
        .rst_n (free_rst_n),
        .d     (smp_running),
        .q     (smp_running_seen)
    );

    assign core_in_reset = ~core_running_seen;
    assign smp_in_reset  = ~smp_running_seen;

    // ------------------------------------------------------------------
    // symbol clock divider
    // ------------------------------------------------------------------
    reg divider;

    always @(posedge clk_pad or negedge free_rst_n) begin
        if (!free_rst_n)
            divider <= 1'b0;
        else
            divider <= ~divider;
    end

    assign sym_phase = divider;

    mud_clkmux u_sym_clk_mux (
        .clk0    (divider),
        .clk1    (clk_pad),
        .select  (test_mode),
        .clk_out (sym_clk_div)
    );

    // ------------------------------------------------------------------
    // unit root gates
    // ------------------------------------------------------------------
    // Every root gate is open while its domain is in reset. The macro port
    // registers have no asynchronous reset and load their idle values on
    // these edges, and no gated flop leaves reset with a stale value in
    // simulation.
    wire core_resetting;
    wire bist_resetting;
    wire xs_core_resetting;
    wire xs_smp_resetting;

    assign core_resetting    = ~core_rst_n;
    assign bist_resetting    = ~bist_rst_n;
    assign xs_core_resetting = ~xs_core_rst_n;
    assign xs_smp_resetting  = ~xs_smp_rst_n;

    mud_icg u_gate_eng (
        .clk         (clk_pad),
        .enable      (gate_en[0] | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_eng)
    );

    mud_icg u_gate_wsp (
        .clk         (clk_pad),
        .enable      (gate_en[1] | bist_active | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_wsp)
    );

    mud_icg u_gate_dec (
        .clk         (clk_pad),
        .enable      (gate_en[2] | bist_active | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_dec)
    );

    mud_icg u_gate_res (
        .clk         (clk_pad),
        .enable      (gate_en[3] | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_res)
    );

    mud_icg u_gate_out (
        .clk         (clk_pad),
        .enable      (gate_en[4] | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_out)
    );

    mud_icg u_gate_smprd (
        .clk         (clk_pad),
        .enable      (gate_en[5] | bist_active | core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_smprd)
    );

    mud_icg u_gate_bist (
        .clk         (clk_pad),
        .enable      (bist_active | bist_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_bist)
    );

    // The crossing resets cover both domain resets, so the sequencer and
    // the sample capture also stay open through a reset of either domain.
    mud_icg u_gate_seq (
        .clk         (clk_pad),
        .enable      (seq_gate_en | xs_core_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_seq)
    );

    mud_icg u_gate_smpwr (
        .clk         (smp_clk),
        .enable      (smpwr_gate_en | xs_smp_resetting),
        .test_enable (scan_en),
        .clk_gated   (clk_smpwr)
    );

endmodule
