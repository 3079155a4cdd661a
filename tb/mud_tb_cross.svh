// ============================================================================
// mud_tb_cross.svh  Directed runs on resets, crossings and BIST
// ============================================================================

  // ==========================================================================
  // Edge arithmetic
  // ==========================================================================
  // Edge times are computed from one seen edge of each clock, so that a step
  // can be placed a whole number of clk cycles from a chip.
  real t_clk_rise = 0.0;

  always @(posedge clk)
    t_clk_rise = $realtime;

  function automatic real edge_after(real anchor, real period, real t);
    return anchor + ($floor((t - anchor) / period + 1.0e-6) + 1.0) * period;
  endfunction

  function automatic real clk_edge_after(real t);
    return edge_after(t_clk_rise, clk_period_ns, t);
  endfunction

  function automatic real ring_edge_after(real t);
    return edge_after(u_ring.t_edge, RING_PERIOD_NS, t);
  endfunction

  // smp_clk cycle number of the first edge strictly after t
  function automatic longint smp_edge_after(real t);
    return longint'($floor((t - SMP_PHASE_NS) / SMP_PERIOD_NS + 1.0e-6)) + 2;
  endfunction

  // clk edges in the span (a, b]
  function automatic int clk_edges_between(real a, real b);
    return int'($floor((b - t_clk_rise) / clk_period_ns + 1.0e-6) - $floor((a - t_clk_rise) / clk_period_ns + 1.0e-6));
  endfunction

  // rst_n low for its minimum length. The release is kept 5 ns clear of a
  // ring_clk edge, so that a frame driven at once after it is sampled on
  // the next edge.
  task automatic pad_reset_pulse();
    real t_rise;
    steady = 1'b0;
    rst_n  = 1'b0;
    t_rise = $realtime + 400.0;
    if (ring_edge_after(t_rise) - t_rise < 5.0 || ring_edge_after(t_rise) - t_rise > RING_PERIOD_NS - 5.0)
      t_rise += 10.0;
    #(clk_period_ns);
    quiet = 1'b1;
    wait_until(t_rise);
    rst_n = 1'b1;
    foreach (tap_shadow[j])
      tap_shadow[j] = 20'h0;
  endtask

  // ==========================================================================
  // Sample reset across the launch handshake
  // ==========================================================================
  // Each step sends an interval P, then the swept interval A on channel 0,
  // and sets smp_reset with a CTRL frame whose last bit is sampled at ring
  // edge R. The sample domain enters reset at S, the second smp_clk edge
  // after R, and the core's interval state at C, the second clk edge after
  // S. A step is named by m, the number of clk edges after the edge D that
  // samples A's 128th chip up to C. The launch window covers D to some
  // cycles past the launch, the release window the slot release of A's job
  // and its crossing back into smp_clk. P's chip 0 is sampled at the first
  // edge from 155 ns after the frame that clears the reset, the latest
  // acceptance in simulation that the interface specification gives. A's
  // chip 0 comes while P's job still holds its slot, so that the step needs
  // both slots of the channel, unless the step needs a rare phase of the
  // clocks and waits for it ("one slot" in the report). Chips of another
  // interval are sent while the sample domain is in reset.
  localparam real SMP_ACCEPT_NS   = 155.0;
  localparam int  LAUNCH_FIRST    = -2;
  localparam int  LAUNCH_LAST     = 16;
  localparam int  RELEASE_FIRST   = 612;
  localparam int  RELEASE_LAST    = 642;
  localparam int  SURE_LAUNCH_SMP = 5;

  int     sweep_m      [$];
  int     sweep_rec    [$];
  longint sweep_margin [$];
  bit     sweep_both   [$];

  // A sample reset and a chip are both taken at smp_clk edges, so the clk
  // edges between D and C come in two counts for each whole number n of
  // smp_clk cycles from D to S. Only those steps can be placed.
  function automatic bit step_reachable(int m);
    real ratio;
    ratio = SMP_PERIOD_NS / clk_period_ns;
    for (int n = -3; n < 260; n++)
      if (m - 2 == int'($floor(ratio * n)) || m - 2 == int'($ceil(ratio * n)))
        return 1;
    return 0;
  endfunction

  // Ring edge F that starts the CTRL frame and edge D of A's last chip, with
  // D from d_lo on and F after t_free. The first match is taken, so D stays
  // close to d_lo unless the step needs a rare phase of the clocks.
  task automatic plan_smp_step(input int m, input longint d_lo, input real t_free,
                               output real f, output longint d, output longint s);
    real    t_c;
    real    r;
    longint c_s;
    longint near;
    bit     found;
    found = 0;
    near  = longint'(real'(m - 2) * clk_period_ns / SMP_PERIOD_NS);
    f     = ring_edge_after(smp_edge_time(d_lo + near - 4) - 40.0 * RING_PERIOD_NS);
    if (f < t_free)
      f = ring_edge_after(t_free);
    for (int tries = 0; tries < 4000 && !found; tries++) begin
      r   = f + 40.0 * RING_PERIOD_NS;
      c_s = smp_edge_after(r) + 1;
      t_c = clk_edge_after(smp_edge_time(c_s)) + clk_period_ns;
      for (longint cand = c_s - near - 2; cand <= c_s - near + 2 && !found; cand++)
        if (cand >= d_lo && clk_edges_between(smp_edge_time(cand), t_c) == m) begin
          d     = cand;
          s     = c_s;
          found = 1;
        end
      if (!found)
        f += RING_PERIOD_NS;
    end
    if (!found)
      fail($sformatf("no ring edge places a sample reset at step m = %0d", m));
  endtask

  task automatic smp_launch_step(input int m, inout longint p_first, inout int data_n);
    real    f;
    real    t_r;
    real    t_r2;
    longint d;
    longint s;
    longint hold_from;
    int     outcome;
    int     count;

    // P, then A before P's slot comes back
    plan_smp_step(m, p_first + 2041, $realtime + 200.0, f, d, s);
    if (s <= d)
      outcome = OUT_NONE;
    else if (s >= d + SURE_LAUNCH_SMP)
      outcome = OUT_REQUIRED;
    else
      outcome = OUT_OPTIONAL;
    u_smp.add(0, p_first, data_n, 0, 128, 8, 1'b1, OUT_REQUIRED);
    u_smp.add(0, d - 1016, data_n + 1, 0, 128, 8, 1'b1, outcome);
    data_n += 2;

    wait_until(f - 50.0);
    sweep_m.push_back(m);
    sweep_rec.push_back(ivals[0].size() - 1);
    sweep_margin.push_back(s - d);
    sweep_both.push_back(d - 1016 < p_first + 1016 + 180);
    u_ring.write(CTRL, 32'h2);
    t_r = $realtime;
    if (t_r < f + 3999.0 || t_r > f + 4001.0)
      fail($sformatf("CTRL frame of step m = %0d ends at %0.3f us, planned %0.3f us", m, t_r / 1000.0,
                     (f + 4000.0) / 1000.0));
    if (ivals[0][sweep_rec[$]].seq != ivals[0][ivals[0].size() - 1].seq)
      fail($sformatf("step m = %0d: interval A is not the last one sent", m));

    // Chips of an interval that starts while the sample domain is in reset
    hold_from = smp_edge_after(t_r + 200.0);
    if (hold_from < d + 8)
      hold_from = d + 8;
    count = int'((t_r + 4000.0 - smp_edge_time(hold_from)) / (8.0 * SMP_PERIOD_NS));
    if (count > 0)
      u_smp.add(0, hold_from, data_n, 0, count, 8, 1'b1, OUT_NONE);

    u_ring.write(CTRL, 32'h0);
    t_r2 = $realtime;
    p_first = smp_edge_after(t_r2 + SMP_ACCEPT_NS - 0.001);
  endtask

  // Which swept intervals came out, by step
  task automatic sweep_report(input string what);
    string line;
    line = "";
    foreach (sweep_m[k]) begin
      interval_t rec;
      rec  = ivals[0][sweep_rec[k]];
      line = {line, $sformatf(" %0d:", sweep_m[k])};
      line = {line, rec.matched ? "out" : "-"};
      if (!sweep_both[k])
        line = {line, "(one slot)"};
    end
    $display("%s, step m (clk edges from the 128th chip to C) and outcome:%s", what, line);
  endtask

  // ==========================================================================
  // Pad reset across the launch handshake
  // ==========================================================================
  // rst_n falls half a nanosecond after clk edge k counted from the first
  // clk edge after the edge that samples A's 128th chip. The first ring frame
  // after the release is a write of CH_CFG0, started on the first ring edge.
  task automatic rst_launch_step(input int k, input int data_n);
    longint first;
    longint d;
    real    t_low;
    logic [31:0] data;

    first = smp_edge_after($realtime + CFG_ACT_NS);
    d     = first + 1016;
    u_smp.add(0, first, data_n, 0, 128, 8, 1'b1, OUT_NONE);
    t_low = clk_edge_after(smp_edge_time(d)) + real'(k) * clk_period_ns + 0.5;
    wait_until(t_low);
    pad_reset_pulse();

    u_ring.frame(1'b1, CH_CFG0, case_cfg[0][31:0], data, 40, 1'b1);
    quiet = 1'b0;
    fork
      begin
        #(RESET_ACT_NS);
        steady = 1'b1;
      end
    join_none
    u_ring.expect_reg(CH_CFG0, case_cfg[0][31:0], ALL, $sformatf("CH_CFG0 written first after rst_n at step %0d", k));
    u_ring.expect_reg(STATUS, 32'h0, ALL, $sformatf("STATUS after rst_n at step %0d", k));
  endtask

  // ==========================================================================
  // Both CTRL bits, and rst_n over them, at a random point of traffic
  // ==========================================================================
  task automatic both_resets(input longint base);
    real t_set;
    real t_clear;
    logic [31:0] data;

    wait_until(smp_edge_time(base + 1024 + 300) + real'($urandom % 25000));
    u_ring.write(CTRL, 32'h3);
    t_set = $realtime;
    $display("core and sample reset set at %0.3f us", t_set / 1000.0);
    reset_begin(1'b1);
    steady = 1'b0;
    fork
      begin
        #(RESET_ACT_NS);
        quiet = 1'b1;
      end
    join_none
    u_ring.expect_reg(STATUS, CORE_IN_RST | SMP_IN_RST, CORE_IN_RST | SMP_IN_RST, "STATUS with both resets set");
    u_ring.write(CTRL, 32'h0);
    t_clear = $realtime;
    quiet   = 1'b0;
    u_sym.cut();
    close_before(t_clear);
    reset_release();
    fork
      begin
        #(RESET_ACT_NS);
        steady = 1'b1;
      end
    join_none
    drain();
    u_ring.expect_reg(STATUS, 32'h0, 32'h0000003F, "STATUS after both resets");

    // rst_n at its minimum length while both bits are set
    u_ring.write(CTRL, 32'h3);
    #(1000.0);
    pad_reset_pulse();
    u_ring.frame(1'b0, CTRL, 32'h0, data, 40, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("CTRL reads 0x%08h in the first frame after rst_n", data));
    quiet = 1'b0;
    fork
      begin
        #(RESET_ACT_NS);
        steady = 1'b1;
      end
    join_none
    for (int c = 0; c < 4; c++)
      accept[c] = OUT_NONE;
    u_ring.expect_reg(STATUS, 32'h0, ALL, "STATUS after rst_n over both CTRL bits");
    u_ring.expect_reg(CH_CFG0, 32'h0, ALL, "CH_CFG0 after rst_n over both CTRL bits");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic run_reset_launch();
    longint p_first;
    longint base;
    int     data_n;
    int     first_rec;

    power_up(400.0);
    load_case("partial");
    if (intervals == 0)
      return;
    if (!active(0)) begin
      fail("case partial has no active code on channel 0");
      return;
    end
    configure(0);

    // sample reset, launch window then release window
    data_n  = 0;
    p_first = smp_edge_after($realtime + 200.0);
    sweep_m.delete();
    sweep_rec.delete();
    sweep_margin.delete();
    sweep_both.delete();
    for (int m = LAUNCH_FIRST; m <= RELEASE_LAST; m++)
      if ((m <= LAUNCH_LAST || m >= RELEASE_FIRST) && step_reachable(m))
        smp_launch_step(m, p_first, data_n);

    // Last P, then two more at the full channel rate
    first_rec = ivals[0].size();
    u_smp.add(0, p_first, data_n, 0, 128, 8, 1'b1, OUT_REQUIRED);
    u_smp.add(0, p_first + 1024, data_n + 1, 0, 128, 8, 1'b1, OUT_REQUIRED);
    u_smp.add(0, p_first + 2048, data_n + 2, 0, 128, 8, 1'b1, OUT_REQUIRED);
    drain();
    sweep_report("sample reset sweep");
    foreach (sweep_m[k])
      if (sweep_margin[k] > 0 && sweep_margin[k] < SURE_LAUNCH_SMP && sweep_m[k] > LAUNCH_LAST)
        fail($sformatf("step m = %0d of the release window leaves its interval optional", sweep_m[k]));
    if (matched_count(0, first_rec) != 3)
      fail($sformatf("channel 0 delivers %0d of 3 intervals after the sample reset sweep", matched_count(0, first_rec)));
    final_registers(32'h0);

    // both CTRL bits at a random point, then rst_n over them
    accept[0] = OUT_REQUIRED;
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, 3, 4'h1);
    both_resets(base);

    // rst_n in each clk cycle of the launch and release windows
    for (int k = LAUNCH_FIRST - 1; k <= LAUNCH_LAST - 2; k++)
      rst_launch_step(k, k & 3);
    for (int k = RELEASE_FIRST; k <= RELEASE_LAST - 6; k++)
      rst_launch_step(k, k & 3);

    $display("pad reset sweep: rst_n at clk edges %0d to %0d and %0d to %0d after the 128th chip",
             LAUNCH_FIRST - 1, LAUNCH_LAST - 2, RELEASE_FIRST, RELEASE_LAST - 6);

    // traffic after, taps written again
    write_taps(0);
    #(CFG_ACT_NS);
    first_rec = ivals[0].size();
    accept[0] = OUT_REQUIRED;
    base = u_smp.cycle + 16;
    stream(base, aligned, 0, 3, 4'h1);
    drain();
    if (matched_count(0, first_rec) != 3)
      fail($sformatf("channel 0 delivers %0d of 3 intervals after the rst_n sweep", matched_count(0, first_rec)));
    final_registers(32'h0);
  endtask

  // ==========================================================================
  // Error crossing: close errors of one kind, clears, resets
  // ==========================================================================
  // Errors are made on a channel that is enabled with no active code, so
  // its intervals send no symbol. Every error bit is read at least 1 us
  // after the edge that samples its chip, beyond the 10 ring_clk cycles of
  // the specification.
  localparam logic [31:0] SHORT_BIT = 32'h001;
  localparam logic [31:0] LONG_BIT  = 32'h010;
  localparam logic [31:0] OVF_BIT   = 32'h100;

  task automatic one_chip(input int chan, input longint at, input bit frame);
    u_smp.add(chan, at, 0, 0, 1, 8, frame, OUT_NONE);
  endtask

  // Read ERRORS for bits, clear them, and read 0 in the next frame
  task automatic errors_seen_and_cleared(input logic [31:0] bits, input string what);
    wait_until(ring_edge_after($realtime + 1000.0));
    u_ring.expect_reg(ERRORS, bits, ALL, what);
    u_ring.write(ERRORS, bits);
    u_ring.expect_reg(ERRORS, 32'h0, ALL, {what, ", then cleared"});
  endtask

  task automatic error_pairs(input int chan);
    int     gaps [0:5] = '{1, 2, 3, 4, 5, 7};
    longint at;
    longint e2;
    real    f;
    real    r;

    // an open interval, then pairs of chip 0, each chip 0 a short error
    at = smp_edge_after($realtime + 100.0);
    one_chip(chan, at, 1'b1);
    foreach (gaps[g]) begin
      at += 40;
      one_chip(chan, at, 1'b1);
      one_chip(chan, at + gaps[g], 1'b1);
      wait_smp(at + gaps[g]);
      errors_seen_and_cleared(SHORT_BIT << chan, $sformatf("ERRORS after two short errors %0d smp_clk cycles apart", gaps[g]));
      at = u_smp.cycle + 8;
    end

    // The second error of a pair is sampled less than 100 ns before the
    // edge R at which a clear takes effect, so it is still crossing then
    // and sets the bit again.
    for (int j = 1; j <= 4; j++) begin
      f  = ring_edge_after($realtime + 500.0);
      r  = f + 40.0 * RING_PERIOD_NS;
      e2 = smp_edge_after(r - 0.001) - j;
      if (r - smp_edge_time(e2) >= RING_PERIOD_NS)
        continue;
      one_chip(chan, e2 - 1, 1'b1);
      one_chip(chan, e2, 1'b1);
      wait_until(f - 50.0);
      u_ring.write(ERRORS, SHORT_BIT << chan);
      if ($realtime < r - 1.0 || $realtime > r + 1.0)
        fail("ERRORS clear frame ends off its planned edge");
      $display("ERRORS cleared %0.1f ns after the second of two short errors", r - smp_edge_time(e2));
      errors_seen_and_cleared(SHORT_BIT << chan,
                              $sformatf("ERRORS after a clear %0.1f ns after the second of two short errors",
                                        r - smp_edge_time(e2)));
    end

    // Latest delays: a lone error is read at an edge B that follows its
    // 5 ring_clk cycles, and the second of two close errors at one that
    // follows its 10 cycles.
    for (int late = 5; late <= 10; late += 5) begin
      real         b;
      logic [31:0] data;
      f  = ring_edge_after($realtime + 3000.0);
      b  = f + 8.0 * RING_PERIOD_NS;
      e2 = smp_edge_after(b - real'(late + 1) * RING_PERIOD_NS) - 1;
      if (late == 10)
        one_chip(chan, e2 - 1, 1'b1);
      one_chip(chan, e2, 1'b1);
      wait_until(f - 50.0);
      u_ring.read(ERRORS, data);
      if ((data & (SHORT_BIT << chan)) == 0)
        fail($sformatf("ERRORS bit not set at the edge %0.1f ns after the %s short error",
                       b - smp_edge_time(e2), late == 5 ? "lone" : "second of two"));
      errors_seen_and_cleared(SHORT_BIT << chan, "ERRORS after the latest-delay read");
    end

    // complete the open interval, then pairs of chips after its end
    at = smp_edge_after($realtime + 100.0);
    u_smp.add(chan, at, 0, 1, 127, 8, 1'b0, OUT_NONE);
    at += 127 * 8;
    foreach (gaps[g]) begin
      if (g > 2)
        break;
      at += 40;
      one_chip(chan, at, 1'b0);
      one_chip(chan, at + gaps[g], 1'b0);
      wait_smp(at + gaps[g]);
      errors_seen_and_cleared(LONG_BIT << chan, $sformatf("ERRORS after two long errors %0d smp_clk cycles apart", gaps[g]));
      at = u_smp.cycle + 8;
    end

    // two intervals at the full bus rate hold both slots, then two chip 0
    // one cycle apart find no slot
    at = u_smp.cycle + 16;
    u_smp.add(chan, at, 0, 0, 128, 1, 1'b1, OUT_NONE);
    u_smp.add(chan, at + 128, 1, 0, 128, 1, 1'b1, OUT_NONE);
    one_chip(chan, at + 256, 1'b1);
    one_chip(chan, at + 257, 1'b1);
    wait_smp(at + 257);
    errors_seen_and_cleared(OVF_BIT << chan, "ERRORS after two overflows one smp_clk cycle apart");
    wait_smp(u_smp.cycle + 400);
  endtask

  // An error still crossing when a domain reset is set is kept.
  task automatic errors_over_resets(input int chan);
    real    f;
    real    r;
    longint e;

    for (int kind = 0; kind < 2; kind++) begin
      begin
        f = ring_edge_after($realtime + 8000.0);
        r = f + 40.0 * RING_PERIOD_NS;
        e = smp_edge_after(r - 0.001) - 1;
        one_chip(chan, e - 300, 1'b1);
        one_chip(chan, e, 1'b1);
        wait_until(f - 50.0);
        u_ring.write(CTRL, kind == 0 ? 32'h2 : 32'h1);
        u_ring.write(CTRL, 32'h0);
        errors_seen_and_cleared(SHORT_BIT << chan,
                                $sformatf("ERRORS after a short error just before %s reset",
                                          kind == 0 ? "a sample" : "a core"));
      end
    end
  endtask

  // ==========================================================================
  // rst_n during a BIST march
  // ==========================================================================
  // rst_n falls at several points after the start command: while the
  // domains are taken into reset, around the switch to the BIST ports, in
  // the march and near its end. Every register reads its reset value in the
  // first frame after, and a full march then passes.
  task automatic bist_pad_resets();
    real         after [0:6] = '{150.0, 600.0, 1500.0, 4000.0, 17000.0, 33000.0, 38500.0};
    logic [31:0] data;
    logic [31:0] status;

    foreach (after[k]) begin
      u_ring.write(BIST_CTRL, 32'h1);
      t_bist = $realtime;
      steady = 1'b0;
      wait_until(t_bist + after[k]);
      pad_reset_pulse();
      u_ring.frame(1'b0, STATUS, 32'h0, data, 40, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("STATUS reads 0x%08h in the first frame after rst_n %0.1f us into BIST", data, after[k] / 1000.0));
      quiet = 1'b0;
      fork
        begin
          #(RESET_ACT_NS);
          steady = 1'b1;
        end
      join_none
      u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, $sformatf("BIST_RESULT after rst_n %0.1f us into BIST", after[k] / 1000.0));
      u_ring.expect_reg(CTRL, 32'h0, ALL, $sformatf("CTRL after rst_n %0.1f us into BIST", after[k] / 1000.0));
    end
    for (int c = 0; c < 4; c++)
      accept[c] = OUT_NONE;

    // a whole march after the resets
    bist_start();
    bist_wait(400, status);
    u_ring.expect_reg(STATUS, BIST_DONE, 32'h0000003F, "STATUS after a march that follows rst_n");
    u_ring.expect_reg(BIST_RESULT, 32'h0, ALL, "BIST_RESULT after a march that follows rst_n");
  endtask
