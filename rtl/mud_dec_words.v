// ============================================================================
// mud_dec_words.v  Decision-word prefetch and write queues
// ============================================================================

module mud_dec_words (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         free_rst_n,

    // pass start
    input  wire         start,
    input  wire         start_member,
    input  wire         start_fetch,
    input  wire         start_output,

    // previous-stage decisions for the add-back
    input  wire         use_valid,
    input  wire         use_first,
    output wire [11:0]  use_levels,
    input  wire         next_first,
    input  wire         next_member,

    // new decisions from the slicers
    input  wire         take_valid,
    input  wire         take_first,
    input  wire         take_last,
    input  wire         take_member,
    input  wire         take_stage2,
    input  wire [11:0]  take_levels,
    input  wire [1:0]   take_active,

    // D1 and D2 ports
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

    // capture registers of ws0 and ws2
    input  wire [47:0]  rdata_ws0,
    input  wire [47:0]  rdata_ws2,

    output wire         busy
);

    // ------------------------------------------------------------------
    // word placement
    // ------------------------------------------------------------------
    // Word k of member m is at 32 + 16 m + k, D1 in ws0 and D2 in ws2.
    // Bank A is free in the first cycle of every stage-2 and output pass
    // of the schedule, so the first word is granted in that cycle and is
    // in its slot one cycle before the add-back needs it.

    // ------------------------------------------------------------------
    // codes 126 and 127
    // ------------------------------------------------------------------
    // Their decisions open the next pass of the member three cycles after
    // its first request, before any fetched word can arrive, so they are
    // kept here from the last pair of the pass that took them.
    reg [11:0] kept0;
    reg [11:0] kept1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept0 <= 12'd0;
            kept1 <= 12'd0;
        end else if (take_valid & take_last) begin
            if (take_member) begin
                kept1 <= take_levels;
            end else begin
                kept0 <= take_levels;
            end
        end
    end

    // ------------------------------------------------------------------
    // fetch order
    // ------------------------------------------------------------------
    reg  [4:0] fetch_word;
    reg        fetch_member;
    reg        fetch_d2;
    wire       fetching;
    wire       read_gnt;

    assign fetching = ~fetch_word[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word   <= 5'd16;
            fetch_member <= 1'b0;
            fetch_d2     <= 1'b0;
        end else if (start & start_fetch) begin
            fetch_word   <= 5'd0;
            fetch_member <= start_member;
            fetch_d2     <= start_output;
        end else if (read_gnt) begin
            fetch_word   <= fetch_word + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // prefetch queue
    // ------------------------------------------------------------------
    // A slot is taken at the grant, so words in flight count against the
    // four slots. Read data is written three cycles after the grant.
    reg  [47:0] slot0;
    reg  [47:0] slot1;
    reg  [47:0] slot2;
    reg  [47:0] slot3;
    reg  [3:0]  slot_full;
    reg  [1:0]  slot_new;
    reg  [1:0]  slot_head;
    reg  [2:0]  slot_count;
    reg  [2:0]  flight_valid;
    reg  [5:0]  flight_slot;
    reg  [2:0]  flight_ws2;
    reg  [1:0]  use_pos;
    wire [47:0] arrive_word;
    wire        arrive;
    wire        pop;

    assign arrive      = flight_valid[2];
    assign arrive_word = flight_ws2[2] ? rdata_ws2 : rdata_ws0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 3'd0;
            flight_slot  <= 6'd0;
            flight_ws2   <= 3'd0;
        end else begin
            flight_valid <= {flight_valid[1:0], read_gnt};
            flight_slot  <= {flight_slot[3:0], slot_new};
            flight_ws2   <= {flight_ws2[1:0], fetch_d2};
        end
    end

    always @(posedge clk) begin
        if (arrive) begin
            case (flight_slot[5:4])
                2'd0    : slot0 <= arrive_word;
                2'd1    : slot1 <= arrive_word;
                2'd2    : slot2 <= arrive_word;
                default : slot3 <= arrive_word;
            endcase
        end
    end

    // consumption
    wire use_word;
    wire head_full;

    assign use_word  = use_valid & ~use_first;
    assign pop       = use_word & (use_pos == 2'd3);
    assign head_full = slot_full[slot_head];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_pos <= 2'd0;
        end else if (use_valid) begin
            use_pos <= use_first ? 2'd0 : use_pos + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_new   <= 2'd0;
            slot_head  <= 2'd0;
            slot_count <= 3'd0;
        end else begin
            if (read_gnt) begin
                slot_new <= slot_new + 2'd1;
            end
            if (pop) begin
                slot_head <= slot_head + 2'd1;
            end
            slot_count <= slot_count + {2'd0, read_gnt} - {2'd0, pop};
        end
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slot
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_full[k] <= 1'b0;
                end else if (pop & (slot_head == k)) begin
                    slot_full[k] <= 1'b0;
                end else if (arrive & (flight_slot[5:4] == k)) begin
                    slot_full[k] <= 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // add-back levels
    // ------------------------------------------------------------------
    // The levels fan out to the add-back of both lanes, so they are chosen
    // a cycle ahead from the next state of the queue and registered. A word
    // that arrives in this cycle is taken straight from the capture
    // register.
    wire [1:0]  use_pos_next;
    wire [1:0]  head_next;
    wire [11:0] kept0_next;
    wire [11:0] kept1_next;
    reg  [11:0] field0;
    reg  [11:0] field1;
    reg  [11:0] field2;
    reg  [11:0] field3;
    reg  [11:0] field_arrive;
    reg  [11:0] field_head;
    wire [11:0] head_pair;
    reg  [11:0] levels;

    assign use_pos_next = ~use_valid ? use_pos
                        : use_first  ? 2'd0
                        :              use_pos + 2'd1;
    assign head_next    = slot_head + {1'b0, pop};

    assign kept0_next = (take_valid & take_last & ~take_member) ? take_levels : kept0;
    assign kept1_next = (take_valid & take_last & take_member) ? take_levels : kept1;

    always @(*) begin
        field0       = slot0[12*use_pos_next +: 12];
        field1       = slot1[12*use_pos_next +: 12];
        field2       = slot2[12*use_pos_next +: 12];
        field3       = slot3[12*use_pos_next +: 12];
        field_arrive = arrive_word[12*use_pos_next +: 12];
        case (head_next)
            2'd0    : field_head = field0;
            2'd1    : field_head = field1;
            2'd2    : field_head = field2;
            default : field_head = field3;
        endcase
    end

    assign head_pair = (arrive & (flight_slot[5:4] == head_next)) ? field_arrive : field_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            levels <= 12'd0;
        end else begin
            levels <= next_first ? (next_member ? kept1_next : kept0_next) : head_pair;
        end
    end

    assign use_levels = levels;

    // ------------------------------------------------------------------
    // word assembly
    // ------------------------------------------------------------------
    reg  [5:0]  take_pair;
    reg  [35:0] assembly;
    wire [11:0] take_masked;
    wire        push;

    assign take_masked = take_levels & {{6{take_active[1]}}, {6{take_active[0]}}};
    assign push        = take_valid & ~take_first & (take_pair[1:0] == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_pair <= 6'd0;
        end else if (take_valid) begin
            take_pair <= take_first ? 6'd0 : take_pair + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (take_valid & ~take_first) begin
            case (take_pair[1:0])
                2'd0    : assembly[11:0]  <= take_masked;
                2'd1    : assembly[23:12] <= take_masked;
                2'd2    : assembly[35:24] <= take_masked;
                default : ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // write queue
    // ------------------------------------------------------------------
    // The entries stay in place and a head pointer moves at the grant, so
    // that the grant does not reach the wide data registers.
    reg  [1:0]  queue_valid;
    reg         queue_head;
    reg  [47:0] queue_data0;
    reg  [47:0] queue_data1;
    reg  [4:0]  queue_word0;
    reg  [4:0]  queue_word1;
    reg  [1:0]  queue_d2;
    wire        write_gnt;
    wire [47:0] push_data;
    wire        push_tail;
    wire        load0;
    wire        load1;
    wire [47:0] write_data;
    wire [4:0]  write_word;
    wire        write_d2;

    assign push_data = {take_masked, assembly};

    // valid[0] is one entry or more, valid[1] two
    assign load0 = push & (~queue_valid[0] | (write_gnt & ~queue_valid[1]));
    assign load1 = push & ~load0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 2'd0;
            queue_head  <= 1'b0;
        end else begin
            queue_valid[0] <= (queue_valid[0] & ~write_gnt) | queue_valid[1] | push;
            queue_valid[1] <= (queue_valid[1] & ~write_gnt) | load1;
            queue_head     <= queue_head ^ write_gnt;
        end
    end

    // A push into a full queue comes with the grant of the head, so it
    // takes the head's entry.
    assign push_tail = queue_head ^ (queue_valid[0] & ~queue_valid[1]);

    always @(posedge clk) begin
        if (push & ~push_tail) begin
            queue_data0 <= push_data;
            queue_word0 <= {take_member, take_pair[5:2]};
            queue_d2[0] <= take_stage2;
        end
        if (push & push_tail) begin
            queue_data1 <= push_data;
            queue_word1 <= {take_member, take_pair[5:2]};
            queue_d2[1] <= take_stage2;
        end
    end

    assign write_data = queue_head ? queue_data1 : queue_data0;
    assign write_word = queue_head ? queue_word1 : queue_word0;
    assign write_d2   = queue_head ? queue_d2[1] : queue_d2[0];

    // ------------------------------------------------------------------
    // port requests
    // ------------------------------------------------------------------
    // D1 words use the D1 port and ws0, D2 words the D2 port and ws2. A
    // read and a write that meet on one port are settled here: the read
    // goes first, as the add-back waits for it, unless the write queue
    // is full.
    wire read_want;
    wire write_want;
    wire meet;
    wire read_do;
    wire write_do;

    assign read_want  = fetching & ~slot_count[2];
    assign write_want = queue_valid[0];
    assign meet       = read_want & write_want & (fetch_d2 == write_d2);
    assign read_do    = read_want & ~(meet & queue_valid[1]);
    assign write_do   = write_want & ~(meet & ~queue_valid[1]);

    assign read_gnt  = read_do & (fetch_d2 ? d2_gnt : d1_gnt);
    assign write_gnt = write_do & (write_d2 ? d2_gnt : d1_gnt);

    wire [5:0] read_addr;
    wire [5:0] write_addr;

    assign read_addr  = {1'b1, fetch_member, fetch_word[3:0]};
    assign write_addr = {1'b1, write_word};

    assign d1_req   = (read_do & ~fetch_d2) | (write_do & ~write_d2);
    assign d1_we    = write_do & ~write_d2;
    assign d1_macro = 3'd0;
    assign d1_addr  = d1_we ? write_addr : read_addr;
    assign d1_wdata = {16'd0, write_data};

    assign d2_req   = (read_do & fetch_d2) | (write_do & write_d2);
    assign d2_we    = write_do & write_d2;
    assign d2_macro = 3'd2;
    assign d2_addr  = d2_we ? write_addr : read_addr;
    assign d2_wdata = {16'd0, write_data};

    assign busy = fetching | (slot_count != 3'd0) | queue_valid[0];

    // ------------------------------------------------------------------
    // design checks
    // ------------------------------------------------------------------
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
            assert (!(use_word & ~head_full));
            assert (!(push & queue_valid[1] & ~write_gnt));
            assert (!(start & start_fetch & fetching));
        end
    end

endmodule
