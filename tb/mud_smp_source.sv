// ============================================================================
// mud_smp_source.sv  Sample bus driver for four channels
// ============================================================================

`timescale 1ns/1ps

module mud_smp_source (
  input  logic        smp_clk,
  output logic [15:0] smp_data,
  output logic [1:0]  smp_ch,
  output logic        smp_valid,
  output logic        smp_frame
);

  import mud_tb_pkg::*;

  // Inputs change 3 ns after the rising edge, inside the 1 to 11 ns window.
  localparam real DRIVE_NS = 3.0;

  // ==========================================================================
  // Items
  // ==========================================================================
  // An item sends count chips of channel chan from chip first of case
  // interval data_n on, one every stride cycles from cycle start. Chips past
  // 127 continue into the next case interval. Only the item's first chip may
  // carry smp_frame.
  typedef struct {
    longint start;
    int     data_n;
    int     first;
    int     count;
    int     stride;
    bit     frame;
    int     outcome;
  } item_t;

  item_t  items [4][$];

  longint cycle       = 0;
  bit     idle_noise  = 0;
  int     sent        [0:3] = '{0, 0, 0, 0};
  int     since_frame [0:3] = '{-1, -1, -1, -1};
  int     open_rec    [0:3] = '{-1, -1, -1, -1};
  int     seq         [0:3] = '{0, 0, 0, 0};

  task automatic add(input int chan, input longint start, input int data_n,
                     input int first = 0, input int count = 128, input int stride = 8,
                     input bit frame = 1'b1, input int outcome = OUT_AUTO);
    item_t item;
    item.start   = start;
    item.data_n  = data_n % intervals;
    item.first   = first;
    item.count   = count;
    item.stride  = stride;
    item.frame   = frame;
    item.outcome = outcome;
    items[chan].push_back(item);
  endtask

  function automatic bit busy();
    for (int c = 0; c < 4; c++)
      if (items[c].size() != 0)
        return 1;
    return 0;
  endfunction

  // Keep only the items already under way.
  function automatic void trim();
    for (int c = 0; c < 4; c++)
      while (items[c].size() > (sent[c] > 0 ? 1 : 0))
        void'(items[c].pop_back());
  endfunction

  function automatic void flush();
    for (int c = 0; c < 4; c++) begin
      items[c].delete();
      sent[c] = 0;
    end
  endfunction

  // ==========================================================================
  // Transfer bookkeeping
  // ==========================================================================
  logic [1:0] xfer_chan  = 2'd0;
  bit         xfer_valid = 0;
  bit         xfer_frame = 0;
  int         xfer_data  = 0;
  int         xfer_out   = OUT_AUTO;

  function automatic void note_transfer(int chan, bit frame, int data_n, int outcome);
    interval_t rec;
    int        idx;

    if (frame) begin
      idx = open_rec[chan];
      if (idx >= 0 && ivals[chan][idx].t_done == 0.0 && !ivals[chan][idx].closed) begin
        ivals[chan][idx].outcome = OUT_NONE;
        ivals[chan][idx].closed  = 1;
      end
      rec.data_n   = data_n;
      rec.seq      = seq[chan];
      rec.t_chip0  = $realtime;
      rec.t_done   = 0.0;
      rec.outcome  = (outcome == OUT_AUTO) ? accept[chan] : outcome;
      rec.sets     = accept_sets[chan];
      rec.cut_ok   = 0;
      rec.closed   = (rec.outcome == OUT_NONE);
      rec.matched  = 0;
      rec.used_set = -1;
      rec.out_rank = 0;
      ivals[chan].push_back(rec);
      open_rec[chan]    = ivals[chan].size() - 1;
      seq[chan]++;
      since_frame[chan] = 1;
    end else if (since_frame[chan] >= 0) begin
      since_frame[chan]++;
    end

    if (since_frame[chan] == 128) begin
      idx = open_rec[chan];
      ivals[chan][idx].t_done = $realtime;
    end
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================
  initial begin
    smp_data  = 16'h0;
    smp_ch    = 2'd0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;

    forever begin
      int     chan;
      int     chip;
      int     due;
      item_t  item;

      @(posedge smp_clk);
      cycle++;
      if (xfer_valid)
        note_transfer(xfer_chan, xfer_frame, xfer_data, xfer_out);
      #(DRIVE_NS);

      // chip due at the next edge
      chan = -1;
      for (int c = 0; c < 4; c++) begin
        if (items[c].size() == 0)
          continue;
        item = items[c][0];
        if (item.start + longint'(sent[c]) * item.stride < cycle + 1) begin
          fail($sformatf("sample schedule of channel %0d falls behind at cycle %0d", c, cycle + 1));
          void'(items[c].pop_front());
          sent[c] = 0;
          continue;
        end
        if (item.start + longint'(sent[c]) * item.stride == cycle + 1) begin
          if (chan >= 0)
            fail($sformatf("sample schedule: channels %0d and %0d meet at cycle %0d", chan, c, cycle + 1));
          else
            chan = c;
        end
      end

      if (chan >= 0) begin
        item       = items[chan][0];
        chip       = item.first + sent[chan];
        due        = (item.data_n + chip / 128) % intervals;
        smp_data   = chip_value(chan, due, chip % 128);
        smp_ch     = chan[1:0];
        smp_valid  = 1'b1;
        smp_frame  = item.frame && sent[chan] == 0;
        xfer_valid = 1;
        xfer_chan  = chan[1:0];
        xfer_frame = smp_frame;
        xfer_data  = item.data_n;
        xfer_out   = item.outcome;
        sent[chan]++;
        if (sent[chan] == item.count) begin
          void'(items[chan].pop_front());
          sent[chan] = 0;
        end
      end else begin
        smp_valid  = 1'b0;
        xfer_valid = 0;
        if (idle_noise) begin
          smp_data  = 16'($urandom);
          smp_ch    = 2'($urandom);
          smp_frame = 1'($urandom);
        end else begin
          smp_frame = 1'b0;
        end
      end
    end
  end

endmodule
