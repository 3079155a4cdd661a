// ============================================================================
// mud_tb_runs.svh  Runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Streams: workload, partial, slicer
  // ==========================================================================
  localparam int FIG_NONE = 0;
  localparam int FIG_MAIN = 1;
  localparam int FIG_SKEW = 2;

  // n intervals on every active channel from now on, then the drain. The
  // worst latency covers this phase alone.
  task automatic stream_phase(input longint offset [0:3], input int n, input int figure, input bit window);
    longint base;
    longint first_off;
    longint last_off;
    int     first_rec [0:3];

    clear_worst();
    first_off = 1 << 30;
    last_off  = 0;
    for (int c = 0; c < 4; c++) begin
      first_rec[c] = ivals[c].size();
      if (active(c)) begin
        first_off = (offset[c] < first_off) ? offset[c] : first_off;
        last_off  = (offset[c] > last_off) ? offset[c] : last_off;
      end
    end
    base = u_smp.cycle + 16;
    stream(base, offset, 0, n, 4'hF);

    // Sustained-load window: whole intervals after the first
    if (window) begin
      wait_smp(base + first_off + 1024);
      $display("FIGURE load_start_ns %0d", longint'($realtime));
      wait_smp(base + last_off + 1024 * n);
      $display("FIGURE load_end_ns %0d", longint'($realtime));
    end

    drain();

    for (int c = 0; c < 4; c++)
      if (active(c) && matched_count(c, first_rec[c]) != n)
        fail($sformatf("channel %0d delivers %0d of %0d intervals", c, matched_count(c, first_rec[c]), n));

    $display("worst latency %0d cycles, channel %0d interval %0d", worst_cycles, worst_chan, worst_seq);
    if (figure == FIG_MAIN)
      $display("FIGURE interval_cycles %0d", worst_cycles);
    if (figure == FIG_SKEW) begin
      $display("FIGURE skew_interval_cycles %0d", worst_cycles);
      if (worst_cycles > LIMIT_CYCLES)
        fail($sformatf("skewed channels take %0d cycles from last chip to last symbol, limit %0d",
                       worst_cycles, LIMIT_CYCLES));
    end
  endtask

  task automatic stream_run(input string name, input bit window);
    power_up(1000.0);
    load_case(name);
    if (intervals == 0)
      return;
    configure(0);
    stream_phase(aligned, (intervals < 4) ? 4 : intervals, FIG_NONE, window);
    final_registers(32'h0);
  endtask

  // Full load with the taps loaded once: aligned channels for the power
  // window and the latency figure, then skewed channels, then new taps
  // written during the intervals.
  task automatic run_workload();
    longint skewed [0:3] = '{0, 901, 1702, 2503};
    int     n;

    power_up(1000.0);
    load_case("taps2");
    if (intervals == 0)
      return;
    if (!has_new) begin
      fail("case taps2 has no second tap set");
      return;
    end
    configure(0);
    n = (intervals < 4) ? 4 : intervals;

    $display("phase aligned");
    stream_phase(aligned, n, FIG_MAIN, 1);

    $display("phase skewed");
    stream_phase(skewed, n, FIG_SKEW, 0);

    $display("phase taps");
    taps_phase();

    final_registers(32'h0);
  endtask

  task automatic run_partial();
    stream_run("partial", 1'b1);
  endtask

  // Symbols near the slicer thresholds: main taps of magnitude 30 to 50
  // make the main-tap power small, so that its low bits move decisions.
  task automatic run_slicer();
    stream_run("slicer", 1'b0);
  endtask

  // ==========================================================================
  // Mods: every modulation, and the job choice seen in the output order
  // ==========================================================================
  // Channels 0 and 2 complete 18 sample cycles (about 60 core cycles) apart,
  // inside the 128-cycle pairing window, so they form one pair whichever of
  // them completes first, and channels 1 and 3 form the next. The output
  // order is then 0, 2, 1, 3 (member 0 first). In the first two groups frame
  // buffer 1 completes first, in the last two frame buffer 0.
  function automatic void check_pair_order(int group, int first_rec [0:3]);
    int order [0:3] = '{0, 2, 1, 3};
    int rank  [0:3];
    for (int k = 0; k < 4; k++) begin
      int i;
      i = first_rec[order[k]] + group;
      rank[k] = (i < ivals[order[k]].size() && ivals[order[k]][i].matched) ? ivals[order[k]][i].out_rank : 0;
    end
    for (int k = 1; k < 4; k++)
      if (rank[k - 1] == 0 || rank[k] == 0 || rank[k - 1] > rank[k]) begin
        fail($sformatf("group %0d comes out in the ranks %0d %0d %0d %0d for channels 0 2 1 3, not in that order",
                       group, rank[0], rank[1], rank[2], rank[3]));
        return;
      end
  endfunction

  task automatic run_mods();
    longint fb1_first [0:3] = '{18, 27, 0, 9};
    longint fb0_first [0:3] = '{0, 9, 18, 27};
    longint base;
    int     first_rec [0:3];

    power_up(1000.0);
    load_case("mods");
    if (intervals == 0)
      return;
    configure(0);
    for (int c = 0; c < 4; c++) begin
      first_rec[c] = ivals[c].size();
      if (!active(c))
        fail($sformatf("case mods has no active code on channel %0d", c));
    end

    // The second pattern starts after the last chip of the first.
    base = u_smp.cycle + 16;
    stream(base, fb1_first, 0, 2, 4'hF);
    stream(base + 2080, fb0_first, 2, 2, 4'hF);
    drain();
    final_registers(32'h0);

    for (int c = 0; c < 4; c++)
      if (matched_count(c, first_rec[c]) != 4)
        fail($sformatf("channel %0d delivers %0d of 4 intervals", c, matched_count(c, first_rec[c])));
    for (int group = 0; group < 4; group++)
      check_pair_order(group, first_rec);
  endtask

  // ==========================================================================
  // Idle: register map, then clocks alone, then chips of disabled channels
  // ==========================================================================
  task automatic run_idle();
    logic [31:0] data;
    longint      base;

    power_up(1000.0);

    // reset values
    u_ring.expect_reg(ID, ID_VALUE, ALL, "ID");
    u_ring.expect_reg(CTRL, 32'h0, ALL, "CTRL");
    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS");
    u_ring.expect_reg(ERRORS, 32'h0, ALL, "ERRORS");
    for (int c = 0; c < 4; c++)
      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h0, ALL, $sformatf("CH_CFG%0d", c));
    for (int k = 0; k < 3; k++)
      u_ring.expect_reg(TAP_H0 + 7'(k), 32'h0, ALL, $sformatf("TAP_H%0d", k));
    u_ring.expect_reg(TAP_CMD, 32'h0, ALL, "TAP_CMD");
    u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT");
    u_ring.expect_reg(7'h0E, 32'h0, ALL, "unused 0x0E");
    u_ring.expect_reg(7'h7F, 32'h0, ALL, "unused 0x7F");

    // writes that must be ignored
    u_ring.write(ID, 32'h0);
    u_ring.expect_reg(ID, ID_VALUE, ALL, "ID after a write");
    u_ring.write(STATUS, ALL);
    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS after a write");
    u_ring.write(ERRORS, ALL);
    u_ring.expect_reg(ERRORS, 32'h0, ALL, "ERRORS after a write");
    u_ring.write(BIST_RESULT, ALL);
    u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after a write");
    u_ring.write(7'h0E, ALL);
    u_ring.expect_reg(7'h0E, 32'h0, ALL, "unused 0x0E after a write");
    u_ring.write(7'h7F, ALL);
    u_ring.expect_reg(7'h7F, 32'h0, ALL, "unused 0x7F after a write");

    // read-write fields, enables kept at 0
    for (int c = 0; c < 4; c++) begin
      u_ring.write(CH_CFG0 + 7'(c), 32'hFFFFFFFE);
      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h007F7F06, ALL, $sformatf("CH_CFG%0d fields", c));
      u_ring.write(CH_CFG0 + 7'(c), 32'h00350A04);
      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h00350A04, ALL, $sformatf("CH_CFG%0d pattern", c));
      u_ring.write(CH_CFG0 + 7'(c), 32'h0);
    end
    for (int k = 0; k < 3; k++) begin
      u_ring.write(TAP_H0 + 7'(k), ALL);
      u_ring.expect_reg(TAP_H0 + 7'(k), 32'h000FFFFF, ALL, $sformatf("TAP_H%0d fields", k));
      u_ring.write(TAP_H0 + 7'(k), 32'hFFFA5C3F);
      u_ring.expect_reg(TAP_H0 + 7'(k), 32'h000A5C3F, ALL, $sformatf("TAP_H%0d pattern", k));
    end
    u_ring.write(TAP_CMD, ALL);
    u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", data);
    u_ring.expect_reg(TAP_CMD, 32'h000001FF, ALL, "TAP_CMD fields");
    for (int k = 0; k < 3; k++)
      u_ring.write(TAP_H0 + 7'(k), 32'h0);

    // frame length: a short frame is ignored, bits after bit 39 are ignored
    begin
      logic [31:0] unused;
      u_ring.frame(1'b1, CH_CFG0 + 7'd1, 32'h00350A04, unused, 30);
      u_ring.expect_reg(CH_CFG0 + 7'd1, 32'h0, ALL, "CH_CFG1 after a 30-bit frame");
      u_ring.frame(1'b1, TAP_H0, 32'h00012345, unused, 47);
      u_ring.expect_reg(TAP_H0, 32'h00012345, ALL, "TAP_H0 after a 47-bit frame");
      u_ring.frame(1'b0, ID, 32'h0, data, 47);
      if (data !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h in a 47-bit frame", data));
      u_ring.write(TAP_H0, 32'h0);
    end
    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS before the idle window");

    // clocks alone
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    #(3 * 25000.0);
    $display("FIGURE load_end_ns %0d", longint'($realtime));

    // chips of disabled channels are ignored without an error
    load_case("full");
    if (intervals == 0)
      return;
    base = u_smp.cycle + 16;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 2; k++)
        u_smp.add(c, base + aligned[c] + 1024 * k, k % intervals, 0, 128, 8, 1'b1, OUT_NONE);
    drain();
    final_registers(32'h0);
    if (u_sym.symbols != 0)
      fail($sformatf("%0d symbols come out with no channel enabled", u_sym.symbols));
  endtask

  // ==========================================================================
  // Workload taps phase: new taps written at several phases of an interval
  // ==========================================================================
  // Each channel gets its new taps with one TAP_CMD frame that ends at the
  // given chip of the given interval. Codes whose taps change are found by
  // comparing the two tap files. The first tap set must be loaded.
  task automatic taps_phase();
    longint base;
    int     n;
    int     code;
    int     changed;
    int     at_ival [0:3] = '{1, 2, 3, 5};
    int     at_chip [0:3] = '{0, 64, 143, 90};
    int     first_rec [0:3];
    logic [31:0] status;

    for (int c = 0; c < 4; c++)
      first_rec[c] = ivals[c].size();
    n    = (intervals < 8) ? 8 : intervals;
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, n, 4'hF);

    for (int c = 0; c < 4; c++) begin
      real t_cmd;
      if (!active(c))
        continue;
      code    = -1;
      changed = 0;
      for (int k = int'(case_cfg[c][14:8]); k <= int'(case_cfg[c][22:16]); k++)
        if (taps_old[c * 128 + k] != taps_new[c * 128 + k]) begin
          code = k;
          changed++;
        end
      if (changed != 1) begin
        fail($sformatf("case taps2 changes %0d active codes of channel %0d, the run needs one", changed, c));
        continue;
      end

      // H registers and the busy poll ahead, then TAP_CMD ending on time
      t_cmd = smp_edge_time(base + aligned[c] + 1024 * at_ival[c] + 8 * at_chip[c]);
      wait_until(t_cmd - 5.0 * 4100.0 - 200.0);
      for (int k = 0; k < 3; k++)
        if (taps_new[c * 128 + code][20*k +: 20] != tap_shadow[k]) begin
          u_ring.write(TAP_H0 + 7'(k), {12'h0, taps_new[c * 128 + code][20*k +: 20]});
          tap_shadow[k] = taps_new[c * 128 + code][20*k +: 20];
        end
      u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", status);
      wait_until(t_cmd - 40.0 * RING_PERIOD_NS);
      u_ring.write(TAP_CMD, {23'h0, 2'(c), 7'(code)});
      $display("channel %0d code %0d: TAP_CMD ends at %0.2f intervals after chip 0 of interval %0d", c, code,
               ($realtime - smp_edge_time(base + aligned[c] + 1024 * at_ival[c])) / (1024.0 * SMP_PERIOD_NS),
               at_ival[c]);

      // Intervals not yet coming out may use either set, whole.
      for (int i = 0; i < ivals[c].size(); i++)
        if (!ivals[c][i].closed && !(u_sym.open_ival && u_sym.got_chan == c && i == u_sym.next_live(c, 0)))
          ivals[c][i].sets = SET_BOTH;
      accept_sets[c] = SET_BOTH;

      // Intervals from the fall of tap_busy on use the new set.
      u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", status);
      for (int i = 0; i < ivals[c].size(); i++)
        if (ivals[c][i].t_chip0 > u_ring.t_bit7)
          ivals[c][i].sets = SET_NEW;
      accept_sets[c] = SET_NEW;
    end

    drain();

    for (int c = 0; c < 4; c++) begin
      int olds;
      int news;
      if (!active(c))
        continue;
      olds = 0;
      news = 0;
      foreach (ivals[c][i])
        if (i >= first_rec[c] && ivals[c][i].matched) begin
          olds += (ivals[c][i].used_set == 0);
          news += (ivals[c][i].used_set == 1);
        end
      $display("channel %0d: %0d intervals with the first taps, %0d with the second", c, olds, news);
      if (news == 0)
        fail($sformatf("channel %0d never uses its new taps", c));
    end
  endtask

  // ==========================================================================
  // Config: CH_CFG writes during intervals
  // ==========================================================================
  // Three channels take a role each: disabled and enabled again (toggle),
  // an empty code range for one interval (empty), another setting held over
  // an interval in flight (held). The held channel, the one with the most
  // active codes, sends nothing for two intervals so that its setting can be
  // restored between its symbols and its next chip 0. Other channels run on
  // unchanged.
  task automatic run_config();
    longint      base;
    logic [31:0] cfg;
    logic [31:0] other;
    int          toggle;
    int          empty;
    int          held;
    int          outcome;

    power_up(1000.0);
    load_case("edges");
    if (intervals == 0)
      return;
    configure(0);

    held = -1;
    for (int c = 0; c < 4; c++)
      if (active(c) && (held < 0 || active_codes(case_cfg[c][31:0]) > active_codes(case_cfg[held][31:0])))
        held = c;
    toggle = -1;
    empty  = -1;
    for (int c = 0; c < 4; c++)
      if (active(c) && c != held) begin
        if (toggle < 0)
          toggle = c;
        else if (empty < 0)
          empty = c;
      end
    if (empty < 0) begin
      fail("the config run needs three channels with active codes");
      return;
    end

    base = u_smp.cycle + 16;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 6; k++) begin
        outcome = active(c) ? OUT_REQUIRED : OUT_NONE;
        if (c == toggle && (k == 2 || k == 3))
          outcome = OUT_NONE;
        if (c == empty && k == 2)
          outcome = OUT_NONE;
        if (c == held && (k == 2 || k == 3))
          continue;
        u_smp.add(c, base + aligned[c] + 1024 * k, k % intervals, 0, 128, 8, 1'b1, outcome);
      end

    // toggle channel off at chip 20 of interval 1
    wait_until(smp_edge_time(base + 1024 + 160) - 4100.0);
    write_cfg(toggle, case_cfg[toggle][31:0] & ~32'h1);

    // empty code range from interval 2 on, written at chip 60 of interval 1
    wait_until(smp_edge_time(base + 1024 + 480) - 4100.0);
    cfg = case_cfg[empty][31:0];
    write_cfg(empty, {9'h0, 7'd0, 1'b0, 7'd1, 5'h0, cfg[2:1], 1'b1});

    // another modulation and range at chip 110 of interval 1
    wait_until(smp_edge_time(base + 1024 + 880) - 4100.0);
    cfg   = case_cfg[held][31:0];
    other = cfg;
    other[2:1] = (cfg[2:1] == 2'd0) ? 2'd2 : 2'd0;
    if (cfg[14:8] < cfg[22:16])
      other[14:8] = cfg[14:8] + 7'd1;
    write_cfg(held, other);
    u_ring.expect_reg(CH_CFG0 + 7'(held), other, CFG_MASK, "CH_CFG with another setting");

    // empty range back at chip 60 of interval 2
    wait_until(smp_edge_time(base + 2048 + 480) - 4100.0);
    write_cfg(empty, case_cfg[empty][31:0]);

    // toggle channel on at chip 20 of interval 3
    wait_until(smp_edge_time(base + 3072 + 160) - 4100.0);
    write_cfg(toggle, case_cfg[toggle][31:0]);

    // held setting back before the held channel's next chip 0
    wait_until(smp_edge_time(base + 3600) - 4100.0);
    if (!ivals[held][1].closed)
      fail($sformatf("channel %0d interval 1 is not out before its setting is restored", held));
    write_cfg(held, case_cfg[held][31:0]);

    drain();
    for (int c = 0; c < 4; c++)
      u_ring.expect_reg(CH_CFG0 + 7'(c), case_cfg[c][31:0], CFG_MASK, $sformatf("CH_CFG%0d at the end", c));
    final_registers(32'h0);
  endtask

  // ==========================================================================
  // Resets of one domain through CTRL
  // ==========================================================================
  // Channels 2 and 3 stop at the reset and start again at its release:
  // channel 2 with a chip 0 within two sample cycles of the edge that samples
  // bit 39 of the clearing frame, channel 3 after RESET_ACT_NS. Channels 0
  // and 1 run on through the reset.

  function automatic longint free_cycle(longint from, longint base, bit [7:0] used);
    longint c;
    c = from;
    while (used[int'((c - base) % 8)])
      c++;
    return c;
  endfunction

  task automatic restart_late_channels(input longint base, input int count, input int data_n);
    longint first2;
    longint first3;
    bit [7:0] used;
    used   = 8'b0000_0011;
    first2 = free_cycle(u_smp.cycle + 2, base, used);
    used[int'((first2 - base) % 8)] = 1'b1;
    first3 = free_cycle(smp_cycle_after($realtime + RESET_ACT_NS) + 1, base, used);
    for (int k = 0; k < count; k++) begin
      u_smp.add(2, first2 + 1024 * k, (data_n + k) % intervals);
      u_smp.add(3, first3 + 1024 * k, (data_n + k) % intervals);
    end
  endtask

  task automatic stop_late_channels();
    for (int c = 2; c < 4; c++) begin
      u_smp.items[c].delete();
      u_smp.sent[c] = 0;
    end
  endtask

  // Intervals that may come out after a sample reset: at most one job.
  int smp_candidates [$];

  task automatic domain_reset(input bit core, input bit with_reads, input longint base,
                              input int restart_count, input int restart_n);
    logic [31:0] bit_value;
    logic [31:0] status;
    real         t_set;
    real         t_clear;
    int          tap_chan;
    int          tap_x;
    int          tap_y;
    string       kind;

    kind      = "sample";
    if (core)
      kind = "core";
    bit_value = core ? 32'h1 : 32'h2;
    u_ring.write(CTRL, bit_value);
    t_set = $realtime;
    $display("%s reset set at %0.3f us", kind, t_set / 1000.0);

    if (!core && !with_reads) begin
      smp_candidates.delete();
      for (int c = 0; c < 4; c++)
        foreach (ivals[c][i])
          if (!ivals[c][i].closed && ivals[c][i].t_done != 0.0)
            smp_candidates.push_back(c * 1000 + i);
    end
    reset_begin(core);
    stop_late_channels();
    if (core) begin
      steady = 1'b0;
      fork
        begin
          #(RESET_ACT_NS);
          quiet = 1'b1;
        end
      join_none
    end

    if (with_reads) begin
      #(RESET_ACT_NS);
      u_ring.expect_reg(CTRL, bit_value, ALL, "CTRL during a reset");
      u_ring.expect_reg(STATUS, core ? CORE_IN_RST : SMP_IN_RST, CORE_IN_RST | SMP_IN_RST | TAP_BUSY,
                        "STATUS during a reset");
      if (core) begin
        // A tap write waits for the core. A second TAP_CMD while busy is
        // ignored, and rewriting TAP_H meanwhile leaves the first one alone.
        tap_chan = -1;
        for (int c = 3; c >= 0; c--)
          if (active(c) && case_cfg[c][14:8] < case_cfg[c][22:16])
            tap_chan = c;
        if (tap_chan >= 0) begin
          tap_x = int'(case_cfg[tap_chan][14:8]);
          tap_y = tap_x + 1;
          write_tap(tap_chan, tap_x, taps_old[tap_chan * 128 + tap_x][59:0]);
          u_ring.expect_reg(STATUS, TAP_BUSY | CORE_IN_RST, TAP_BUSY | CORE_IN_RST, "STATUS with a tap write waiting");
          for (int k = 0; k < 3; k++) begin
            tap_shadow[k] = ~taps_old[tap_chan * 128 + tap_y][20*k +: 20];
            u_ring.write(TAP_H0 + 7'(k), {12'h0, tap_shadow[k]});
          end
          u_ring.write(TAP_CMD, {23'h0, 2'(tap_chan), 7'(tap_y)});
          u_ring.expect_reg(TAP_CMD, {23'h0, 2'(tap_chan), 7'(tap_x)}, 32'h1FF, "TAP_CMD after a write while busy");
          u_ring.expect_reg(STATUS, TAP_BUSY | CORE_IN_RST, TAP_BUSY | CORE_IN_RST, "STATUS with a tap write waiting");
        end
      end
    end

    u_ring.write(CTRL, 32'h0);
    t_clear = $realtime;
    $display("%s reset cleared at %0.3f us", kind, t_clear / 1000.0);
    if (core) begin
      quiet = 1'b0;
      u_sym.cut();
      close_before(t_clear);
    end
    reset_release();
    restart_late_channels(base, restart_count, restart_n);
    fork
      begin
        #(RESET_ACT_NS);
        steady = 1'b1;
      end
    join_none

    if (with_reads) begin
      u_ring.poll_status(TAP_BUSY | CORE_IN_RST | SMP_IN_RST, 32'h0, 40, "the reset and the tap write to end", status);
      u_ring.expect_reg(CTRL, 32'h0, ALL, "CTRL after a reset");
    end
  endtask

  task automatic check_smp_candidates();
    int out;
    int fb_seen;
    out     = 0;
    fb_seen = -1;
    foreach (smp_candidates[k]) begin
      int c;
      int i;
      c = smp_candidates[k] / 1000;
      i = smp_candidates[k] % 1000;
      if (ivals[c][i].matched) begin
        out++;
        if (fb_seen == c / 2)
          fail($sformatf("two intervals of frame buffer %0d come out after a sample reset", c / 2));
        fb_seen = c / 2;
      end
    end
    if (out > 2)
      fail($sformatf("%0d ready intervals come out after a sample reset, one job holds at most 2", out));
  endtask

  task automatic reset_run(input bit core);
    longint base;
    int     n;

    power_up(1000.0);
    load_case("edges");
    if (intervals == 0)
      return;
    configure(0);
    n    = 10;
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, n, 4'h3);
    stream(base, aligned, 0, 2, 4'hC);

    // Minimum length, during the output of interval 1, or for a sample
    // reset while the first job of interval 1 runs and the second waits
    wait_until(smp_edge_time(base + 2048 + (core ? 770 : 100)) - 4100.0);
    domain_reset(core, 1'b0, base, 2, 2);

    // Longer, with reads and a waiting tap write
    wait_until(smp_edge_time(base + 4096 + (core ? 770 : 100)) - 4100.0);
    if (!core)
      check_smp_candidates();
    domain_reset(core, 1'b1, base, 2, 4);

    drain();
    final_registers(32'h0);
  endtask

  task automatic run_reset_core();
    reset_run(1'b1);
  endtask

  task automatic run_reset_smp();
    reset_run(1'b0);
  endtask

  // ==========================================================================
  // All resets: rst_n at 400 ns from power-up and mid-traffic
  // ==========================================================================
  task automatic run_reset_all();
    longint      base;
    real         t_low;
    real         t_high;
    logic [31:0] data;

    power_up(400.0);
    load_case("partial");
    if (intervals == 0)
      return;
    configure(0);
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, 4, 4'hF);

    t_low = smp_edge_time(base + 1024 + 400) + real'($urandom % 25000);
    wait_until(t_low);
    steady = 1'b0;
    rst_n  = 1'b0;
    $display("rst_n low at %0.3f us", $realtime / 1000.0);
    reset_begin(1'b1);
    u_smp.flush();
    #(clk_period_ns);
    quiet = 1'b1;
    #(400.0 - clk_period_ns);
    rst_n  = 1'b1;
    t_high = $realtime;

    // A read of ID in the first ring cycle after the release
    u_ring.frame(1'b0, ID, 32'h0, data, 40, 1'b1);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in the first frame after rst_n", data));
    quiet  = 1'b0;
    steady = 1'b1;
    u_sym.cut();
    close_before(t_high);
    for (int c = 0; c < 4; c++) begin
      accept[c]      = OUT_NONE;
    end
    foreach (tap_shadow[k])
      tap_shadow[k] = 20'h0;

    u_ring.expect_reg(CTRL, 32'h0, ALL, "CTRL after rst_n");
    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS after rst_n");
    u_ring.expect_reg(ERRORS, 32'h0, ALL, "ERRORS after rst_n");
    for (int c = 0; c < 4; c++)
      u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h0, ALL, $sformatf("CH_CFG%0d after rst_n", c));
    for (int k = 0; k < 3; k++)
      u_ring.expect_reg(TAP_H0 + 7'(k), 32'h0, ALL, $sformatf("TAP_H%0d after rst_n", k));

    // Configure again and run
    configure(0);
    base = u_smp.cycle + 16;
    stream(base, aligned, 1, 2, 4'hF);
    drain();
    final_registers(32'h0);

    reset_sweep();
  endtask

  // rst_n at its minimum length in successive core cycles of the crossings
  // that an interval's last chips and a CH_CFG write start. Every channel is
  // enabled, so a false interval start, done or enable surviving the reset
  // would show as symbols or as a register that is not at its reset value.
  task automatic reset_sweep();
    longint base;
    real    t_done0;
    real    t_low;

    for (int step = 0; step < 8; step++) begin
      for (int c = 0; c < 3; c++)
        write_cfg(c, 32'h007F0001);
      #(CFG_ACT_NS);
      base = u_smp.cycle + 16;
      for (int c = 0; c < 4; c++)
        u_smp.add(c, base + aligned[c], 0, 0, 128, 8, 1'b1, OUT_NONE);

      t_done0 = smp_edge_time(base + 127 * 8);
      wait_until(t_done0 - 2.0 * clk_period_ns - 39.0 * RING_PERIOD_NS - RING_PERIOD_NS);
      write_cfg(3, 32'h007F0001);

      t_low = t_done0 + real'(step) * clk_period_ns + 0.5;
      wait_until(t_low);
      steady = 1'b0;
      rst_n  = 1'b0;
      #(clk_period_ns);
      quiet = 1'b1;
      #(400.0 - clk_period_ns);
      rst_n = 1'b1;
      quiet = 1'b0;
      foreach (tap_shadow[k])
        tap_shadow[k] = 20'h0;
      #(RESET_ACT_NS);
      steady = 1'b1;

      for (int c = 0; c < 4; c++)
        u_ring.expect_reg(CH_CFG0 + 7'(c), 32'h0, ALL, $sformatf("CH_CFG%0d after rst_n in step %0d", c, step));
      u_ring.expect_reg(ERRORS, 32'h0, ALL, $sformatf("ERRORS after rst_n in step %0d", step));
      u_ring.expect_reg(STATUS, 32'h0, ALL, $sformatf("STATUS after rst_n in step %0d", step));
      #(30000.0);
    end
    if (u_sym.intervals_seen != matched_count(0) + matched_count(1) + matched_count(2) + matched_count(3))
      fail("symbols come out after a reset in the crossing sweep");
  endtask

  // ==========================================================================
  // Memory BIST under sample traffic
  // ==========================================================================
  // Intervals whose chip 0 comes after the last poll that still saw
  // bist_busy may be taken with the taps that BIST left behind.
  task automatic bist_wait(input int tries, output logic [31:0] status);
    real t_busy;
    int  n;
    t_busy = $realtime;
    n      = 0;
    do begin
      u_ring.read(STATUS, status);
      if (status & BIST_BUSY)
        t_busy = u_ring.t_bit7;
      n++;
    end while ((status & BIST_BUSY) && n < tries);
    if (status & BIST_BUSY)
      fail("BIST does not end");
    $display("BIST ends within %0.1f us of its start", (u_ring.t_bit7 - t_bist) / 1000.0);
    quiet = 1'b0;
    u_sym.cut();
    close_before(t_busy);
    for (int c = 0; c < 4; c++) begin
      foreach (ivals[c][i])
        if (ivals[c][i].t_chip0 >= t_busy && active(c)) begin
          ivals[c][i].outcome = OUT_ANY;
          ivals[c][i].closed  = 0;
        end
      accept[c] = active(c) ? OUT_ANY : OUT_NONE;
    end
    fork
      begin
        #(RESET_ACT_NS);
        steady = 1'b1;
      end
    join_none
  endtask

  real t_bist = 0.0;

  task automatic bist_start();
    u_ring.write(BIST_CTRL, 32'h1);
    t_bist = $realtime;
    reset_begin(1'b1);
    steady = 1'b0;
    fork
      begin
        #(RESET_ACT_NS);
        quiet = 1'b1;
      end
    join_none
  endtask

  task automatic run_mbist();
    longint      base;
    logic [31:0] status;
    int          first_rec [0:3];

    power_up(1000.0);
    load_case("partial");
    if (intervals == 0)
      return;
    configure(0);
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, 400, 4'hF);

    // started and stopped
    wait_until(smp_edge_time(base + 2048 + 600));
    bist_start();
    u_ring.expect_reg(STATUS, BIST_BUSY | CORE_IN_RST | SMP_IN_RST,
                      BIST_BUSY | BIST_DONE | BIST_FAIL | CORE_IN_RST | SMP_IN_RST, "STATUS as BIST starts");
    u_ring.write(BIST_CTRL, 32'h1);
    u_ring.write(BIST_CTRL, 32'h2);
    bist_wait(20, status);
    u_ring.expect_reg(STATUS, 32'h0, BIST_BUSY | BIST_FAIL | CORE_IN_RST | SMP_IN_RST, "STATUS after a BIST stop");
    u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after a BIST stop");

    // run to the end
    #(30000.0);
    bist_start();
    bist_wait(400, status);
    u_ring.expect_reg(STATUS, BIST_DONE, BIST_BUSY | BIST_DONE | BIST_FAIL | CORE_IN_RST | SMP_IN_RST,
                      "STATUS after BIST");
    u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after BIST");

    // taps again with the channels off, then back on
    for (int c = 0; c < 4; c++)
      if (active(c))
        write_cfg(c, case_cfg[c][31:0] & ~32'h1);
    #(CFG_ACT_NS);
    for (int c = 0; c < 4; c++)
      accept[c] = OUT_NONE;
    write_taps(0);
    for (int c = 0; c < 4; c++)
      if (active(c))
        write_cfg(c, case_cfg[c][31:0]);
    #(CFG_ACT_NS);
    for (int c = 0; c < 4; c++)
      accept[c] = active(c) ? OUT_REQUIRED : OUT_NONE;
    #(3 * 25000.0);
    u_smp.trim();

    drain();
    u_ring.expect_reg(ERRORS, 32'h0, 32'h00000FFF, "ERRORS");
    u_ring.expect_reg(STATUS, BIST_DONE, 32'h0000003F, "STATUS at the end");
    for (int c = 0; c < 4; c++) begin
      int after;
      after = 0;
      foreach (ivals[c][i])
        if (ivals[c][i].matched && ivals[c][i].outcome == OUT_REQUIRED)
          after++;
      if (active(c) && after < 4)
        fail($sformatf("channel %0d delivers only %0d checked intervals", c, after));
    end

    // rst_n during a march, then a whole march, taps and traffic again
    bist_pad_resets();
    configure(0);
    for (int c = 0; c < 4; c++)
      first_rec[c] = ivals[c].size();
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, 2, 4'hF);
    drain();
    u_ring.expect_reg(ERRORS, 32'h0, 32'h00000FFF, "ERRORS after the marches that follow rst_n");
    u_ring.expect_reg(STATUS, BIST_DONE, 32'h0000003F, "STATUS at the end of the traffic after rst_n");
    for (int c = 0; c < 4; c++)
      if (active(c) && matched_count(c, first_rec[c]) != 2)
        fail($sformatf("channel %0d delivers %0d of 2 intervals after rst_n during BIST", c,
                       matched_count(c, first_rec[c])));
  endtask

  // ==========================================================================
  // Errors on the sample bus
  // ==========================================================================
  // The case's active channel carries checked intervals. The other channels
  // are enabled with an empty code range, so they raise error bits but send
  // no symbol.
  task automatic run_errors();
    longint      base;
    longint      t0;
    int          a;
    int          b;
    int          c3;
    int          d;
    int          others [$];
    logic [31:0] expected;

    power_up(1000.0);
    load_case("partial");
    if (intervals == 0)
      return;
    a = -1;
    for (int c = 0; c < 4; c++)
      if (active(c) && a < 0)
        a = c;
      else
        others.push_back(c);
    if (a < 0 || others.size() != 3) begin
      fail("case partial needs exactly one active channel");
      return;
    end
    b  = others[0];
    c3 = others[1];
    d  = others[2];

    write_taps(0);
    for (int c = 0; c < 4; c++) begin
      if (c != a)
        case_cfg[c] = {1'b0, 32'h00000101};
      write_cfg(c, case_cfg[c][31:0]);
    end
    #(CFG_ACT_NS);
    for (int c = 0; c < 4; c++)
      accept[c] = active(c) ? OUT_REQUIRED : OUT_NONE;
    u_smp.idle_noise = 1'b1;

    // chips before the first chip 0, then one case per channel
    base = u_smp.cycle + 16;
    for (int c = 0; c < 4; c++)
      u_smp.add(c, base + c, 0, 100, 28, 8, 1'b0);
    t0 = base + 256;
    u_smp.add(a, t0 + a, 0, 0, 64);
    u_smp.add(a, t0 + a + 512, 1);
    u_smp.add(b, t0 + b, 0, 0, 133);
    u_smp.add(b, t0 + b + 1064, 1);
    u_smp.add(c3, t0 + c3, 0);
    u_smp.add(c3, t0 + c3 + 1024, 1, 0, 128, 8, 1'b0);
    u_smp.add(c3, t0 + c3 + 2048, 2);
    u_smp.add(d, t0 + d, 0, 0, 32);
    u_smp.add(d, t0 + d + 256, 1);
    wait_smp(t0 + 3072 + 64);
    #(1000.0);

    expected = (32'h1 << a) | (32'h1 << d) | (32'h10 << b) | (32'h10 << c3);
    u_ring.expect_reg(ERRORS, expected, ALL, "ERRORS after short and long intervals");
    u_ring.write(ERRORS, (32'h1 << a) | (32'h1 << d));
    u_ring.expect_reg(ERRORS, (32'h10 << b) | (32'h10 << c3), ALL, "ERRORS after clearing short");
    u_ring.write(ERRORS, 32'h0);
    u_ring.expect_reg(ERRORS, (32'h10 << b) | (32'h10 << c3), ALL, "ERRORS after writing 0");
    u_ring.write(ERRORS, ALL);
    u_ring.expect_reg(ERRORS, 32'h0, ALL, "ERRORS after clearing all");

    // late strobe and missing strobe on the checked channel
    base = u_smp.cycle + 16;
    u_smp.add(a, base, 2, 0, 133);
    u_smp.add(a, base + 1064, 3);
    u_smp.add(a, base + 2088, 4, 0, 128, 8, 1'b0);
    u_smp.add(a, base + 3112, 5);
    wait_smp(base + 4136 + 64);
    #(1000.0);
    u_ring.expect_reg(ERRORS, 32'h10 << a, ALL, "ERRORS after a late and a missing strobe");
    u_ring.write(ERRORS, ALL);

    // overflow: three intervals at the full bus rate, the third finds no slot
    base = u_smp.cycle + 16;
    u_smp.add(a, base, 6, 0, 128, 1);
    u_smp.add(a, base + 128, 7, 0, 128, 1);
    u_smp.add(a, base + 256, 8, 0, 128, 1, 1'b1, OUT_NONE);
    u_smp.add(a, base + 384 + 3072, 9);
    wait_smp(base + 384 + 3072 + 1100);
    #(1000.0);
    u_ring.expect_reg(ERRORS, 32'h100 << a, ALL, "ERRORS after an overflow");
    u_ring.write(ERRORS, ALL);

    drain();

    // close errors, clears while an error crosses, and resets
    error_pairs(b);
    errors_over_resets(b);
    u_smp.idle_noise = 1'b0;
    final_registers(32'h0);
    if (matched_count(a) != 7)
      fail($sformatf("channel %0d delivers %0d of 7 intervals", a, matched_count(a)));
  endtask
