# ============================================================================
# leola_mud.toml  Sign-off configuration of the Leola-MUD chip
# ============================================================================

include = "signoff/leola_mud.limits.toml"
design  = "design.json"
patience = 4

# The flow's variant whose results are judged; make builds base.
[vars]
variant = "base"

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
