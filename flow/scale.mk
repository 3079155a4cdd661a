# ============================================================================
# scale.mk  Release 1.2 ECO: the soft-symbol scale on release 1.1.1
# ============================================================================
# The change is asked for after sign-off, so release 1.1.1's RTL, testbench,
# model and scripts stay as they are and its final database is the start.
# The patches in eco/ are applied to a copy in build/eco/source, the patched
# RTL is synthesised as the flow variant scale, and the changed registers'
# fan-in cones replace the old ones in the routed database. The release
# flow's routed repair rounds and final steps follow, on the variant's own
# files.

ECO_VARIANT   := scale
ECO_DIR       := build/eco
ECO_SOURCE    := $(ECO_DIR)/source
ECO_PATCHES   := eco/rtl.patch eco/model.patch eco/tb.patch
BASE_RESULTS  := $(WORK)/results/ihp-sg13g2/leola_mud/base
SCALE_RESULTS := $(WORK)/results/ihp-sg13g2/leola_mud/$(ECO_VARIANT)
SCALE_REPORTS := $(WORK)/reports/ihp-sg13g2/leola_mud/$(ECO_VARIANT)
SCALE_STAMPS  := $(WORK)/stamps/$(ECO_VARIANT)
KIT_LIB       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY   := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(wildcard $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib)

SCALE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
             FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8

.PHONY: eco-source scale-synth scale-cones scale scale-gds scale-signoff scale-handoff

