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
index 0da4d48..174d892 100644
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
@@ -198,6 +200,38 @@ module mud_sym_check (
           fail($sformatf("%s never comes out", describe(c, i)));
   endfunction
 
+  // ==========================================================================
+  // Launch edges
+  // ==========================================================================
+  // A launch edge is a clk rising edge at which sym_clk is high, one and a
+  // half clk periods ahead of the sym_clk rising edge that takes the bus.
+  // The bus changes only just after a launch edge, in every run and at
+  // every reset except rst_n, which clears it at once.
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
+      if ($realtime != t_clk_edge)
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
diff --git a/tb/mud_tb_runs.svh b/tb/mud_tb_runs.svh
index 27124cf..44ac8d6 100644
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
