// ============================================================================
// mud_ram_fb.v  Frame-buffer macro wrapper, 256 x 32 two-port
// ============================================================================

module mud_ram_fb (
    // reset of the BIST controller, for the checks
    input  wire         free_rst_n,

    // write port, sample clock
    input  wire         clk_smp,
    input  wire         a_men,
    input  wire         a_wen,
    input  wire [7:0]   a_addr,
    input  wire [31:0]  a_din,
    input  wire [31:0]  a_bm,

    // read port and both BIST ports, core clock
    input  wire         clk_core,
    input  wire         b_men,
    input  wire         b_ren,
    input  wire [7:0]   b_addr,
    output wire [31:0]  b_dout,

    input  wire         bist_en,
    input  wire         bist_a_men,
    input  wire         bist_a_wen,
    input  wire [7:0]   bist_a_addr,
    input  wire [31:0]  bist_a_din,
    input  wire         bist_b_men,
    input  wire         bist_b_ren,
    input  wire [7:0]   bist_b_addr
);

    wire [31:0] a_dout_unused;

    // ------------------------------------------------------------------
    // macro
    // ------------------------------------------------------------------
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk_smp),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_unused),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk_core),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk_core),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk_core),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

    // ------------------------------------------------------------------
    // BIST switch checks
    // ------------------------------------------------------------------
    // The BIST enable also switches each port's clock, so no access may
    // fall on the last edge of either clock before it changes or on the
    // first edge after. These registers feed the assertions alone.
    reg smp_bist_en_last;
    reg smp_access_last;
    reg core_bist_en_last;
    reg core_access_last;

    always @(posedge clk_smp) begin
        smp_bist_en_last <= bist_en;
        smp_access_last  <= a_men;
    end

    always @(posedge clk_core) begin
        core_bist_en_last <= bist_en;
        core_access_last  <= b_men | bist_a_men | bist_b_men;
    end

    // The checks wait for the BIST controller's reset, whose level is set
    // before the first clock edge even from random flop states.
    always @(posedge clk_smp or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (bist_en != smp_bist_en_last) begin
            assert (!a_men);
            assert (!smp_access_last);
        end
    end

    always @(posedge clk_core or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (bist_en != core_bist_en_last) begin
            assert (!(b_men | bist_a_men | bist_b_men));
            assert (!core_access_last);
        end
    end

endmodule
