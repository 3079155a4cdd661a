# ============================================================================
# Makefile  Build, flow and checks of the Leola-MUD chip
# ============================================================================

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
FLOW_VARIANT  ?= base
VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export FLOW_HOME VERILOG_FILES

WORK     := $(CURDIR)/build/flow
RESULTS  := $(WORK)/results/ihp-sg13g2/leola_mud/$(FLOW_VARIANT)
STAMPS   := $(WORK)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8

.PHONY: all synth floorplan place cts grt route eco final gds check check-bad model bench early ci \
        signoff clean-flow FORCE
all: check

# ----------------------------------------------------------------------------
# stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or of the stage before it
# changes, not when a file is merely touched.
SYNTH_INPUTS     = $(VERILOG_FILES) flow/config.mk flow/synth.mk flow/synth.tcl \
                   constraints/leola_mud_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan.tcl flow/pad.tcl \
                   flow/make_tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl \
                   flow/macro_place.tcl flow/clock_place.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/place.mk flow/layer_rc.tcl flow/scan_stitch.tcl flow/region_release.tcl \
                   flow/place_repair.tcl flow/channel_buffers.tcl flow/detail_place.tcl
CTS_INPUTS       = flow/cts.mk flow/clock_channels.tcl flow/clock_branch.tcl flow/clock_group.tcl flow/grt_layers.tcl flow/cts_repair.tcl flow/clock_straighten.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/unchain.tcl \
                   flow/mode_repair.tcl \
                   $(wildcard constraints/*.sdc)
ROUTE_INPUTS     = flow/route.mk flow/global_route.tcl flow/grt_layers.tcl \
                   flow/channel_buffers.tcl
DROUTE_INPUTS    = flow/decap.tcl
FINAL_INPUTS     =

$(STAMPS)/synth: FORCE
	@flow/stamp.sh $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@flow/stamp.sh $@ $(STAMPS)/synth $(FLOORPLAN_INPUTS)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@flow/stamp.sh $@ $(STAMPS)/floorplan $(PLACE_INPUTS)

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@flow/stamp.sh $@ $(STAMPS)/place $(CTS_INPUTS)

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@flow/stamp.sh $@ $(STAMPS)/cts $(ROUTE_INPUTS)

$(STAMPS)/droute: $(STAMPS)/route FORCE
	@flow/stamp.sh $@ $(STAMPS)/route $(DROUTE_INPUTS)

$(STAMPS)/eco: $(STAMPS)/droute FORCE
	@flow/stamp.sh $@ $(STAMPS)/droute $(ECO_FILES)

$(STAMPS)/eco2: $(STAMPS)/eco FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco $(ECO2_FILES)

$(STAMPS)/eco3: $(STAMPS)/eco2 FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco2 $(ECO3_FILES)

$(STAMPS)/final: $(STAMPS)/eco3 FORCE
	@flow/stamp.sh $@ $(STAMPS)/eco3 $(FINAL_INPUTS)

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

# The flow's tree step balances the root-gate trees and repairs setup. Hold
# is repaired in one session a mode with the fast corner alone, then setup,
# slew and hold in func at the slow corner, and hold in the test modes at
# the slow corner, whose macro hold times are the longest. The last result
# becomes the tree stage's database.
REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts
	REPAIR_MODE=func REPAIR_KIND=hold REPAIR_INPUT=$(RESULTS)/4_1_cts.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_2_hold_func.odb $(REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_func
	REPAIR_MODE=shift REPAIR_KIND=hold REPAIR_INPUT=$(RESULTS)/4_2_hold_func.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_3_hold_shift.odb $(REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=4_3_hold_shift
	REPAIR_MODE=mbist REPAIR_KIND=hold REPAIR_INPUT=$(RESULTS)/4_3_hold_shift.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_4_hold_mbist.odb $(REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=4_4_hold_mbist
	REPAIR_MODE=func REPAIR_KIND=setup REPAIR_INPUT=$(RESULTS)/4_4_hold_mbist.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_5_setup_func.odb $(REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=4_5_setup_func
	REPAIR_MODE=shift REPAIR_KIND=hold REPAIR_INPUT=$(RESULTS)/4_5_setup_func.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_6_hold_shift_slow.odb $(REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=4_6_hold_shift_slow
	REPAIR_MODE=mbist REPAIR_KIND=hold REPAIR_INPUT=$(RESULTS)/4_6_hold_shift_slow.odb \
	    REPAIR_OUTPUT=$(RESULTS)/4_7_hold_mbist_slow.odb $(REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=4_7_hold_mbist_slow
	cp $(RESULTS)/4_7_hold_mbist_slow.odb $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt CORNERS=slow
	test -f $@

# Detailed routing takes most of the run, so it gets twelve threads; the
# other stages keep eight, and each runs alone at a fixed count.
ROUTE_CORES = 12

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/droute $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed ECO times the routed design with sign-off's parasitics and
# repairs it one mode a session: electrical limits, setup and hold at the
# slow corner, then hold at the fast and slow corners together, so that hold
# buffers keep the slow corner's setup slack, and last the hold that is left
# at the fast corner alone. A session leaves the nets that it changed
# without wires, and one detailed route then lays them all while every
# other wire stays. The router of this build misreads wires that the
# extraction has rewritten (DRT-1010), so the extraction runs in a session
# of its own that writes no database. Sign-off's parasitics leave no step
# to cover, so hold gets half the margin of the tree stage.
# A second round repeats the ECO on the first one's database, extracted
# again: rerouted nets can come out far longer than their estimate (r016:
# a net of 88 fF rerouted at 370 fF round the macro column).
ECO_CORES = 8
ECO       = $(ORFS) NUM_CORES=$(ECO_CORES) HOLD_SLACK_MARGIN=0.05 run
ECO_FILES = flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl
ECO2_FILES = flow/eco_unfill.tcl
ECO3_FILES = flow/eco_trim.tcl

# mode, kind, corners, input, output and parasitics stem of one session
define eco_repair
	ECO_MODE=$(1) ECO_KIND=$(2) ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_SPEF=$(6) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS="$(3)" RUN_LOG_NAME_STEM=$(basename $(notdir $(5)))
endef

# input database, stem of the round's files and output database of a round
define eco_round
	ECO_INPUT=$(1) ECO_SPEF=$(RESULTS)/$(2) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract
	$(call eco_repair,func,slow,slow,$(1),$(RESULTS)/$(2)_func_slow.odb,$(RESULTS)/$(2))
	$(call eco_repair,func,hold,slow fast,$(RESULTS)/$(2)_func_slow.odb,$(RESULTS)/$(2)_func_hold.odb,$(RESULTS)/$(2))
	$(call eco_repair,func,hold,fast,$(RESULTS)/$(2)_func_hold.odb,$(RESULTS)/$(2)_func_fast.odb,$(RESULTS)/$(2))
	$(call eco_repair,shift,slow,slow,$(RESULTS)/$(2)_func_fast.odb,$(RESULTS)/$(2)_shift_slow.odb,$(RESULTS)/$(2))
	$(call eco_repair,shift,hold,slow fast,$(RESULTS)/$(2)_shift_slow.odb,$(RESULTS)/$(2)_shift_hold.odb,$(RESULTS)/$(2))
	$(call eco_repair,shift,hold,fast,$(RESULTS)/$(2)_shift_hold.odb,$(RESULTS)/$(2)_shift_fast.odb,$(RESULTS)/$(2))
	$(call eco_repair,mbist,slow,slow,$(RESULTS)/$(2)_shift_fast.odb,$(RESULTS)/$(2)_mbist_slow.odb,$(RESULTS)/$(2))
	$(call eco_repair,mbist,hold,slow fast,$(RESULTS)/$(2)_mbist_slow.odb,$(RESULTS)/$(2)_mbist_hold.odb,$(RESULTS)/$(2))
	$(call eco_repair,mbist,hold,fast,$(RESULTS)/$(2)_mbist_hold.odb,$(RESULTS)/$(2)_mbist_fast.odb,$(RESULTS)/$(2))
	ECO_INPUT=$(RESULTS)/$(2)_mbist_fast.odb ECO_OUTPUT=$(3) \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(3)))
endef

eco: $(RESULTS)/5_9_eco3.odb
$(RESULTS)/5_5_eco.odb: $(STAMPS)/eco $(RESULTS)/5_route.odb
	$(call eco_round,$(RESULTS)/5_route.odb,5_4_eco,$@)

$(RESULTS)/5_7_eco2.odb: $(STAMPS)/eco2 $(RESULTS)/5_5_eco.odb
	ECO_INPUT=$(RESULTS)/5_5_eco.odb ECO_OUTPUT=$(RESULTS)/5_6_eco2_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=5_6_eco2_unfill
	$(call eco_round,$(RESULTS)/5_6_eco2_unfilled.odb,5_6_eco2,$@)

# A third round, extracted again, sizes up the drivers of pins that the
# second round's route left near their slew or capacitance limits (a
# macro's input pins among them), puts a buffer beside each slow driver on
# a setup path that still fails for its far loads, and delays the clock of
# output registers that arrive early in their clock (flow/eco_trim.tcl),
# at the slow corner, where these checks are decided.
# The later clocks take hold slack from the paths into those registers (a
# trial on r017: -0.16 ns at sym_valid_q at the slow corner), which the
# hold sessions of each mode then repair, the first at the slow corner
# alone, so that the divided clocks' paths are repaired there too. The trim
# session cannot repair it itself: after its own edits the estimator
# refuses (EST-0104).
$(RESULTS)/5_9_eco3.odb: $(STAMPS)/eco3 $(RESULTS)/5_7_eco2.odb
	ECO_INPUT=$(RESULTS)/5_7_eco2.odb ECO_OUTPUT=$(RESULTS)/5_8_eco3_unfilled.odb \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_unfill.tcl RUN_LOG_NAME_STEM=5_8_eco3_unfill
	ECO_INPUT=$(RESULTS)/5_8_eco3_unfilled.odb ECO_SPEF=$(RESULTS)/5_8_eco3 \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_eco3_extract
	$(call eco_repair,func,trim,slow,$(RESULTS)/5_8_eco3_unfilled.odb,$(RESULTS)/5_8_eco3_func_trim.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,func,hold,slow,$(RESULTS)/5_8_eco3_func_trim.odb,$(RESULTS)/5_8_eco3_func_hold.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,func,hold,fast,$(RESULTS)/5_8_eco3_func_hold.odb,$(RESULTS)/5_8_eco3_func_fast.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,shift,hold,slow fast,$(RESULTS)/5_8_eco3_func_fast.odb,$(RESULTS)/5_8_eco3_shift_hold.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,shift,hold,fast,$(RESULTS)/5_8_eco3_shift_hold.odb,$(RESULTS)/5_8_eco3_shift_fast.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,mbist,hold,slow fast,$(RESULTS)/5_8_eco3_shift_fast.odb,$(RESULTS)/5_8_eco3_mbist_hold.odb,$(RESULTS)/5_8_eco3)
	$(call eco_repair,mbist,hold,fast,$(RESULTS)/5_8_eco3_mbist_hold.odb,$(RESULTS)/5_8_eco3_mbist_fast.odb,$(RESULTS)/5_8_eco3)
	ECO_INPUT=$(RESULTS)/5_8_eco3_mbist_fast.odb ECO_OUTPUT=$@ \
	    $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_9_eco3

# The final stage starts from the ECO's database. The density fill is the
# GDS step's (flow/gds_finish.py), so the flow's fill step has nothing to
# add and the ECO's database takes its place.
final: $(RESULTS)/6_final.odb
ifneq ($(FLOW_VARIANT),scale)
$(RESULTS)/6_final.odb: $(STAMPS)/final $(RESULTS)/5_9_eco3.odb
	cp $(RESULTS)/5_9_eco3.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

# The flow's merged GDS gets the kit's seal ring and the density fill.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds_finish.py
	$(ORFS) do-gds
	$(MAKE) --no-print-directory -f flow/handoff.mk finish-gds RESULTS=$(RESULTS)
endif

# ----------------------------------------------------------------------------
# checks of the placed design
# ----------------------------------------------------------------------------
MODES = func shift mbist

check: $(RESULTS)/3_place.odb
	failed=0; \
	for mode in $(MODES); do \
	    CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
	        RUN_LOG_NAME_STEM=check_place_$$mode || failed=1; \
	done; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan || failed=1; \
	exit $$failed

# The floorplan check must fail on a decision-unit cell moved into a channel.
check-bad: $(RESULTS)/3_place.odb
	if CHECK_EDIT=$(CURDIR)/tests/cases/layout/unit_in_channel.tcl $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad; then \
	    echo "bad input of check_floorplan was not caught"; exit 1; \
	fi; \
	grep -q "cells of the east-column units lie west of it" \
	    $(WORK)/logs/ihp-sg13g2/leola_mud/$(FLOW_VARIANT)/check_floorplan_bad.log; \
	echo "bad input of check_floorplan failed as it must"

# ----------------------------------------------------------------------------
# model and bench
# ----------------------------------------------------------------------------
model:
	python3 model/leola_model.py --check

bench:
	signoff run signoff/leola_mud.toml -j 8 --only lock,design,bench,mutants,coverage \
	    --out build/signoff/bench

early: $(RESULTS)/3_place.odb
	signoff run signoff/leola_mud.toml -j 8 --early $(RESULTS)/3_place.odb \
	    --out build/signoff/early

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------
# Every stage is rebuilt from the committed files when its inputs changed,
# then the sign-off command judges the layout and the project's own checks
# measure what it does not. Both run in full before the target fails. The
# activity runs come before power, which reads them, and power before the
# IR drop, which reads its per-instance power.
OWN_CHECKS = scan-shift reset-x idle-macros bist-fault activity power clock-power ir-drop gate-coverage \
             utilisation clock-tree pad-sides tm2-spacing signal-layers

# Release 1.2 is an ECO on release 1.1.1's final database, so make signoff
# builds and judges release 1.1.1 first and the ECO after it (flow/scale.mk).
signoff: gds
	failed=0; \
	signoff run signoff/leola_mud.toml -j 8 --out build/signoff/leola_mud || failed=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory scale-signoff || failed=1; \
	exit $$failed

-include checks/sim.mk checks/layout.mk flow/handoff.mk flow/scale.mk

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
ci: model bench scale-model scale-bench bist-status bist-status-bad check check-bad early

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/leola_mud/$(FLOW_VARIANT) \
	       $(WORK)/logs/ihp-sg13g2/leola_mud/$(FLOW_VARIANT) \
	       $(WORK)/reports/ihp-sg13g2/leola_mud/$(FLOW_VARIANT) \
	       $(WORK)/objects/ihp-sg13g2/leola_mud/$(FLOW_VARIANT) $(STAMPS)
