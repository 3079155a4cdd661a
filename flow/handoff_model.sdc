# ============================================================================
# handoff_model.sdc  Functional constraints for the Liberty timing model
# ============================================================================

# write_timing_model sets port delays, loads and derates aside, so the model
# takes only the clocks, the mode and the boundary of the functional
# constraints. The three differences from leola_mud_func.sdc are marked
# below, each with its reason.

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------
# Scan and its clock muxes are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in normal operation.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 7.518 [get_ports clk]

# Difference 1. The divided clock is defined on the clk port too, where it
# stops at the pad, because write_timing_model writes a clocked output arc
# only from a clock that starts at a port. The symbol bus arcs then count
# from clk through the divider, as the board sees them. With two clocks on
# clk the model carries no clock tree path arcs for clk.
create_generated_clock -name sym_clk_div -add -source [get_ports clk] -master_clock clk -divide_by 2 \
    [list [get_pins u_core/u_clkrst/u_sym_clk_mux/u_mux/X] [get_ports clk]]
set_sense -type clock -stop_propagation -clocks [get_clocks sym_clk_div] [get_pins u_pad_clk/p2c]

# Difference 2. No generated clock on the sym_clk port. An arc to that
# output would refer to the output itself, which a reader drops, so
# sym_clk is an ordinary output here and its arc counts from clk.

# ----------------------------------------------------------------------------
# sample and ring clocks
# ----------------------------------------------------------------------------
create_clock -name smp_clk  -period 24.414 [get_ports smp_clk]
create_clock -name ring_clk -period 100.0  [get_ports ring_clk]

# ----------------------------------------------------------------------------
# test clock muxes
# ----------------------------------------------------------------------------
# test_mode holds each test clock mux on its functional input. OpenSTA's
# clock network ignores that case analysis and would put clk on every
# domain's registers beside their own clock, so the test input is cut.
set_disable_timing -from A1 -to X [get_cells {
    u_core/u_clkrst/u_smp_clk_mux/u_mux
    u_core/u_clkrst/u_ring_clk_mux/u_mux
    u_core/u_clkrst/u_sym_clk_mux/u_mux}]

# ----------------------------------------------------------------------------
# board
# ----------------------------------------------------------------------------
# Difference 3. The clock ports have no driving cell, since
# write_timing_model would count its delay into every arc and the board's
# own clock driver comes on top.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# ----------------------------------------------------------------------------
# reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a synchroniser in
# each domain, and its bound is one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to every clock, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
