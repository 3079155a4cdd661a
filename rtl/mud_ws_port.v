// ============================================================================
// mud_ws_port.v  Working-store port registers, arbitration and capture
// ============================================================================

module mud_ws_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass requests of the transform engine
    input  wire [7:0]   eng_en,
    input  wire [7:0]   eng_we,
    input  wire [47:0]  eng_addr,
    input  wire [511:0] eng_wdata,
    input  wire [15:0]  eng_wmask,

    // pass requests of the residual unit
    input  wire [7:0]   res_en,
    input  wire [7:0]   res_we,
    input  wire [47:0]  res_addr,
    input  wire [511:0] res_wdata,
    input  wire [15:0]  res_wmask,

    // pass requests of the decision unit
    input  wire [7:0]   dec_en,
    input  wire [7:0]   dec_we,
    input  wire [47:0]  dec_addr,
    input  wire [511:0] dec_wdata,
    input  wire [15:0]  dec_wmask,

    // auxiliary ports, in priority order
    input  wire         d1_req,
    input  wire         d1_we,
    input  wire [2:0]   d1_macro,
    input  wire [5:0]   d1_addr,
    input  wire [63:0]  d1_wdata,
    output wire         d1_gnt,

    input  wire         d2_req,
    input  wire         d2_we,
    input  wire [2:0]   d2_macro,
    input  wire [5:0]   d2_addr,
    input  wire [63:0]  d2_wdata,
    output wire         d2_gnt,

    input  wire         sw_req,
    input  wire [2:0]   sw_macro,
    input  wire [5:0]   sw_addr,
    input  wire [63:0]  sw_wdata,
    output wire         sw_gnt,

    input  wire         sr_req,
    input  wire [2:0]   sr_macro,
    input  wire [5:0]   sr_addr,
    output wire         sr_gnt,

    // capture registers
    output wire [511:0] ws_rdata,

    // BIST ports
    input  wire [7:0]   bist_en,
    input  wire [7:0]   bist_men,
    input  wire [7:0]   bist_wen,
    input  wire [7:0]   bist_ren,
    input  wire [47:0]  bist_addr,
    input  wire [511:0] bist_din
);

    // ------------------------------------------------------------------
    // auxiliary grants
    // ------------------------------------------------------------------
    wire [7:0] pass_en;
    wire [7:0] d1_hit;
    wire [7:0] d2_hit;
    wire [7:0] sw_hit;
    wire [7:0] sr_hit;
    wire [7:0] d1_take;
    wire [7:0] d2_take;
    wire [7:0] sw_take;
    wire [7:0] sr_take;

    assign pass_en = eng_en | res_en | dec_en;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_grant
            assign d1_hit[i]  = d1_req & (d1_macro == i);
            assign d2_hit[i]  = d2_req & (d2_macro == i);
            assign sw_hit[i]  = sw_req & (sw_macro == i);
            assign sr_hit[i]  = sr_req & (sr_macro == i);
            assign d1_take[i] = d1_hit[i] & ~pass_en[i];
            assign d2_take[i] = d2_hit[i] & ~pass_en[i] & ~d1_hit[i];
            assign sw_take[i] = sw_hit[i] & ~pass_en[i] & ~d1_hit[i] & ~d2_hit[i];
            assign sr_take[i] = sr_hit[i] & ~pass_en[i] & ~d1_hit[i] & ~d2_hit[i] & ~sw_hit[i];
        end
    endgenerate

    assign d1_gnt = |d1_take;
    assign d2_gnt = |d2_take;
    assign sw_gnt = |sw_take;
    assign sr_gnt = |sr_take;

    // ------------------------------------------------------------------
    // per-macro ports
    // ------------------------------------------------------------------
    wire [7:0]   mac_men;
    wire [7:0]   mac_wen;
    wire [7:0]   mac_ren;
    wire [47:0]  mac_addr;
    wire [511:0] mac_din;
    wire [511:0] mac_bm;
    wire [511:0] mac_dout;
    reg          checking;

    // driver checks from one edge after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_port
            wire        eng_sel;
            wire        res_sel;
            wire        dec_sel;
            wire        aux_take;
            wire        access;
            wire        write;
            wire [5:0]  addr;
            wire [63:0] wdata;
            wire [1:0]  wmask;

            assign eng_sel  = eng_en[i];
            assign res_sel  = res_en[i];
            assign dec_sel  = dec_en[i];
            assign aux_take = d1_take[i] | d2_take[i] | sw_take[i] | sr_take[i];

            // request merge
            assign access = pass_en[i] | aux_take;

            assign write = (eng_sel & eng_we[i])
                         | (res_sel & res_we[i])
                         | (dec_sel & dec_we[i])
                         | (d1_take[i] & d1_we)
                         | (d2_take[i] & d2_we)
                         | sw_take[i];

            assign addr = ({6{eng_sel}}    & eng_addr[6*i +: 6])
                        | ({6{res_sel}}    & res_addr[6*i +: 6])
                        | ({6{dec_sel}}    & dec_addr[6*i +: 6])
                        | ({6{d1_take[i]}} & d1_addr)
                        | ({6{d2_take[i]}} & d2_addr)
                        | ({6{sw_take[i]}} & sw_addr)
                        | ({6{sr_take[i]}} & sr_addr);

            assign wdata = ({64{eng_sel}}    & eng_wdata[64*i +: 64])
                         | ({64{res_sel}}    & res_wdata[64*i +: 64])
                         | ({64{dec_sel}}    & dec_wdata[64*i +: 64])
                         | ({64{d1_take[i]}} & d1_wdata)
                         | ({64{d2_take[i]}} & d2_wdata)
                         | ({64{sw_take[i]}} & sw_wdata);

            assign wmask = ({2{eng_sel}} & eng_wmask[2*i +: 2])
                         | ({2{res_sel}} & res_wmask[2*i +: 2])
                         | ({2{dec_sel}} & dec_wmask[2*i +: 2])
                         | {2{aux_take}};

            // port registers
            reg        men_q;
            reg        wen_q;
            reg        ren_q;
            reg        read_done;
            reg [5:0]  addr_q;
            reg [63:0] din_q;
            reg [1:0]  bm_q;
            reg [63:0] capture;

            // The enables have no asynchronous reset, so a reset never
            // changes a macro input between edges. Every request is 0 in
            // core reset, and the gated clock runs through it.
            always @(posedge clk) begin
                men_q <= access;
                wen_q <= access & write;
                ren_q <= access & ~write;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_done <= 1'b0;
                else
                    read_done <= ren_q;
            end

            always @(posedge clk) begin
                if (access) begin
                    addr_q <= addr;
                end
                if (access & write) begin
                    din_q <= wdata;
                    bm_q  <= wmask;
                end
            end

            // capture register
            // Core reset holds read_done low during BIST, so the capture
            // register loads on every cycle while the BIST port is selected.
            always @(posedge clk) begin
                if (read_done | bist_en[i]) begin
                    capture <= mac_dout[64*i +: 64];
                end
            end

            assign mac_men[i]             = men_q;
            assign mac_wen[i]             = wen_q;
            assign mac_ren[i]             = ren_q;
            assign mac_addr[6*i +: 6]     = addr_q;
            assign mac_din[64*i +: 64]    = din_q;
            assign mac_bm[64*i +: 64]     = {{32{bm_q[1]}}, {32{bm_q[0]}}};
            assign ws_rdata[64*i +: 64]   = capture;

            // single pass driver
            always @(posedge clk or negedge free_rst_n) begin
                if (!free_rst_n) begin
                end else if (checking) begin
                    assert (!(eng_sel & res_sel));
                    assert (!(eng_sel & dec_sel));
                    assert (!(res_sel & dec_sel));
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // macros
    // ------------------------------------------------------------------
    mud_ram_ws u_ws0 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[0]),
        .wen        (mac_wen[0]),
        .ren        (mac_ren[0]),
        .addr       (mac_addr[5:0]),
        .din        (mac_din[63:0]),
        .bm         (mac_bm[63:0]),
        .dout       (mac_dout[63:0]),
        .bist_en    (bist_en[0]),
        .bist_men   (bist_men[0]),
        .bist_wen   (bist_wen[0]),
        .bist_ren   (bist_ren[0]),
        .bist_addr  (bist_addr[5:0]),
        .bist_din   (bist_din[63:0])
    );

    mud_ram_ws u_ws1 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[1]),
        .wen        (mac_wen[1]),
        .ren        (mac_ren[1]),
        .addr       (mac_addr[11:6]),
        .din        (mac_din[127:64]),
        .bm         (mac_bm[127:64]),
        .dout       (mac_dout[127:64]),
        .bist_en    (bist_en[1]),
        .bist_men   (bist_men[1]),
        .bist_wen   (bist_wen[1]),
        .bist_ren   (bist_ren[1]),
        .bist_addr  (bist_addr[11:6]),
        .bist_din   (bist_din[127:64])
    );

    mud_ram_ws u_ws2 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[2]),
        .wen        (mac_wen[2]),
        .ren        (mac_ren[2]),
        .addr       (mac_addr[17:12]),
        .din        (mac_din[191:128]),
        .bm         (mac_bm[191:128]),
        .dout       (mac_dout[191:128]),
        .bist_en    (bist_en[2]),
        .bist_men   (bist_men[2]),
        .bist_wen   (bist_wen[2]),
        .bist_ren   (bist_ren[2]),
        .bist_addr  (bist_addr[17:12]),
        .bist_din   (bist_din[191:128])
    );

    mud_ram_ws u_ws3 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[3]),
        .wen        (mac_wen[3]),
        .ren        (mac_ren[3]),
        .addr       (mac_addr[23:18]),
        .din        (mac_din[255:192]),
        .bm         (mac_bm[255:192]),
        .dout       (mac_dout[255:192]),
        .bist_en    (bist_en[3]),
        .bist_men   (bist_men[3]),
        .bist_wen   (bist_wen[3]),
        .bist_ren   (bist_ren[3]),
        .bist_addr  (bist_addr[23:18]),
        .bist_din   (bist_din[255:192])
    );

    mud_ram_ws u_ws4 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[4]),
        .wen        (mac_wen[4]),
        .ren        (mac_ren[4]),
        .addr       (mac_addr[29:24]),
        .din        (mac_din[319:256]),
        .bm         (mac_bm[319:256]),
        .dout       (mac_dout[319:256]),
        .bist_en    (bist_en[4]),
        .bist_men   (bist_men[4]),
        .bist_wen   (bist_wen[4]),
        .bist_ren   (bist_ren[4]),
        .bist_addr  (bist_addr[29:24]),
        .bist_din   (bist_din[319:256])
    );

    mud_ram_ws u_ws5 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[5]),
        .wen        (mac_wen[5]),
        .ren        (mac_ren[5]),
        .addr       (mac_addr[35:30]),
        .din        (mac_din[383:320]),
        .bm         (mac_bm[383:320]),
        .dout       (mac_dout[383:320]),
        .bist_en    (bist_en[5]),
        .bist_men   (bist_men[5]),
        .bist_wen   (bist_wen[5]),
        .bist_ren   (bist_ren[5]),
        .bist_addr  (bist_addr[35:30]),
        .bist_din   (bist_din[383:320])
    );

    mud_ram_ws u_ws6 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[6]),
        .wen        (mac_wen[6]),
        .ren        (mac_ren[6]),
        .addr       (mac_addr[41:36]),
        .din        (mac_din[447:384]),
        .bm         (mac_bm[447:384]),
        .dout       (mac_dout[447:384]),
        .bist_en    (bist_en[6]),
        .bist_men   (bist_men[6]),
        .bist_wen   (bist_wen[6]),
        .bist_ren   (bist_ren[6]),
        .bist_addr  (bist_addr[41:36]),
        .bist_din   (bist_din[447:384])
    );

    mud_ram_ws u_ws7 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (mac_men[7]),
        .wen        (mac_wen[7]),
        .ren        (mac_ren[7]),
        .addr       (mac_addr[47:42]),
        .din        (mac_din[511:448]),
        .bm         (mac_bm[511:448]),
        .dout       (mac_dout[511:448]),
        .bist_en    (bist_en[7]),
        .bist_men   (bist_men[7]),
        .bist_wen   (bist_wen[7]),
        .bist_ren   (bist_ren[7]),
        .bist_addr  (bist_addr[47:42]),
        .bist_din   (bist_din[511:448])
    );

endmodule
