// ============================================================================
// mud_smp_in.v  Sample capture, frame buffers and interval state
// ============================================================================

module mud_smp_in (
    // sample domain
    input  wire         smp_clk,
    input  wire         clk_wr,
    input  wire         smp_rst_n,
    input  wire         smp_xs_rst_n,
    input  wire         smp_free_rst_n,
    input  wire [15:0]  smp_data,
    input  wire [1:0]   smp_ch,
    input  wire         smp_valid,
    input  wire         smp_frame,
    output wire [11:0]  err_request,
    input  wire [11:0]  err_ack,
    output reg          smpwr_gate_en,

    // core domain
    input  wire         clk,
    input  wire         clk_rd,
    input  wire         free_rst_n,
    input  wire         clk_seq,
    input  wire [3:0]   cfg_enable,
    output wire [3:0]   ival_start,
    output wire [3:0]   ival_start_slot,
    output wire [3:0]   ival_done,
    output wire [3:0]   ival_done_slot,
    input  wire [7:0]   slot_free,

    // frame-buffer read ports
    input  wire [1:0]   fb_rd_en,
    input  wire [15:0]  fb_rd_addr,
    output wire [63:0]  fb_rd_data,

    // frame-buffer BIST ports, in clk
    input  wire [1:0]   bist_en,
    input  wire [1:0]   bist_a_men,
    input  wire [1:0]   bist_a_wen,
    input  wire [15:0]  bist_a_addr,
    input  wire [63:0]  bist_a_din,
    input  wire [1:0]   bist_b_men,
    input  wire [1:0]   bist_b_ren,
    input  wire [15:0]  bist_b_addr
);

    // Column of chip 1, the base sequence s[0..6] read as bits 0 to 6
    localparam [6:0] COLUMN_CHIP1 = 7'd105;

    // ==================================================================
    // sample domain
    // ==================================================================

    // ------------------------------------------------------------------
    // bus capture
    // ------------------------------------------------------------------
    // The bus registers run on the free clock, so the chip that the channel
    // state sees on the first edge of the capture clock is a fresh one. The
    // data and channel load on every edge, since only a valid chip is used,
    // and so need no clock gate without a root gate above it.
    reg  [15:0] chip;
    reg  [1:0]  chip_chan;
    reg         chip_valid;
    reg         chip_frame;

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            chip_valid <= 1'b0;
            chip_frame <= 1'b0;
        end else begin
            chip_valid <= smp_valid;
            chip_frame <= smp_frame;
        end
    end

    always @(posedge smp_clk) begin
        chip      <= smp_data;
        chip_chan <= smp_ch;
    end

    // ------------------------------------------------------------------
    // channel enables and slot releases from the core
    // ------------------------------------------------------------------
    // The toggle ends are reset by rst_n alone. A release that arrives
    // while the slot state is in reset is dropped, and the core sends it
    // again once the crossing has left reset.
    wire [3:0] chan_enabled;
    wire [7:0] free_seen;
    reg  [7:0] free_last;
    reg  [7:0] free_toggle;
    wire [7:0] release_slot;

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_enable_sync
            mud_sync u_sync (
                .clk   (smp_clk),
                .rst_n (smp_xs_rst_n),
                .d     (cfg_enable[i]),
                .q     (chan_enabled[i])
            );
        end

        for (i = 0; i < 8; i = i + 1) begin : g_free_sync
            mud_sync u_sync (
                .clk   (smp_clk),
                .rst_n (smp_free_rst_n),
                .d     (free_toggle[i]),
                .q     (free_seen[i])
            );
        end
    endgenerate

    always @(posedge smp_clk or negedge smp_free_rst_n) begin
        if (!smp_free_rst_n)
            free_last <= 8'd0;
        else
            free_last <= free_seen;
    end

    assign release_slot = free_seen ^ free_last;

    // ------------------------------------------------------------------
    // channel state
    // ------------------------------------------------------------------
    // A held slot belongs to the core until the core releases it. The
    // crossing reset marks every slot held, and the core releases them
    // after its reset.
    wire [3:0]  start_toggle;
    wire [3:0]  start_slot;
    wire [3:0]  done_toggle;
    wire [3:0]  done_slot;
    wire [3:0]  short_error;
    wire [3:0]  long_error;
    wire [3:0]  ovf_error;
    wire [3:0]  chan_write;
    wire [3:0]  chan_write_slot;
    wire [27:0] chan_write_column;
    wire [3:0]  chan_open;
    reg         checking;

    // slot checks from one edge after the crossing reset
    always @(posedge smp_clk or negedge smp_xs_rst_n) begin
        if (!smp_xs_rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_chan
            reg        open;
            reg        after_last;
            reg  [6:0] count;
            reg  [6:0] column;
            reg        fill_slot;
            reg  [1:0] held;
            reg        given;
            reg        start_event;
            reg        start_event_slot;
            reg        done_event;
            reg        done_event_slot;

            wire [1:0] taken;
            wire       hit;
            wire       first_chip;
            wire       next_chip;
            wire       slot_found;
            wire       new_slot;
            wire       accept;
            wire       last_chip;

            assign hit        = chip_valid & (chip_chan == i);
            assign first_chip = hit & chip_frame;
            assign next_chip  = hit & ~chip_frame;

            // A slot released in this cycle is free for a chip 0 in it, and
            // a new interval takes over the slot of a short one.
            assign taken      = held & ~release_slot[2*i +: 2];
            assign slot_found = open | ~taken[0] | ~taken[1];
            assign new_slot   = open ? fill_slot : taken[0];
            assign accept     = first_chip & chan_enabled[i] & slot_found;
            assign last_chip  = next_chip & open & (count == 7'd127);

            always @(posedge clk_wr or negedge smp_xs_rst_n) begin
                if (!smp_xs_rst_n) begin
                    open      <= 1'b0;
                    count     <= 7'd0;
                    column    <= 7'd0;
                    fill_slot <= 1'b0;
                end else if (first_chip) begin
                    open <= accept;
                    if (accept) begin
                        count     <= 7'd1;
                        column    <= COLUMN_CHIP1;
                        fill_slot <= new_slot;
                    end
                end else if (next_chip & open) begin
                    count  <= count + 7'd1;
                    column <= {column[3] ^ column[0], column[6:1]};
                    if (last_chip)
                        open <= 1'b0;
                end
            end

            // The end-of-interval flag and the slot ownership stay on the
            // free clock, so that a chip 0 of a disabled channel clears the
            // flag and a slot release is taken while the capture clock is
            // stopped.
            always @(posedge smp_clk or negedge smp_xs_rst_n) begin
                if (!smp_xs_rst_n)
                    after_last <= 1'b0;
                else if (first_chip)
                    after_last <= 1'b0;
                else if (last_chip)
                    after_last <= 1'b1;
            end

            // A chip 0 that finds no slot of its channel released since the
            // crossing reset is refused without an overflow error.
            always @(posedge smp_clk or negedge smp_xs_rst_n) begin
                if (!smp_xs_rst_n) begin
                    held  <= 2'b11;
                    given <= 1'b0;
                end else begin
                    if (release_slot[2*i])
                        held[0] <= 1'b0;
                    if (release_slot[2*i+1])
                        held[1] <= 1'b0;
                    if (last_chip)
                        held[fill_slot] <= 1'b1;
                    if (|release_slot[2*i +: 2])
                        given <= 1'b1;
                end
            end

            // interval events to the core
            always @(posedge clk_wr or negedge smp_free_rst_n) begin
                if (!smp_free_rst_n) begin
                    start_event      <= 1'b0;
                    start_event_slot <= 1'b0;
                    done_event       <= 1'b0;
                    done_event_slot  <= 1'b0;
                end else begin
                    if (accept) begin
                        start_event      <= ~start_event;
                        start_event_slot <= new_slot;
                    end
                    if (last_chip) begin
                        done_event      <= ~done_event;
                        done_event_slot <= fill_slot;
                    end
                end
            end

            assign start_toggle[i] = start_event;
            assign start_slot[i]   = start_event_slot;
            assign done_toggle[i]  = done_event;
            assign done_slot[i]    = done_event_slot;
            assign short_error[i]  = first_chip & open;
            assign long_error[i]   = next_chip & after_last;
            assign ovf_error[i]    = first_chip & chan_enabled[i] & ~slot_found & given;
            assign chan_open[i]    = open;

            assign chan_write[i]               = accept | (next_chip & open);
            assign chan_write_slot[i]          = chip_frame ? new_slot : fill_slot;
            assign chan_write_column[7*i +: 7] = chip_frame ? 7'd0 : column;

            // The core releases only slots that it holds
            always @(posedge smp_clk or negedge free_rst_n) begin
                if (!free_rst_n) begin
                end else if (checking) begin
                    assert (!((release_slot[2*i] === 1'b1) && (held[0] === 1'b0)));
                    assert (!((release_slot[2*i+1] === 1'b1) && (held[1] === 1'b0)));
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // errors to the ring
    // ------------------------------------------------------------------
    // An error waits in its pending bit while the previous request toggle
    // of its flag is unacknowledged, so at most one change of a toggle is
    // ever in the synchroniser and two close errors cannot cancel.
    wire [11:0] error_now;

    assign error_now = {ovf_error, long_error, short_error};

    generate
        for (i = 0; i < 12; i = i + 1) begin : g_error
            reg  pending;
            reg  request;
            wire ack_seen;
            wire idle;

            mud_sync u_ack_sync (
                .clk   (smp_clk),
                .rst_n (smp_free_rst_n),
                .d     (err_ack[i]),
                .q     (ack_seen)
            );

            assign idle = (request == ack_seen);

            always @(posedge smp_clk or negedge smp_free_rst_n) begin
                if (!smp_free_rst_n) begin
                    pending <= 1'b0;
                    request <= 1'b0;
                end else if (idle) begin
                    pending <= 1'b0;
                    if (pending | error_now[i])
                        request <= ~request;
                end else if (error_now[i]) begin
                    pending <= 1'b1;
                end
            end

            assign err_request[i] = request;
        end
    endgenerate

    // ------------------------------------------------------------------
    // capture root gate
    // ------------------------------------------------------------------
    // The capture clock also runs while an interval is open, so that an
    // interval in flight completes after its channel is disabled.
    always @(posedge smp_clk or negedge smp_xs_rst_n) begin
        if (!smp_xs_rst_n)
            smpwr_gate_en <= 1'b1;
        else
            smpwr_gate_en <= (|chan_enabled) | (|chan_open);
    end

    // ------------------------------------------------------------------
    // frame-buffer write port registers
    // ------------------------------------------------------------------
    wire        write_any;
    wire [6:0]  write_column;
    reg  [1:0]  wr_en;
    reg  [7:0]  wr_addr;
    reg  [15:0] wr_chip;
    reg         wr_half;

    assign write_any    = |chan_write;
    assign write_column = chan_write_column[7*chip_chan +: 7];

    // The enables have no asynchronous reset, so a reset never changes a
    // macro input between edges. Every path into write_any is in reset
    // with the sample crossing, so they load 0 on the next edge.
    always @(posedge clk_wr) begin
        wr_en[0] <= write_any & ~chip_chan[1];
        wr_en[1] <= write_any & chip_chan[1];
    end

    always @(posedge clk_wr) begin
        if (write_any) begin
            wr_addr <= {chip_chan[0], chan_write_slot[chip_chan], write_column[6:1]};
            wr_half <= write_column[0];
            wr_chip <= chip;
        end
    end

    // ==================================================================
    // core domain
    // ==================================================================

    // ------------------------------------------------------------------
    // interval events
    // ------------------------------------------------------------------
    // The slot of an event is read straight from the sample side. It
    // changes only after the channel's interval has ended or the channel
    // was disabled, long after the event, so it is stable whenever the
    // core takes it. The toggle ends are reset by rst_n alone, and an
    // event that arrives while the interval state is in reset is dropped.
    wire [3:0] start_seen;
    wire [3:0] done_seen;
    reg  [3:0] start_last;
    reg  [3:0] done_last;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_event_sync
            mud_sync u_start_sync (
                .clk   (clk),
                .rst_n (free_rst_n),
                .d     (start_toggle[i]),
                .q     (start_seen[i])
            );

            mud_sync u_done_sync (
                .clk   (clk),
                .rst_n (free_rst_n),
                .d     (done_toggle[i]),
                .q     (done_seen[i])
            );
        end
    endgenerate

    // An event stays pending until the sequencer's gated clock runs, and
    // is taken on the edge at which the sequencer sees it, so the edge
    // detectors run on that clock.
    always @(posedge clk_seq or negedge free_rst_n) begin
        if (!free_rst_n) begin
            start_last <= 4'd0;
            done_last  <= 4'd0;
        end else begin
            start_last <= start_seen;
            done_last  <= done_seen;
        end
    end

    assign ival_start      = start_seen ^ start_last;
    assign ival_start_slot = start_slot;
    assign ival_done       = done_seen ^ done_last;
    assign ival_done_slot  = done_slot;

    // slot releases
    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n)
            free_toggle <= 8'd0;
        else
            free_toggle <= free_toggle ^ slot_free;
    end

    // ------------------------------------------------------------------
    // frame-buffer read port registers and capture
    // ------------------------------------------------------------------
    reg  [1:0]  rd_en;
    reg  [15:0] rd_addr;
    reg  [63:0] rd_capture;
    wire [63:0] fb_dout;

    // No asynchronous reset at the macro pins. The read requests are 0 in
    // core reset, and the read clock runs through it.
    always @(posedge clk_rd) begin
        rd_en <= fb_rd_en;
    end

    always @(posedge clk_rd) begin
        if (fb_rd_en[0])
            rd_addr[7:0] <= fb_rd_addr[7:0];
        if (fb_rd_en[1])
            rd_addr[15:8] <= fb_rd_addr[15:8];
    end

    // The capture loads on every edge of its gated clock, so that BIST
    // reads, made while the core domain is in reset, are captured too.
    always @(posedge clk_rd) begin
        rd_capture <= fb_dout;
    end

    assign fb_rd_data = rd_capture;

    // ==================================================================
    // macros
    // ==================================================================
    wire [31:0] wr_bm;

    assign wr_bm = {{16{wr_half}}, {16{~wr_half}}};

    mud_ram_fb u_fb0 (
        .free_rst_n  (free_rst_n),
        .clk_smp     (clk_wr),
        .a_men       (wr_en[0]),
        .a_wen       (wr_en[0]),
        .a_addr      (wr_addr),
        .a_din       ({wr_chip, wr_chip}),
        .a_bm        (wr_bm),
        .clk_core    (clk_rd),
        .b_men       (rd_en[0]),
        .b_ren       (rd_en[0]),
        .b_addr      (rd_addr[7:0]),
        .b_dout      (fb_dout[31:0]),
        .bist_en     (bist_en[0]),
        .bist_a_men  (bist_a_men[0]),
        .bist_a_wen  (bist_a_wen[0]),
        .bist_a_addr (bist_a_addr[7:0]),
        .bist_a_din  (bist_a_din[31:0]),
        .bist_b_men  (bist_b_men[0]),
        .bist_b_ren  (bist_b_ren[0]),
        .bist_b_addr (bist_b_addr[7:0])
    );

    mud_ram_fb u_fb1 (
        .free_rst_n  (free_rst_n),
        .clk_smp     (clk_wr),
        .a_men       (wr_en[1]),
        .a_wen       (wr_en[1]),
        .a_addr      (wr_addr),
        .a_din       ({wr_chip, wr_chip}),
        .a_bm        (wr_bm),
        .clk_core    (clk_rd),
        .b_men       (rd_en[1]),
        .b_ren       (rd_en[1]),
        .b_addr      (rd_addr[15:8]),
        .b_dout      (fb_dout[63:32]),
        .bist_en     (bist_en[1]),
        .bist_a_men  (bist_a_men[1]),
        .bist_a_wen  (bist_a_wen[1]),
        .bist_a_addr (bist_a_addr[15:8]),
        .bist_a_din  (bist_a_din[63:32]),
        .bist_b_men  (bist_b_men[1]),
        .bist_b_ren  (bist_b_ren[1]),
        .bist_b_addr (bist_b_addr[15:8])
    );

endmodule
