diff --git a/rtl/mud_clkrst.v b/rtl/mud_clkrst.v
index 8bf8e92..a86f8a9 100644
--- a/rtl/mud_clkrst.v
+++ b/rtl/mud_clkrst.v
@@ -179,9 +179,28 @@ module mud_clkrst (
 
     assign xs_core_rst_n = core_rst_n & (test_mode | smp_cross_live_seen);
 
+    // The symbol domain takes the core hold only at a launch edge of the
+    // symbol bus (a clk edge on which sym_clk_div rises), so that its reset
+    // never withdraws a symbol before sym_clk has taken it. The flop runs on
+    // clk with the divider as its enable rather than on sym_clk_div, because
+    // a register on the divided clock would take core_hold in the same
+    // simulation step in which core_hold changes. Test mode masks the flop,
+    // which sits on a scan chain.
+    reg  core_hold_sym;
+    wire sym_hold;
+
+    always @(posedge clk_pad or negedge free_rst_n) begin
+        if (!free_rst_n)
+            core_hold_sym <= 1'b0;
+        else if (!sym_phase)
+            core_hold_sym <= core_hold;
+    end
+
+    assign sym_hold = ~test_mode & core_hold_sym;
+
     mud_rst_sync u_rst_sym (
         .clk        (sym_clk_div),
-        .rst_in_n   (core_rst_n),
+        .rst_in_n   (free_rst_n & ~sym_hold),
         .test_mode  (test_mode),
         .test_rst_n (rst_pad_n),
         .rst_out_n  (sym_rst_n)
diff --git a/rtl/mud_core.v b/rtl/mud_core.v
index 68f43e6..35afef9 100644
--- a/rtl/mud_core.v
+++ b/rtl/mud_core.v
@@ -115,6 +115,7 @@ module mud_core (
     wire [7:0]  cfg_mod;
     wire [27:0] cfg_first;
     wire [27:0] cfg_last;
+    wire [11:0] cfg_scale;
     wire        tap_req;
     wire [1:0]  tap_chan;
     wire [6:0]  tap_code;
@@ -131,6 +132,7 @@ module mud_core (
     wire [3:0]  job_mod;
     wire [13:0] job_first;
     wire [13:0] job_last;
+    wire [5:0]  job_scale;
     wire        job_end;
     wire        out_busy;
     wire        dec_busy;
@@ -150,6 +152,7 @@ module mud_core (
         .cfg_mod         (cfg_mod),
         .cfg_first       (cfg_first),
         .cfg_last        (cfg_last),
+        .cfg_scale       (cfg_scale),
         .tap_req         (tap_req),
         .tap_chan        (tap_chan),
         .tap_wr_go       (tap_wr_go),
@@ -164,6 +167,7 @@ module mud_core (
         .job_mod         (job_mod),
         .job_first       (job_first),
         .job_last        (job_last),
+        .job_scale       (job_scale),
         .job_end         (job_end),
         .out_busy        (out_busy),
         .dec_busy        (dec_busy),
@@ -368,6 +372,7 @@ module mud_core (
         .cmd_type   (cmd_type),
         .cmd_member (cmd_member),
         .job_chan   (job_chan),
+        .job_scale  (job_scale),
         .dec_valid  (dec_out_valid),
         .dec_w      (dec_out_w),
         .dec_last   (dec_out_last),
@@ -466,6 +471,7 @@ module mud_core (
         .cfg_mod       (cfg_mod),
         .cfg_first     (cfg_first),
         .cfg_last      (cfg_last),
+        .cfg_scale     (cfg_scale),
         .tap_req       (tap_req),
         .tap_chan      (tap_chan),
         .tap_code      (tap_code),
diff --git a/rtl/mud_out.v b/rtl/mud_out.v
index 8044735..af1e35d 100644
--- a/rtl/mud_out.v
+++ b/rtl/mud_out.v
@@ -16,6 +16,7 @@ module mud_out (
     input  wire [2:0]   cmd_type,
     input  wire         cmd_member,
     input  wire [3:0]   job_chan,
+    input  wire [5:0]   job_scale,
 
     // derotated values from the decision unit
     input  wire [1:0]   dec_valid,
@@ -55,11 +56,16 @@ module mud_out (
     // ------------------------------------------------------------------
     // Code 2j in bits 15:0 and code 2j+1 in bits 31:16, I in the upper byte
     wire [31:0] rounded;
+    reg  [5:0]  region_scale;
+    wire [2:0]  round_scale;
 
-    mud_out_round u_round_i0 (.w(dec_w[26:0]),   .symbol(rounded[15:8]));
-    mud_out_round u_round_q0 (.w(dec_w[53:27]),  .symbol(rounded[7:0]));
-    mud_out_round u_round_i1 (.w(dec_w[80:54]),  .symbol(rounded[31:24]));
-    mud_out_round u_round_q1 (.w(dec_w[107:81]), .symbol(rounded[23:16]));
+    // scale of each member's S region, set at its OUT command
+    assign round_scale = region_scale[3*dec_member +: 3];
+
+    mud_out_round u_round_i0 (.w(dec_w[26:0]),   .scale(round_scale), .symbol(rounded[15:8]));
+    mud_out_round u_round_q0 (.w(dec_w[53:27]),  .scale(round_scale), .symbol(rounded[7:0]));
+    mud_out_round u_round_i1 (.w(dec_w[80:54]),  .scale(round_scale), .symbol(rounded[31:24]));
+    mud_out_round u_round_q1 (.w(dec_w[107:81]), .scale(round_scale), .symbol(rounded[23:16]));
 
     reg [1:0]  round_valid;
     reg        round_last;
@@ -239,12 +245,14 @@ module mud_out (
                     region_alloc[e]          <= 1'b0;
                     region_final[e]          <= 1'b0;
                     region_chan[2*e +: 2]    <= 2'd0;
+                    region_scale[3*e +: 3]   <= 3'd0;
                     region_count[8*e +: 8]   <= 8'd0;
                     region_written[6*e +: 6] <= 6'd0;
                 end else if (out_start & (cmd_member == e)) begin
                     region_alloc[e]          <= 1'b1;
                     region_final[e]          <= 1'b0;
                     region_chan[2*e +: 2]    <= job_chan[2*e +: 2];
+                    region_scale[3*e +: 3]   <= job_scale[3*e +: 3];
                     region_count[8*e +: 8]   <= 8'd0;
                     region_written[6*e +: 6] <= 6'd0;
                 end else begin
diff --git a/rtl/mud_out_round.v b/rtl/mud_out_round.v
index 7ca85cd..e3cc6cb 100644
--- a/rtl/mud_out_round.v
+++ b/rtl/mud_out_round.v
@@ -3,23 +3,60 @@
 // ============================================================================
 
 module mud_out_round (
+    /* verilator lint_off UNUSEDSIGNAL */
     input  wire [26:0]  w,
+    /* verilator lint_on UNUSEDSIGNAL */
+    input  wire [2:0]   scale,
     output wire [7:0]   symbol
 );
 
-    wire [16:0] shifted;
-    wire [10:0] fraction_unused;
-    wire        above;
-    wire        below;
+    // For a shift k = 11 + s the symbol is a + b, with a = w >>> k and
+    // b = w[k-1]. Only the eight bits of a that form the symbol and b are
+    // shifted and incremented, since whether a + b leaves -128 .. 127 is
+    // decided by the bits of w above that window, which the prefix chains
+    // give for every k.
+    genvar i;
 
-    assign {shifted, fraction_unused} = {w[26], w} + 28'd1024;
+    // bits 26 down to m all clear, or all set
+    wire [26:0] clear_above;
+    wire [26:0] set_above;
 
-    // range -128 .. 127 when bits 16:7 all agree
-    assign above = ~shifted[16] & (|shifted[15:7]);
-    assign below = shifted[16] & ~(&shifted[15:7]);
+    assign clear_above[26] = ~w[26];
+    assign set_above[26]   = w[26];
+
+    generate
+        for (i = 25; i >= 0; i = i - 1) begin : g_above
+            assign clear_above[i] = clear_above[i+1] & ~w[i];
+            assign set_above[i]   = set_above[i+1] & w[i];
+        end
+    endgenerate
+
+    // window of the scale: the scale plus four is its sign bit flipped
+    wire [2:0] index;
+    wire [4:0] shift;
+    wire [7:0] low;
+    wire       round_bit;
+    wire       clear_high;
+    wire       set_high;
+
+    assign index      = {~scale[2], scale[1:0]};
+    assign shift      = {2'b00, index} + 5'd7;
+    assign low        = w[shift +: 8];
+    assign round_bit  = w[shift - 5'd1];
+    assign clear_high = clear_above[shift + 5'd7];
+    assign set_high   = set_above[shift + 5'd7];
+
+    // rounding and saturation
+    wire [7:0] sum;
+    wire       above;
+    wire       below;
+
+    assign sum   = low + {7'd0, round_bit};
+    assign above = ~w[26] & (~clear_high | ((&low[6:0]) & round_bit));
+    assign below = w[26] & ~set_high;
 
     assign symbol = above ? 8'h7f
                   : below ? 8'h80
-                  : shifted[7:0];
+                  : sum;
 
 endmodule
diff --git a/rtl/mud_ring.v b/rtl/mud_ring.v
index 70e1050..b4dfc04 100644
--- a/rtl/mud_ring.v
+++ b/rtl/mud_ring.v
@@ -23,6 +23,7 @@ module mud_ring (
     output wire [7:0]   cfg_mod,
     output wire [27:0]  cfg_first,
     output wire [27:0]  cfg_last,
+    output wire [11:0]  cfg_scale,
     output wire         tap_req,
     output wire [1:0]   tap_chan,
     output wire [6:0]   tap_code,
@@ -86,7 +87,7 @@ module mud_ring (
     wire        at_data;
     wire        at_frame_end;
     wire        write_now;
-    wire [22:0] write_data;
+    wire [26:0] write_data;
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n)
@@ -101,7 +102,7 @@ module mud_ring (
     assign at_data        = ring_frame & (bit_count >= 6'd8) & (bit_count <= 6'd38);
     assign at_frame_end   = ring_frame & (bit_count == 6'd39);
     assign write_now      = at_frame_end & frame_write;
-    assign write_data     = {frame_data[21:0], ring_din};
+    assign write_data     = {frame_data[25:0], ring_din};
 
     always @(posedge ring_clk) begin
         if (!ring_frame) begin
@@ -143,6 +144,7 @@ module mud_ring (
     reg  [1:0]  ctrl;
     reg  [11:0] errors;
     reg  [67:0] ch_cfg;
+    reg  [11:0] ch_scale;
     reg  [59:0] tap_h;
     reg  [8:0]  tap_cmd;
     reg         tap_busy;
@@ -164,6 +166,7 @@ module mud_ring (
             ctrl              <= 2'b00;
             errors            <= 12'd0;
             ch_cfg            <= 68'd0;
+            ch_scale          <= 12'd0;
             tap_h             <= 60'd0;
             tap_cmd           <= 9'd0;
             tap_busy          <= 1'b0;
@@ -179,14 +182,22 @@ module mud_ring (
             else
                 errors <= errors | error_event;
 
-            if (cfg_write & (frame_addr[1:0] == 2'd0))
-                ch_cfg[16:0] <= cfg_field;
-            if (cfg_write & (frame_addr[1:0] == 2'd1))
+            if (cfg_write & (frame_addr[1:0] == 2'd0)) begin
+                ch_cfg[16:0]  <= cfg_field;
+                ch_scale[2:0] <= write_data[26:24];
+            end
+            if (cfg_write & (frame_addr[1:0] == 2'd1)) begin
                 ch_cfg[33:17] <= cfg_field;
-            if (cfg_write & (frame_addr[1:0] == 2'd2))
+                ch_scale[5:3] <= write_data[26:24];
+            end
+            if (cfg_write & (frame_addr[1:0] == 2'd2)) begin
                 ch_cfg[50:34] <= cfg_field;
-            if (cfg_write & (frame_addr[1:0] == 2'd3))
-                ch_cfg[67:51] <= cfg_field;
+                ch_scale[8:6] <= write_data[26:24];
+            end
+            if (cfg_write & (frame_addr[1:0] == 2'd3)) begin
+                ch_cfg[67:51]  <= cfg_field;
+                ch_scale[11:9] <= write_data[26:24];
+            end
 
             if (write_now & (frame_addr == ADDR_TAP_H0))
                 tap_h[19:0] <= write_data[19:0];
@@ -234,6 +245,24 @@ module mud_ring (
         end
     endgenerate
 
+    // The BIST bits change on one clk edge but cross on synchronisers of
+    // their own, which can resolve on different ring_clk edges. Their ring
+    // copy takes a sample only when it equals the sample before it, so that
+    // a read never mixes two states of the controller.
+    reg  [14:0] bist_status_last;
+    reg  [14:0] bist_status;
+
+    always @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            bist_status_last <= 15'd0;
+            bist_status      <= 15'd0;
+        end else begin
+            bist_status_last <= status_seen[14:0];
+            if (status_seen[14:0] == bist_status_last)
+                bist_status <= bist_status_last;
+        end
+    end
+
     // ------------------------------------------------------------------
     // sample errors
     // ------------------------------------------------------------------
@@ -270,17 +299,17 @@ module mud_ring (
         case (read_addr)
             ADDR_ID          : read_value = CHIP_ID;
             ADDR_CTRL        : read_value = {30'd0, ctrl};
-            ADDR_STATUS      : read_value = {26'd0, status_seen[16:15], status_seen[2:0], tap_busy};
+            ADDR_STATUS      : read_value = {26'd0, status_seen[16:15], bist_status[2:0], tap_busy};
             ADDR_ERRORS      : read_value = {20'd0, errors};
-            ADDR_CH_CFG0     : read_value = {9'd0, ch_cfg[16:10], 1'b0, ch_cfg[9:3], 5'd0, ch_cfg[2:0]};
-            ADDR_CH_CFG1     : read_value = {9'd0, ch_cfg[33:27], 1'b0, ch_cfg[26:20], 5'd0, ch_cfg[19:17]};
-            ADDR_CH_CFG2     : read_value = {9'd0, ch_cfg[50:44], 1'b0, ch_cfg[43:37], 5'd0, ch_cfg[36:34]};
-            ADDR_CH_CFG3     : read_value = {9'd0, ch_cfg[67:61], 1'b0, ch_cfg[60:54], 5'd0, ch_cfg[53:51]};
+            ADDR_CH_CFG0     : read_value = {5'd0, ch_scale[2:0], 1'b0, ch_cfg[16:10], 1'b0, ch_cfg[9:3], 5'd0, ch_cfg[2:0]};
+            ADDR_CH_CFG1     : read_value = {5'd0, ch_scale[5:3], 1'b0, ch_cfg[33:27], 1'b0, ch_cfg[26:20], 5'd0, ch_cfg[19:17]};
+            ADDR_CH_CFG2     : read_value = {5'd0, ch_scale[8:6], 1'b0, ch_cfg[50:44], 1'b0, ch_cfg[43:37], 5'd0, ch_cfg[36:34]};
+            ADDR_CH_CFG3     : read_value = {5'd0, ch_scale[11:9], 1'b0, ch_cfg[67:61], 1'b0, ch_cfg[60:54], 5'd0, ch_cfg[53:51]};
             ADDR_TAP_H0      : read_value = {12'd0, tap_h[19:0]};
             ADDR_TAP_H1      : read_value = {12'd0, tap_h[39:20]};
             ADDR_TAP_H2      : read_value = {12'd0, tap_h[59:40]};
             ADDR_TAP_CMD     : read_value = {23'd0, tap_cmd};
-            ADDR_BIST_RESULT : read_value = {20'd0, status_seen[14:3]};
+            ADDR_BIST_RESULT : read_value = {20'd0, bist_status[14:3]};
             default          : read_value = 32'd0;
         endcase
     end
@@ -292,6 +321,7 @@ module mud_ring (
     // are reset by rst_n alone, so a core reset neither moves a toggle nor
     // loses a tap write that is still pending.
     reg  [67:0] cfg_hold;
+    reg  [11:0] scale_hold;
     reg         cfg_dirty;
     reg         cfg_toggle;
     reg         cfg_wait;
@@ -333,8 +363,10 @@ module mud_ring (
     end
 
     always @(posedge ring_clk) begin
-        if (cfg_send)
-            cfg_hold <= ch_cfg;
+        if (cfg_send) begin
+            cfg_hold   <= ch_cfg;
+            scale_hold <= ch_scale;
+        end
         if (tap_cmd_write)
             tap_hold <= {tap_h, write_data[8:0]};
     end
@@ -345,6 +377,7 @@ module mud_ring (
     wire        cfg_req_seen;
     reg         cfg_ack;
     reg  [67:0] cfg_core;
+    reg  [11:0] scale_core;
     wire        tap_req_seen;
     reg         tap_taken;
     reg         tap_pending;
@@ -383,10 +416,13 @@ module mud_ring (
     // through a core reset, so that a chip 0 soon after the release finds
     // its channel enabled and the sequencer makes the pending tap write.
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
-            cfg_core <= 68'd0;
-        else if (cfg_req_seen != cfg_ack)
-            cfg_core <= cfg_hold;
+        if (!rst_n) begin
+            cfg_core   <= 68'd0;
+            scale_core <= 12'd0;
+        end else if (cfg_req_seen != cfg_ack) begin
+            cfg_core   <= cfg_hold;
+            scale_core <= scale_hold;
+        end
     end
 
     always @(posedge clk or negedge rst_n) begin
@@ -418,6 +454,7 @@ module mud_ring (
             assign cfg_mod[2*i +: 2]    = cfg_core[17*i+1 +: 2];
             assign cfg_first[7*i +: 7]  = cfg_core[17*i+3 +: 7];
             assign cfg_last[7*i +: 7]   = cfg_core[17*i+10 +: 7];
+            assign cfg_scale[3*i +: 3]  = scale_core[3*i +: 3];
         end
     endgenerate
 
diff --git a/rtl/mud_seq.v b/rtl/mud_seq.v
index 0d7946e..d01fcae 100644
--- a/rtl/mud_seq.v
+++ b/rtl/mud_seq.v
@@ -23,6 +23,7 @@ module mud_seq #(
     input  wire [7:0]   cfg_mod,
     input  wire [27:0]  cfg_first,
     input  wire [27:0]  cfg_last,
+    input  wire [11:0]  cfg_scale,
 
     // tap write
     input  wire         tap_req,
@@ -43,6 +44,7 @@ module mud_seq #(
     output reg  [3:0]   job_mod,
     output reg  [13:0]  job_first,
     output reg  [13:0]  job_last,
+    output reg  [5:0]   job_scale,
     output reg          job_end,
 
     // unit activity and root gate enables
@@ -76,6 +78,8 @@ module mud_seq #(
     wire [7:0]  take;
     wire [15:0] config0;
     wire [15:0] config1;
+    wire [2:0]  scale0;
+    wire [2:0]  scale1;
     wire        choice_settled;
     reg         next_pair;
     reg  [2:0]  next_entry0;
@@ -95,6 +99,7 @@ module mud_seq #(
         .cfg_mod         (cfg_mod),
         .cfg_first       (cfg_first),
         .cfg_last        (cfg_last),
+        .cfg_scale       (cfg_scale),
         .choice_valid    (choice_valid),
         .choice_pair     (choice_pair),
         .choice_entry0   (choice_entry0),
@@ -104,6 +109,8 @@ module mud_seq #(
         .read_entry1     (next_entry1),
         .read_config0    (config0),
         .read_config1    (config1),
+        .read_scale0     (scale0),
+        .read_scale1     (scale1),
         .settled         (choice_settled)
     );
 
@@ -223,6 +230,7 @@ module mud_seq #(
             job_mod    <= 4'd0;
             job_first  <= 14'd0;
             job_last   <= 14'd0;
+            job_scale  <= 6'd0;
         end else begin
             cmd_valid <= staged_command;
             job_end   <= staged_finish;
@@ -241,6 +249,7 @@ module mud_seq #(
                 job_mod    <= {next_pair ? config1[15:14] : 2'd0, config0[15:14]};
                 job_first  <= {next_pair ? config1[13:7]  : 7'd0, config0[13:7]};
                 job_last   <= {next_pair ? config1[6:0]   : 7'd0, config0[6:0]};
+                job_scale  <= {next_pair ? scale1         : 3'd0, scale0};
             end
         end
     end
diff --git a/rtl/mud_seq_ival.v b/rtl/mud_seq_ival.v
index 1a9bd75..39f71be 100644
--- a/rtl/mud_seq_ival.v
+++ b/rtl/mud_seq_ival.v
@@ -20,6 +20,7 @@ module mud_seq_ival #(
     input  wire [7:0]   cfg_mod,
     input  wire [27:0]  cfg_first,
     input  wire [27:0]  cfg_last,
+    input  wire [11:0]  cfg_scale,
 
     // choice for the next job, member 1 always on frame buffer 1
     output reg          choice_valid,
@@ -33,6 +34,8 @@ module mud_seq_ival #(
     input  wire [1:0]   read_entry1,
     output wire [15:0]  read_config0,
     output wire [15:0]  read_config1,
+    output wire [2:0]   read_scale0,
+    output wire [2:0]   read_scale1,
 
     // nothing ready, chosen or waiting for a partner
     output wire         settled
@@ -65,22 +68,29 @@ module mud_seq_ival #(
     // launched just before a reset of the sample crossing still read its own
     // configuration, and lets a start count while the core is still in reset.
     wire [127:0] snapshot;
+    wire [23:0]  scale_snapshot;
 
     generate
         for (e = 0; e < 8; e = e + 1) begin : g_snapshot
             reg [15:0] value;
+            reg [2:0]  scale;
 
             always @(posedge clk) begin
-                if (start_hit[e])
+                if (start_hit[e]) begin
                     value <= config_now[16*e +: 16];
+                    scale <= cfg_scale[3*(e/2) +: 3];
+                end
             end
 
-            assign snapshot[16*e +: 16] = value;
+            assign snapshot[16*e +: 16]     = value;
+            assign scale_snapshot[3*e +: 3] = scale;
         end
     endgenerate
 
     assign read_config0 = snapshot[16*read_entry0 +: 16];
     assign read_config1 = snapshot[16*{1'b1, read_entry1} +: 16];
+    assign read_scale0  = scale_snapshot[3*read_entry0 +: 3];
+    assign read_scale1  = scale_snapshot[3*{1'b1, read_entry1} +: 3];
 
     // ------------------------------------------------------------------
     // progress and ready flags
