diff --git a/tb/leola_mud_tb.sv b/tb/leola_mud_tb.sv
index 053f2c7..663cb32 100644
--- a/tb/leola_mud_tb.sv
+++ b/tb/leola_mud_tb.sv
@@ -108,6 +108,8 @@ module leola_mud_tb;
   );
 
   mud_sym_check u_sym (
+    .clk        (clk),
+    .rst_n      (rst_n),
     .sym_clk    (sym_clk),
     .sym_data   (sym_data),
     .sym_ch     (sym_ch),
@@ -343,6 +345,7 @@ module leola_mud_tb;
 
   `include "mud_tb_runs.svh"
   `include "mud_tb_cross.svh"
+  `include "mud_tb_scale.svh"
 
   // ==========================================================================
   // Run selection
@@ -368,6 +371,7 @@ module leola_mud_tb;
       "mbist"        : run_mbist();
       "errors"       : run_errors();
       "reset_launch" : run_reset_launch();
+      "scale"        : run_scale();
       default        : fail({"unknown run ", test_name});
     endcase
     finish_run();
diff --git a/tb/mud_sym_check.sv b/tb/mud_sym_check.sv
index 0da4d48..cbb5bfe 100644
--- a/tb/mud_sym_check.sv
+++ b/tb/mud_sym_check.sv
@@ -5,6 +5,8 @@
 `timescale 1ns/1ps
 
 module mud_sym_check (
+  input logic        clk,
+  input logic        rst_n,
   input logic        sym_clk,
   input logic [15:0] sym_data,
   input logic [1:0]  sym_ch,
@@ -198,6 +200,40 @@ module mud_sym_check (
           fail($sformatf("%s never comes out", describe(c, i)));
   endfunction
 
+  // ==========================================================================
+  // Launch edges
+  // ==========================================================================
+  // A launch edge is a clk rising edge at which sym_clk is high, one and a
+  // half clk periods ahead of the sym_clk rising edge that takes the bus.
+  // The bus changes only just after a launch edge, in every run and at
+  // every reset except rst_n, which clears it at once. Just after means
+  // within 1 ns, since the netlist simulations give the divider a small
+  // clock-to-output delay.
+  real t_clk_edge  = -100.0;
+  real t_launch    = -100.0;
+  real t_rst_fall  = -100.0;
+  bit  launch_edge = 0;
+
+  always @(posedge clk) begin
+    t_clk_edge  = $realtime;
+    launch_edge = (sym_clk === 1'b1);
+    if (launch_edge)
+      t_launch = $realtime;
+  end
+
+  always @(negedge rst_n)
+    t_rst_fall = $realtime;
+
+  always @(sym_data or sym_ch or sym_valid or sym_first) begin
+    if (armed && rst_n === 1'b1 && $realtime != t_rst_fall) begin
+      if ($realtime - t_clk_edge >= 1.0)
+        fail($sformatf("soft-symbol bus changes %0.3f ns after a clk rising edge, not at a launch edge",
+                       $realtime - t_clk_edge));
+      else if (!launch_edge)
+        fail("soft-symbol bus changes at a clk rising edge with sym_clk low, not at a launch edge");
+    end
+  end
+
   // ==========================================================================
   // Monitor
   // ==========================================================================
diff --git a/tb/mud_tb_cross.svh b/tb/mud_tb_cross.svh
index 821c6cb..5d01034 100644
--- a/tb/mud_tb_cross.svh
+++ b/tb/mud_tb_cross.svh
@@ -52,6 +52,156 @@
       tap_shadow[j] = 20'h0;
   endtask
 
+  // ==========================================================================
+  // Symbol bus clear at a core reset
+  // ==========================================================================
+  // R is the ring edge that samples bit 39 of a CTRL or BIST_CTRL frame, and
+  // E(k) the k-th clk rising edge after it. In simulation a CTRL write takes
+  // the core domain into reset at E(2), and sym_valid falls at the first
+  // launch edge after E(2), which is E(3) or E(4). A step is judged where a
+  // symbol is on the bus until that edge. A fall before it can be a gap
+  // between symbol words, so it is counted apart. A BIST start holds the
+  // core one clk edge later, at E(3), so sym_valid falls at the first
+  // launch edge after E(3), which is E(4) or E(5).
+  localparam int CLEAR_CORE  = 0;
+  localparam int CLEAR_BIST  = 1;
+  localparam int CLEAR_EDGES = 6;
+
+  // kind, then E(2) on a launch edge
+  int clear_judged [0:1][0:1];
+  int clear_early  [0:1][0:1];
+  int clear_idle   [0:1];
+
+  function automatic string clear_name(int kind);
+    return (kind == CLEAR_CORE) ? "core reset" : "BIST start";
+  endfunction
+
+  function automatic string launch_word(bit on_launch);
+    return on_launch ? "on a launch edge" : "off a launch edge";
+  endfunction
+
+  // Launch edges come every other clk edge from the last one seen.
+  function automatic bit on_launch_edge(real t);
+    return (int'($floor((t - u_sym.t_launch) / clk_period_ns + 0.5)) & 1) == 0;
+  endfunction
+
+  // Ring edge that starts a frame whose edge R lies near target, with E(2)
+  // on a launch edge or off one, and R 1 ns or more from a clk rising edge
+  // so that the order of the two is clear.
+  function automatic real frame_start_for(real target, bit on_launch);
+    real f0;
+    real f;
+    real r;
+    real e1;
+    f0 = ring_edge_after(target - 40.0 * RING_PERIOD_NS - RING_PERIOD_NS / 2.0);
+    for (int n = 0; n < 12; n++) begin
+      f  = f0 + real'((n % 2 == 0) ? n / 2 : -(n + 1) / 2) * RING_PERIOD_NS;
+      r  = f + 40.0 * RING_PERIOD_NS;
+      e1 = clk_edge_after(r);
+      if (f - 50.0 > $realtime && e1 - r >= 1.0 && r - (e1 - clk_period_ns) >= 1.0 &&
+          on_launch_edge(e1 + clk_period_ns) == on_launch)
+        return f;
+    end
+    fail($sformatf("no ring edge near %0.3f us places E(2) %s", target / 1000.0, launch_word(on_launch)));
+    return f0;
+  endfunction
+
+  // Start of the next interval on the bus of length symbols or more
+  task automatic wait_long_interval(input int length, output real t);
+    real t_limit;
+    t_limit = $realtime + 100000.0;
+    t       = 0.0;
+    while (t == 0.0 && $realtime < t_limit) begin
+      @(posedge sym_clk);
+      if (sym_valid === 1'b1 && sym_first === 1'b1) begin
+        #(1.0);
+        if (u_sym.target >= length)
+          t = $realtime - 1.0;
+      end
+    end
+    if (t == 0.0)
+      fail($sformatf("no interval of %0d symbols or more comes out within 100 us", length));
+  endtask
+
+  // Two intervals of length symbols or more come out, and the frame is
+  // planned so that R falls in the middle of the next one, which a channel
+  // streaming back to back sends one interval time after the second.
+  task automatic plan_in_output(input int length, input bit on_launch, output real f);
+    real t_out;
+    wait_long_interval(length, t_out);
+    wait_long_interval(length, t_out);
+    f = frame_start_for(t_out + 1024.0 * SMP_PERIOD_NS + real'(length) * clk_period_ns, on_launch);
+  endtask
+
+  // Started at edge R, as the write of the frame returns
+  task automatic watch_clear(input int kind);
+    real   t_r;
+    real   e1;
+    bit    launch [1:CLEAR_EDGES];
+    logic  valid  [0:CLEAR_EDGES];
+    bit    phase;
+    int    expect_k;
+    int    fall;
+    string head;
+
+    t_r  = $realtime;
+    e1   = clk_edge_after(t_r);
+    head = $sformatf("%s, R at %0.3f us", clear_name(kind), t_r / 1000.0);
+    if (e1 - t_r < 0.001 || t_r - (e1 - clk_period_ns) < 0.001) begin
+      $display("%s: a clk edge meets R, the bus clear is not judged", head);
+      return;
+    end
+
+    valid[0] = sym_valid;
+    for (int k = 1; k <= CLEAR_EDGES; k++) begin
+      @(posedge clk);
+      launch[k] = (sym_clk === 1'b1);
+      #(1.0);
+      valid[k] = sym_valid;
+      if (rst_n !== 1'b1)
+        return;
+    end
+
+    phase = launch[2];
+    if (valid[0] !== 1'b1) begin
+      clear_idle[kind]++;
+      return;
+    end
+    fall = 0;
+    for (int k = CLEAR_EDGES; k >= 1; k--)
+      if (valid[k] !== 1'b1)
+        fall = k;
+    for (int k = fall + 1; k <= CLEAR_EDGES && fall > 0; k++)
+      if (valid[k] !== 1'b0)
+        fail($sformatf("%s: sym_valid is 1 again at E(%0d) after it falls at E(%0d)", head, k, fall));
+
+    if (kind == CLEAR_CORE)
+      expect_k = launch[3] ? 3 : 4;
+    else
+      expect_k = launch[4] ? 4 : 5;
+    if (fall > 0 && fall < expect_k) begin
+      clear_early[kind][phase]++;
+      $display("%s: E(2) %s, sym_valid falls at E(%0d), before E(%0d), a gap or an early clear", head,
+               launch_word(phase), fall, expect_k);
+    end else if (fall != expect_k) begin
+      fail($sformatf("%s: E(2) %s, sym_valid is still 1 after E(%0d), the first launch edge after E(%0d)",
+                     head, launch_word(phase), expect_k, kind == CLEAR_CORE ? 2 : 3));
+    end else begin
+      clear_judged[kind][phase]++;
+      $display("%s: E(2) %s, sym_valid falls at E(%0d)", head, launch_word(phase), fall);
+    end
+  endtask
+
+  task automatic clear_summary(input int kind);
+    $display("%s: bus clear judged with E(2) on a launch edge %0d times and off one %0d times, %0d early falls, %0d with no symbol at R",
+             clear_name(kind), clear_judged[kind][1], clear_judged[kind][0],
+             clear_early[kind][0] + clear_early[kind][1], clear_idle[kind]);
+    for (int phase = 0; phase < 2; phase++)
+      if (clear_judged[kind][phase] == 0)
+        fail($sformatf("%s: no bus clear judged with E(2) %s (%0d early falls)", clear_name(kind),
+                       launch_word(phase[0]), clear_early[kind][phase]));
+  endtask
+
   // ==========================================================================
   // Sample reset across the launch handshake
   // ==========================================================================
@@ -230,6 +380,9 @@
     wait_until(smp_edge_time(base + 1024 + 300) + real'($urandom % 25000));
     u_ring.write(CTRL, 32'h3);
     t_set = $realtime;
+    fork
+      watch_clear(CLEAR_CORE);
+    join_none
     $display("core and sample reset set at %0.3f us", t_set / 1000.0);
     reset_begin(1'b1);
     steady = 1'b0;
@@ -472,6 +625,10 @@
         one_chip(chan, e, 1'b1);
         wait_until(f - 50.0);
         u_ring.write(CTRL, kind == 0 ? 32'h2 : 32'h1);
+        if (kind == 1)
+          fork
+            watch_clear(CLEAR_CORE);
+          join_none
         u_ring.write(CTRL, 32'h0);
         errors_seen_and_cleared(SHORT_BIT << chan,
                                 $sformatf("ERRORS after a short error just before %s reset",
@@ -480,6 +637,55 @@
     end
   endtask
 
+  // ==========================================================================
+  // Sample capture on clk in test mode
+  // ==========================================================================
+  // While test_mode is 1, clk drives every domain, so a chip 0 held for one
+  // smp_clk period is taken at each of the three or four clk edges under it,
+  // and every one after the first sets ERRORS.short of its channel. The
+  // clock muxes switch while every clock is low. The symbol bus monitors
+  // rest meanwhile and until the switch back has settled, since
+  // sym_data[3:0] carry the scan chains.
+  task automatic switch_test_mode(input bit value);
+    real t;
+    do begin
+      @(negedge clk);
+      t = $realtime;
+    end while (smp_clk !== 1'b0 || ring_clk !== 1'b0 ||
+               smp_edge_time(smp_edge_after(t)) < t + 1.0 || ring_edge_after(t) < t + 1.0);
+    #(0.5);
+    test_mode = value;
+  endtask
+
+  task automatic test_mode_chips();
+    longint at;
+
+    write_cfg(0, 32'h00000101);
+    #(CFG_ACT_NS);
+    armed = 1'b0;
+    switch_test_mode(1'b1);
+    at = smp_edge_after($realtime + 100.0);
+    one_chip(0, at, 1'b1);
+    wait_smp(at + 8);
+    switch_test_mode(1'b0);
+    #(1.0);
+    armed = 1'b1;
+    wait_until(ring_edge_after($realtime + 1000.0));
+    u_ring.expect_reg(ERRORS, SHORT_BIT, ALL, "ERRORS after a chip 0 held for one smp_clk period in test mode");
+
+    // rst_n clears the interval left open
+    pad_reset_pulse();
+    quiet = 1'b0;
+    fork
+      begin
+        #(RESET_ACT_NS);
+        steady = 1'b1;
+      end
+    join_none
+    u_ring.expect_reg(ERRORS, 32'h0, ALL, "ERRORS after rst_n that follows test mode");
+    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS after rst_n that follows test mode");
+  endtask
+
   // ==========================================================================
   // rst_n during a BIST march
   // ==========================================================================
diff --git a/tb/mud_tb_runs.svh b/tb/mud_tb_runs.svh
index 27124cf..590b8dc 100644
--- a/tb/mud_tb_runs.svh
+++ b/tb/mud_tb_runs.svh
@@ -200,7 +200,7 @@
     // read-write fields, enables kept at 0
     for (int c = 0; c < 4; c++) begin
       u_ring.write(CH_CFG0 + 7'(c), 32'hFFFFFFFE);
-      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h007F7F06, ALL, $sformatf("CH_CFG%0d fields", c));
+      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h077F7F06, ALL, $sformatf("CH_CFG%0d fields", c));
       u_ring.write(CH_CFG0 + 7'(c), 32'h00350A04);
       u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h00350A04, ALL, $sformatf("CH_CFG%0d pattern", c));
       u_ring.write(CH_CFG0 + 7'(c), 32'h0);
@@ -488,6 +488,10 @@
     bit_value = core ? 32'h1 : 32'h2;
     u_ring.write(CTRL, bit_value);
     t_set = $realtime;
+    if (core)
+      fork
+        watch_clear(CLEAR_CORE);
+      join_none
     $display("%s reset set at %0.3f us", kind, t_set / 1000.0);
 
     if (!core && !with_reads) begin
@@ -581,8 +585,12 @@
       fail($sformatf("%0d ready intervals come out after a sample reset, one job holds at most 2", out));
   endtask
 
+  localparam int CLEAR_STEPS  = 4;
+  localparam int CLEAR_LENGTH = 96;
+
   task automatic reset_run(input bit core);
     longint base;
+    real    t_frame;
     int     n;
 
     power_up(1000.0);
@@ -596,17 +604,34 @@
     stream(base, aligned, 0, 2, 4'hC);
 
     // Minimum length, during the output of interval 1, or for a sample
-    // reset while the first job of interval 1 runs and the second waits
-    wait_until(smp_edge_time(base + 2048 + (core ? 770 : 100)) - 4100.0);
+    // reset while the first job of interval 1 runs and the second waits.
+    // A core reset's E(2) falls off a launch edge here, and on one in the
+    // longer reset below.
+    if (core)
+      wait_until(frame_start_for(smp_edge_time(base + 2048 + 770) - 50.0, 1'b0) - 50.0);
+    else
+      wait_until(smp_edge_time(base + 2048 + 100) - 4100.0);
     domain_reset(core, 1'b0, base, 2, 2);
 
     // Longer, with reads and a waiting tap write
     wait_until(smp_edge_time(base + 4096 + (core ? 770 : 100)) - 4100.0);
     if (!core)
       check_smp_candidates();
-    domain_reset(core, 1'b1, base, 2, 4);
+    domain_reset(core, 1'b1, base, core ? 3 : 2, 4);
+
+    // Minimum length again, E(2) on each phase in turn. Each reset starts
+    // channels 2 and 3 again with three intervals, and R falls in the
+    // output of the third.
+    if (core)
+      for (int step = 0; step < CLEAR_STEPS; step++) begin
+        plan_in_output(CLEAR_LENGTH, step[0], t_frame);
+        wait_until(t_frame - 50.0);
+        domain_reset(core, 1'b0, base, 3, 7 + 3 * step);
+      end
 
     drain();
+    if (core)
+      clear_summary(CLEAR_CORE);
     final_registers(32'h0);
   endtask
 
@@ -678,6 +703,7 @@
     final_registers(32'h0);
 
     reset_sweep();
+    test_mode_chips();
   endtask
 
   // rst_n at its minimum length in successive core cycles of the crossings
@@ -768,18 +794,28 @@
   task automatic bist_start();
     u_ring.write(BIST_CTRL, 32'h1);
     t_bist = $realtime;
+    fork
+      watch_clear(CLEAR_BIST);
+    join_none
     reset_begin(1'b1);
     steady = 1'b0;
+
+    // An interval that the start cuts is resolved once the bus is quiet,
+    // since a whole march outlasts the life of its record.
     fork
       begin
         #(RESET_ACT_NS);
         quiet = 1'b1;
+        u_sym.cut();
       end
     join_none
   endtask
 
+  localparam int BIST_LENGTH = 32;
+
   task automatic run_mbist();
     longint      base;
+    real         t_frame;
     logic [31:0] status;
     int          first_rec [0:3];
 
@@ -791,8 +827,10 @@
     base = u_smp.cycle + 16;
     stream(base, aligned, 0, 400, 4'hF);
 
-    // started and stopped
-    wait_until(smp_edge_time(base + 2048 + 600));
+    // started and stopped, E(2) of the start on a launch edge and R in the
+    // output of an interval
+    plan_in_output(BIST_LENGTH, 1'b1, t_frame);
+    wait_until(t_frame - 50.0);
     bist_start();
     u_ring.expect_reg(STATUS, BIST_BUSY | CORE_IN_RST | SMP_IN_RST,
                       BIST_BUSY | BIST_DONE | BIST_FAIL | CORE_IN_RST | SMP_IN_RST, "STATUS as BIST starts");
@@ -802,10 +840,12 @@
     u_ring.expect_reg(STATUS, 32'h0, BIST_BUSY | BIST_FAIL | CORE_IN_RST | SMP_IN_RST, "STATUS after a BIST stop");
     u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after a BIST stop");
 
-    // run to the end
-    #(30000.0);
+    // run to the end, E(2) of the start off a launch edge
+    plan_in_output(BIST_LENGTH, 1'b0, t_frame);
+    wait_until(t_frame - 50.0);
     bist_start();
     bist_wait(400, status);
+    clear_summary(CLEAR_BIST);
     u_ring.expect_reg(STATUS, BIST_DONE, BIST_BUSY | BIST_DONE | BIST_FAIL | CORE_IN_RST | SMP_IN_RST,
                       "STATUS after BIST");
     u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after BIST");
diff --git a/tb/mud_tb_scale.svh b/tb/mud_tb_scale.svh
new file mode 100644
index 0000000..5bdd491
--- /dev/null
+++ b/tb/mud_tb_scale.svh
@@ -0,0 +1,297 @@
+// ============================================================================
+// mud_tb_scale.svh  Soft-symbol scale run
+// ============================================================================
+
+  // ==========================================================================
+  // Scale: CH_CFG bits 26:24 on the cases of tests/cases/scale
+  // ==========================================================================
+  localparam logic [31:0] SCALE_CFG_MASK = 32'h077F7F07;
+  localparam logic [31:0] RANGE_MASK     = 32'h007F7F01;
+
+  // Taps already in the tap memory, bit 60 set where none is known
+  logic [60:0] taps_loaded [0:511];
+
+  // CH_CFG values and first interval of cfg_b.hex
+  logic [32:0] cfg_change [0:4];
+
+  function automatic int scale_of(logic [31:0] cfg);
+    return int'($signed(cfg[26:24]));
+  endfunction
+
+  task automatic write_cfg_checked(input int chan, input logic [31:0] value, input string what);
+    write_cfg(chan, value);
+    u_ring.expect_reg(CH_CFG0 + 7'(chan), value & SCALE_CFG_MASK, ALL, $sformatf("CH_CFG%0d %s", chan, what));
+  endtask
+
+  // Every scale, the other fields alternating between a pattern and its
+  // inverse with every unused bit written as 1
+  task automatic scale_registers();
+    localparam logic [31:0] PATTERN = 32'h00350A04;
+    localparam logic [31:0] INVERSE = 32'hF8CAF5FB;
+    logic [31:0] value;
+
+    for (int c = 0; c < 4; c++) begin
+      for (int s = 0; s < 8; s++) begin
+        value = (s % 2 == 0) ? PATTERN : INVERSE;
+        value[26:24] = 3'(s);
+        write_cfg_checked(c, value, $sformatf("scale %0d", scale_of(value)));
+      end
+      value = PATTERN;
+      value[26:24] = 3'd7;
+      write_cfg_checked(c, value, "scale -1, other fields changed");
+      write_cfg_checked(c, ALL, "all ones");
+    end
+
+    // each register keeps its own value
+    for (int c = 0; c < 4; c++)
+      write_cfg(c, {5'h0, 3'(2 * c + 1), PATTERN[23:0]});
+    for (int c = 0; c < 4; c++)
+      u_ring.expect_reg(CH_CFG0 + 7'(c), {5'h0, 3'(2 * c + 1), PATTERN[23:0]}, ALL,
+                        $sformatf("CH_CFG%0d beside the others", c));
+  endtask
+
+  // Only taps that differ from those already loaded are written.
+  task automatic write_new_taps();
+    logic [31:0] status;
+    int          line;
+    int          count;
+    count = 0;
+    for (int c = 0; c < 4; c++) begin
+      if (!active(c))
+        continue;
+      for (int code = int'(case_cfg[c][14:8]); code <= int'(case_cfg[c][22:16]); code++) begin
+        line = c * 128 + code;
+        if (taps_loaded[line] === {1'b0, taps_old[line][59:0]})
+          continue;
+        write_tap(c, code, taps_old[line][59:0]);
+        taps_loaded[line] = {1'b0, taps_old[line][59:0]};
+        count++;
+      end
+    end
+    u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", status);
+    $display("%0d tap writes", count);
+  endtask
+
+  task automatic configure_scaled();
+    write_new_taps();
+    for (int c = 0; c < 4; c++)
+      write_cfg_checked(c, case_cfg[c][31:0], "of the case");
+    #(CFG_ACT_NS);
+    for (int c = 0; c < 4; c++)
+      accept[c] = active(c) ? OUT_REQUIRED : OUT_NONE;
+  endtask
+
+  task automatic check_delivered(input string name, input int first_rec [0:3]);
+    logic [15:0] symbol;
+    int          high;
+    int          low;
+    for (int c = 0; c < 4; c++) begin
+      if (!active(c))
+        continue;
+      if (matched_count(c, first_rec[c]) != intervals)
+        fail($sformatf("case %s: channel %0d delivers %0d of %0d intervals", name, c,
+                       matched_count(c, first_rec[c]), intervals));
+      high = 0;
+      low  = 0;
+      for (int n = 0; n < intervals; n++)
+        for (int i = 0; i < expect_codes(0, c, n); i++) begin
+          symbol = expect_symbol(0, c, n, i);
+          high += (symbol[15:8] == 8'h7F) + (symbol[7:0] == 8'h7F);
+          low  += (symbol[15:8] == 8'h80) + (symbol[7:0] == 8'h80);
+        end
+      $display("case %s channel %0d: scale %0d, %0d symbols, %0d components at 127 and %0d at -128", name, c,
+               scale_of(case_cfg[c][31:0]), matched_count(c, first_rec[c]) * active_codes(case_cfg[c][31:0]),
+               high, low);
+    end
+  endtask
+
+  // One case, its intervals back to back on every channel
+  task automatic scale_case(input string name, input longint offset [0:3]);
+    longint base;
+    int     first_rec [0:3];
+
+    load_case({"scale/", name});
+    if (intervals == 0)
+      return;
+    configure_scaled();
+    for (int c = 0; c < 4; c++)
+      first_rec[c] = ivals[c].size();
+    base = u_smp.cycle + 16;
+    stream(base, offset, 0, intervals, 4'hF);
+    drain();
+    check_delivered(name, first_rec);
+  endtask
+
+  // The values of cfg_b.hex are written while interval k-1 is in flight,
+  // every frame ending CFG_ACT_NS or more ahead of the chip 0 of interval k.
+  // Interval k-1 keeps the old scale and interval k on take the new one,
+  // as expect.hex gives them.
+  //
+  // Channels 2 and 3 complete 18 sample cycles after channels 0 and 1, so
+  // the job of interval k-1 waits for its partner until after the chip 0 of
+  // interval k, which must not touch the settings already captured.
+  task automatic scale_change();
+    longint late_pair [0:3] = '{0, 1, 18, 19};
+    string  dir;
+    longint base;
+    int     first_rec [0:3];
+    int     k;
+    int     changed;
+    int     order [$];
+    real    t_start;
+    real    t_next;
+    real    t_last;
+
+    dir = "tests/cases/scale/change/";
+    load_case("scale/change");
+    if (intervals == 0)
+      return;
+    foreach (cfg_change[i])
+      cfg_change[i] = {1'b1, 32'h0};
+    if (!file_exists({dir, "cfg_b.hex"})) begin
+      fail({"case files missing in ", dir, ": cfg_b.hex"});
+      return;
+    end
+    $readmemh({dir, "cfg_b.hex"}, cfg_change);
+    foreach (cfg_change[i])
+      if (cfg_change[i][32]) begin
+        fail($sformatf("%scfg_b.hex: line %0d missing", dir, i));
+        return;
+      end
+    k = int'(cfg_change[4][31:0]);
+    if (k < 1 || k >= intervals) begin
+      fail($sformatf("%scfg_b.hex: first interval %0d outside 1 to %0d", dir, k, intervals - 1));
+      return;
+    end
+
+    // changed channels first, the others written again unchanged
+    changed = 0;
+    for (int c = 0; c < 4; c++) begin
+      if ((cfg_change[c][31:0] & RANGE_MASK) != (case_cfg[c][31:0] & RANGE_MASK))
+        fail($sformatf("%scfg_b.hex: CH_CFG%0d changes the enable or the code range", dir, c));
+      if (cfg_change[c][26:24] != case_cfg[c][26:24]) begin
+        order.push_front(c);
+        changed++;
+      end else begin
+        order.push_back(c);
+      end
+    end
+    if (changed == 0) begin
+      fail($sformatf("%scfg_b.hex changes no scale", dir));
+      return;
+    end
+
+    configure_scaled();
+    for (int c = 0; c < 4; c++)
+      first_rec[c] = ivals[c].size();
+    base = u_smp.cycle + 16;
+    stream(base, late_pair, 0, intervals, 4'hF);
+
+    // after the last chip 0 of interval k-1, ahead of the first of interval k
+    t_start = smp_edge_time(base + 1024 * (k - 1) + 128);
+    t_next  = smp_edge_time(base + 1024 * k);
+    wait_until(t_start);
+    foreach (order[j]) begin
+      int c;
+      c = order[j];
+      write_cfg(c, cfg_change[c][31:0]);
+      if ($realtime + CFG_ACT_NS > t_next)
+        fail($sformatf("CH_CFG%0d write ends %0.3f us before chip 0 of interval %0d, less than the %0.3f us allowed",
+                       c, (t_next - $realtime) / 1000.0, k, CFG_ACT_NS / 1000.0));
+    end
+    $display("CH_CFG writes end %0.3f us after chip 0 of interval %0d and %0.3f us before chip 0 of interval %0d",
+             ($realtime - smp_edge_time(base + 1024 * (k - 1))) / 1000.0, k - 1, (t_next - $realtime) / 1000.0, k);
+    for (int c = 0; c < 4; c++) begin
+      int i;
+      i = first_rec[c] + k - 1;
+      if (!active(c))
+        continue;
+      if (i >= ivals[c].size() || ivals[c][i].t_chip0 == 0.0 || ivals[c][i].t_chip0 > t_start)
+        fail($sformatf("channel %0d interval %0d has no chip 0 before the CH_CFG writes", c, k - 1));
+      else if (ivals[c][i].matched || ivals[c][i].t_done != 0.0)
+        fail($sformatf("channel %0d interval %0d is no longer in flight at the end of the CH_CFG writes", c, k - 1));
+      if (ivals[c].size() > first_rec[c] + k)
+        fail($sformatf("channel %0d interval %0d starts before the end of the CH_CFG writes", c, k));
+    end
+    for (int c = 0; c < 4; c++)
+      u_ring.expect_reg(CH_CFG0 + 7'(c), cfg_change[c][31:0] & SCALE_CFG_MASK, ALL,
+                        $sformatf("CH_CFG%0d of cfg_b.hex", c));
+
+    // Every channel disabled after the last chip 0. The enable is sampled
+    // only at a chip 0, so the last intervals must still come out whole.
+    t_start = smp_edge_time(base + late_pair[3] + 1024 * (intervals - 1) + 8);
+    t_last  = smp_edge_time(base + late_pair[0] + 1024 * (intervals - 1) + 8 * 127);
+    wait_until(t_start);
+    for (int c = 0; c < 4; c++) begin
+      accept[c] = OUT_NONE;
+      write_cfg(c, cfg_change[c][31:0] & ~32'h1);
+    end
+    if ($realtime + CFG_ACT_NS > t_last)
+      fail($sformatf("channel disable ends %0.3f us before the last chip of interval %0d, less than the %0.3f us needed",
+                     (t_last - $realtime) / 1000.0, intervals - 1, CFG_ACT_NS / 1000.0));
+    $display("every channel disabled %0.3f us before the last chip of interval %0d",
+             (t_last - $realtime) / 1000.0, intervals - 1);
+
+    drain();
+    check_delivered("change", first_rec);
+    foreach (order[j])
+      if (j < changed)
+        $display("case change channel %0d: scale %0d on intervals 0 to %0d, %0d from %0d on", order[j],
+                 scale_of(case_cfg[order[j]][31:0]), k - 1, scale_of(cfg_change[order[j]][31:0]), k);
+
+    // Channel 0 alone sends intervals k-1 and k once more, each pair from
+    // empty slots, with the new value written between their chips 0. The
+    // chip 0 of interval k comes 190 to 208 sample cycles after the last
+    // chip of interval k-1. About 620 cycles after the launch the job of
+    // interval k-1 releases its slot, which interval k then takes, and about
+    // 60 cycles later it sends its symbols, still at the old scale.
+    for (int gap = 190; gap <= 208; gap += 6) begin
+      int first;
+      write_cfg(0, case_cfg[0][31:0]);
+      #(CFG_ACT_NS);
+      accept[0] = OUT_REQUIRED;
+      first     = ivals[0].size();
+      base      = u_smp.cycle + 16;
+      u_smp.add(0, base, k - 1);
+      u_smp.add(0, base + 8 * 127 + gap, k);
+      wait_until(smp_edge_time(base + 8));
+      write_cfg(0, cfg_change[0][31:0]);
+      drain();
+      if (matched_count(0, first) != 2)
+        fail($sformatf("channel 0 alone, chip 0 of interval %0d %0d sample cycles after the last chip: %0d of 2 intervals",
+                       k, gap, matched_count(0, first)));
+    end
+    accept[0] = OUT_NONE;
+    write_cfg(0, cfg_change[0][31:0] & ~32'h1);
+  endtask
+
+  task automatic run_scale();
+    longint skewed [0:3] = '{0, 901, 1702, 2503};
+    watchdog_ns = 60.0e6;
+    power_up(1000.0);
+    foreach (taps_loaded[i])
+      taps_loaded[i] = {1'b1, 60'h0};
+
+    $display("phase registers");
+    scale_registers();
+
+    $display("phase scale_low");
+    scale_case("scale_low", aligned);
+
+    // Aligned channels always run as pairs, with channels 2 and 3 as
+    // member 1. With these offsets no two intervals on different frame
+    // buffers are ready at once or within PAIR_WINDOW, so every job is a
+    // single and channels 2 and 3 take their scales as member 0. The taps
+    // stay loaded.
+    $display("phase scale_low skewed");
+    scale_case("scale_low", skewed);
+
+    $display("phase scale_high");
+    scale_case("scale_high", aligned);
+    $display("phase qam64");
+    scale_case("qam64", aligned);
+    $display("phase change");
+    scale_change();
+
+    final_registers(32'h0);
+  endtask
