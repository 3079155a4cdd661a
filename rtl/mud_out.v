// ============================================================================
// mud_out.v  Soft-symbol rounding, output queue and bus
// ============================================================================

module mud_out (
    input  wire         clk,
    input  wire         clk_free,
    input  wire         rst_n,
    input  wire         free_rst_n,
    input  wire         clk_sym,
    input  wire         sym_phase,
    input  wire         sym_rst_n,

    // pass commands and job context
    input  wire         cmd_valid,
    input  wire [2:0]   cmd_type,
    input  wire         cmd_member,
    input  wire [3:0]   job_chan,

    // derotated values from the decision unit
    input  wire [1:0]   dec_valid,
    input  wire [107:0] dec_w,
    input  wire         dec_last,
    input  wire         dec_member,

    // symbol-word ports
    output wire         sw_req,
    output wire [2:0]   sw_macro,
    output wire [5:0]   sw_addr,
    output wire [63:0]  sw_wdata,
    input  wire         sw_gnt,

    output wire         sr_req,
    output wire [2:0]   sr_macro,
    output wire [5:0]   sr_addr,
    input  wire         sr_gnt,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] ws_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire         busy,

    // soft-symbol bus
    output wire [15:0]  sym_data,
    output wire [1:0]   sym_ch,
    output wire         sym_valid,
    output wire         sym_first,
    output wire         sym_clk
);

    genvar e;

    // ------------------------------------------------------------------
    // rounding
    // ------------------------------------------------------------------
    // Code 2j in bits 15:0 and code 2j+1 in bits 31:16, I in the upper byte
    wire [31:0] rounded;

    mud_out_round u_round_i0 (.w(dec_w[26:0]),   .symbol(rounded[15:8]));
    mud_out_round u_round_q0 (.w(dec_w[53:27]),  .symbol(rounded[7:0]));
    mud_out_round u_round_i1 (.w(dec_w[80:54]),  .symbol(rounded[31:24]));
    mud_out_round u_round_q1 (.w(dec_w[107:81]), .symbol(rounded[23:16]));

    reg [1:0]  round_valid;
    reg        round_last;
    reg        round_member;
    reg [31:0] round_sym;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid  <= 2'b00;
            round_last   <= 1'b0;
            round_member <= 1'b0;
        end else begin
            round_valid  <= dec_valid;
            round_last   <= dec_last;
            round_member <= dec_member;
        end
    end

    always @(posedge clk) begin
        if (|dec_valid) begin
            round_sym <= rounded;
        end
    end

    // ------------------------------------------------------------------
    // packing
    // ------------------------------------------------------------------
    // Slots at and above the fill level always hold zero, so the merge is an
    // OR and a partial word leaves zeros in its unused places.
    reg  [47:0] pack_data;
    reg  [1:0]  pack_fill;
    reg  [4:0]  pack_word;

    wire [1:0]  take;
    wire [15:0] lead_sym;
    wire [15:0] trail_sym;
    wire [2:0]  total;
    wire [2:0]  trail_slot;
    wire [63:0] merged;
    wire        emit_full;
    wire        push_a;
    wire        push_b;

    assign take          = {1'b0, round_valid[0]} + {1'b0, round_valid[1]};
    assign lead_sym  = round_valid[0] ? round_sym[15:0] : round_sym[31:16];
    assign trail_sym = round_sym[31:16];
    assign total         = {1'b0, pack_fill} + {1'b0, take};
    assign trail_slot   = {1'b0, pack_fill} + 3'd1;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_merge
            wire [15:0] held;
            wire        put_lead;
            wire        put_trail;

            if (e < 3) begin : g_held
                assign held = pack_data[16*e +: 16];
            end else begin : g_empty
                assign held = 16'd0;
            end

            assign put_lead  = (take != 2'd0) & (pack_fill == e);
            assign put_trail = (take == 2'd2) & (trail_slot == e);

            assign merged[16*e +: 16] = held
                                      | ({16{put_lead}} & lead_sym)
                                      | ({16{put_trail}} & trail_sym);
        end
    endgenerate

    // A last cycle that overfills the word also pushes a one-symbol word.
    assign emit_full = total[2];
    assign push_a    = emit_full | (round_last & (total != 3'd0));
    assign push_b    = round_last & (total == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_data <= 48'd0;
            pack_fill <= 2'd0;
            pack_word <= 5'd0;
        end else if (round_last) begin
            pack_data <= 48'd0;
            pack_fill <= 2'd0;
            pack_word <= 5'd0;
        end else if (emit_full) begin
            pack_data <= {32'd0, {16{total[0]}} & trail_sym};
            pack_fill <= {1'b0, total[0]};
            pack_word <= pack_word + 5'd1;
        end else if (take != 2'd0) begin
            pack_data <= merged[47:0];
            pack_fill <= total[1:0];
        end
    end

    // ------------------------------------------------------------------
    // symbol-word write queue
    // ------------------------------------------------------------------
    reg  [255:0] queue_data;
    reg  [19:0]  queue_addr;
    reg  [3:0]   queue_member;
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [2:0]   queue_count;

    wire [1:0]   queue_tail_next;
    wire [4:0]   word_next;
    wire [3:0]   queue_level;

    assign queue_tail_next = queue_tail + 2'd1;
    assign word_next       = pack_word + 5'd1;
    assign queue_level     = {1'b0, queue_count} + {3'd0, push_a} + {3'd0, push_b} - {3'd0, sw_gnt};

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_queue
            wire load_a;
            wire load_b;

            assign load_a = push_a & (queue_tail == e);
            assign load_b = push_b & (queue_tail_next == e);

            always @(posedge clk) begin
                if (load_a | load_b) begin
                    queue_data[64*e +: 16]      <= load_a ? merged[15:0] : trail_sym;
                    queue_data[64*e + 16 +: 48] <= {48{load_a}} & merged[63:16];
                    queue_addr[5*e +: 5]        <= load_a ? pack_word : word_next;
                    queue_member[e]             <= round_member;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_level[2:0];
            queue_tail  <= queue_tail + {1'b0, push_a} + {1'b0, push_b};
            if (sw_gnt) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    wire head_member;

    assign head_member = queue_member[queue_head];

    assign sw_req   = queue_count != 3'd0;
    assign sw_macro = {1'b1, head_member, 1'b0};
    assign sw_addr  = {1'b1, queue_addr[5*queue_head +: 5]};
    assign sw_wdata = queue_data[64*queue_head +: 64];

    // ------------------------------------------------------------------
    // S regions
    // ------------------------------------------------------------------
    // Region m is member m's S region (ws4 or ws6). It is allocated at the
    // OUT command and freed once the output queue has read all its words.
    wire        out_start;
    reg  [1:0]  region_alloc;
    reg  [1:0]  region_final;
    reg  [3:0]  region_chan;
    reg  [15:0] region_count;
    reg  [11:0] region_written;

    reg         read_member;
    reg  [5:0]  read_word;
    wire        region_done;

    assign out_start = cmd_valid & (cmd_type == 3'd5);

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_region
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    region_alloc[e]          <= 1'b0;
                    region_final[e]          <= 1'b0;
                    region_chan[2*e +: 2]    <= 2'd0;
                    region_count[8*e +: 8]   <= 8'd0;
                    region_written[6*e +: 6] <= 6'd0;
                end else if (out_start & (cmd_member == e)) begin
                    region_alloc[e]          <= 1'b1;
                    region_final[e]          <= 1'b0;
                    region_chan[2*e +: 2]    <= job_chan[2*e +: 2];
                    region_count[8*e +: 8]   <= 8'd0;
                    region_written[6*e +: 6] <= 6'd0;
                end else begin
                    if (round_member == e) begin
                        region_count[8*e +: 8] <= region_count[8*e +: 8] + {6'd0, take};
                        if (round_last) begin
                            region_final[e] <= 1'b1;
                        end
                    end
                    if (sw_gnt & (head_member == e)) begin
                        region_written[6*e +: 6] <= region_written[6*e +: 6] + 6'd1;
                    end
                    if (region_done & (read_member == e)) begin
                        region_alloc[e] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // output queue reads
    // ------------------------------------------------------------------
    // Regions are read in the order of their OUT commands. A region is
    // reused only after it is freed, so when the current one is free the
    // other one, if allocated, is the older.
    reg  [2:0]  slot_reserve;
    reg  [2:0]  slot_fill;
    reg  [2:0]  slot_shown;
    reg  [2:0]  slot_read;
    reg  [1:0]  sym_index;
    reg  [2:0]  fetch_valid;
    reg  [2:0]  fetch_member;

    wire        read_alloc;
    wire        read_final;
    wire [7:0]  read_count;
    wire [5:0]  read_written;
    wire [1:0]  read_chan;
    wire [5:0]  read_total;
    wire [7:0]  remaining;
    wire [1:0]  word_last;
    wire        fifo_room;

    assign read_alloc   = region_alloc[read_member];
    assign read_final   = region_final[read_member];
    assign read_count   = region_count[8*read_member +: 8];
    assign read_written = region_written[6*read_member +: 6];
    assign read_chan    = region_chan[2*read_member +: 2];

    assign read_total  = read_count[7:2] + {5'd0, |read_count[1:0]};
    assign region_done = read_alloc & read_final & (read_word == read_total);

    // last symbol index of the word being read
    assign remaining = read_count - {read_word, 2'b00};
    assign word_last = (|remaining[7:2]) ? 2'd3 : remaining[1:0] - 2'd1;

    assign fifo_room = ~((slot_reserve[2] != slot_read[2]) & (slot_reserve[1:0] == slot_read[1:0]));

    assign sr_req   = read_alloc & (read_word != read_written) & fifo_room;
    assign sr_macro = {1'b1, read_member, 1'b0};
    assign sr_addr  = {1'b1, read_word[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_member <= 1'b0;
            read_word   <= 6'd0;
        end else begin
            if (~read_alloc & region_alloc[~read_member]) begin
                read_member <= ~read_member;
            end
            if (region_done) begin
                read_word <= 6'd0;
            end else if (sr_gnt) begin
                read_word <= read_word + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // symbol FIFO
    // ------------------------------------------------------------------
    // Four word slots of four symbols. A slot is reserved at the read grant
    // and filled when the word arrives three cycles later.
    reg  [255:0] slot_data;
    reg  [7:0]   slot_last;
    reg  [7:0]   slot_chan;
    reg  [3:0]   slot_first;

    reg  [15:0]  sym_data_q;
    reg  [1:0]   sym_ch_q;
    reg          sym_valid_q;
    reg          sym_first_q;

    wire         fifo_ready;
    wire [63:0]  head_word;
    wire [15:0]  head_sym;
    wire [1:0]   head_chan;
    wire         head_first;
    wire [1:0]   head_last;
    wire         pop;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_slot
            always @(posedge clk) begin
                if (sr_gnt & (slot_reserve[1:0] == e)) begin
                    slot_last[2*e +: 2] <= word_last;
                    slot_chan[2*e +: 2] <= read_chan;
                    slot_first[e]       <= read_word == 6'd0;
                end
                if (fetch_valid[2] & (slot_fill[1:0] == e)) begin
                    slot_data[64*e +: 64] <= fetch_member[2] ? ws_rdata[6*64 +: 64] : ws_rdata[4*64 +: 64];
                end
            end
        end
    endgenerate

    assign fifo_ready = slot_shown != slot_read;
    assign head_word  = slot_data[64*slot_read[1:0] +: 64];
    assign head_sym   = head_word[16*sym_index +: 16];
    assign head_chan  = slot_chan[2*slot_read[1:0] +: 2];
    assign head_first = slot_first[slot_read[1:0]] & (sym_index == 2'd0);
    assign head_last  = slot_last[2*slot_read[1:0] +: 2];

    // The sym registers load at the clk edge that ends a cycle with
    // sym_phase low, so the FIFO pops at the edge after, when sym_phase is
    // high and sym_valid shows what was taken. Its read side therefore
    // never changes at a clk_sym rising edge. A filled slot is shown to the
    // sym registers only at an edge with sym_phase high, so that its write
    // side doesn't change there either.
    assign pop = sym_phase & sym_valid_q & fifo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_reserve <= 3'd0;
            slot_fill    <= 3'd0;
            slot_shown   <= 3'd0;
            slot_read    <= 3'd0;
            sym_index    <= 2'd0;
            fetch_valid  <= 3'd0;
            fetch_member <= 3'd0;
        end else begin
            fetch_valid  <= {fetch_valid[1:0], sr_gnt};
            fetch_member <= {fetch_member[1:0], read_member};
            if (sr_gnt) begin
                slot_reserve <= slot_reserve + 3'd1;
            end
            if (fetch_valid[2]) begin
                slot_fill <= slot_fill + 3'd1;
            end
            if (sym_phase) begin
                slot_shown <= slot_fill + {2'd0, fetch_valid[2]};
            end
            if (pop) begin
                if (sym_index == head_last) begin
                    slot_read <= slot_read + 3'd1;
                    sym_index <= 2'd0;
                end else begin
                    sym_index <= sym_index + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // sym bus
    // ------------------------------------------------------------------
    always @(posedge clk_sym or negedge sym_rst_n) begin
        if (!sym_rst_n) begin
            sym_data_q  <= 16'd0;
            sym_ch_q    <= 2'd0;
            sym_valid_q <= 1'b0;
            sym_first_q <= 1'b0;
        end else begin
            sym_valid_q <= fifo_ready;
            sym_first_q <= fifo_ready & head_first;
            if (fifo_ready) begin
                sym_data_q <= head_sym;
                sym_ch_q   <= head_chan;
            end
        end
    end

    assign sym_data  = sym_data_q;
    assign sym_ch    = sym_ch_q;
    assign sym_valid = sym_valid_q;
    assign sym_first = sym_first_q;

    // ------------------------------------------------------------------
    // forwarded clock
    // ------------------------------------------------------------------
    // A falling-edge copy of the divider, inverted, so that sym_clk rises
    // three quarters of a sym_clk_div period after the bus registers load.
    reg sym_clk_q;

    always @(negedge clk_free) begin
        sym_clk_q <= sym_phase;
    end

    assign sym_clk = ~sym_clk_q;

    assign busy = (|region_alloc) | (queue_count != 3'd0) | (slot_reserve != slot_read);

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
            assert (queue_level <= 4'd4);
            assert (!sw_gnt | sw_req);
            assert (!sr_gnt | sr_req);

            // An S region is written only for the job that holds it, and an
            // OUT command finds its region read out.
            assert (!(sw_gnt & ~region_alloc[head_member]));
            assert (!(out_start & region_alloc[cmd_member]));
            assert (!(((take != 2'd0) | round_last) & ~region_alloc[round_member]));
            assert (!(((take != 2'd0) | round_last) & region_final[round_member]));
            assert ({1'b0, region_count[8*round_member +: 8]} + {7'd0, take} <= 9'd128);

            // a symbol taken by the bus is still at the FIFO head
            assert (!(sym_phase & sym_valid_q) | fifo_ready);
        end
    end

endmodule
