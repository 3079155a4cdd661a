// ============================================================================
// mud_core.v  Detector core: units and their interconnect
// ============================================================================

module mud_core (
    input  wire         clk_pad,
    input  wire         rst_pad_n,
    input  wire         test_mode,
    input  wire         scan_en,

    input  wire         smp_clk_pad,
    input  wire [15:0]  smp_data,
    input  wire [1:0]   smp_ch,
    input  wire         smp_valid,
    input  wire         smp_frame,

    input  wire         ring_clk_pad,
    input  wire         ring_frame,
    input  wire         ring_din,
    output wire         ring_dout,

    output wire [15:0]  sym_data,
    output wire [1:0]   sym_ch,
    output wire         sym_valid,
    output wire         sym_first,
    output wire         sym_clk
);

    // ------------------------------------------------------------------
    // clocks and resets
    // ------------------------------------------------------------------
    wire        clk;
    wire        smp_clk;
    wire        ring_clk;
    wire        sym_clk_div;
    wire        sym_phase;
    wire        clk_eng;
    wire        clk_wsp;
    wire        clk_dec;
    wire        clk_res;
    wire        clk_out;
    wire        clk_smprd;
    wire        clk_bist;
    wire        clk_seq;
    wire        clk_smpwr;
    wire        core_rst_n;
    wire        smp_rst_n;
    wire        ring_rst_n;
    wire        sym_rst_n;
    wire        bist_rst_n;
    wire        free_rst_n;
    wire        smp_free_rst_n;
    wire        xs_core_rst_n;
    wire        xs_smp_rst_n;
    wire        core_in_reset;
    wire        smp_in_reset;
    wire        core_reset;
    wire        smp_reset;
    wire        bist_hold;
    wire        bist_active;
    wire [5:0]  gate_en;
    wire        seq_gate_en;
    wire        smpwr_gate_en;

    mud_clkrst u_clkrst (
        .clk_pad        (clk_pad),
        .smp_clk_pad    (smp_clk_pad),
        .ring_clk_pad   (ring_clk_pad),
        .rst_pad_n      (rst_pad_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .core_reset     (core_reset),
        .smp_reset      (smp_reset),
        .bist_hold      (bist_hold),
        .bist_active    (bist_active),
        .gate_en        (gate_en),
        .seq_gate_en    (seq_gate_en),
        .smpwr_gate_en  (smpwr_gate_en),
        .clk            (clk),
        .smp_clk        (smp_clk),
        .ring_clk       (ring_clk),
        .sym_clk_div    (sym_clk_div),
        .sym_phase      (sym_phase),
        .clk_eng        (clk_eng),
        .clk_wsp        (clk_wsp),
        .clk_dec        (clk_dec),
        .clk_res        (clk_res),
        .clk_out        (clk_out),
        .clk_smprd      (clk_smprd),
        .clk_bist       (clk_bist),
        .clk_seq        (clk_seq),
        .clk_smpwr      (clk_smpwr),
        .core_rst_n     (core_rst_n),
        .smp_rst_n      (smp_rst_n),
        .ring_rst_n     (ring_rst_n),
        .sym_rst_n      (sym_rst_n),
        .bist_rst_n     (bist_rst_n),
        .free_rst_n     (free_rst_n),
        .smp_free_rst_n (smp_free_rst_n),
        .xs_core_rst_n  (xs_core_rst_n),
        .xs_smp_rst_n   (xs_smp_rst_n),
        .core_in_reset  (core_in_reset),
        .smp_in_reset   (smp_in_reset)
    );

    // ------------------------------------------------------------------
    // sequencer
    // ------------------------------------------------------------------
    wire [3:0]  ival_start;
    wire [3:0]  ival_start_slot;
    wire [3:0]  ival_done;
    wire [3:0]  ival_done_slot;
    wire [7:0]  slot_free;
    wire [3:0]  cfg_enable;
    wire [7:0]  cfg_mod;
    wire [27:0] cfg_first;
    wire [27:0] cfg_last;
    wire        tap_req;
    wire [1:0]  tap_chan;
    wire [6:0]  tap_code;
    wire [59:0] tap_data;
    wire        tap_wr_go;
    wire        tap_wr_done;
    wire        cmd_valid;
    wire [2:0]  cmd_type;
    wire [1:0]  cmd_pass;
    wire        cmd_member;
    wire        job_pair;
    wire [3:0]  job_chan;
    wire [1:0]  job_fbslot;
    wire [3:0]  job_mod;
    wire [13:0] job_first;
    wire [13:0] job_last;
    wire        job_end;
    wire        out_busy;
    wire        dec_busy;

    mud_seq u_seq (
        .clk             (clk_seq),
        .clk_free        (clk),
        .rst_n           (core_rst_n),
        .xs_rst_n        (xs_core_rst_n),
        .free_rst_n      (free_rst_n),
        .ival_start      (ival_start),
        .ival_start_slot (ival_start_slot),
        .ival_done       (ival_done),
        .ival_done_slot  (ival_done_slot),
        .slot_free       (slot_free),
        .cfg_enable      (cfg_enable),
        .cfg_mod         (cfg_mod),
        .cfg_first       (cfg_first),
        .cfg_last        (cfg_last),
        .tap_req         (tap_req),
        .tap_chan        (tap_chan),
        .tap_wr_go       (tap_wr_go),
        .tap_wr_done     (tap_wr_done),
        .cmd_valid       (cmd_valid),
        .cmd_type        (cmd_type),
        .cmd_pass        (cmd_pass),
        .cmd_member      (cmd_member),
        .job_pair        (job_pair),
        .job_chan        (job_chan),
        .job_fbslot      (job_fbslot),
        .job_mod         (job_mod),
        .job_first       (job_first),
        .job_last        (job_last),
        .job_end         (job_end),
        .out_busy        (out_busy),
        .dec_busy        (dec_busy),
        .gate_en         (gate_en),
        .seq_gate_en     (seq_gate_en)
    );

    // ------------------------------------------------------------------
    // working store, engine and ports
    // ------------------------------------------------------------------
    wire [7:0]   res_ws_en;
    wire [7:0]   res_ws_we;
    wire [47:0]  res_ws_addr;
    wire [511:0] res_ws_wdata;
    wire [15:0]  res_ws_wmask;
    wire [7:0]   dec_ws_en;
    wire [7:0]   dec_ws_we;
    wire [47:0]  dec_ws_addr;
    wire [511:0] dec_ws_wdata;
    wire [15:0]  dec_ws_wmask;
    wire         d1_req;
    wire         d1_we;
    wire [2:0]   d1_macro;
    wire [5:0]   d1_addr;
    wire [63:0]  d1_wdata;
    wire         d1_gnt;
    wire         d2_req;
    wire         d2_we;
    wire [2:0]   d2_macro;
    wire [5:0]   d2_addr;
    wire [63:0]  d2_wdata;
    wire         d2_gnt;
    wire         sw_req;
    wire [2:0]   sw_macro;
    wire [5:0]   sw_addr;
    wire [63:0]  sw_wdata;
    wire         sw_gnt;
    wire         sr_req;
    wire [2:0]   sr_macro;
    wire [5:0]   sr_addr;
    wire         sr_gnt;
    wire [511:0] ws_rdata;
    wire [7:0]   ws_bist_en;
    wire [7:0]   ws_bist_men;
    wire [7:0]   ws_bist_wen;
    wire [7:0]   ws_bist_ren;
    wire [47:0]  ws_bist_addr;
    wire [511:0] ws_bist_din;

    mud_xform u_xform (
        .clk_eng       (clk_eng),
        .clk_wsp       (clk_wsp),
        .rst_n         (core_rst_n),
        .free_rst_n    (free_rst_n),
        .cmd_valid     (cmd_valid),
        .cmd_type      (cmd_type),
        .cmd_pass      (cmd_pass),
        .cmd_member    (cmd_member),
        .res_ws_en     (res_ws_en),
        .res_ws_we     (res_ws_we),
        .res_ws_addr   (res_ws_addr),
        .res_ws_wdata  (res_ws_wdata),
        .res_ws_wmask  (res_ws_wmask),
        .dec_ws_en     (dec_ws_en),
        .dec_ws_we     (dec_ws_we),
        .dec_ws_addr   (dec_ws_addr),
        .dec_ws_wdata  (dec_ws_wdata),
        .dec_ws_wmask  (dec_ws_wmask),
        .d1_req        (d1_req),
        .d1_we         (d1_we),
        .d1_macro      (d1_macro),
        .d1_addr       (d1_addr),
        .d1_wdata      (d1_wdata),
        .d1_gnt        (d1_gnt),
        .d2_req        (d2_req),
        .d2_we         (d2_we),
        .d2_macro      (d2_macro),
        .d2_addr       (d2_addr),
        .d2_wdata      (d2_wdata),
        .d2_gnt        (d2_gnt),
        .sw_req        (sw_req),
        .sw_macro      (sw_macro),
        .sw_addr       (sw_addr),
        .sw_wdata      (sw_wdata),
        .sw_gnt        (sw_gnt),
        .sr_req        (sr_req),
        .sr_macro      (sr_macro),
        .sr_addr       (sr_addr),
        .sr_gnt        (sr_gnt),
        .ws_rdata      (ws_rdata),
        .bist_en       (ws_bist_en),
        .bist_men      (ws_bist_men),
        .bist_wen      (ws_bist_wen),
        .bist_ren      (ws_bist_ren),
        .bist_addr     (ws_bist_addr),
        .bist_din      (ws_bist_din)
    );

    // ------------------------------------------------------------------
    // decision and tap scaling
    // ------------------------------------------------------------------
    wire [1:0]   dec_out_valid;
    wire [107:0] dec_out_w;
    wire         dec_out_last;
    wire         dec_out_member;
    wire [127:0] tap_rdata;
    wire [1:0]   tap_bist_en;
    wire [1:0]   tap_bist_men;
    wire [1:0]   tap_bist_wen;
    wire [1:0]   tap_bist_ren;
    wire [15:0]  tap_bist_addr;
    wire [127:0] tap_bist_din;

    mud_dec u_dec (
        .clk          (clk_dec),
        .rst_n        (core_rst_n),
        .free_rst_n   (free_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_type     (cmd_type),
        .cmd_pass     (cmd_pass),
        .cmd_member   (cmd_member),
        .job_chan     (job_chan),
        .job_mod      (job_mod),
        .job_first    (job_first),
        .job_last     (job_last),
        .dec_ws_en    (dec_ws_en),
        .dec_ws_we    (dec_ws_we),
        .dec_ws_addr  (dec_ws_addr),
        .dec_ws_wdata (dec_ws_wdata),
        .dec_ws_wmask (dec_ws_wmask),
        .ws_rdata     (ws_rdata),
        .d1_req       (d1_req),
        .d1_we        (d1_we),
        .d1_macro     (d1_macro),
        .d1_addr      (d1_addr),
        .d1_wdata     (d1_wdata),
        .d1_gnt       (d1_gnt),
        .d2_req       (d2_req),
        .d2_we        (d2_we),
        .d2_macro     (d2_macro),
        .d2_addr      (d2_addr),
        .d2_wdata     (d2_wdata),
        .d2_gnt       (d2_gnt),
        .tap_wr_go    (tap_wr_go),
        .tap_wr_chan  (tap_chan),
        .tap_wr_code  (tap_code),
        .tap_wr_data  (tap_data),
        .tap_wr_done  (tap_wr_done),
        .out_valid    (dec_out_valid),
        .out_w        (dec_out_w),
        .out_last     (dec_out_last),
        .out_member   (dec_out_member),
        .busy         (dec_busy),
        .tap_rdata    (tap_rdata),
        .bist_en      (tap_bist_en),
        .bist_men     (tap_bist_men),
        .bist_wen     (tap_bist_wen),
        .bist_ren     (tap_bist_ren),
        .bist_addr    (tap_bist_addr),
        .bist_din     (tap_bist_din)
    );

    // ------------------------------------------------------------------
    // load and residual
    // ------------------------------------------------------------------
    wire [1:0]  fb_rd_en;
    wire [15:0] fb_rd_addr;
    wire [63:0] fb_rd_data;

    mud_resid u_resid (
        .clk          (clk_res),
        .rst_n        (core_rst_n),
        .free_rst_n   (free_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_type     (cmd_type),
        .job_pair     (job_pair),
        .job_chan     (job_chan),
        .job_fbslot   (job_fbslot),
        .fb_rd_en     (fb_rd_en),
        .fb_rd_addr   (fb_rd_addr),
        .fb_rd_data   (fb_rd_data),
        .res_ws_en    (res_ws_en),
        .res_ws_we    (res_ws_we),
        .res_ws_addr  (res_ws_addr),
        .res_ws_wdata (res_ws_wdata),
        .res_ws_wmask (res_ws_wmask),
        .ws_rdata     (ws_rdata)
    );

    // ------------------------------------------------------------------
    // output
    // ------------------------------------------------------------------
    mud_out u_out (
        .clk        (clk_out),
        .clk_free   (clk),
        .rst_n      (core_rst_n),
        .free_rst_n (free_rst_n),
        .clk_sym    (sym_clk_div),
        .sym_phase  (sym_phase),
        .sym_rst_n  (sym_rst_n),
        .cmd_valid  (cmd_valid),
        .cmd_type   (cmd_type),
        .cmd_member (cmd_member),
        .job_chan   (job_chan),
        .dec_valid  (dec_out_valid),
        .dec_w      (dec_out_w),
        .dec_last   (dec_out_last),
        .dec_member (dec_out_member),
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
        .busy       (out_busy),
        .sym_data   (sym_data),
        .sym_ch     (sym_ch),
        .sym_valid  (sym_valid),
        .sym_first  (sym_first),
        .sym_clk    (sym_clk)
    );

    // ------------------------------------------------------------------
    // sample input
    // ------------------------------------------------------------------
    wire [11:0] err_request;
    wire [11:0] err_ack;
    wire [1:0]  fb_bist_en;
    wire [1:0]  fb_bist_a_men;
    wire [1:0]  fb_bist_a_wen;
    wire [15:0] fb_bist_a_addr;
    wire [63:0] fb_bist_a_din;
    wire [1:0]  fb_bist_b_men;
    wire [1:0]  fb_bist_b_ren;
    wire [15:0] fb_bist_b_addr;

    mud_smp_in u_smp_in (
        .smp_clk         (smp_clk),
        .clk_wr          (clk_smpwr),
        .smp_rst_n       (smp_rst_n),
        .smp_xs_rst_n    (xs_smp_rst_n),
        .smp_free_rst_n  (smp_free_rst_n),
        .smp_data        (smp_data),
        .smp_ch          (smp_ch),
        .smp_valid       (smp_valid),
        .smp_frame       (smp_frame),
        .err_request     (err_request),
        .err_ack         (err_ack),
        .smpwr_gate_en   (smpwr_gate_en),
        .clk             (clk),
        .clk_rd          (clk_smprd),
        .free_rst_n      (free_rst_n),
        .clk_seq         (clk_seq),
        .cfg_enable      (cfg_enable),
        .ival_start      (ival_start),
        .ival_start_slot (ival_start_slot),
        .ival_done       (ival_done),
        .ival_done_slot  (ival_done_slot),
        .slot_free       (slot_free),
        .fb_rd_en        (fb_rd_en),
        .fb_rd_addr      (fb_rd_addr),
        .fb_rd_data      (fb_rd_data),
        .bist_en         (fb_bist_en),
        .bist_a_men      (fb_bist_a_men),
        .bist_a_wen      (fb_bist_a_wen),
        .bist_a_addr     (fb_bist_a_addr),
        .bist_a_din      (fb_bist_a_din),
        .bist_b_men      (fb_bist_b_men),
        .bist_b_ren      (fb_bist_b_ren),
        .bist_b_addr     (fb_bist_b_addr)
    );

    // ------------------------------------------------------------------
    // register ring
    // ------------------------------------------------------------------
    wire        bist_start;
    wire        bist_stop;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_fail;
    wire [11:0] bist_result;

    mud_ring u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_frame    (ring_frame),
        .ring_din      (ring_din),
        .ring_dout     (ring_dout),
        .core_reset    (core_reset),
        .smp_reset     (smp_reset),
        .err_request   (err_request),
        .err_ack       (err_ack),
        .clk           (clk),
        .rst_n         (bist_rst_n),
        .cfg_enable    (cfg_enable),
        .cfg_mod       (cfg_mod),
        .cfg_first     (cfg_first),
        .cfg_last      (cfg_last),
        .tap_req       (tap_req),
        .tap_chan      (tap_chan),
        .tap_code      (tap_code),
        .tap_data      (tap_data),
        .tap_wr_done   (tap_wr_done),
        .bist_start    (bist_start),
        .bist_stop     (bist_stop),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_result   (bist_result),
        .core_in_reset (core_in_reset),
        .smp_in_reset  (smp_in_reset)
    );

    // ------------------------------------------------------------------
    // memory BIST
    // ------------------------------------------------------------------
    mud_mbist u_mbist (
        .clk            (clk),
        .clk_bist       (clk_bist),
        .rst_n          (bist_rst_n),
        .bist_start     (bist_start),
        .bist_stop      (bist_stop),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_result    (bist_result),
        .bist_hold      (bist_hold),
        .bist_active    (bist_active),
        .core_in_reset  (core_in_reset),
        .smp_in_reset   (smp_in_reset),
        .fb_bist_en     (fb_bist_en),
        .fb_bist_a_men  (fb_bist_a_men),
        .fb_bist_a_wen  (fb_bist_a_wen),
        .fb_bist_a_addr (fb_bist_a_addr),
        .fb_bist_a_din  (fb_bist_a_din),
        .fb_bist_b_men  (fb_bist_b_men),
        .fb_bist_b_ren  (fb_bist_b_ren),
        .fb_bist_b_addr (fb_bist_b_addr),
        .fb_rdata       (fb_rd_data),
        .ws_bist_en     (ws_bist_en),
        .ws_bist_men    (ws_bist_men),
        .ws_bist_wen    (ws_bist_wen),
        .ws_bist_ren    (ws_bist_ren),
        .ws_bist_addr   (ws_bist_addr),
        .ws_bist_din    (ws_bist_din),
        .ws_rdata       (ws_rdata),
        .tap_bist_en    (tap_bist_en),
        .tap_bist_men   (tap_bist_men),
        .tap_bist_wen   (tap_bist_wen),
        .tap_bist_ren   (tap_bist_ren),
        .tap_bist_addr  (tap_bist_addr),
        .tap_bist_din   (tap_bist_din),
        .tap_rdata      (tap_rdata)
    );

endmodule
