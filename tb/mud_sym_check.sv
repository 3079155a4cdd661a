// ============================================================================
// mud_sym_check.sv  Soft-symbol bus monitor and checker
// ============================================================================

`timescale 1ns/1ps

module mud_sym_check (
  input logic        sym_clk,
  input logic [15:0] sym_data,
  input logic [1:0]  sym_ch,
  input logic        sym_valid,
  input logic        sym_first,
  input logic        armed,
  input logic        quiet,
  input logic        steady
);

  import mud_tb_pkg::*;

  // ==========================================================================
  // Collection state
  // ==========================================================================
  logic [15:0] got [0:127];
  int          got_count  = 0;
  int          got_chan   = 0;
  int          target     = 0;
  bit          open_ival  = 0;
  bit          junk       = 0;
  int          symbols    = 0;
  int          intervals_seen = 0;
  int          cuts       = 0;
  real         t_edge     = -100.0;
  real         t_change   = -100.0;

  initial
    foreach (got[i])
      got[i] = 16'h0;

  // ==========================================================================
  // Record search
  // ==========================================================================
  function automatic bit live(int chan, int i);
    if (!ivals[chan][i].closed && ivals[chan][i].outcome != OUT_REQUIRED &&
        ivals[chan][i].t_done != 0.0 && $realtime > ivals[chan][i].t_done + optional_life_ns) begin
      ivals[chan][i].closed  = 1;
      ivals[chan][i].outcome = OUT_NONE;
    end
    return !ivals[chan][i].closed && ivals[chan][i].outcome != OUT_NONE;
  endfunction

  function automatic int next_live(int chan, int from);
    for (int i = from; i < ivals[chan].size(); i++)
      if (live(chan, i))
        return i;
    return -1;
  endfunction

  function automatic bit same(int set, int chan, int n, int count);
    if (set == 1 && !has_new)
      return 0;
    if (count > expect_codes(set, chan, n))
      return 0;
    for (int i = 0; i < count; i++)
      if (got[i] !== expect_symbol(set, chan, n, i))
        return 0;
    return 1;
  endfunction

  function automatic void close_skipped(int chan, int upto);
    for (int i = 0; i < upto; i++)
      if (live(chan, i)) begin
        ivals[chan][i].closed  = 1;
        ivals[chan][i].outcome = OUT_NONE;
      end
  endfunction

  function automatic string describe(int chan, int i);
    interval_t rec;
    rec = ivals[chan][i];
    return $sformatf("channel %0d interval %0d (case interval %0d)", chan, rec.seq, rec.data_n);
  endfunction

  // First difference against a record, for the failure message
  function automatic string diff(int chan, int i, int count);
    int set;
    int n;
    n   = ivals[chan][i].data_n;
    set = ivals[chan][i].sets[0] ? 0 : 1;
    for (int k = 0; k < count; k++)
      if (got[k] !== expect_symbol(set, chan, n, k))
        return $sformatf("symbol %0d (code %0d) is %04h, expected %04h with tap set %0d",
                         k, expect_code(set, chan, n, k), got[k], expect_symbol(set, chan, n, k), set + 1);
    return "no difference";
  endfunction

  // ==========================================================================
  // Resolve a whole interval
  // ==========================================================================
  function automatic void resolve();
    int  i;
    int  used;
    int  cycles;

    i = next_live(got_chan, 0);
    while (i >= 0) begin
      used = -1;
      if (ivals[got_chan][i].t_done != 0.0 && ivals[got_chan][i].outcome == OUT_ANY) begin
        if (expect_codes(0, got_chan, ivals[got_chan][i].data_n) == got_count)
          used = 0;
      end else if (ivals[got_chan][i].t_done != 0.0) begin
        for (int s = 0; s < 2; s++)
          if (used < 0 && ivals[got_chan][i].sets[s] &&
              expect_codes(s, got_chan, ivals[got_chan][i].data_n) == got_count &&
              same(s, got_chan, ivals[got_chan][i].data_n, got_count))
            used = s;
      end

      if (used >= 0) begin
        close_skipped(got_chan, i);
        out_count++;
        ivals[got_chan][i].closed   = 1;
        ivals[got_chan][i].matched  = 1;
        ivals[got_chan][i].used_set = used;
        ivals[got_chan][i].out_rank = out_count;
        cycles = int'(($realtime - ivals[got_chan][i].t_done) / clk_period_ns);
        if (ivals[got_chan][i].outcome != OUT_ANY && ivals[got_chan][i].seq >= 1 && cycles > worst_cycles) begin
          worst_cycles = cycles;
          worst_chan   = got_chan;
          worst_seq    = ivals[got_chan][i].seq;
        end
        // The new taps, once used, stay in use for the channel.
        if (used == 1)
          for (int k = i + 1; k < ivals[got_chan].size(); k++)
            if (ivals[got_chan][k].sets[1])
              ivals[got_chan][k].sets = SET_NEW;
        return;
      end

      if (ivals[got_chan][i].outcome == OUT_REQUIRED) begin
        if (ivals[got_chan][i].t_done == 0.0)
          fail($sformatf("an interval comes out on channel %0d before %s has its 128th chip",
                         got_chan, describe(got_chan, i)));
        else
          fail($sformatf("%s is wrong: %s", describe(got_chan, i), diff(got_chan, i, got_count)));
        close_skipped(got_chan, i);
        ivals[got_chan][i].closed = 1;
        return;
      end
      i = next_live(got_chan, i + 1);
    end
    fail($sformatf("an interval of %0d symbols on channel %0d matches no interval that may come out",
                   got_count, got_chan));
  endfunction

  // A core reset may stop an interval part way. The symbols sent so far
  // must be the start of an interval that the reset was allowed to cut.
  function automatic void cut();
    int i;
    int used;
    if (!open_ival || junk) begin
      open_ival = 0;
      junk      = 0;
      return;
    end
    open_ival = 0;
    i = next_live(got_chan, 0);
    while (i >= 0) begin
      used = -1;
      if (ivals[got_chan][i].t_done != 0.0 && ivals[got_chan][i].cut_ok && ivals[got_chan][i].outcome == OUT_ANY)
        used = 0;
      else if (ivals[got_chan][i].t_done != 0.0 && ivals[got_chan][i].cut_ok)
        for (int s = 0; s < 2; s++)
          if (used < 0 && ivals[got_chan][i].sets[s] && same(s, got_chan, ivals[got_chan][i].data_n, got_count))
            used = s;
      if (used >= 0) begin
        close_skipped(got_chan, i);
        ivals[got_chan][i].closed   = 1;
        ivals[got_chan][i].outcome  = OUT_NONE;
        ivals[got_chan][i].used_set = used;
        cuts++;
        $display("reset cuts %s after %0d symbols", describe(got_chan, i), got_count);
        return;
      end
      if (ivals[got_chan][i].outcome == OUT_REQUIRED)
        break;
      i = next_live(got_chan, i + 1);
    end
    fail($sformatf("%0d symbols on channel %0d, stopped by a reset, match no interval", got_count, got_chan));
  endfunction

  // End of run: nothing open, nothing required left
  function automatic void final_check();
    if (open_ival && !junk)
      fail($sformatf("interval on channel %0d stops after %0d of %0d symbols", got_chan, got_count, target));
    for (int c = 0; c < 4; c++)
      foreach (ivals[c][i])
        if (!ivals[c][i].closed && ivals[c][i].outcome == OUT_REQUIRED)
          fail($sformatf("%s never comes out", describe(c, i)));
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(sym_data or sym_ch or sym_valid or sym_first) begin
    t_change = $realtime;
    if (armed && steady && t_change - t_edge < 1.0)
      fail("soft-symbol bus changes at a sym_clk rising edge");
  end

  always @(posedge sym_clk) begin
    int i;
    t_edge = $realtime;
    if (armed) begin
      if (steady && t_edge - t_change < 1.0)
        fail("soft-symbol bus changes at a sym_clk rising edge");

      if (quiet && sym_valid !== 1'b0)
        fail("sym_valid is not 0 while the core domain is in reset");

      else if (sym_valid === 1'b1) begin
        symbols++;
        if (sym_first === 1'b1) begin
          if (open_ival && !junk)
            fail($sformatf("new interval on channel %0d while channel %0d has %0d of %0d symbols",
                           sym_ch, got_chan, got_count, target));
          open_ival = 1;
          junk      = 0;
          got_chan  = int'(sym_ch);
          got_count = 0;
          intervals_seen++;
          i = next_live(got_chan, 0);
          if (i < 0) begin
            fail($sformatf("interval on channel %0d with none pending", got_chan));
            junk = 1;
          end else begin
            target = expect_codes(ivals[got_chan][i].sets[0] ? 0 : 1, got_chan, ivals[got_chan][i].data_n);
            if (target == 0) begin
              fail($sformatf("interval on channel %0d, which has no active code", got_chan));
              junk = 1;
            end
          end
        end else if (!open_ival) begin
          fail($sformatf("symbol on channel %0d without sym_first outside an interval", sym_ch));
          open_ival = 1;
          junk      = 1;
          got_chan  = int'(sym_ch);
        end else if (!junk && int'(sym_ch) != got_chan) begin
          fail($sformatf("symbol on channel %0d inside an interval of channel %0d", sym_ch, got_chan));
        end

        if (open_ival && !junk) begin
          got[got_count] = sym_data;
          got_count++;
          if (got_count == target) begin
            resolve();
            open_ival = 0;
          end
        end
      end else if (sym_valid !== 1'b0) begin
        fail("sym_valid is unknown");
      end
    end
  end

endmodule
