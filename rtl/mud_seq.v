// ============================================================================
// mud_seq.v  Stage sequencer and job scheduler
// ============================================================================

module mud_seq #(
    parameter PAIR_WINDOW = 128
) (
    input  wire         clk,
    input  wire         clk_free,
    input  wire         rst_n,
    input  wire         xs_rst_n,
    input  wire         free_rst_n,

    // interval events from the sample unit
    input  wire [3:0]   ival_start,
    input  wire [3:0]   ival_start_slot,
    input  wire [3:0]   ival_done,
    input  wire [3:0]   ival_done_slot,
    output reg  [7:0]   slot_free,

    // configuration
    input  wire [3:0]   cfg_enable,
    input  wire [7:0]   cfg_mod,
    input  wire [27:0]  cfg_first,
    input  wire [27:0]  cfg_last,

    // tap write
    input  wire         tap_req,
    input  wire [1:0]   tap_chan,
    output reg          tap_wr_go,
    input  wire         tap_wr_done,

    // pass commands
    output reg          cmd_valid,
    output reg  [2:0]   cmd_type,
    output reg  [1:0]   cmd_pass,
    output reg          cmd_member,

    // job context
    output reg          job_pair,
    output reg  [3:0]   job_chan,
    output reg  [1:0]   job_fbslot,
    output reg  [3:0]   job_mod,
    output reg  [13:0]  job_first,
    output reg  [13:0]  job_last,
    output reg          job_end,

    // unit activity and root gate enables
    input  wire         out_busy,
    input  wire         dec_busy,
    output reg  [5:0]   gate_en,
    output reg          seq_gate_en
);

    localparam [2:0] LOAD = 3'd0;
    localparam [2:0] RES  = 3'd1;
    localparam [2:0] FHT  = 3'd2;
    localparam [2:0] IFHT = 3'd3;
    localparam [2:0] DEC  = 3'd4;
    localparam [2:0] OUT  = 3'd5;
    localparam [2:0] SLOT = 3'd6;
    localparam [2:0] DONE = 3'd7;

    // gate hold from the step, two cycles ahead of the command
    localparam [4:0] ENGINE_HOLD   = 5'd26;
    localparam [6:0] RESIDUAL_HOLD = 7'd72;
    localparam [6:0] DECISION_HOLD = 7'd77;

    // ------------------------------------------------------------------
    // interval state and job choice
    // ------------------------------------------------------------------
    wire        choice_valid;
    wire        choice_pair;
    wire [2:0]  choice_entry0;
    wire [1:0]  choice_entry1;
    wire [7:0]  take;
    wire [15:0] config0;
    wire [15:0] config1;
    wire        choice_settled;
    reg         next_pair;
    reg  [2:0]  next_entry0;
    reg  [1:0]  next_entry1;

    mud_seq_ival #(
        .PAIR_WINDOW     (PAIR_WINDOW)
    ) u_ival (
        .clk             (clk),
        .xs_rst_n        (xs_rst_n),
        .free_rst_n      (free_rst_n),
        .ival_start      (ival_start),
        .ival_start_slot (ival_start_slot),
        .ival_done       (ival_done),
        .ival_done_slot  (ival_done_slot),
        .cfg_enable      (cfg_enable),
        .cfg_mod         (cfg_mod),
        .cfg_first       (cfg_first),
        .cfg_last        (cfg_last),
        .choice_valid    (choice_valid),
        .choice_pair     (choice_pair),
        .choice_entry0   (choice_entry0),
        .choice_entry1   (choice_entry1),
        .take            (take),
        .read_entry0     (next_entry0),
        .read_entry1     (next_entry1),
        .read_config0    (config0),
        .read_config1    (config1),
        .settled         (choice_settled)
    );

    // ------------------------------------------------------------------
    // pass table
    // ------------------------------------------------------------------
    reg         busy;
    reg  [10:0] job_cycle;
    reg  [5:0]  index;
    wire [10:0] step_cycle;
    wire [2:0]  step_type;
    wire [1:0]  step_pass;
    wire        step_member;

    // The table reads job_pair, which changes one cycle after the launch.
    // Entries 0 and 1 are the same in both tables, so the lookup in that
    // cycle is still right.
    mud_seq_table u_table (
        .pair        (job_pair),
        .index       (index),
        .step_cycle  (step_cycle),
        .step_type   (step_type),
        .step_pass   (step_pass),
        .step_member (step_member)
    );

    // ------------------------------------------------------------------
    // launch and step timing
    // ------------------------------------------------------------------
    // The launch waits for the core reset to end as well, so an interval
    // taken while only the sample crossing is out of reset is never lost.
    reg  live;

    wire launch = live & ~busy & choice_valid;
    wire step   = launch | (busy & (job_cycle == step_cycle));
    wire finish = step & (step_type == DONE);

    wire [7:0] take0 = 8'd1 << choice_entry0;
    wire [7:0] take1 = 8'd1 << {1'b1, choice_entry1};

    assign take = launch ? (take0 | (choice_pair ? take1 : 8'd0)) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live        <= 1'b0;
            busy        <= 1'b0;
            job_cycle   <= 11'd0;
            index       <= 6'd0;
            next_pair   <= 1'b0;
            next_entry0 <= 3'd0;
            next_entry1 <= 2'd0;
        end else begin
            live <= 1'b1;
            busy <= launch | (busy & ~finish);

            if (launch | (busy & ~finish))
                job_cycle <= job_cycle + 1'b1;
            else
                job_cycle <= 11'd0;

            if (finish)
                index <= 6'd0;
            else if (step)
                index <= index + 1'b1;

            if (launch) begin
                next_pair   <= choice_pair;
                next_entry0 <= choice_entry0;
                next_entry1 <= choice_entry1;
            end
        end
    end

    // ------------------------------------------------------------------
    // step register
    // ------------------------------------------------------------------
    reg        staged;
    reg  [2:0] staged_type;
    reg  [1:0] staged_pass;
    reg        staged_member;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged        <= 1'b0;
            staged_type   <= LOAD;
            staged_pass   <= 2'd0;
            staged_member <= 1'b0;
        end else begin
            staged <= step;
            if (step) begin
                staged_type   <= step_type;
                staged_pass   <= step_pass;
                staged_member <= step_member;
            end
        end
    end

    wire staged_command = staged & (staged_type[2:1] != 2'b11);
    wire staged_load    = staged & (staged_type == LOAD);
    wire staged_release = staged & (staged_type == SLOT);
    wire staged_finish  = staged & (staged_type == DONE);
    wire staged_dec1    = staged & (staged_type == DEC) & (staged_pass == 2'd1);

    // ------------------------------------------------------------------
    // commands and job context
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid  <= 1'b0;
            cmd_type   <= LOAD;
            cmd_pass   <= 2'd0;
            cmd_member <= 1'b0;
            job_end    <= 1'b0;
            job_pair   <= 1'b0;
            job_chan   <= 4'd0;
            job_fbslot <= 2'd0;
            job_mod    <= 4'd0;
            job_first  <= 14'd0;
            job_last   <= 14'd0;
        end else begin
            cmd_valid <= staged_command;
            job_end   <= staged_finish;

            if (staged_command) begin
                cmd_type   <= staged_type;
                cmd_pass   <= staged_pass;
                cmd_member <= staged_member;
            end

            // member 1 fields are zero in a single
            if (staged_load) begin
                job_pair   <= next_pair;
                job_chan   <= {next_pair, next_pair & next_entry1[1], next_entry0[2:1]};
                job_fbslot <= {next_pair & next_entry1[0], next_entry0[0]};
                job_mod    <= {next_pair ? config1[15:14] : 2'd0, config0[15:14]};
                job_first  <= {next_pair ? config1[13:7]  : 7'd0, config0[13:7]};
                job_last   <= {next_pair ? config1[6:0]   : 7'd0, config0[6:0]};
            end
        end
    end

    // ------------------------------------------------------------------
    // frame-buffer slot release
    // ------------------------------------------------------------------
    // held marks the slots of the job in progress until its release step.
    // After the sample crossing leaves reset, every other slot is released
    // once, which also covers a release step that fell inside that reset.
    reg [7:0] held;
    reg       xs_settled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held <= 8'd0;
        else if (launch)
            held <= take;
        else if (staged_release)
            held <= 8'd0;
    end

    always @(posedge clk_free or negedge xs_rst_n) begin
        if (!xs_rst_n) begin
            xs_settled <= 1'b0;
            slot_free  <= 8'd0;
        end else begin
            xs_settled <= 1'b1;
            slot_free  <= (staged_release ? held : 8'd0) | (xs_settled ? 8'd0 : ~held);
        end
    end

    // ------------------------------------------------------------------
    // tap lock
    // ------------------------------------------------------------------
    reg [1:0] lock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lock <= 2'b00;
        else if (job_end)
            lock <= 2'b00;
        else if (staged_dec1)
            lock[staged_member] <= 1'b1;
    end

    wire tap_locked = (lock[0] & (job_chan[1:0] == tap_chan)) |
                      (lock[1] & (job_chan[3:2] == tap_chan));

    // ------------------------------------------------------------------
    // tap write
    // ------------------------------------------------------------------
    // A write starts only while no DEC or OUT pass is in flight or due, so
    // the decision unit finds the tap port free and no interval sees both old
    // and new taps. Every DEC or OUT step comes 22 cycles after a transform
    // step or 65 after another DEC or OUT step, so one of the hold counters
    // is running whenever the next step of the table is a DEC or OUT.
    reg  [4:0]  engine_count;
    reg  [6:0]  decision_count;
    reg         tap_arm;
    reg         tap_wait;
    reg         tap_skip;

    wire        step_decision = (step_type == DEC) | (step_type == OUT);
    wire        decision_due  = busy & step_decision & (engine_count != 5'd0);
    wire        tap_port_free = (decision_count == 7'd0) & ~decision_due;
    wire        tap_idle      = ~(tap_arm | tap_wr_go | tap_wait | tap_skip);
    wire        tap_start     = tap_idle & tap_req & ~tap_locked & tap_port_free;
    wire        tap_writing   = (tap_wr_go | tap_wait) & ~tap_wr_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_arm      <= 1'b0;
            tap_wr_go    <= 1'b0;
            tap_wait     <= 1'b0;
            tap_skip     <= 1'b0;
        end else begin
            tap_arm      <= tap_start;
            tap_wr_go    <= tap_arm;
            tap_wait     <= tap_writing;
            tap_skip     <= (tap_wr_go | tap_wait) & tap_wr_done;
        end
    end

    // ------------------------------------------------------------------
    // root gate enables
    // ------------------------------------------------------------------
    // Each hold counter loads at the step, so its gate rises in the cycle
    // before the command and the gated clock runs in the command cycle.
    reg  [6:0] residual_count;
    reg        output_window;

    wire step_engine   = step & ((step_type == FHT) | (step_type == IFHT));
    wire step_residual = step & ((step_type == LOAD) | (step_type == RES));
    wire step_decide   = step & step_decision;
    wire step_output   = step & (step_type == OUT);

    wire engine_on     = step_engine | (engine_count > 5'd1);
    wire residual_on   = step_residual | (residual_count > 7'd1);
    wire decision_on   = step_decide | (decision_count > 7'd1) | tap_start | tap_arm | tap_writing | dec_busy;
    wire output_next   = step_output | (output_window & ~finish);
    wire output_on     = output_next | out_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_count   <= 5'd0;
            residual_count <= 7'd0;
            decision_count <= 7'd0;
            output_window  <= 1'b0;
            gate_en        <= 6'd0;
        end else begin
            if (step_engine)
                engine_count <= ENGINE_HOLD;
            else if (engine_count != 5'd0)
                engine_count <= engine_count - 1'b1;

            if (step_residual)
                residual_count <= RESIDUAL_HOLD;
            else if (residual_count != 7'd0)
                residual_count <= residual_count - 1'b1;

            if (step_decide)
                decision_count <= DECISION_HOLD;
            else if (decision_count != 7'd0)
                decision_count <= decision_count - 1'b1;

            output_window <= output_next;

            gate_en[0] <= engine_on;
            gate_en[1] <= engine_on | residual_on | decision_on | output_on;
            gate_en[2] <= decision_on;
            gate_en[3] <= residual_on;
            gate_en[4] <= output_on;
            gate_en[5] <= residual_on;
        end
    end

    // ------------------------------------------------------------------
    // own root gate
    // ------------------------------------------------------------------
    // The gated state stops only at rest, where no flop behind the gate
    // would change, and every input that starts it again comes from a flop
    // on the free clock. Interval events wait in their receivers until
    // seq_gate_en lets the gated clock take them.
    wire at_rest = live & ~busy & ~staged & ~cmd_valid & ~job_end & tap_idle &
                   (engine_count == 5'd0) & (residual_count == 7'd0) &
                   (decision_count == 7'd0) & ~output_window & choice_settled;
    wire wake    = (|cfg_enable) | (|ival_start) | (|ival_done) | tap_req | out_busy | dec_busy;

    always @(posedge clk_free or negedge rst_n) begin
        if (!rst_n)
            seq_gate_en <= 1'b1;
        else
            seq_gate_en <= wake | ~at_rest;
    end

    // ------------------------------------------------------------------
    // checks
    // ------------------------------------------------------------------
    // At a step the hold counters give the distance to the last step of each
    // unit: a count of c means HOLD + 1 - c cycles, and zero means at least
    // HOLD. The limits are the pass lengths and the gap rules of the table.
    wire last_transform = (cmd_type == FHT) | (cmd_type == IFHT);
    wire turn           = last_transform & ((cmd_pass == 2'd2) != (step_pass == 2'd2));

    always @(posedge clk or negedge free_rst_n) begin
        if (!free_rst_n) begin
        end else if (live) begin
            if (step_engine) begin
                assert (engine_count <= 5'd11);
                assert (residual_count <= 7'd5);
                assert (decision_count <= 7'd5);
                assert (!turn || engine_count <= 5'd5);
            end
            if (step_residual) begin
                assert (residual_count <= 7'd9);
                assert (engine_count <= 5'd5);
            end
            if (step_decide) begin
                assert (decision_count <= 7'd13);
                assert (engine_count <= 5'd5);
                assert (engine_count != 5'd0 || decision_count != 7'd0);
            end
            if (tap_wr_go) begin
                assert (!tap_locked);
                assert (decision_count == 7'd0);
            end
            if (launch) begin
                assert (held == 8'd0);
            end
            assert (!(ival_start[0] && held[{2'd0, ival_start_slot[0]}]));
            assert (!(ival_start[1] && held[{2'd1, ival_start_slot[1]}]));
            assert (!(ival_start[2] && held[{2'd2, ival_start_slot[2]}]));
            assert (!(ival_start[3] && held[{2'd3, ival_start_slot[3]}]));
        end
    end

endmodule
