# ============================================================================
# synth.tcl  Yosys synthesis with second-level clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ----------------------------------------------------------------------------
# read
# ----------------------------------------------------------------------------
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The immediate assertions of the RTL serve simulation only.
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# coarse, keeping every module
# ----------------------------------------------------------------------------
# Constants cross module ports before mapping, since the output and
# decision units tie bits of the auxiliary ports that the port block
# decodes. Kept apart, those bits left constant logic with high fanout that
# no timing path passes through.
synth -run :fine -hieropt
keep_hierarchy
synth -flatten -hieropt -run coarse:fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -hieropt -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers keep their RTL names, which the equivalence proofs match on.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# clock gates and registers
# ----------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)

# Enabled register groups get a gate with a test enable. The flow ties the
# test enable low here and joins it to scan_en with the scan flops.
clockgate -pos $::env(SYNTH_CLOCK_GATE) GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ----------------------------------------------------------------------------
# logic
# ----------------------------------------------------------------------------
setundef -zero
abc -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
