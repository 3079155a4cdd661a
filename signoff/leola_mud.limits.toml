# ----------------------------------------------------------------------------
# leola_mud.limits.toml  Specification limits of the Leola-MUD chip
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times full-load power

[timing]
max_delay_ns = 7.5                 # crossings and rst_n: one core period

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "sym_clk_div"
modes = ["func", "mbist"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "sym_clk"
modes = ["func", "mbist"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.23]

# sample bus, to smp_clk at the pins
[[timing.port]]
name = ["smp_data*", "smp_ch*", "smp_valid", "smp_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 11.0]

# soft-symbol bus, to the forwarded sym_clk
[[timing.port]]
name = ["sym_data*", "sym_ch*", "sym_valid", "sym_first"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.8]

# register ring, to ring_clk
[[timing.port]]
name = ["ring_frame", "ring_din", "ring_dout"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan shift at 25 MHz, to clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

# board drive and 10 pF loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Signal routing stays on Metal1 to Metal5 by the layer plan. No top_layer is
# set here, since the routing check counts port shapes and a padded chip's
# ports are the bond pads on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput: clk cycles from an interval's last chip in to its last symbol out
[[goal]]
figure = "bench_interval_cycles"
max = 3325

# die outline at RTL freeze: 2,462.0 x 2,666.0 um, core at 56%
[[goal]]
figure = "die_area_um2"
max = 6563692
