// ============================================================================
// mud_resid.v  Chip load, residual subtract and saturation
// ============================================================================

module mud_resid (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass commands and job context
    input  wire         cmd_valid,
    input  wire [2:0]   cmd_type,
    input  wire         job_pair,
    input  wire [3:0]   job_chan,
    input  wire [1:0]   job_fbslot,

    // frame-buffer read ports
    output wire [1:0]   fb_rd_en,
    output wire [15:0]  fb_rd_addr,
    input  wire [63:0]  fb_rd_data,

    // pass requests to the working store
    output wire [7:0]   res_ws_en,
    output wire [7:0]   res_ws_we,
    output wire [47:0]  res_ws_addr,
    output wire [511:0] res_ws_wdata,
    output wire [15:0]  res_ws_wmask,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] ws_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    genvar k;

    // ------------------------------------------------------------------
    // pass control
    // ------------------------------------------------------------------
    wire       start;
    reg        req_on;
    reg  [5:0] req_word;
    reg        pass_res;
    reg  [2:0] stage_valid;
    reg  [5:0] fetch_word;
    reg        wr_valid;
    wire       pass_busy;

    assign start     = cmd_valid & ((cmd_type == 3'd0) | (cmd_type == 3'd1));
    assign pass_busy = req_on | (|stage_valid) | wr_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_on      <= 1'b0;
            req_word    <= 6'd0;
            pass_res    <= 1'b0;
            stage_valid <= 3'b000;
            fetch_word  <= 6'd0;
            wr_valid    <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], req_on};
            wr_valid    <= stage_valid[2];

            if (start) begin
                req_on   <= 1'b1;
                req_word <= 6'd0;
                pass_res <= cmd_type[0];
            end else if (req_on) begin
                req_word <= req_word + 6'd1;
                if (req_word == 6'd63) begin
                    req_on <= 1'b0;
                end
            end

            if (start) begin
                fetch_word <= 6'd0;
            end else if (stage_valid[1]) begin
                fetch_word <= fetch_word + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // lanes
    // ------------------------------------------------------------------
    // Lane 0 serves member 0 and lane 1 serves member 1 of a pair. Each
    // lane reads the frame buffer of its channel, chosen by channel bit 1.
    wire       lane0_fb;
    wire       lane1_fb;
    wire [5:0] lane1_req_word;
    wire [5:0] lane1_fetch_word;

    assign lane0_fb         = job_chan[1];
    assign lane1_fb         = job_chan[3];
    assign lane1_req_word   = req_word ^ 6'd1;
    assign lane1_fetch_word = fetch_word ^ 6'd1;

    // ------------------------------------------------------------------
    // frame-buffer requests
    // ------------------------------------------------------------------
    wire       lane0_on_fb0;
    wire       lane0_on_fb1;
    wire       lane1_on_fb0;
    wire       lane1_on_fb1;
    wire [7:0] lane0_fb_addr;
    wire [7:0] lane1_fb_addr;

    assign lane0_on_fb0 = req_on & ~lane0_fb;
    assign lane0_on_fb1 = req_on & lane0_fb;
    assign lane1_on_fb0 = req_on & job_pair & ~lane1_fb;
    assign lane1_on_fb1 = req_on & job_pair & lane1_fb;

    assign lane0_fb_addr = {job_chan[0], job_fbslot[0], req_word};
    assign lane1_fb_addr = {job_chan[2], job_fbslot[1], lane1_req_word};

    assign fb_rd_en[0]      = lane0_on_fb0 | lane1_on_fb0;
    assign fb_rd_en[1]      = lane0_on_fb1 | lane1_on_fb1;
    assign fb_rd_addr[7:0]  = ({8{lane0_on_fb0}} & lane0_fb_addr)
                            | ({8{lane1_on_fb0}} & lane1_fb_addr);
    assign fb_rd_addr[15:8] = ({8{lane0_on_fb1}} & lane0_fb_addr)
                            | ({8{lane1_on_fb1}} & lane1_fb_addr);

    // ------------------------------------------------------------------
    // regenerated-chip reads
    // ------------------------------------------------------------------
    // Read j covers position 2w + j for lane 0 (j = 0, 1) and
    // 2(w^1) + j - 2 for lane 1 (j = 2, 3), all in layout L4 of bank B.
    // The reads of the next cycle are looked up from the next state of the
    // request counter and registered by macro, so that the grants of the
    // port block see flops. The job context holds for the whole job.
    wire       req_on_next;
    wire [5:0] req_word_next;
    wire       pass_res_next;
    wire [5:0] lane1_req_word_next;

    assign req_on_next         = start | (req_on & (req_word != 6'd63));
    assign req_word_next       = start  ? 6'd0
                               : req_on ? req_word + 6'd1
                               :          req_word;
    assign pass_res_next       = start ? cmd_type[0] : pass_res;
    assign lane1_req_word_next = req_word_next ^ 6'd1;

    wire [27:0] regen_pos;
    wire [3:0]  regen_on;
    wire [7:0]  regen_index;
    wire [15:0] regen_addr;
    wire [3:0]  regen_half_unused;
    wire [7:0]  regen_l1_index_unused;
    wire [3:0]  regen_l1_half_unused;
    wire [15:0] regen_l1_addr_unused;

    assign regen_pos[6:0]   = {req_word_next, 1'b0};
    assign regen_pos[13:7]  = {req_word_next, 1'b1};
    assign regen_pos[20:14] = {lane1_req_word_next, 1'b0};
    assign regen_pos[27:21] = {lane1_req_word_next, 1'b1};

    assign regen_on[0] = req_on_next & pass_res_next;
    assign regen_on[1] = req_on_next & pass_res_next;
    assign regen_on[2] = req_on_next & pass_res_next & job_pair;
    assign regen_on[3] = req_on_next & pass_res_next & job_pair;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_regen_map
            mud_ws_map u_map (
                .pos      (regen_pos[7*k +: 7]),
                .l1_index (regen_l1_index_unused[2*k +: 2]),
                .l1_half  (regen_l1_half_unused[k]),
                .l1_addr  (regen_l1_addr_unused[4*k +: 4]),
                .l4_index (regen_index[2*k +: 2]),
                .l4_half  (regen_half_unused[k]),
                .l4_addr  (regen_addr[4*k +: 4])
            );
        end
    endgenerate

    reg [3:0]  read_en;
    reg [23:0] read_addr;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_read
            wire [3:0] hit;
            wire [5:0] addr0;
            wire [5:0] addr1;
            wire [5:0] addr2;
            wire [5:0] addr3;

            assign hit[0] = regen_on[0] & (regen_index[1:0] == k);
            assign hit[1] = regen_on[1] & (regen_index[3:2] == k);
            assign hit[2] = regen_on[2] & (regen_index[5:4] == k);
            assign hit[3] = regen_on[3] & (regen_index[7:6] == k);

            // member 0 vector at 0, member 1 at 16
            assign addr0 = {2'b00, regen_addr[3:0]};
            assign addr1 = {2'b00, regen_addr[7:4]};
            assign addr2 = {2'b01, regen_addr[11:8]};
            assign addr3 = {2'b01, regen_addr[15:12]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_en[k]          <= 1'b0;
                    read_addr[6*k +: 6] <= 6'd0;
                end else begin
                    read_en[k]          <= |hit;
                    read_addr[6*k +: 6] <= ({6{hit[0]}} & addr0)
                                         | ({6{hit[1]}} & addr1)
                                         | ({6{hit[2]}} & addr2)
                                         | ({6{hit[3]}} & addr3);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // selects for the data cycle
    // ------------------------------------------------------------------
    // The layouts of the four positions are looked up a cycle ahead, so that
    // the data cycle starts from registered selects.
    wire [27:0] fetch_pos;
    wire [7:0]  fetch_index;
    wire [3:0]  fetch_half;
    wire [15:0] fetch_addr_unused;
    wire [7:0]  fetch_l1_index;
    wire [3:0]  fetch_l1_half;
    wire [15:0] fetch_l1_addr;

    assign fetch_pos[6:0]   = {fetch_word, 1'b0};
    assign fetch_pos[13:7]  = {fetch_word, 1'b1};
    assign fetch_pos[20:14] = {lane1_fetch_word, 1'b0};
    assign fetch_pos[27:21] = {lane1_fetch_word, 1'b1};

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_fetch_map
            mud_ws_map u_map (
                .pos      (fetch_pos[7*k +: 7]),
                .l1_index (fetch_l1_index[2*k +: 2]),
                .l1_half  (fetch_l1_half[k]),
                .l1_addr  (fetch_l1_addr[4*k +: 4]),
                .l4_index (fetch_index[2*k +: 2]),
                .l4_half  (fetch_half[k]),
                .l4_addr  (fetch_addr_unused[4*k +: 4])
            );
        end
    endgenerate

    reg [7:0] select_index;
    reg       select_high;
    reg       select_low;
    reg [1:0] select_l1_index0;
    reg [1:0] select_l1_index1;
    reg [3:0] select_l1_addr;

    // A LOAD pass selects neither half and so subtracts zero.
    always @(posedge clk) begin
        if (stage_valid[1]) begin
            select_index     <= fetch_index;
            select_high      <= pass_res & fetch_half[0];
            select_low       <= pass_res & ~fetch_half[0];
            select_l1_index0 <= fetch_l1_index[1:0];
            select_l1_index1 <= fetch_l1_index[5:4];
            select_l1_addr   <= fetch_l1_addr[3:0];
        end
    end

    // ------------------------------------------------------------------
    // subtract and saturate
    // ------------------------------------------------------------------
    wire [31:0]  lane0_chips;
    wire [31:0]  lane1_chips;
    wire [63:0]  chips;
    wire [127:0] bank_b_half;
    wire [63:0]  residual;

    assign lane0_chips = lane0_fb ? fb_rd_data[63:32] : fb_rd_data[31:0];
    assign lane1_chips = lane1_fb ? fb_rd_data[63:32] : fb_rd_data[31:0];
    assign chips       = {lane1_chips, lane0_chips};

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_half
            assign bank_b_half[32*k +: 32] = ({32{select_high}} & ws_rdata[128*k + 96 +: 32])
                                           | ({32{select_low}}  & ws_rdata[128*k + 64 +: 32]);
        end
    endgenerate

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_point
            wire [31:0] word;
            wire [15:0] chip;

            assign word = bank_b_half[32*select_index[2*k +: 2] +: 32];
            assign chip = chips[16*k +: 16];

            mud_resid_sat u_sat_i (
                .chip   (chip[15:8]),
                .regen  (word[15:0]),
                .result (residual[16*k +: 8])
            );

            mud_resid_sat u_sat_q (
                .chip   (chip[7:0]),
                .regen  (word[31:16]),
                .result (residual[16*k + 8 +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // write registers
    // ------------------------------------------------------------------
    // The write enables are decoded by macro as they load, so that the
    // port block sees flops.
    reg [3:0]  wr_hit0;
    reg [3:0]  wr_hit1;
    reg [3:0]  wr_addr;
    reg [63:0] wr_points;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_wr_hit
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_hit0[k] <= 1'b0;
                    wr_hit1[k] <= 1'b0;
                end else begin
                    wr_hit0[k] <= stage_valid[2] & (select_l1_index0 == k);
                    wr_hit1[k] <= stage_valid[2] & job_pair & (select_l1_index1 == k);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (stage_valid[2]) begin
            wr_addr   <= select_l1_addr;
            wr_points <= residual;
        end
    end

    // ------------------------------------------------------------------
    // working-store requests
    // ------------------------------------------------------------------
    // Bank A macros take the residual writes, bank B macros the reads.
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            wire        hit0;
            wire        hit1;
            wire        write;
            wire [63:0] word0;
            wire [63:0] word1;

            assign hit0  = wr_hit0[k];
            assign hit1  = wr_hit1[k];
            assign write = hit0 | hit1;

            // points sign-extended, I in the low half of each point
            assign word0 = {{8{wr_points[31]}}, wr_points[31:24],
                            {8{wr_points[23]}}, wr_points[23:16],
                            {8{wr_points[15]}}, wr_points[15:8],
                            {8{wr_points[7]}},  wr_points[7:0]};
            assign word1 = {{8{wr_points[63]}}, wr_points[63:56],
                            {8{wr_points[55]}}, wr_points[55:48],
                            {8{wr_points[47]}}, wr_points[47:40],
                            {8{wr_points[39]}}, wr_points[39:32]};

            assign res_ws_en[2*k]                 = write;
            assign res_ws_we[2*k]                 = write;
            assign res_ws_addr[12*k +: 6]         = {1'b0, hit1, {4{write}} & wr_addr};
            assign res_ws_wdata[128*k +: 64]      = ({64{hit0}} & word0) | ({64{hit1}} & word1);
            assign res_ws_wmask[4*k +: 2]         = {2{write}};

            assign res_ws_en[2*k + 1]             = read_en[k];
            assign res_ws_we[2*k + 1]             = 1'b0;
            assign res_ws_addr[12*k + 6 +: 6]     = read_addr[6*k +: 6];
            assign res_ws_wdata[128*k + 64 +: 64] = 64'd0;
            assign res_ws_wmask[4*k + 2 +: 2]     = 2'b00;
        end
    endgenerate

    // ------------------------------------------------------------------
    // checks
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
            assert (!(start & pass_busy));
            assert (!(req_on & job_pair) | (lane0_fb != lane1_fb));
            assert (!(regen_on[0] & (regen_index[1:0] == regen_index[3:2])));
            assert (!(regen_on[2] & (regen_index[5:4] == regen_index[7:6])));
            assert (!(regen_on[2] & (regen_index[1:0] == regen_index[5:4])));
            assert (!(regen_on[2] & (regen_index[1:0] == regen_index[7:6])));
            assert (!(regen_on[2] & (regen_index[3:2] == regen_index[5:4])));
            assert (!(regen_on[2] & (regen_index[3:2] == regen_index[7:6])));
            assert ((wr_hit0 & wr_hit1) == 4'd0);

            // Positions 2w and 2w+1 must share one L1 word, and the four
            // regenerated chips of a cycle one L4 half.
            if (stage_valid[1]) begin
                assert (fetch_l1_index[3:2] == fetch_l1_index[1:0]);
                assert (fetch_l1_index[7:6] == fetch_l1_index[5:4]);
                assert (fetch_l1_half == 4'b1010);
                assert (fetch_l1_addr == {4{fetch_l1_addr[3:0]}});
                assert (fetch_half == {4{fetch_half[0]}});
            end
        end
    end

endmodule