# ----------------------------------------------------------------------------
# patched sources
# ----------------------------------------------------------------------------
$(SCALE_STAMPS)/source: FORCE
	@flow/stamp.sh $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.svh model/*.py))

eco-source: $(ECO_SOURCE)/.applied
$(ECO_SOURCE)/.applied: $(SCALE_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the release's synthesis. Its netlist is
# the ECO's files.synth.
$(SCALE_STAMPS)/synth: $(ECO_SOURCE)/.applied FORCE
	@flow/stamp.sh $@ $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v)) flow/config.mk flow/synth.mk \
	    flow/synth.tcl constraints/leola_mud_func.sdc

scale-synth: $(SCALE_RESULTS)/1_2_yosys.v
$(SCALE_RESULTS)/1_2_yosys.v: $(SCALE_STAMPS)/synth
	$(SCALE_ORFS) clean_synth
	$(SCALE_ORFS) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_SOURCE)/rtl/*.v)))" synth

# ----------------------------------------------------------------------------
# changed registers and their cones
# ----------------------------------------------------------------------------
# The registers whose next state the patch alters are found on the two RTL
# sets mapped to gates without optimisation. Their fan-in cones come from
# the patched netlist.
# Each list is replaced only when its content changes, so that a change to
# the testbench patch alone leaves the layout stages as they are.
$(ECO_DIR)/registers.txt: $(ECO_SOURCE)/.applied flow/eco_registers.py
	$(PYTHON_EXE) flow/eco_registers.py --base rtl --changed $(ECO_SOURCE)/rtl \
	    --work $(ECO_DIR)/registers --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/plan.tcl: $(ECO_DIR)/registers.txt $(SCALE_RESULTS)/1_2_yosys.v flow/eco_plan.py
	$(PYTHON_EXE) flow/eco_plan.py --netlist $(SCALE_RESULTS)/1_2_yosys.v \
	    --base-netlist $(BASE_RESULTS)/1_2_yosys.v --registers $(ECO_DIR)/registers.txt \
	    --liberty $(ECO_LIBERTY) --out $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# cones into the routed database
# ----------------------------------------------------------------------------
# The start is release 1.1.1's final database. The cones' nets are routed
# by the release flow's ECO route (antenna rounds, fillers, supplies).
SCALE_ECO = $(SCALE_ORFS) NUM_CORES=$(ECO_CORES) HOLD_SLACK_MARGIN=0.05 run

ifneq ($(FLOW_VARIANT),$(ECO_VARIANT))
scale-cones: $(SCALE_RESULTS)/5_route.odb
$(SCALE_RESULTS)/5_route.odb: $(ECO_DIR)/plan.tcl $(BASE_RESULTS)/6_final.odb flow/eco_cones.tcl flow/eco_route.tcl
	mkdir -p $(SCALE_RESULTS) $(SCALE_REPORTS)
	cp $(BASE_RESULTS)/5_route.sdc $(SCALE_RESULTS)/5_route.sdc
	ECO_INPUT=$(BASE_RESULTS)/6_final.odb ECO_PLAN=$(CURDIR)/$(ECO_DIR)/plan.tcl \
	    ECO_OUTPUT=$(SCALE_RESULTS)/5_0_cones.odb ECO_REPORT=$(SCALE_REPORTS)/eco_cones.txt \
	    $(SCALE_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_cones.tcl RUN_LOG_NAME_STEM=5_0_cones
	ECO_INPUT=$(SCALE_RESULTS)/5_0_cones.odb ECO_OUTPUT=$@ \
	    $(SCALE_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_0_cones_route

# ----------------------------------------------------------------------------
# routed repair rounds and the final steps
# ----------------------------------------------------------------------------
# The release flow's three rounds, in a make of the variant, so that its
# macros name the variant's files. The ECO route joins its fillers to the
# supplies, so each round starts from a copy without them, as the release
# flow's second and third rounds do. A last step puts back any start cell
# that a round resized and the legaliser moved.
scale: $(SCALE_RESULTS)/6_final.gds

$(SCALE_RESULTS)/6_final.gds: $(SCALE_RESULTS)/5_route.odb flow/eco.tcl flow/eco_hold.tcl flow/eco_extract.tcl \
        flow/eco_route.tcl flow/eco_unfill.tcl flow/eco_trim.tcl flow/eco_restore.tcl flow/gds_finish.py
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) scale-rounds

else
# the release flow's macros with the repair session that holds every start cell
define scale_repair
	ECO_MODE=$(1) ECO_KIND=$(2) ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_SPEF=$(6) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl CORNERS="$(3)" RUN_LOG_NAME_STEM=$(basename $(notdir $(5)))
endef

define scale_round
	ECO_INPUT=$(1) ECO_SPEF=$(RESULTS)/$(2) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract
	$(call scale_repair,func,slow,slow,$(1),$(RESULTS)/$(2)_func_slow.odb,$(RESULTS)/$(2))
	$(call scale_repair,func,hold,slow fast,$(RESULTS)/$(2)_func_slow.odb,$(RESULTS)/$(2)_func_hold.odb,$(RESULTS)/$(2))
	$(call scale_repair,func,hold,fast,$(RESULTS)/$(2)_func_hold.odb,$(RESULTS)/$(2)_func_fast.odb,$(RESULTS)/$(2))
	$(call scale_repair,shift,slow,slow,$(RESULTS)/$(2)_func_fast.odb,$(RESULTS)/$(2)_shift_slow.odb,$(RESULTS)/$(2))
	$(call scale_repair,shift,hold,slow fast,$(RESULTS)/$(2)_shift_slow.odb,$(RESULTS)/$(2)_shift_hold.odb,$(RESULTS)/$(2))
	$(call scale_repair,shift,hold,fast,$(RESULTS)/$(2)_shift_hold.odb,$(RESULTS)/$(2)_shift_fast.odb,$(RESULTS)/$(2))
	$(call scale_repair,mbist,slow,slow,$(RESULTS)/$(2)_shift_fast.odb,$(RESULTS)/$(2)_mbist_slow.odb,$(RESULTS)/$(2))
	$(call scale_repair,mbist,hold,slow fast,$(RESULTS)/$(2)_mbist_slow.odb,$(RESULTS)/$(2)_mbist_hold.odb,$(RESULTS)/$(2))
	$(call scale_repair,mbist,hold,fast,$(RESULTS)/$(2)_mbist_hold.odb,$(RESULTS)/$(2)_mbist_fast.odb,$(RESULTS)/$(2))
	ECO_INPUT=$(RESULTS)/$(2)_mbist_fast.odb ECO_OUTPUT=$(3) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(3)))
endef

.PHONY: scale-rounds
scale-rounds:
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(RESULTS)/7_1_round_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=7_1_round_unfill
	$(call scale_round,$(RESULTS)/7_1_round_unfilled.odb,7_1_round,$(RESULTS)/7_1_round.odb)
	ECO_INPUT=$(RESULTS)/7_1_round.odb ECO_OUTPUT=$(RESULTS)/7_2_round_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=7_2_round_unfill
	$(call scale_round,$(RESULTS)/7_2_round_unfilled.odb,7_2_round,$(RESULTS)/7_2_round.odb)
	ECO_INPUT=$(RESULTS)/7_2_round.odb ECO_OUTPUT=$(RESULTS)/7_3_round_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=7_3_round_unfill
	ECO_INPUT=$(RESULTS)/7_3_round_unfilled.odb ECO_SPEF=$(RESULTS)/7_3_round \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_3_round_extract
	$(call scale_repair,func,trim,slow,$(RESULTS)/7_3_round_unfilled.odb,$(RESULTS)/7_3_round_func_trim.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,func,hold,slow,$(RESULTS)/7_3_round_func_trim.odb,$(RESULTS)/7_3_round_func_hold.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,func,hold,fast,$(RESULTS)/7_3_round_func_hold.odb,$(RESULTS)/7_3_round_func_fast.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,shift,hold,slow fast,$(RESULTS)/7_3_round_func_fast.odb,$(RESULTS)/7_3_round_shift_hold.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,shift,hold,fast,$(RESULTS)/7_3_round_shift_hold.odb,$(RESULTS)/7_3_round_shift_fast.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,mbist,hold,slow fast,$(RESULTS)/7_3_round_shift_fast.odb,$(RESULTS)/7_3_round_mbist_hold.odb,$(RESULTS)/7_3_round)
	$(call scale_repair,mbist,hold,fast,$(RESULTS)/7_3_round_mbist_hold.odb,$(RESULTS)/7_3_round_mbist_fast.odb,$(RESULTS)/7_3_round)
	ECO_INPUT=$(RESULTS)/7_3_round_mbist_fast.odb ECO_OUTPUT=$(RESULTS)/7_3_round.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_3_round
	ECO_INPUT=$(RESULTS)/7_3_round.odb ECO_OUTPUT=$(RESULTS)/7_4_restore_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=7_4_restore_unfill
	ECO_INPUT=$(RESULTS)/7_4_restore_unfilled.odb ECO_START=$(BASE_RESULTS)/6_final.odb \
	    ECO_OUTPUT=$(RESULTS)/7_4_restore_placed.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_restore.tcl RUN_LOG_NAME_STEM=7_4_restore
	ECO_INPUT=$(RESULTS)/7_4_restore_placed.odb ECO_OUTPUT=$(RESULTS)/7_4_restore.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_4_restore_route
	cp $(RESULTS)/7_4_restore.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(MAKE) --no-print-directory -f flow/handoff.mk finish-gds RESULTS=$(RESULTS)

# In a make of the variant, its final files are never built by the
# release flow's stage rules.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds:
	test -s $@ || { echo "$@ is built by make scale"; exit 1; }
endif

# ----------------------------------------------------------------------------
# hand-off views of the ECO
# ----------------------------------------------------------------------------
scale-handoff: scale
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) HANDOFF=$(CURDIR)/build/handoff/$(ECO_VARIANT) handoff

# ----------------------------------------------------------------------------
# sign-off of the ECO
# ----------------------------------------------------------------------------
# The own checks of section 11 on the variant's database, with outputs of
# their own beside release 1.1.1's.
SCALE_CHECKS = FLOW_VARIANT=$(ECO_VARIANT) SIM_OUT=build/checks/$(ECO_VARIANT) BENCH_DESIGN=eco/design.json \
               SIGNOFF_OUT=$(CURDIR)/build/signoff/leola_mud_scale \
               ACTIVITY_DIR=$(CURDIR)/build/checks/$(ECO_VARIANT)/activity \
               LAYOUT_CHECK_OUT=$(CURDIR)/build/checks/$(ECO_VARIANT)/layout

scale-signoff: scale
	failed=0; \
	signoff run signoff/leola_mud_scale.toml -j 8 --out build/signoff/leola_mud_scale || failed=1; \
	$(MAKE) --no-print-directory bist-status || failed=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $(SCALE_CHECKS) $$check || failed=1; \
	done; \
	exit $$failed

# The patched model's checks, and the ECO's RTL and testbench as CI runs
# them for release 1.1.1.
scale-model: eco-source
	$(PYTHON_EXE) $(ECO_SOURCE)/model/leola_model.py --check --cases tests/cases --spec doc/spec.rst

scale-bench: eco-source
	signoff run signoff/leola_mud_scale.toml -j 8 --only lock,design,bench,mutants,coverage \
	    --out build/signoff/scale_bench
