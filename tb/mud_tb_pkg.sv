// ============================================================================
// mud_tb_pkg.sv  Case data, interval records and bench verdict
// ============================================================================

`timescale 1ns/1ps

package mud_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int MAX_INTERVALS = 64;
  localparam int LINES         = 4 * MAX_INTERVALS * 128;

  localparam int OUT_AUTO      = -1;
  localparam int OUT_NONE      = 0;
  localparam int OUT_OPTIONAL  = 1;
  localparam int OUT_REQUIRED  = 2;
  localparam int OUT_ANY       = 3;

  localparam bit [1:0] SET_OLD  = 2'b01;
  localparam bit [1:0] SET_NEW  = 2'b10;
  localparam bit [1:0] SET_BOTH = 2'b11;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int fail_count = 0;

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, what);
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  // Bit 32 (60 for taps, 16 for chips) marks a line that the file left empty.
  int          intervals   = 0;
  bit          has_new     = 0;
  logic [32:0] case_cfg    [0:4];
  logic [60:0] taps_old    [0:511];
  logic [60:0] taps_new    [0:511];
  logic [16:0] chips       [0:LINES-1];
  logic [32:0] expect_old  [0:LINES-1];
  logic [32:0] expect_new  [0:LINES-1];
  int          exp_first   [0:1][0:3][0:MAX_INTERVALS-1];
  int          exp_count   [0:1][0:3][0:MAX_INTERVALS-1];

  function automatic int active_codes(logic [31:0] cfg);
    if (!cfg[0] || cfg[14:8] > cfg[22:16])
      return 0;
    return int'(cfg[22:16]) - int'(cfg[14:8]) + 1;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Index the expectation lines by channel and interval, and check them
  // against the configuration of the case.
  function automatic void index_expect(int set, string path);
    logic [32:0] line;
    int          chan;
    int          n;
    int          last_code;
    int          group;
    int          last_group;

    for (int c = 0; c < 4; c++)
      for (int i = 0; i < MAX_INTERVALS; i++) begin
        exp_first[set][c][i] = 0;
        exp_count[set][c][i] = 0;
      end

    last_group = -1;
    last_code  = -1;
    for (int l = 0; l < LINES; l++) begin
      line = (set == 0) ? expect_old[l] : expect_new[l];
      if (line[32])
        break;
      chan  = int'(line[31:30]);
      n     = int'(line[29:24]);
      group = chan * MAX_INTERVALS + n;
      if (n >= intervals)
        fail($sformatf("%s line %0d: interval %0d beyond the case's %0d", path, l, n, intervals));
      if (group != last_group) begin
        if (exp_count[set][chan][n] != 0)
          fail($sformatf("%s line %0d: channel %0d interval %0d is split", path, l, chan, n));
        exp_first[set][chan][n] = l;
        if (!line[16])
          fail($sformatf("%s line %0d: first symbol without its first flag", path, l));
        last_code = -1;
      end else if (line[16]) begin
        fail($sformatf("%s line %0d: first flag inside an interval", path, l));
      end
      if (int'(line[23:17]) <= last_code)
        fail($sformatf("%s line %0d: codes out of order", path, l));
      last_code  = int'(line[23:17]);
      last_group = group;
      exp_count[set][chan][n]++;
    end

    for (int c = 0; c < 4; c++)
      for (int i = 0; i < intervals; i++)
        if (exp_count[set][c][i] != active_codes(case_cfg[c][31:0]))
          fail($sformatf("%s: channel %0d interval %0d has %0d symbols, CH_CFG%0d gives %0d",
                         path, c, i, exp_count[set][c][i], c, active_codes(case_cfg[c][31:0])));
  endfunction

  // Read one case from tests/cases. Every file must be complete.
  function automatic void load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};

    foreach (case_cfg[i])   case_cfg[i]   = {1'b1, 32'h0};
    foreach (taps_old[i])   taps_old[i]   = {1'b1, 60'h0};
    foreach (taps_new[i])   taps_new[i]   = {1'b1, 60'h0};
    foreach (chips[i])      chips[i]      = {1'b1, 16'h0};
    foreach (expect_old[i]) expect_old[i] = {1'b1, 32'h0};
    foreach (expect_new[i]) expect_new[i] = {1'b1, 32'h0};

    foreach (exp_count[s, c, i]) exp_count[s][c][i] = 0;

    if (!file_exists({dir, "cfg.hex"}) || !file_exists({dir, "taps.hex"}) ||
        !file_exists({dir, "chips.hex"}) || !file_exists({dir, "expect.hex"})) begin
      fail({"case files missing in ", dir});
      intervals = 0;
      return;
    end

    $readmemh({dir, "cfg.hex"}, case_cfg);
    $readmemh({dir, "taps.hex"}, taps_old);
    $readmemh({dir, "chips.hex"}, chips);
    $readmemh({dir, "expect.hex"}, expect_old);

    if (case_cfg[4][32] || case_cfg[4][31:0] == 0 || case_cfg[4][31:0] > MAX_INTERVALS) begin
      fail({dir, "cfg.hex: no valid interval count on line 4"});
      intervals = 0;
      return;
    end
    intervals = int'(case_cfg[4][31:0]);

    foreach (taps_old[i])
      if (taps_old[i][60]) begin
        fail($sformatf("%staps.hex: line %0d missing", dir, i));
        break;
      end
    for (int i = 0; i < 4 * intervals * 128; i++)
      if (chips[i][16]) begin
        fail($sformatf("%schips.hex: line %0d missing", dir, i));
        break;
      end
    index_expect(0, {dir, "expect.hex"});

    has_new = file_exists({dir, "expect_b.hex"});
    if (has_new) begin
      if (!file_exists({dir, "taps_b.hex"})) begin
        fail({dir, "expect_b.hex has no taps_b.hex beside it"});
        has_new = 0;
        return;
      end
      $readmemh({dir, "taps_b.hex"}, taps_new);
      $readmemh({dir, "expect_b.hex"}, expect_new);
      foreach (taps_new[i])
        if (taps_new[i][60]) begin
          fail($sformatf("%staps_b.hex: line %0d missing", dir, i));
          break;
        end
      index_expect(1, {dir, "expect_b.hex"});
    end
  endfunction

  function automatic logic [15:0] chip_value(int chan, int n, int k);
    return chips[(chan * intervals + n) * 128 + k][15:0];
  endfunction

  function automatic int expect_codes(int set, int chan, int n);
    return exp_count[set][chan][n];
  endfunction

  function automatic logic [15:0] expect_symbol(int set, int chan, int n, int i);
    if (set == 0)
      return expect_old[exp_first[0][chan][n] + i][15:0];
    return expect_new[exp_first[1][chan][n] + i][15:0];
  endfunction

  function automatic int expect_code(int set, int chan, int n, int i);
    if (set == 0)
      return int'(expect_old[exp_first[0][chan][n] + i][23:17]);
    return int'(expect_new[exp_first[1][chan][n] + i][23:17]);
  endfunction

  // ==========================================================================
  // Interval records
  // ==========================================================================
  // The sample source adds a record at each chip 0 that it transfers. The
  // outcome says whether the interval must, may or must not come out. A
  // record is closed once it is matched, dropped or expired.
  typedef struct {
    int       data_n;
    int       seq;
    real      t_chip0;
    real      t_done;
    int       outcome;
    bit [1:0] sets;
    bit       cut_ok;
    bit       closed;
    bit       matched;
    int       used_set;
    int       out_rank;
  } interval_t;

  interval_t ivals [4][$];

  // Outcome and tap sets given to the next chip 0 of each channel
  int        accept      [0:3] = '{OUT_NONE, OUT_NONE, OUT_NONE, OUT_NONE};
  bit [1:0]  accept_sets [0:3] = '{SET_OLD, SET_OLD, SET_OLD, SET_OLD};

  // An optional interval that has not started to come out within the
  // latency limit of its last chip never will. Closing it keeps it from
  // matching a later interval that carries the same case data.
  real       optional_life_ns = 27000.0;

  // Intervals matched so far, in the order of their first symbols
  int        out_count     = 0;

  // Clock period and figures
  real       clk_period_ns = 7.518;
  int        worst_cycles  = 0;
  int        worst_chan    = -1;
  int        worst_seq     = -1;

  function automatic bit required_pending();
    for (int c = 0; c < 4; c++)
      foreach (ivals[c][i])
        if (!ivals[c][i].closed && ivals[c][i].outcome == OUT_REQUIRED)
          return 1;
    return 0;
  endfunction

  function automatic int matched_count(int chan, int from = 0);
    int count;
    count = 0;
    foreach (ivals[chan][i])
      if (i >= from && ivals[chan][i].matched)
        count++;
    return count;
  endfunction

  function automatic void clear_worst();
    worst_cycles = 0;
    worst_chan   = -1;
    worst_seq    = -1;
  endfunction

endpackage
