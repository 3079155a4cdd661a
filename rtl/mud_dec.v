// ============================================================================
// mud_dec.v  Decision, tap scaling and regeneration
// ============================================================================

module mud_dec (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass commands and job context
    input  wire         cmd_valid,
    input  wire [2:0]   cmd_type,
    input  wire [1:0]   cmd_pass,
    input  wire         cmd_member,
    input  wire [3:0]   job_chan,
    input  wire [3:0]   job_mod,
    input  wire [13:0]  job_first,
    input  wire [13:0]  job_last,

    // pass requests to the working store
    output wire [7:0]   dec_ws_en,
    output wire [7:0]   dec_ws_we,
    output wire [47:0]  dec_ws_addr,
    output wire [511:0] dec_ws_wdata,
    output wire [15:0]  dec_ws_wmask,
    input  wire [511:0] ws_rdata,

    // decision-word ports
    output wire         d1_req,
    output wire         d1_we,
    output wire [2:0]   d1_macro,
    output wire [5:0]   d1_addr,
    output wire [63:0]  d1_wdata,
    input  wire         d1_gnt,

    output wire         d2_req,
    output wire         d2_we,
    output wire [2:0]   d2_macro,
    output wire [5:0]   d2_addr,
    output wire [63:0]  d2_wdata,
    input  wire         d2_gnt,

    // tap write
    input  wire         tap_wr_go,
    input  wire [1:0]   tap_wr_chan,
    input  wire [6:0]   tap_wr_code,
    input  wire [59:0]  tap_wr_data,
    output wire         tap_wr_done,

    // derotated values of the output pass
    output wire [1:0]   out_valid,
    output wire [107:0] out_w,
    output wire         out_last,
    output wire         out_member,

    output wire         busy,

    // tap macros: capture registers and BIST ports
    output wire [127:0] tap_rdata,
    input  wire [1:0]   bist_en,
    input  wire [1:0]   bist_men,
    input  wire [1:0]   bist_wen,
    input  wire [1:0]   bist_ren,
    input  wire [15:0]  bist_addr,
    input  wire [127:0] bist_din
);

    // ------------------------------------------------------------------
    // pass commands
    // ------------------------------------------------------------------
    wire cmd_dec;
    wire cmd_out;
    wire pass_start;

    assign cmd_dec    = cmd_valid & (cmd_type == 3'd4);
    assign cmd_out    = cmd_valid & (cmd_type == 3'd5);
    assign pass_start = cmd_dec | cmd_out;

    reg       run;
    reg [6:0] pass_count;
    reg       pass_member;
    reg       pass_regen;
    reg       pass_back;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run         <= 1'b0;
            pass_count  <= 7'd0;
            pass_member <= 1'b0;
            pass_regen  <= 1'b0;
            pass_back   <= 1'b0;
        end else if (pass_start) begin
            run         <= 1'b1;
            pass_count  <= 7'd0;
            pass_member <= cmd_member;
            pass_regen  <= cmd_dec;
            pass_back   <= cmd_out | (cmd_pass == 2'd2);
        end else if (run) begin
            run         <= (pass_count != 7'd64);
            pass_count  <= pass_count + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // read requests
    // ------------------------------------------------------------------
    // Each request is formed a cycle ahead from the next state of the pass
    // counters and registered, so that the grants of the port block see
    // flops. The job context holds for the whole job, so its value a cycle
    // ahead is the one of the request cycle.
    wire        run_next;
    wire        member_next;
    wire [5:0]  pair;
    wire [5:0]  pair_next;
    wire [6:0]  row_even_next;
    wire [6:0]  row_odd_next;
    wire [13:0] row_read_unused;

    assign run_next    = pass_start | (run & (pass_count != 7'd64));
    assign member_next = pass_start ? cmd_member : pass_member;

    mud_dec_rho u_rho_read (
        .clk           (clk),
        .rst_n         (rst_n),
        .load          (pass_start),
        .step          (run),
        .pair          (pair),
        .row_even      (row_read_unused[6:0]),
        .row_odd       (row_read_unused[13:7]),
        .pair_next     (pair_next),
        .row_even_next (row_even_next),
        .row_odd_next  (row_odd_next)
    );

    wire [1:0]  l4_index_even;
    wire        l4_half_even;
    wire [3:0]  l4_addr_even;
    wire [1:0]  l4_index_odd;
    wire        l4_half_odd;
    wire [3:0]  l4_addr_odd;
    wire [13:0] map_read_unused;

    mud_ws_map u_map_read_even (
        .pos      (row_even_next),
        .l1_index (map_read_unused[1:0]),
        .l1_half  (map_read_unused[2]),
        .l1_addr  (map_read_unused[6:3]),
        .l4_index (l4_index_even),
        .l4_half  (l4_half_even),
        .l4_addr  (l4_addr_even)
    );

    mud_ws_map u_map_read_odd (
        .pos      (row_odd_next),
        .l1_index (map_read_unused[8:7]),
        .l1_half  (map_read_unused[9]),
        .l1_addr  (map_read_unused[13:10]),
        .l4_index (l4_index_odd),
        .l4_half  (l4_half_odd),
        .l4_addr  (l4_addr_odd)
    );

    // active codes
    wire [6:0] code_first;
    wire [6:0] code_last;
    wire [6:0] code_even;
    wire [6:0] code_odd;
    wire       read_even_next;
    wire       read_odd_next;

    assign code_first     = member_next ? job_first[13:7] : job_first[6:0];
    assign code_last      = member_next ? job_last[13:7] : job_last[6:0];
    assign code_even      = {pair_next, 1'b0};
    assign code_odd       = {pair_next, 1'b1};
    assign read_even_next = run_next & (code_even >= code_first) & (code_even <= code_last);
    assign read_odd_next  = run_next & (code_odd >= code_first) & (code_odd <= code_last);

    // code values from bank B
    wire [3:0]  read_en_next;
    wire [23:0] read_addr_next;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_read
            wire hit_even;
            wire hit_odd;

            assign hit_even                 = read_even_next & (l4_index_even == k);
            assign hit_odd                  = read_odd_next & (l4_index_odd == k);
            assign read_en_next[k]          = hit_even | hit_odd;
            assign read_addr_next[6*k +: 6] = {1'b0, member_next, hit_even ? l4_addr_even : l4_addr_odd};
        end
    endgenerate

    reg        read_even;
    reg        read_odd;
    reg [3:0]  read_en;
    reg [23:0] read_addr;
    reg [2:0]  loc_even_s1;
    reg [2:0]  loc_odd_s1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_even   <= 1'b0;
            read_odd    <= 1'b0;
            read_en     <= 4'd0;
            read_addr   <= 24'd0;
            loc_even_s1 <= 3'd0;
            loc_odd_s1  <= 3'd0;
        end else begin
            read_even   <= read_even_next;
            read_odd    <= read_odd_next;
            read_en     <= read_en_next;
            read_addr   <= read_addr_next;
            loc_even_s1 <= {l4_index_even, l4_half_even};
            loc_odd_s1  <= {l4_index_odd, l4_half_odd};
        end
    end

    // ------------------------------------------------------------------
    // tap macros
    // ------------------------------------------------------------------
    wire [1:0]   tap_men;
    wire [1:0]   tap_wen;
    wire [1:0]   tap_ren;
    wire [15:0]  tap_addr;
    wire [63:0]  tap_din;
    wire [127:0] tap_dout;
    wire [1:0]   chan;
    wire         tap_busy;

    assign chan = pass_member ? job_chan[3:2] : job_chan[1:0];

    mud_dec_tap u_tap_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .free_rst_n (free_rst_n),
        .read       ({read_odd, read_even}),
        .read_addr  ({chan, pair}),
        .write_go   (tap_wr_go),
        .write_chan (tap_wr_chan),
        .write_code (tap_wr_code),
        .write_data (tap_wr_data),
        .write_done (tap_wr_done),
        .busy       (tap_busy),
        .bist_en    (bist_en),
        .men        (tap_men),
        .wen        (tap_wen),
        .ren        (tap_ren),
        .addr       (tap_addr),
        .din        (tap_din),
        .dout       (tap_dout),
        .rdata      (tap_rdata)
    );

    mud_ram_tap u_tap0 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (tap_men[0]),
        .wen        (tap_wen[0]),
        .ren        (tap_ren[0]),
        .addr       (tap_addr[7:0]),
        .din        (tap_din),
        .bm         ({64{1'b1}}),
        .dout       (tap_dout[63:0]),
        .bist_en    (bist_en[0]),
        .bist_men   (bist_men[0]),
        .bist_wen   (bist_wen[0]),
        .bist_ren   (bist_ren[0]),
        .bist_addr  (bist_addr[7:0]),
        .bist_din   (bist_din[63:0])
    );

    mud_ram_tap u_tap1 (
        .clk        (clk),
        .free_rst_n (free_rst_n),
        .men        (tap_men[1]),
        .wen        (tap_wen[1]),
        .ren        (tap_ren[1]),
        .addr       (tap_addr[15:8]),
        .din        (tap_din),
        .bm         ({64{1'b1}}),
        .dout       (tap_dout[127:64]),
        .bist_en    (bist_en[1]),
        .bist_men   (bist_men[1]),
        .bist_wen   (bist_wen[1]),
        .bist_ren   (bist_ren[1]),
        .bist_addr  (bist_addr[15:8]),
        .bist_din   (bist_din[127:64])
    );

    // ------------------------------------------------------------------
    // stage control
    // ------------------------------------------------------------------
    // Bit s of each vector belongs to the pair in stage s: 2 SRAM,
    // 3 capture, 4 add-back, 5 products, 6 sums, 7 slicing,
    // 8 regeneration, 9 bins.
    reg [9:2] valid;
    reg [8:2] first;
    reg [8:2] last;
    reg [9:2] member;
    reg [8:2] regen;
    reg [8:2] back;
    reg [8:2] act_even;
    reg [8:2] act_odd;
    reg [2:0] loc_even_s2;
    reg [2:0] loc_even_s3;
    reg [7:0] pick_even_s4;
    reg [2:0] loc_odd_s2;
    reg [2:0] loc_odd_s3;
    reg [7:0] pick_odd_s4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid        <= 8'd0;
            first        <= 7'd0;
            last         <= 7'd0;
            member       <= 8'd0;
            regen        <= 7'd0;
            back         <= 7'd0;
            act_even     <= 7'd0;
            act_odd      <= 7'd0;
            loc_even_s2  <= 3'd0;
            loc_even_s3  <= 3'd0;
            pick_even_s4 <= 8'd0;
            loc_odd_s2   <= 3'd0;
            loc_odd_s3   <= 3'd0;
            pick_odd_s4  <= 8'd0;
        end else begin
            valid        <= {valid[8:2], run};
            first        <= {first[7:2], run & (pass_count == 7'd0)};
            last         <= {last[7:2], run & (pass_count == 7'd64)};
            member       <= {member[8:2], pass_member};
            regen        <= {regen[7:2], pass_regen};
            back         <= {back[7:2], pass_back};
            act_even     <= {act_even[7:2], read_even};
            act_odd      <= {act_odd[7:2], read_odd};
            loc_even_s2  <= loc_even_s1;
            loc_even_s3  <= loc_even_s2;
            pick_even_s4 <= 8'd1 << loc_even_s3;
            loc_odd_s2   <= loc_odd_s1;
            loc_odd_s3   <= loc_odd_s2;
            pick_odd_s4  <= 8'd1 << loc_odd_s3;
        end
    end

    // ------------------------------------------------------------------
    // code values
    // ------------------------------------------------------------------
    // Bit 2k+h of a pick vector selects half h of bank-B macro k, so the
    // values leave the capture registers through a single AND-OR.
    wire [255:0] bank_b_halves;
    wire [255:0] pick_even;
    wire [255:0] pick_odd;
    wire [31:0]  value_even;
    wire [31:0]  value_odd;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_pick
            assign bank_b_halves[32*k +: 32] = ws_rdata[128*(k/2) + 64 + 32*(k%2) +: 32];
            assign pick_even[32*k +: 32]     = {32{pick_even_s4[k]}} & bank_b_halves[32*k +: 32];
            assign pick_odd[32*k +: 32]      = {32{pick_odd_s4[k]}} & bank_b_halves[32*k +: 32];
        end
    endgenerate

    assign value_even = pick_even[31:0] | pick_even[63:32] | pick_even[95:64] | pick_even[127:96]
                      | pick_even[159:128] | pick_even[191:160] | pick_even[223:192] | pick_even[255:224];
    assign value_odd  = pick_odd[31:0] | pick_odd[63:32] | pick_odd[95:64] | pick_odd[127:96]
                      | pick_odd[159:128] | pick_odd[191:160] | pick_odd[223:192] | pick_odd[255:224];

    // ------------------------------------------------------------------
    // decision words
    // ------------------------------------------------------------------
    wire [11:0] levels_back;
    wire [5:0]  level_even;
    wire [5:0]  level_odd;
    wire        words_busy;
    wire [1:0]  modulation;

    assign modulation = member[7] ? job_mod[3:2] : job_mod[1:0];

    mud_dec_words u_words (
        .clk          (clk),
        .rst_n        (rst_n),
        .free_rst_n   (free_rst_n),
        .start        (pass_start),
        .start_member (cmd_member),
        .start_fetch  (cmd_out | (cmd_dec & (cmd_pass == 2'd2))),
        .start_output (cmd_out),
        .use_valid    (valid[4] & back[4]),
        .use_first    (first[4]),
        .use_levels   (levels_back),
        .next_first   (first[3]),
        .next_member  (member[3]),
        .take_valid   (valid[8] & regen[8]),
        .take_first   (first[8]),
        .take_last    (last[8]),
        .take_member  (member[8]),
        .take_stage2  (back[8]),
        .take_levels  ({level_odd, level_even}),
        .take_active  ({act_odd[8], act_even[8]}),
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
        .rdata_ws0    (ws_rdata[47:0]),
        .rdata_ws2    (ws_rdata[175:128]),
        .busy         (words_busy)
    );

    // ------------------------------------------------------------------
    // code lanes
    // ------------------------------------------------------------------
    wire [53:0] rotated_even;
    wire [53:0] rotated_odd;
    wire [59:0] taps_even_s8;
    wire [59:0] taps_odd_s8;

    mud_dec_lane u_lane_even (
        .clk          (clk),
        .load_s5      (valid[4] & act_even[4]),
        .load_s5_taps (valid[4] & act_even[4] & regen[4]),
        .add_back     (back[4]),
        .value        (value_even),
        .taps         (tap_rdata[59:0]),
        .level_back   (levels_back[5:0]),
        .load_s6      (valid[5] & act_even[5]),
        .load_s6_taps (valid[5] & act_even[5] & regen[5]),
        .load_s7      (valid[6] & act_even[6]),
        .load_s7_taps (valid[6] & act_even[6] & regen[6]),
        .load_s8      (valid[7] & act_even[7] & regen[7]),
        .modulation   (modulation),
        .rotated      (rotated_even),
        .level        (level_even),
        .taps_s8      (taps_even_s8)
    );

    mud_dec_lane u_lane_odd (
        .clk          (clk),
        .load_s5      (valid[4] & act_odd[4]),
        .load_s5_taps (valid[4] & act_odd[4] & regen[4]),
        .add_back     (back[4]),
        .value        (value_odd),
        .taps         (tap_rdata[123:64]),
        .level_back   (levels_back[11:6]),
        .load_s6      (valid[5] & act_odd[5]),
        .load_s6_taps (valid[5] & act_odd[5] & regen[5]),
        .load_s7      (valid[6] & act_odd[6]),
        .load_s7_taps (valid[6] & act_odd[6] & regen[6]),
        .load_s8      (valid[7] & act_odd[7] & regen[7]),
        .modulation   (modulation),
        .rotated      (rotated_odd),
        .level        (level_odd),
        .taps_s8      (taps_odd_s8)
    );

    // ------------------------------------------------------------------
    // regeneration and bins
    // ------------------------------------------------------------------
    wire [31:0] bin_even;
    wire [31:0] bin_odd;

    mud_dec_regen u_regen (
        .clk         (clk),
        .load_s9     (valid[8] & regen[8]),
        .active_even (act_even[8]),
        .active_odd  (act_odd[8]),
        .taps_even   (taps_even_s8),
        .taps_odd    (taps_odd_s8),
        .level_even  (level_even),
        .level_odd   (level_odd),
        .bin_even    (bin_even),
        .bin_odd     (bin_odd)
    );

    // ------------------------------------------------------------------
    // bin writes
    // ------------------------------------------------------------------
    // Like the reads, the bin write of the next cycle is looked up from the
    // next state of the row register and registered by macro.
    wire        bin_write_next;
    wire [5:0]  pair_write_unused;
    wire [19:0] row_write_unused;
    wire [6:0]  row_write_even;
    wire [6:0]  row_write_odd;

    assign bin_write_next = valid[8] & regen[8] & ~first[8];

    mud_dec_rho u_rho_write (
        .clk           (clk),
        .rst_n         (rst_n),
        .load          (valid[8] & first[8]),
        .step          (valid[9]),
        .pair          (pair_write_unused),
        .row_even      (row_write_unused[6:0]),
        .row_odd       (row_write_unused[13:7]),
        .pair_next     (row_write_unused[19:14]),
        .row_even_next (row_write_even),
        .row_odd_next  (row_write_odd)
    );

    wire [1:0]  l1_index_even;
    wire        l1_half_even;
    wire [3:0]  l1_addr_even;
    wire [1:0]  l1_index_odd;
    wire        l1_half_odd;
    wire [3:0]  l1_addr_odd;
    wire [13:0] map_write_unused;

    mud_ws_map u_map_write_even (
        .pos      (row_write_even),
        .l1_index (l1_index_even),
        .l1_half  (l1_half_even),
        .l1_addr  (l1_addr_even),
        .l4_index (map_write_unused[1:0]),
        .l4_half  (map_write_unused[2]),
        .l4_addr  (map_write_unused[6:3])
    );

    mud_ws_map u_map_write_odd (
        .pos      (row_write_odd),
        .l1_index (l1_index_odd),
        .l1_half  (l1_half_odd),
        .l1_addr  (l1_addr_odd),
        .l4_index (map_write_unused[8:7]),
        .l4_half  (map_write_unused[9]),
        .l4_addr  (map_write_unused[13:10])
    );

    reg [3:0]  write_en;
    reg [15:0] write_word;
    reg [3:0]  write_low_even;
    reg [3:0]  write_high_even;
    reg [7:0]  write_mask;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_write
            wire hit_even;
            wire hit_odd;

            assign hit_even = bin_write_next & (l1_index_even == k);
            assign hit_odd  = bin_write_next & (l1_index_odd == k);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_en[k]          <= 1'b0;
                    write_word[4*k +: 4] <= 4'd0;
                    write_low_even[k]    <= 1'b0;
                    write_high_even[k]   <= 1'b0;
                    write_mask[2*k +: 2] <= 2'b00;
                end else begin
                    write_en[k]          <= hit_even | hit_odd;
                    write_word[4*k +: 4] <= hit_even ? l1_addr_even : l1_addr_odd;
                    write_low_even[k]    <= hit_even & ~l1_half_even;
                    write_high_even[k]   <= hit_even & l1_half_even;
                    write_mask[2*k +: 2] <= {(hit_even & l1_half_even) | (hit_odd & l1_half_odd),
                                             (hit_even & ~l1_half_even) | (hit_odd & ~l1_half_odd)};
                end
            end
        end
    endgenerate

    wire [23:0]  write_addr;
    wire [255:0] write_data;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_write_data
            assign write_addr[6*k +: 6]   = {1'b0, member[9], write_word[4*k +: 4]};
            assign write_data[64*k +: 64] = {write_high_even[k] ? bin_even : bin_odd,
                                             write_low_even[k] ? bin_even : bin_odd};
        end
    endgenerate

    // ------------------------------------------------------------------
    // working-store requests
    // ------------------------------------------------------------------
    // Reads go to bank B (odd macros) and bin writes to bank A (even).
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_ports
            assign dec_ws_en[2*k]              = write_en[k];
            assign dec_ws_en[2*k+1]            = read_en[k];
            assign dec_ws_we[2*k]              = write_en[k];
            assign dec_ws_we[2*k+1]            = 1'b0;
            assign dec_ws_addr[12*k +: 6]      = write_addr[6*k +: 6];
            assign dec_ws_addr[12*k+6 +: 6]    = read_addr[6*k +: 6];
            assign dec_ws_wdata[128*k +: 64]   = write_data[64*k +: 64];
            assign dec_ws_wdata[128*k+64 +: 64] = 64'd0;
            assign dec_ws_wmask[4*k +: 2]      = write_mask[2*k +: 2];
            assign dec_ws_wmask[4*k+2 +: 2]    = 2'b00;
        end
    endgenerate

    // ------------------------------------------------------------------
    // output pass
    // ------------------------------------------------------------------
    reg [1:0] out_valid_q;
    reg       out_last_q;
    reg       out_member_q;
    wire      out_pair;

    assign out_pair = valid[6] & back[6] & ~regen[6];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q  <= 2'd0;
            out_last_q   <= 1'b0;
            out_member_q <= 1'b0;
        end else begin
            out_valid_q  <= {out_pair & ~first[6] & act_odd[6], out_pair & ~first[6] & act_even[6]};
            out_last_q   <= out_pair & last[6];
            if (out_pair) begin
                out_member_q <= member[6];
            end
        end
    end

    assign out_valid  = out_valid_q;
    assign out_w      = {rotated_odd, rotated_even};
    assign out_last   = out_last_q;
    assign out_member = out_member_q;

    assign busy = run | (|valid) | words_busy | tap_busy;

    // capture bits of other units
    wire [231:0] rdata_unused;

    assign rdata_unused = {ws_rdata[447:384], ws_rdata[319:256], ws_rdata[191:176], ws_rdata[127:48],
                           tap_rdata[127:124], tap_rdata[63:60]};

    // ------------------------------------------------------------------
    // design checks
    // ------------------------------------------------------------------
    // Checks start one edge after the domain reset ends. They also wait for
    // the chip reset, whose level is set before the first clock edge even in
    // a simulation that starts from random flop states.
    reg checking;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (checking) begin
            assert (!(pass_start & run & (pass_count != 7'd64)));
            assert (!(cmd_dec & (cmd_pass != 2'd1) & (cmd_pass != 2'd2)));
            if (read_even_next & read_odd_next & (l4_index_even == l4_index_odd)) begin
                assert ((l4_addr_even == l4_addr_odd) & (l4_half_even != l4_half_odd));
            end
            if (bin_write_next & (l1_index_even == l1_index_odd)) begin
                assert ((l1_addr_even == l1_addr_odd) & (l1_half_even != l1_half_odd));
            end
        end
    end

endmodule
