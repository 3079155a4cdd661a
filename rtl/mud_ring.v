// ============================================================================
// mud_ring.v  Register ring, configuration and status
// ============================================================================

module mud_ring (
    // ring domain
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_frame,
    input  wire         ring_din,
    output wire         ring_dout,
    output wire         core_reset,
    output wire         smp_reset,

    // sample errors: request toggles in smp_clk, acknowledges back
    input  wire [11:0]  err_request,
    output wire [11:0]  err_ack,

    // core domain
    input  wire         clk,
    input  wire         rst_n,
    output wire [3:0]   cfg_enable,
    output wire [7:0]   cfg_mod,
    output wire [27:0]  cfg_first,
    output wire [27:0]  cfg_last,
    output wire         tap_req,
    output wire [1:0]   tap_chan,
    output wire [6:0]   tap_code,
    output wire [59:0]  tap_data,
    input  wire         tap_wr_done,
    output wire         bist_start,
    output wire         bist_stop,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_fail,
    input  wire [11:0]  bist_result,
    input  wire         core_in_reset,
    input  wire         smp_in_reset
);

    localparam [31:0] CHIP_ID = 32'h4C4D5544;

    localparam [6:0] ADDR_ID          = 7'h00;
    localparam [6:0] ADDR_CTRL        = 7'h01;
    localparam [6:0] ADDR_STATUS      = 7'h02;
    localparam [6:0] ADDR_ERRORS      = 7'h03;
    localparam [6:0] ADDR_CH_CFG0     = 7'h04;
    localparam [6:0] ADDR_CH_CFG1     = 7'h05;
    localparam [6:0] ADDR_CH_CFG2     = 7'h06;
    localparam [6:0] ADDR_CH_CFG3     = 7'h07;
    localparam [6:0] ADDR_TAP_H0      = 7'h08;
    localparam [6:0] ADDR_TAP_H1      = 7'h09;
    localparam [6:0] ADDR_TAP_H2      = 7'h0A;
    localparam [6:0] ADDR_TAP_CMD     = 7'h0B;
    localparam [6:0] ADDR_BIST_CTRL   = 7'h0C;
    localparam [6:0] ADDR_BIST_RESULT = 7'h0D;

    genvar i;

    // ==================================================================
    // ring domain
    // ==================================================================

    // ------------------------------------------------------------------
    // frame decode
    // ------------------------------------------------------------------
    // Bit k of a frame is sampled at the k-th edge with ring_frame high.
    // The count stops at 40, so later bits are ignored until the frame
    // ends.
    //
    // The decoder has no reset of its own and clears on every edge with
    // ring_frame low, so that a frame may begin in the first ring cycle
    // after rst_n while the registers are still leaving reset. A frame
    // that overlaps the reset by more than the synchroniser's delay is
    // ignored.
    reg         ring_running;
    reg  [5:0]  bit_count;
    reg         frame_write;
    reg  [6:0]  frame_addr;
    reg  [30:0] frame_data;
    reg         dout;
    reg  [31:0] read_value;
    wire [6:0]  read_addr;
    wire        frame_in_reset;
    wire        at_addr_end;
    wire        at_data;
    wire        at_frame_end;
    wire        write_now;
    wire [22:0] write_data;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            ring_running <= 1'b0;
        else
            ring_running <= 1'b1;
    end

    assign read_addr      = {frame_addr[5:0], ring_din};
    assign frame_in_reset = ~ring_running & (bit_count >= 6'd3);
    assign at_addr_end    = ring_frame & (bit_count == 6'd7);
    assign at_data        = ring_frame & (bit_count >= 6'd8) & (bit_count <= 6'd38);
    assign at_frame_end   = ring_frame & (bit_count == 6'd39);
    assign write_now      = at_frame_end & frame_write;
    assign write_data     = {frame_data[21:0], ring_din};

    always @(posedge ring_clk) begin
        if (!ring_frame) begin
            bit_count <= 6'd0;
            dout      <= 1'b0;
        end else if (frame_in_reset) begin
            bit_count <= 6'd40;
            dout      <= 1'b0;
        end else begin
            if (bit_count != 6'd40)
                bit_count <= bit_count + 6'd1;
            if (bit_count == 6'd0)
                frame_write <= ring_din;
            if ((bit_count >= 6'd1) && (bit_count <= 6'd7))
                frame_addr <= read_addr;
            if (at_addr_end)
                dout <= ~frame_write & read_value[31];
            else if (at_data)
                dout <= ~frame_write & frame_data[30];
            else
                dout <= 1'b0;
        end
    end

    // Reads load the register at address end, and both directions then
    // shift through the same word.
    always @(posedge ring_clk) begin
        if (at_addr_end)
            frame_data <= read_value[30:0];
        else if (at_data)
            frame_data <= {frame_data[29:0], ring_din};
    end

    assign ring_dout = dout;

    // ------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------
    reg  [1:0]  ctrl;
    reg  [11:0] errors;
    reg  [67:0] ch_cfg;
    reg  [59:0] tap_h;
    reg  [8:0]  tap_cmd;
    reg         tap_busy;
    reg         bist_start_toggle;
    reg         bist_stop_toggle;
    wire [11:0] error_event;
    wire        cfg_write;
    wire        tap_cmd_write;
    wire        tap_complete;

    wire [16:0] cfg_field;

    assign cfg_write     = write_now & (frame_addr[6:2] == 5'b00001);
    assign cfg_field     = {write_data[22:16], write_data[14:8], write_data[2:0]};
    assign tap_cmd_write = write_now & (frame_addr == ADDR_TAP_CMD) & ~tap_busy;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ctrl              <= 2'b00;
            errors            <= 12'd0;
            ch_cfg            <= 68'd0;
            tap_h             <= 60'd0;
            tap_cmd           <= 9'd0;
            tap_busy          <= 1'b0;
            bist_start_toggle <= 1'b0;
            bist_stop_toggle  <= 1'b0;
        end else begin
            if (write_now & (frame_addr == ADDR_CTRL))
                ctrl <= write_data[1:0];

            // A new error in the clearing cycle stays set
            if (write_now & (frame_addr == ADDR_ERRORS))
                errors <= (errors & ~write_data[11:0]) | error_event;
            else
                errors <= errors | error_event;

            if (cfg_write & (frame_addr[1:0] == 2'd0))
                ch_cfg[16:0] <= cfg_field;
            if (cfg_write & (frame_addr[1:0] == 2'd1))
                ch_cfg[33:17] <= cfg_field;
            if (cfg_write & (frame_addr[1:0] == 2'd2))
                ch_cfg[50:34] <= cfg_field;
            if (cfg_write & (frame_addr[1:0] == 2'd3))
                ch_cfg[67:51] <= cfg_field;

            if (write_now & (frame_addr == ADDR_TAP_H0))
                tap_h[19:0] <= write_data[19:0];
            if (write_now & (frame_addr == ADDR_TAP_H1))
                tap_h[39:20] <= write_data[19:0];
            if (write_now & (frame_addr == ADDR_TAP_H2))
                tap_h[59:40] <= write_data[19:0];

            if (tap_cmd_write) begin
                tap_cmd  <= write_data[8:0];
                tap_busy <= 1'b1;
            end else if (tap_complete) begin
                tap_busy <= 1'b0;
            end

            // A write with both bits set only stops
            if (write_now & (frame_addr == ADDR_BIST_CTRL)) begin
                if (write_data[0] & ~write_data[1])
                    bist_start_toggle <= ~bist_start_toggle;
                if (write_data[1])
                    bist_stop_toggle <= ~bist_stop_toggle;
            end
        end
    end

    assign core_reset = ctrl[0];
    assign smp_reset  = ctrl[1];

    // ------------------------------------------------------------------
    // status from the core
    // ------------------------------------------------------------------
    wire [16:0] status_core;
    wire [16:0] status_seen;

    assign status_core = {smp_in_reset, core_in_reset, bist_result, bist_fail, bist_done, bist_busy};

    generate
        for (i = 0; i < 17; i = i + 1) begin : g_status_sync
            mud_sync u_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (status_core[i]),
                .q     (status_seen[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // sample errors
    // ------------------------------------------------------------------
    // The acknowledge follows each request toggle, and the sample side
    // sends no new toggle on a flag until it has seen the acknowledge.
    wire [11:0] error_seen;
    reg  [11:0] error_ack;

    generate
        for (i = 0; i < 12; i = i + 1) begin : g_error_sync
            mud_sync u_sync (
                .clk   (ring_clk),
                .rst_n (ring_rst_n),
                .d     (err_request[i]),
                .q     (error_seen[i])
            );
        end
    endgenerate

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            error_ack <= 12'd0;
        else
            error_ack <= error_seen;
    end

    assign error_event = error_seen ^ error_ack;
    assign err_ack     = error_ack;

    // ------------------------------------------------------------------
    // read multiplexer
    // ------------------------------------------------------------------
    always @(*) begin
        case (read_addr)
            ADDR_ID          : read_value = CHIP_ID;
            ADDR_CTRL        : read_value = {30'd0, ctrl};
            ADDR_STATUS      : read_value = {26'd0, status_seen[16:15], status_seen[2:0], tap_busy};
            ADDR_ERRORS      : read_value = {20'd0, errors};
            ADDR_CH_CFG0     : read_value = {9'd0, ch_cfg[16:10], 1'b0, ch_cfg[9:3], 5'd0, ch_cfg[2:0]};
            ADDR_CH_CFG1     : read_value = {9'd0, ch_cfg[33:27], 1'b0, ch_cfg[26:20], 5'd0, ch_cfg[19:17]};
            ADDR_CH_CFG2     : read_value = {9'd0, ch_cfg[50:44], 1'b0, ch_cfg[43:37], 5'd0, ch_cfg[36:34]};
            ADDR_CH_CFG3     : read_value = {9'd0, ch_cfg[67:61], 1'b0, ch_cfg[60:54], 5'd0, ch_cfg[53:51]};
            ADDR_TAP_H0      : read_value = {12'd0, tap_h[19:0]};
            ADDR_TAP_H1      : read_value = {12'd0, tap_h[39:20]};
            ADDR_TAP_H2      : read_value = {12'd0, tap_h[59:40]};
            ADDR_TAP_CMD     : read_value = {23'd0, tap_cmd};
            ADDR_BIST_RESULT : read_value = {20'd0, status_seen[14:3]};
            default          : read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // configuration and tap requests to the core
    // ------------------------------------------------------------------
    // Each request holds its data until the core has answered. Both ends
    // are reset by rst_n alone, so a core reset neither moves a toggle nor
    // loses a tap write that is still pending.
    reg  [67:0] cfg_hold;
    reg         cfg_dirty;
    reg         cfg_toggle;
    reg         cfg_wait;
    wire        cfg_ack_seen;
    wire        cfg_send;
    reg  [68:0] tap_hold;
    reg         tap_toggle;
    reg         tap_wait;
    wire        tap_ack_seen;
    wire        tap_send;

    assign cfg_send     = cfg_dirty & ~cfg_wait;
    assign tap_send     = tap_busy & ~tap_wait;
    assign tap_complete = tap_wait & (tap_toggle == tap_ack_seen);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_dirty  <= 1'b1;
            cfg_toggle <= 1'b0;
            cfg_wait   <= 1'b0;
            tap_toggle <= 1'b0;
            tap_wait   <= 1'b0;
        end else begin
            cfg_dirty <= (cfg_dirty & ~cfg_send) | cfg_write;
            if (cfg_send) begin
                cfg_toggle <= ~cfg_toggle;
                cfg_wait   <= 1'b1;
            end else if (cfg_wait & (cfg_toggle == cfg_ack_seen)) begin
                cfg_wait <= 1'b0;
            end

            if (tap_send) begin
                tap_toggle <= ~tap_toggle;
                tap_wait   <= 1'b1;
            end else if (tap_complete) begin
                tap_wait <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (cfg_send)
            cfg_hold <= ch_cfg;
        if (tap_cmd_write)
            tap_hold <= {tap_h, write_data[8:0]};
    end

    // ==================================================================
    // core domain
    // ==================================================================
    wire        cfg_req_seen;
    reg         cfg_ack;
    reg  [67:0] cfg_core;
    wire        tap_req_seen;
    reg         tap_taken;
    reg         tap_pending;
    reg         tap_ack;
    reg  [68:0] tap_core;

    mud_sync u_cfg_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_toggle),
        .q     (cfg_req_seen)
    );

    mud_sync u_tap_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tap_toggle),
        .q     (tap_req_seen)
    );

    mud_sync u_cfg_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_seen)
    );

    mud_sync u_tap_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (tap_ack),
        .q     (tap_ack_seen)
    );

    // The core keeps its copy of the configuration and its tap request
    // through a core reset, so that a chip 0 soon after the release finds
    // its channel enabled and the sequencer makes the pending tap write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_core <= 68'd0;
        else if (cfg_req_seen != cfg_ack)
            cfg_core <= cfg_hold;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack     <= 1'b0;
            tap_taken   <= 1'b0;
            tap_pending <= 1'b0;
            tap_ack     <= 1'b0;
        end else begin
            cfg_ack   <= cfg_req_seen;
            tap_taken <= tap_req_seen;
            if (tap_req_seen != tap_taken) begin
                tap_pending <= 1'b1;
            end else if (tap_pending & tap_wr_done) begin
                tap_pending <= 1'b0;
                tap_ack     <= ~tap_ack;
            end
        end
    end

    always @(posedge clk) begin
        if (tap_req_seen != tap_taken)
            tap_core <= tap_hold;
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_cfg_out
            assign cfg_enable[i]        = cfg_core[17*i];
            assign cfg_mod[2*i +: 2]    = cfg_core[17*i+1 +: 2];
            assign cfg_first[7*i +: 7]  = cfg_core[17*i+3 +: 7];
            assign cfg_last[7*i +: 7]   = cfg_core[17*i+10 +: 7];
        end
    endgenerate

    assign tap_req  = tap_pending;
    assign tap_code = tap_core[6:0];
    assign tap_chan = tap_core[8:7];
    assign tap_data = tap_core[68:9];

    // ------------------------------------------------------------------
    // BIST commands
    // ------------------------------------------------------------------
    wire bist_start_seen;
    wire bist_stop_seen;
    reg  bist_start_last;
    reg  bist_stop_last;

    mud_sync u_bist_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start_toggle),
        .q     (bist_start_seen)
    );

    mud_sync u_bist_stop_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_stop_toggle),
        .q     (bist_stop_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start_last <= 1'b0;
            bist_stop_last  <= 1'b0;
        end else begin
            bist_start_last <= bist_start_seen;
            bist_stop_last  <= bist_stop_seen;
        end
    end

    assign bist_start = bist_start_seen ^ bist_start_last;
    assign bist_stop  = bist_stop_seen ^ bist_stop_last;

endmodule
