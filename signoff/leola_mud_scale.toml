# ============================================================================
# leola_mud_scale.toml  Sign-off of release 1.2, the soft-symbol scale ECO
# ============================================================================

include  = "signoff/leola_mud.limits.toml"
name     = "leola_mud_scale"
design   = "eco/design.json"
patience = 4

# The ECO's flow variant; make scale builds it on release 1.1.1's database.
[vars]
variant = "scale"

[files]
synth = "build/flow/results/ihp-sg13g2/leola_mud/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/leola_mud/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/leola_mud/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# corners: the pads' own Liberty beside the kit's cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# output pads under the 10 pF board load
# ----------------------------------------------------------------------------
# The pads' Liberty limits stop below the board load, though their tables
# reach it, so the pad pins are held to their tables' range.
[[timing.macro_pin]]
name   = ["u_pad_sym_*/pad", "u_pad_ring_dout/pad"]
reason = "output pad drives the 10 pF board load, beyond its Liberty capacitance limit"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/leola_mud_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/leola_mud_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/leola_mud_mbist.sdc"]

# ----------------------------------------------------------------------------
# scan inserted after synthesis
# ----------------------------------------------------------------------------
# The flow swaps every flop for its scan twin and stitches four chains, and
# joins each chain's last flop to its output mux on sym_data[3:0], whose scan
# input the RTL ties low. The functional mode holds both test inputs low, so
# the muxes pass the functional data and those outputs are compared too.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains and their output muxes are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# clock-domain crossings
# ----------------------------------------------------------------------------
# Every event between domains is a toggle or a level into a two-flop
# synchroniser, and every status bit that the ring reads is one too.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.busy", "u_core.u_mbist.done", "u_core.u_mbist.failed", "u_core.u_mbist.u_collar_fb0.failed", "u_core.u_mbist.u_collar_fb1.failed", "u_core.u_mbist.u_collar_tap0.failed", "u_core.u_mbist.u_collar_tap1.failed", "u_core.u_mbist.u_collar_ws*.failed", "u_core.u_ring.bist_start_toggle", "u_core.u_ring.bist_stop_toggle", "u_core.u_ring.cfg_ack", "u_core.u_ring.cfg_core", "u_core.u_ring.cfg_toggle", "u_core.u_ring.tap_ack", "u_core.u_ring.tap_toggle", "u_core.u_ring.ctrl", "u_core.u_ring.error_ack", "u_core.u_smp_in.free_toggle", "u_core.u_smp_in.g_chan[*].done_event", "u_core.u_smp_in.g_chan[*].start_event", "u_core.u_smp_in.g_error[*].request"]
reason = "toggles, levels, status bits and the reset requests, each into its own two-flop synchroniser (mud_sync)"

# The pad reset asserts asynchronously and releases through a reset
# synchroniser in each domain. The reset state of a domain crosses as a
# level into a synchroniser.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_clkrst.smp_cross_live", "u_core.u_clkrst.smp_running", "u_core.u_clkrst.u_core_state_sync.sync_out", "u_core.u_clkrst.u_smp_state_sync.sync_out"]
reason = "pad reset into the reset synchronisers (mud_rst_sync), domain reset states into two-flop synchronisers (mud_sync)"

# Data held stable in the sending domain while its request toggle crosses,
# and read only on the synchronised toggle's edge.
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smp_in.g_chan[*].done_event_slot", "u_core.u_smp_in.g_chan[*].start_event_slot"]
reason = "frame-buffer slot held with each interval event toggle; the sequencer takes it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.cfg_hold", "u_core.u_ring.scale_hold", "u_core.u_ring.tap_hold"]
reason = "ring configuration and tap words held until the synchronised request toggle loads them into the core domain"

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# power: the sustained window of the workload, after the taps are loaded
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------------
# release 1.1.1 kept
# ----------------------------------------------------------------------------
# The change replaces the fan-in cones of the registers that it alters. Its
# cells go into the fillers' sites beside the logic that they join, and
# where a row has none the nearest decaps give way; sign-off counts no
# decap as a cell. Every other cell keeps its place, and the grid on the
# top metals is untouched.
[frozen]
start  = "build/flow/results/ihp-sg13g2/leola_mud/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_core/u_out/*", "u_core/u_ring/*", "wire13560", "wire13561", "wire13562", "wire13563",
          "wire13564", "wire13565", "wire13566", "wire13567", "wire13568", "wire13569", "wire13597"]
reason = "the old cones of the changed registers are removed: the rounding of the output unit with the eleven repair buffers on its nets (wire13560 to wire13569, wire13597) and the readback bits of the ring"

# ----------------------------------------------------------------------------
# the ECO's own goals, estimated in specification section 14.2
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_removed"
max    = 1000

[[goal]]
figure = "nets_rerouted"
max    = 3500

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# the locked testbench on the ECO's RTL
# ----------------------------------------------------------------------------
# Release 1.1's idle run writes ones into CH_CFGn bits 26:24 and expects them
# to read back as zero, which release 1.2 makes the scale field, so that run
# is the patched testbench's alone.
[[extra_bench]]
top       = "leola_mud_tb"
files     = ["tb/mud_tb_pkg.sv", "tb/mud_ring_host.sv", "tb/mud_smp_source.sv", "tb/mud_sym_check.sv", "tb/leola_mud_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=partial", "+test=slicer", "+test=mods", "+test=config", "+test=reset_core", "+test=reset_smp", "+test=reset_all", "+test=reset_launch", "+test=mbist", "+test=errors"]

# ----------------------------------------------------------------------------
# mutants over the changed modules
# ----------------------------------------------------------------------------
# Release 1.1.1's configuration draws its mutants over every module. Here
# the unchanged units are simulated as written, with the modules inside
# them, so that the draw falls on the modules that the patch changes
# (mud_clkrst, mud_core, mud_ring, mud_seq, mud_seq_ival, mud_out,
# mud_out_round).
[[mutants.keep]]
module = "mud_dec"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_mbist"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_resid"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_seq_table"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_smp_in"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_sync"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"

[[mutants.keep]]
module = "mud_xform"
reason = "unchanged from release 1.1.1, whose configuration draws mutants in it"
