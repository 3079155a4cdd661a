// ============================================================================
// mud_ram_tap.v  Tap macro wrapper, 256 x 64
// ============================================================================

module mud_ram_tap (
    input  wire         clk,
    input  wire         free_rst_n,

    // functional port
    input  wire         men,
    input  wire         wen,
    input  wire         ren,
    input  wire [7:0]   addr,
    input  wire [63:0]  din,
    input  wire [63:0]  bm,
    output wire [63:0]  dout,

    // BIST port
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din
);

    // ------------------------------------------------------------------
    // macro
    // ------------------------------------------------------------------
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // ------------------------------------------------------------------
    // BIST switch check
    // ------------------------------------------------------------------
    // The datasheet allows no access on either port in the last cycle
    // before the BIST enable changes or in the first cycle after it.
    reg bist_en_last;
    reg access_last;

    always @(posedge clk) begin
        bist_en_last <= bist_en;
        access_last  <= men | bist_men;
    end

    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (bist_en != bist_en_last) begin
            assert (!(men | bist_men));
            assert (!access_last);
        end
    end

endmodule
