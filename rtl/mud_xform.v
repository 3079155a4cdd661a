// ============================================================================
// mud_xform.v  Transform engine, lane crossbars and store ports
// ============================================================================

module mud_xform (
    input  wire         clk_eng,
    input  wire         clk_wsp,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass commands
    input  wire         cmd_valid,
    input  wire [2:0]   cmd_type,
    input  wire [1:0]   cmd_pass,
    input  wire         cmd_member,

    // pass requests of the residual unit
    input  wire [7:0]   res_ws_en,
    input  wire [7:0]   res_ws_we,
    input  wire [47:0]  res_ws_addr,
    input  wire [511:0] res_ws_wdata,
    input  wire [15:0]  res_ws_wmask,

    // pass requests of the decision unit
    input  wire [7:0]   dec_ws_en,
    input  wire [7:0]   dec_ws_we,
    input  wire [47:0]  dec_ws_addr,
    input  wire [511:0] dec_ws_wdata,
    input  wire [15:0]  dec_ws_wmask,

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

    // capture registers of the eight macros
    output wire [511:0] ws_rdata,

    // BIST ports of the eight macros
    input  wire [7:0]   bist_en,
    input  wire [7:0]   bist_men,
    input  wire [7:0]   bist_wen,
    input  wire [7:0]   bist_ren,
    input  wire [47:0]  bist_addr,
    input  wire [511:0] bist_din
);

    // ------------------------------------------------------------------
    // pass command
    // ------------------------------------------------------------------
    localparam CMD_FHT  = 3'd2;
    localparam CMD_IFHT = 3'd3;

    wire       cmd_xform;
    reg        rd_active;
    reg [7:0]  rd_en;
    reg [3:0]  rd_index;
    reg [1:0]  rd_pass;
    reg        rd_inverse;
    reg        rd_member;

    assign cmd_xform = cmd_valid & ((cmd_type == CMD_FHT) | (cmd_type == CMD_IFHT));

    // The read enables are flops of their own, because they reach the
    // auxiliary grants of the port block in the same cycle.
    always @(posedge clk_eng or negedge rst_n) begin
        if (!rst_n) begin
            rd_active  <= 1'b0;
            rd_en      <= 8'd0;
            rd_index   <= 4'd0;
            rd_pass    <= 2'd0;
            rd_inverse <= 1'b0;
            rd_member  <= 1'b0;
        end else if (cmd_xform) begin
            rd_active  <= 1'b1;
            rd_en      <= (cmd_pass == 2'd2) ? 8'haa : 8'h55;
            rd_index   <= 4'd0;
            rd_pass    <= cmd_pass;
            rd_inverse <= (cmd_type == CMD_IFHT);
            rd_member  <= cmd_member;
        end else if (rd_active) begin
            rd_active  <= (rd_index != 4'd15);
            rd_en      <= (rd_index != 4'd15) ? rd_en : 8'd0;
            rd_index   <= rd_index + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // read requests
    // ------------------------------------------------------------------
    wire        rd_bank_b;
    wire [15:0] rd_word;

    assign rd_bank_b = (rd_pass == 2'd2);

    genvar b;
    genvar j;
    genvar v;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_read
            localparam [1:0] INDEX = b;

            // second pass reads {m6, m5, m4, m3} with m4 = b1 ^ m2, m3 = b0 ^ m1
            assign rd_word[4*b +: 4] = rd_bank_b ? {rd_index[3:2], rd_index[1] ^ INDEX[1], rd_index[0] ^ INDEX[0]}
                                                 : rd_index;
        end
    endgenerate

    // ------------------------------------------------------------------
    // pass tags along the pipeline
    // ------------------------------------------------------------------
    // Two passes can be in flight, so every stage carries the valid bit,
    // pass, direction, member and group of its own data.
    wire [8:0] tag0;
    reg  [8:0] tag1;
    reg  [8:0] tag2;
    reg  [8:0] tag3;
    reg  [8:0] tag4;
    reg  [8:0] tag5;

    assign tag0 = {rd_active, rd_pass, rd_inverse, rd_member, rd_index};

    always @(posedge clk_eng or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= 9'd0;
            tag2 <= 9'd0;
            tag3 <= 9'd0;
            tag4 <= 9'd0;
            tag5 <= 9'd0;
        end else begin
            tag1 <= tag0;
            tag2 <= tag1;
            tag3 <= tag2;
            tag4 <= tag3;
            tag5 <= tag4;
        end
    end

    wire       t2_valid   = tag2[8];
    wire [1:0] t2_pass    = tag2[7:6];
    wire [3:0] t2_index   = tag2[3:0];
    wire       t3_valid   = tag3[8];
    wire [1:0] t3_pass    = tag3[7:6];
    wire       t3_inverse = tag3[5];
    wire       t4_valid   = tag4[8];
    wire [1:0] t4_pass    = tag4[7:6];
    wire       t5_valid   = tag5[8];
    wire [1:0] t5_pass    = tag5[7:6];
    wire       t5_inverse = tag5[5];
    wire       t5_member  = tag5[4];
    wire [3:0] t5_index   = tag5[3:0];

    // ------------------------------------------------------------------
    // crossbar in select
    // ------------------------------------------------------------------
    wire [15:0] xin_sel_next;
    reg  [15:0] xin_sel;
    reg         xin_bank_b;
    wire [47:0] map_in_unused;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_xin_sel
            localparam [1:0] PAIR = j;

            wire [1:0] l1_index;
            wire [1:0] bank;

            mud_ws_map u_map (
                .pos      ({t2_index, PAIR, 1'b0}),
                .l1_index (l1_index),
                .l1_half  (map_in_unused[12*j]),
                .l1_addr  (map_in_unused[12*j + 1 +: 4]),
                .l4_index (map_in_unused[12*j + 5 +: 2]),
                .l4_half  (map_in_unused[12*j + 7]),
                .l4_addr  (map_in_unused[12*j + 8 +: 4])
            );

            // lane pair {m2, m1}, {m3, m4} or {m6, m5} by pass
            assign bank = (t2_pass == 2'd1) ? l1_index
                        : (t2_pass == 2'd2) ? {t2_index[1] ^ PAIR[0], t2_index[0] ^ PAIR[1]}
                        :                     {t2_index[0] ^ PAIR[1], t2_index[3] ^ PAIR[0]};

            for (b = 0; b < 4; b = b + 1) begin : g_bank
                assign xin_sel_next[4*j + b] = t2_valid & (bank == b);
            end
        end
    endgenerate

    always @(posedge clk_eng or negedge rst_n) begin
        if (!rst_n) begin
            xin_sel    <= 16'd0;
            xin_bank_b <= 1'b0;
        end else begin
            xin_sel    <= xin_sel_next;
            xin_bank_b <= (t2_pass == 2'd2);
        end
    end

    // ------------------------------------------------------------------
    // crossbar in and rounding bias
    // ------------------------------------------------------------------
    // An inverse pass adds its rounding constant ahead of the butterfly.
    // Lane 0 enters every radix-8 output with a plus sign, and lanes 0 to
    // 3 are the upper inputs of the radix-2 butterflies.
    wire [255:0] bank_word;
    wire [255:0] xin_word;
    wire [2:0]   bias_first;
    wire         bias_rest;
    wire [271:0] x_next;
    reg  [271:0] x;

    assign bias_first = ~t3_inverse         ? 3'd0
                      : (t3_pass == 2'd2)   ? 3'd1
                      :                       3'd4;
    assign bias_rest  = t3_inverse & (t3_pass == 2'd2);

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_read_bank
            assign bank_word[64*b +: 64] = xin_bank_b ? ws_rdata[128*b + 64 +: 64]
                                                      : ws_rdata[128*b +: 64];
        end

        for (j = 0; j < 4; j = j + 1) begin : g_xin
            wire [255:0] pick;

            for (b = 0; b < 4; b = b + 1) begin : g_bank
                assign pick[64*b +: 64] = {64{xin_sel[4*j + b]}} & bank_word[64*b +: 64];
            end

            assign xin_word[64*j +: 64] = pick[63:0] | pick[127:64] | pick[191:128] | pick[255:192];
        end

        for (v = 0; v < 16; v = v + 1) begin : g_bias
            wire [16:0] point = {xin_word[16*v + 15], xin_word[16*v +: 16]};

            if (v < 2) begin : g_first
                assign x_next[17*v +: 17] = point + {14'd0, bias_first};
            end else if (v < 8) begin : g_rest
                assign x_next[17*v +: 17] = point + {16'd0, bias_rest};
            end else begin : g_none
                assign x_next[17*v +: 17] = point;
            end
        end
    endgenerate

    always @(posedge clk_eng) begin
        if (t3_valid) begin
            x <= x_next;
        end
    end

    // ------------------------------------------------------------------
    // butterfly
    // ------------------------------------------------------------------
    wire [255:0] y;

    mud_bfly8 u_bfly (
        .clk        (clk_eng),
        .mid_load   (t4_valid),
        .mid_radix2 (t4_pass == 2'd2),
        .x          (x),
        .out_load   (t5_valid),
        .out_div8   (t5_inverse & (t5_pass != 2'd2)),
        .out_div2   (t5_inverse & (t5_pass == 2'd2)),
        .out_swap   (t5_pass == 2'd3),
        .y          (y)
    );

    // ------------------------------------------------------------------
    // write requests and crossbar out select
    // ------------------------------------------------------------------
    wire [7:0]  wr_en_next;
    wire [15:0] wr_word_next;
    wire [15:0] xout_sel_next;
    wire [47:0] map_out_unused;
    wire [7:0]  wr_bank;
    reg  [7:0]  wr_en;
    reg  [15:0] wr_word;
    reg         wr_member;
    reg  [15:0] xout_sel;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_wr_bank
            localparam [1:0] PAIR = j;

            wire [1:0] l4_index;

            // lane pair {m4, m5} of the third pass, after the swap
            mud_ws_map u_map (
                .pos      ({1'b0, PAIR[0], PAIR[1], t5_index}),
                .l1_index (map_out_unused[12*j +: 2]),
                .l1_half  (map_out_unused[12*j + 2]),
                .l1_addr  (map_out_unused[12*j + 3 +: 4]),
                .l4_index (l4_index),
                .l4_half  (map_out_unused[12*j + 7]),
                .l4_addr  (map_out_unused[12*j + 8 +: 4])
            );

            // lane pair {m2, m1}, {m3, m0} or {m4, m5} by pass
            assign wr_bank[2*j +: 2] = (t5_pass == 2'd1) ? {t5_index[1] ^ PAIR[1], t5_index[0] ^ PAIR[0]}
                                     : (t5_pass == 2'd2) ? {t5_index[3] ^ PAIR[0], t5_index[2] ^ PAIR[1]}
                                     :                     l4_index;
        end

        for (b = 0; b < 4; b = b + 1) begin : g_wr
            localparam [1:0] INDEX = b;

            assign wr_en_next[2*b]     = t5_valid & (t5_pass == 2'd2);
            assign wr_en_next[2*b + 1] = t5_valid & (t5_pass != 2'd2);

            // second pass writes {m3, m2, m1, m0} with m3 = b0 ^ m5, m0 = b1 ^ m6
            assign wr_word_next[4*b +: 4] = (t5_pass == 2'd2) ? {t5_index[2] ^ INDEX[0], t5_index[1:0], t5_index[3] ^ INDEX[1]}
                                                              : t5_index;

            for (j = 0; j < 4; j = j + 1) begin : g_pair
                assign xout_sel_next[4*b + j] = t5_valid & (wr_bank[2*j +: 2] == INDEX);
            end
        end
    endgenerate

    always @(posedge clk_eng or negedge rst_n) begin
        if (!rst_n) begin
            wr_en     <= 8'd0;
            wr_word   <= 16'd0;
            wr_member <= 1'b0;
            xout_sel  <= 16'd0;
        end else begin
            wr_en     <= wr_en_next;
            wr_word   <= wr_word_next;
            wr_member <= t5_member;
            xout_sel  <= xout_sel_next;
        end
    end

    // ------------------------------------------------------------------
    // crossbar out and engine requests
    // ------------------------------------------------------------------
    wire [7:0]   eng_en;
    wire [47:0]  eng_addr;
    wire [511:0] eng_wdata;

    assign eng_en = rd_en | wr_en;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_xout
            wire [255:0] pick;
            wire [63:0]  word;

            for (j = 0; j < 4; j = j + 1) begin : g_pair
                assign pick[64*j +: 64] = {64{xout_sel[4*b + j]}} & y[64*j +: 64];
            end

            assign word = pick[63:0] | pick[127:64] | pick[191:128] | pick[255:192];

            assign eng_wdata[128*b +: 64]      = word;
            assign eng_wdata[128*b + 64 +: 64] = word;

            assign eng_addr[12*b +: 6]     = rd_en[2*b]     ? {1'b0, rd_member, rd_word[4*b +: 4]}
                                                            : {1'b0, wr_member, wr_word[4*b +: 4]};
            assign eng_addr[12*b + 6 +: 6] = rd_en[2*b + 1] ? {1'b0, rd_member, rd_word[4*b +: 4]}
                                                            : {1'b0, wr_member, wr_word[4*b +: 4]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // latency and command checks
    // ------------------------------------------------------------------
    // A group read in cycle r must be written in cycle r + 6, whatever the
    // overlap of the two passes in flight.
    reg       check_on;
    reg [5:0] check_read;
    reg [5:0] check_member;

    always @(posedge clk_eng or negedge rst_n) begin
        if (!rst_n) begin
            check_on     <= 1'b0;
            check_read   <= 6'd0;
            check_member <= 6'd0;
        end else begin
            check_on     <= 1'b1;
            check_read   <= {check_read[4:0], |rd_en};
            check_member <= {check_member[4:0], rd_member};
        end
    end

    always @(posedge clk_eng or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (check_on) begin
            assert ((|wr_en) == check_read[5]);
            assert (!(|wr_en) || (wr_member == check_member[5]));
            assert ((rd_en & wr_en) == 8'd0);
            if (cmd_xform) begin
                assert (!rd_active || (rd_index == 4'd15));
                assert (cmd_pass != 2'd0);
            end
        end
    end

    // ------------------------------------------------------------------
    // port block
    // ------------------------------------------------------------------
    mud_ws_port u_port (
        .clk        (clk_wsp),
        .rst_n      (rst_n),
        .free_rst_n (free_rst_n),
        .eng_en     (eng_en),
        .eng_we     (wr_en),
        .eng_addr   (eng_addr),
        .eng_wdata  (eng_wdata),
        .eng_wmask  ({16{1'b1}}),
        .res_en     (res_ws_en),
        .res_we     (res_ws_we),
        .res_addr   (res_ws_addr),
        .res_wdata  (res_ws_wdata),
        .res_wmask  (res_ws_wmask),
        .dec_en     (dec_ws_en),
        .dec_we     (dec_ws_we),
        .dec_addr   (dec_ws_addr),
        .dec_wdata  (dec_ws_wdata),
        .dec_wmask  (dec_ws_wmask),
        .d1_req     (d1_req),
        .d1_we      (d1_we),
        .d1_macro   (d1_macro),
        .d1_addr    (d1_addr),
        .d1_wdata   (d1_wdata),
        .d1_gnt     (d1_gnt),
        .d2_req     (d2_req),
        .d2_we      (d2_we),
        .d2_macro   (d2_macro),
        .d2_addr    (d2_addr),
        .d2_wdata   (d2_wdata),
        .d2_gnt     (d2_gnt),
        .sw_req     (sw_req),
        .sw_macro   (sw_macro),
        .sw_addr    (sw_addr),
        .sw_wdata   (sw_wdata),
        .sw_gnt     (sw_gnt),
        .sr_req     (sr_req),
        .sr_macro   (sr_macro),
        .sr_addr    (sr_addr),
        .sr_gnt     (sr_gnt),
        .ws_rdata   (ws_rdata),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din)
    );

endmodule
