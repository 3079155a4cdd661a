// ============================================================================
// leola_mud_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module leola_mud_tb;

  import mud_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam real SMP_PERIOD_NS  = 24.414;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real SMP_PHASE_NS   = 7.1;
  localparam real RING_PHASE_NS  = 23.3;
  localparam real CLK_PHASE_NS   = 1.3;

  // Latency allowed from the edge that samples bit 39 of a CTRL write to the
  // domain entering or leaving reset, and from a CH_CFG write to the core.
  localparam real RESET_ACT_NS   = 200.0;
  localparam real CFG_ACT_NS     = 16 * RING_PERIOD_NS + 300.0;

  localparam real DRAIN_NS       = 60000.0;
  localparam real TAIL_NS        = 5000.0;
  localparam int  LIMIT_CYCLES   = 3325;

  logic        clk       = 1'b0;
  logic        smp_clk   = 1'b0;
  logic        ring_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;

  logic [15:0] smp_data;
  logic [1:0]  smp_ch;
  logic        smp_valid;
  logic        smp_frame;
  logic        ring_frame;
  logic        ring_din;
  wire         ring_dout;
  wire         sym_clk;
  wire  [15:0] sym_data;
  wire  [1:0]  sym_ch;
  wire         sym_valid;
  wire         sym_first;

  logic        armed     = 1'b0;
  logic        ring_armed = 1'b0;
  logic        quiet     = 1'b1;
  logic        steady    = 1'b0;

  initial begin
    #(CLK_PHASE_NS);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(SMP_PHASE_NS);
    forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end


  // ==========================================================================
  // Design and models
  // ==========================================================================
  leola_mud dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_ch     (smp_ch),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .sym_clk    (sym_clk),
    .sym_data   (sym_data),
    .sym_ch     (sym_ch),
    .sym_valid  (sym_valid),
    .sym_first  (sym_first)
  );

  mud_ring_host u_ring (
    .ring_clk   (ring_clk),
    .armed      (ring_armed),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout)
  );

  mud_smp_source u_smp (
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_ch     (smp_ch),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame)
  );

  mud_sym_check u_sym (
    .sym_clk    (sym_clk),
    .sym_data   (sym_data),
    .sym_ch     (sym_ch),
    .sym_valid  (sym_valid),
    .sym_first  (sym_first),
    .armed      (armed),
    .quiet      (quiet),
    .steady     (steady)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] ERRORS      = 7'h03;
  localparam logic [6:0] CH_CFG0     = 7'h04;
  localparam logic [6:0] TAP_H0      = 7'h08;
  localparam logic [6:0] TAP_CMD     = 7'h0B;
  localparam logic [6:0] BIST_CTRL   = 7'h0C;
  localparam logic [6:0] BIST_RESULT = 7'h0D;

  localparam logic [31:0] ID_VALUE     = 32'h4C4D5544;
  localparam logic [31:0] CFG_MASK     = 32'h007F7F07;
  localparam logic [31:0] ALL          = 32'hFFFFFFFF;
  localparam logic [31:0] TAP_BUSY     = 32'h00000001;
  localparam logic [31:0] BIST_BUSY    = 32'h00000002;
  localparam logic [31:0] BIST_DONE    = 32'h00000004;
  localparam logic [31:0] BIST_FAIL    = 32'h00000008;
  localparam logic [31:0] CORE_IN_RST  = 32'h00000010;
  localparam logic [31:0] SMP_IN_RST   = 32'h00000020;

  // ==========================================================================
  // Common steps
  // ==========================================================================
  string       test_name  = "workload";
  longint      aligned [0:3] = '{0, 1, 2, 3};
  logic [19:0] tap_shadow [0:2] = '{20'h0, 20'h0, 20'h0};
  int          saved_accept [0:3] = '{OUT_NONE, OUT_NONE, OUT_NONE, OUT_NONE};

  function automatic real smp_edge_time(longint cycle);
    return SMP_PHASE_NS + real'(cycle - 1) * SMP_PERIOD_NS;
  endfunction

  function automatic longint smp_cycle_after(real t);
    return longint'((t - SMP_PHASE_NS) / SMP_PERIOD_NS) + 2;
  endfunction

  task automatic wait_smp(input longint cycle);
    while (u_smp.cycle < cycle)
      @(posedge smp_clk);
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function automatic bit active(int chan);
    return active_codes(case_cfg[chan][31:0]) > 0;
  endfunction

  // Power-on reset, rst_n low for low_ns. It falls just after time zero so
  // that asynchronous resets see an edge from a random start state.
  task automatic power_up(input real low_ns);
    real t_low;
    #(0.5);
    t_low  = $realtime;
    rst_n  = 1'b0;
    quiet  = 1'b1;
    #(2.0 * clk_period_ns);
    armed  = 1'b1;
    steady = 1'b1;
    wait_until(t_low + low_ns - RING_PERIOD_NS);
    ring_armed = 1'b1;
    wait_until(t_low + low_ns);
    rst_n = 1'b1;
    quiet = 1'b0;
    foreach (tap_shadow[k])
      tap_shadow[k] = 20'h0;
    repeat (4) @(posedge ring_clk);
  endtask

  // One tap write: changed H registers, tap_busy low, then TAP_CMD
  task automatic write_tap(input int chan, input int code, input logic [59:0] tap);
    logic [31:0] status;
    for (int k = 0; k < 3; k++)
      if (tap[20*k +: 20] != tap_shadow[k]) begin
        u_ring.write(TAP_H0 + 7'(k), {12'h0, tap[20*k +: 20]});
        tap_shadow[k] = tap[20*k +: 20];
      end
    u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", status);
    u_ring.write(TAP_CMD, {23'h0, 2'(chan), 7'(code)});
  endtask

  // Taps of every active code of the case
  task automatic write_taps(input int set);
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      if (!active(c))
        continue;
      for (int code = int'(case_cfg[c][14:8]); code <= int'(case_cfg[c][22:16]); code++)
        write_tap(c, code, set == 0 ? taps_old[c * 128 + code][59:0] : taps_new[c * 128 + code][59:0]);
    end
    u_ring.poll_status(TAP_BUSY, 32'h0, 40, "tap_busy to fall", status);
  endtask

  // A new setting applies to a chip 0 from CFG_ACT_NS after the frame on.
  task automatic write_cfg(input int chan, input logic [31:0] value);
    u_ring.write(CH_CFG0 + 7'(chan), value);
  endtask

  task automatic configure(input int set);
    write_taps(set);
    for (int c = 0; c < 4; c++)
      write_cfg(c, case_cfg[c][31:0]);
    for (int c = 0; c < 4; c++)
      u_ring.expect_reg(CH_CFG0 + 7'(c), case_cfg[c][31:0], CFG_MASK, $sformatf("CH_CFG%0d", c));
    #(CFG_ACT_NS);
    for (int c = 0; c < 4; c++)
      accept[c] = active(c) ? OUT_REQUIRED : OUT_NONE;
  endtask

  // Back-to-back intervals at 5.12 Mchip/s on the channels of chan_mask
  task automatic stream(input longint base, input longint offset [0:3], input int first_n,
                        input int count, input bit [3:0] chan_mask);
    for (int c = 0; c < 4; c++)
      if (chan_mask[c])
        for (int k = 0; k < count; k++)
          u_smp.add(c, base + offset[c] + 1024 * k, (first_n + k) % intervals);
  endtask

  // Wait for the source to finish and every required interval to come out,
  // then watch the bus stay silent.
  task automatic drain();
    real t0;
    while (u_smp.busy())
      @(posedge smp_clk);
    t0 = $realtime;
    while (required_pending() && $realtime < t0 + DRAIN_NS)
      #(100.0);
    #(TAIL_NS);
  endtask

  task automatic final_registers(input logic [31:0] errors);
    u_ring.expect_reg(ERRORS, errors, 32'h00000FFF, "ERRORS");
    u_ring.expect_reg(STATUS, 32'h0, 32'h0000003F, "STATUS");
  endtask

  // ==========================================================================
  // Record updates at resets
  // ==========================================================================
  // Intervals still arriving are dropped. Complete ones may still come out
  // until the domain is in reset, and with cut set they may stop part way.
  function automatic void reset_begin(bit cut);
    for (int c = 0; c < 4; c++) begin
      foreach (ivals[c][i]) begin
        if (ivals[c][i].closed)
          continue;
        if (ivals[c][i].t_done == 0.0) begin
          ivals[c][i].outcome = OUT_NONE;
          ivals[c][i].closed  = 1;
        end else begin
          if (ivals[c][i].outcome == OUT_REQUIRED)
            ivals[c][i].outcome = OUT_OPTIONAL;
          ivals[c][i].cut_ok = cut;
        end
      end
      saved_accept[c] = accept[c];
      accept[c]       = OUT_NONE;
    end
  endfunction

  // Nothing that began before a core reset may come out after it.
  function automatic void close_before(real t);
    for (int c = 0; c < 4; c++)
      foreach (ivals[c][i])
        if (!ivals[c][i].closed && ivals[c][i].t_chip0 < t) begin
          ivals[c][i].outcome = OUT_NONE;
          ivals[c][i].closed  = 1;
        end
  endfunction

  // A chip 0 within RESET_ACT_NS of the release may be taken or not.
  task automatic reset_release();
    for (int c = 0; c < 4; c++)
      accept[c] = (saved_accept[c] == OUT_NONE) ? OUT_NONE : OUT_OPTIONAL;
    fork
      begin
        #(RESET_ACT_NS);
        for (int c = 0; c < 4; c++)
          accept[c] = saved_accept[c];
      end
    join_none
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic string out_word(bit matched);
    if (matched)
      return "out";
    return "not out";
  endfunction

  task automatic finish_run();
    u_sym.final_check();
    $display("intervals out by channel %0d %0d %0d %0d, %0d symbols, %0d cut by a reset",
             matched_count(0), matched_count(1), matched_count(2), matched_count(3), u_sym.symbols, u_sym.cuts);
    if ($test$plusargs("verbose"))
      for (int c = 0; c < 4; c++)
        foreach (ivals[c][i])
          $display("channel %0d interval %0d case %0d chip 0 %0.3f us outcome %0d %s set %0d", c,
                   ivals[c][i].seq, ivals[c][i].data_n, ivals[c][i].t_chip0 / 1000.0, ivals[c][i].outcome,
                   out_word(ivals[c][i].matched), ivals[c][i].used_set + 1);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", fail_count, test_name);
    $finish;
  endtask

  // Whole run limit in simulated time
  real watchdog_ns = 20.0e6;

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ns / 1.0e6));
    finish_run();
  end

  `include "mud_tb_runs.svh"
  `include "mud_tb_cross.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    optional_life_ns = real'(LIMIT_CYCLES) * clk_period_ns + 2000.0;
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);

    case (test_name)
      "workload"     : run_workload();
      "idle"         : run_idle();
      "partial"      : run_partial();
      "slicer"       : run_slicer();
      "mods"         : run_mods();
      "config"       : run_config();
      "reset_core"   : run_reset_core();
      "reset_smp"    : run_reset_smp();
      "reset_all"    : run_reset_all();
      "mbist"        : run_mbist();
      "errors"       : run_errors();
      "reset_launch" : run_reset_launch();
      default        : fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
