// ============================================================================
// mud_seq_ival.v  Interval state and job choice
// ============================================================================

module mud_seq_ival #(
    parameter PAIR_WINDOW = 128
) (
    input  wire         clk,
    input  wire         xs_rst_n,
    input  wire         free_rst_n,

    // interval events, entry = channel x 2 + slot
    input  wire [3:0]   ival_start,
    input  wire [3:0]   ival_start_slot,
    input  wire [3:0]   ival_done,
    input  wire [3:0]   ival_done_slot,

    // configuration
    input  wire [3:0]   cfg_enable,
    input  wire [7:0]   cfg_mod,
    input  wire [27:0]  cfg_first,
    input  wire [27:0]  cfg_last,

    // choice for the next job, member 1 always on frame buffer 1
    output reg          choice_valid,
    output reg          choice_pair,
    output reg  [2:0]   choice_entry0,
    output reg  [1:0]   choice_entry1,
    input  wire [7:0]   take,

    // configuration snapshot of a job's entries
    input  wire [2:0]   read_entry0,
    input  wire [1:0]   read_entry1,
    output wire [15:0]  read_config0,
    output wire [15:0]  read_config1,

    // nothing ready, chosen or waiting for a partner
    output wire         settled
);

    localparam WAIT_BITS = $clog2(PAIR_WINDOW + 1);
    localparam [WAIT_BITS-1:0] WINDOW = PAIR_WINDOW;

    // ------------------------------------------------------------------
    // event decode
    // ------------------------------------------------------------------
    wire [7:0]   start_hit;
    wire [7:0]   done_hit;
    wire [127:0] config_now;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_decode
            assign start_hit[e] = ival_start[e/2] & (ival_start_slot[e/2] == (e % 2 == 1));
            assign done_hit[e]  = ival_done[e/2]  & (ival_done_slot[e/2]  == (e % 2 == 1));
            assign config_now[16*e +: 16] = {cfg_mod[2*(e/2) +: 2], cfg_first[7*(e/2) +: 7], cfg_last[7*(e/2) +: 7]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // configuration snapshots
    // ------------------------------------------------------------------
    // A snapshot is read only after its entry has started and completed, so
    // the snapshots need no reset. Keeping them through both resets lets a job
    // launched just before a reset of the sample crossing still read its own
    // configuration, and lets a start count while the core is still in reset.
    wire [127:0] snapshot;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_snapshot
            reg [15:0] value;

            always @(posedge clk) begin
                if (start_hit[e])
                    value <= config_now[16*e +: 16];
            end

            assign snapshot[16*e +: 16] = value;
        end
    endgenerate

    assign read_config0 = snapshot[16*read_entry0 +: 16];
    assign read_config1 = snapshot[16*{1'b1, read_entry1} +: 16];

    // ------------------------------------------------------------------
    // progress and ready flags
    // ------------------------------------------------------------------
    reg [7:0] started;
    reg [7:0] ready;

    always @(posedge clk or negedge xs_rst_n) begin
        if (!xs_rst_n) begin
            started <= 8'd0;
            ready   <= 8'd0;
        end else begin
            started <= (started | start_hit) & ~done_hit;
            ready   <= (ready | done_hit) & ~take;
        end
    end

    // ------------------------------------------------------------------
    // completion order within each frame buffer
    // ------------------------------------------------------------------
    // precedes[8*j + k] is 1 when entry j completed before entry k. Entries
    // that complete in one cycle are ordered by index.
    wire [63:0] precedes;

    genvar j;
    genvar k;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_row
            for (k = 0; k < 8; k = k + 1) begin : g_column
                if (j / 4 != k / 4 || j == k) begin : g_none
                    assign precedes[8*j + k] = 1'b0;
                end else if (j < k) begin : g_bit
                    reg first;

                    always @(posedge clk or negedge xs_rst_n) begin
                        if (!xs_rst_n)
                            first <= 1'b0;
                        else if (done_hit[k])
                            first <= 1'b1;
                        else if (done_hit[j])
                            first <= 1'b0;
                    end

                    assign precedes[8*j + k] = first;
                    assign precedes[8*k + j] = ~first;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // cycles since the oldest ready entry of each frame buffer completed
    // ------------------------------------------------------------------
    // One counter a frame buffer is enough. It restarts when an entry
    // completes with none ready on its frame buffer. An entry that completed
    // behind another becomes the oldest only when a launch takes the other,
    // and by the time the sequencer is free again it has waited longer than
    // the window, as long as PAIR_WINDOW stays below the 760-cycle single job.
    wire [1:0] expired;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : g_waited
            reg  [WAIT_BITS-1:0] waited;

            wire none_ready = ~|ready[4*f +: 4];
            wire completed  = |done_hit[4*f +: 4];

            always @(posedge clk or negedge xs_rst_n) begin
                if (!xs_rst_n)
                    waited <= WINDOW;
                else if (none_ready & completed)
                    waited <= {WAIT_BITS{1'b0}};
                else if (!expired[f])
                    waited <= waited + 1'b1;
            end

            assign expired[f] = (waited == WINDOW);
        end
    endgenerate

    // ------------------------------------------------------------------
    // oldest ready entry of each frame buffer
    // ------------------------------------------------------------------
    wire [7:0] oldest;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_oldest
            wire [7:0] earlier;

            for (k = 0; k < 8; k = k + 1) begin : g_earlier
                assign earlier[k] = precedes[8*k + e];
            end

            assign oldest[e] = ready[e] & ~|(ready & earlier);
        end
    endgenerate

    wire       ready0     = |ready[3:0];
    wire       ready1     = |ready[7:4];
    wire [1:0] oldest0    = {oldest[2] | oldest[3], oldest[1] | oldest[3]};
    wire [1:0] oldest1    = {oldest[6] | oldest[7], oldest[5] | oldest[7]};

    // ------------------------------------------------------------------
    // partner expected on the other frame buffer
    // ------------------------------------------------------------------
    wire [3:0] in_progress = {started[7] | started[6], started[5] | started[4],
                              started[3] | started[2], started[1] | started[0]};
    wire       expect1     = |(cfg_enable[3:2] & in_progress[3:2]);
    wire       expect0     = |(cfg_enable[1:0] & in_progress[1:0]);

    // ------------------------------------------------------------------
    // choice
    // ------------------------------------------------------------------
    wire single0 = ready0 & ~ready1 & (~expect1 | expired[0]);
    wire single1 = ready1 & ~ready0 & (~expect0 | expired[1]);

    always @(posedge clk or negedge xs_rst_n) begin
        if (!xs_rst_n) begin
            choice_valid  <= 1'b0;
            choice_pair   <= 1'b0;
            choice_entry0 <= 3'd0;
            choice_entry1 <= 2'd0;
        end else begin
            choice_valid  <= (ready0 & ready1) | single0 | single1;
            choice_pair   <= ready0 & ready1;
            choice_entry0 <= ready0 ? {1'b0, oldest0} : {1'b1, oldest1};
            choice_entry1 <= oldest1;
        end
    end

    assign settled = ~(ready0 | ready1) & ~choice_valid & (&expired);

    // ------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------
    reg checking;

    always @(posedge clk or negedge xs_rst_n) begin
        if (!xs_rst_n)
            checking <= 1'b0;
        else
            checking <= 1'b1;
    end

    // events only on free or started entries, exactly one oldest entry on a
    // frame buffer with any ready
    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (checking) begin
            assert ((start_hit & ready) == 8'd0);
            assert ((done_hit & ~started) == 8'd0);
            assert ((oldest[3:0] & (oldest[3:0] - 1'b1)) == 4'd0);
            assert ((oldest[7:4] & (oldest[7:4] - 1'b1)) == 4'd0);
            assert ((|oldest[3:0]) == ready0);
            assert ((|oldest[7:4]) == ready1);
        end
    end

endmodule
