# ============================================================================
# layout.mk  Power, clock gating and layout checks of the final design
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
LAYOUT_RESULTS   ?= $(CURDIR)/build/flow/results/ihp-sg13g2/leola_mud/$(or $(FLOW_VARIANT),base)
LAYOUT_ODB       ?= $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_GDS       ?= $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_DEF       ?= $(LAYOUT_RESULTS)/6_final.def
SIGNOFF_OUT      ?= $(CURDIR)/build/signoff/leola_mud
SPEF_SLOW        ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEF_TYP         ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
SPEF_FAST        ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
ACTIVITY_DIR     ?= $(CURDIR)/build/checks/activity
FUNC_SDC         ?= $(CURDIR)/constraints/leola_mud_func.sdc
LAYOUT_CHECK_OUT ?= $(CURDIR)/build/checks/layout

OPENROAD_EXE ?= openroad
PYTHON_EXE   ?= python3
OPENROAD_RUN  = $(OPENROAD_EXE) -no_init -exit -threads 3
comma        := ,
LAYOUT_BAD    = $(LAYOUT_CHECK_OUT)/bad
LAYOUT_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

export OPENROAD_EXE PYTHON_EXE

.PHONY: layout-checks power clock-power gate-coverage utilisation clock-tree clock-tree-corner pad-sides tm2-spacing \
        signal-layers layout-checks-bad power-bad gate-coverage-bad utilisation-bad clock-tree-bad \
        pad-sides-bad tm2-spacing-bad signal-layers-bad

# ----------------------------------------------------------------------------
# check runner
# ----------------------------------------------------------------------------
# $(call layout_check,NAME,LOG,COMMAND) runs a check into its log and shows
# the log without the timer's Liberty warnings. It passes only when the
# command succeeds and prints no result other than PASS, so a crash or a
# missing result line fails.
define layout_check
	@mkdir -p $(dir $(2))
	@status=0; ( $(3) ) > $(2) 2>&1 || status=$$?; \
	grep -v -e '^\[WARNING STA-1212\]' -e '^OpenROAD ' -e '^Features included' \
	    -e '^This program is licensed' -e '^Components of this program' $(2) || true; \
	if ! grep -q '^CHECK $(1) ' $(2); then \
	    echo "CHECK $(1) FAIL no result line, see $(2)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || grep -q '^CHECK $(1) FAIL' $(2); then exit 1; fi
endef

# $(call layout_bad,NAME,LOG,COMMAND,TEXT) runs a check on a bad input, and
# succeeds only when the check fails with its own FAIL line and the log holds
# TEXT, the miss that the bad input was made to show.
define layout_bad
	@mkdir -p $(dir $(2))
	@( $(3) ) > $(2) 2>&1 || true; \
	grep -e '^FAIL' -e '^CHECK' $(2) || true; \
	if grep -q '^CHECK $(1) FAIL' $(2) && grep -q -e '$(strip $(4))' $(2); then \
	    echo "bad input of $(1) failed as it must"; \
	else \
	    echo "bad input of $(1) was not caught, see $(2)"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
layout-checks: power gate-coverage utilisation clock-tree pad-sides tm2-spacing signal-layers

power:
	$(call layout_check,power,$(LAYOUT_CHECK_OUT)/power.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) \
	    ACTIVITY_DIR=$(ACTIVITY_DIR) CHECK_OUT=$(LAYOUT_CHECK_OUT)/power \
	    $(OPENROAD_RUN) checks/power.tcl)

# The clock network's share of power by part, kind and group, one run a
# session; its clock total must equal the power check's.
clock-power:
	$(call layout_check,clock_power,$(LAYOUT_CHECK_OUT)/clock_power_workload.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) POWER_RUN=workload \
	    ACTIVITY_DIR=$(ACTIVITY_DIR) CHECK_OUT=$(LAYOUT_CHECK_OUT)/clock_power \
	    $(OPENROAD_RUN) checks/clock_power.tcl)
	$(call layout_check,clock_power,$(LAYOUT_CHECK_OUT)/clock_power_idle.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) POWER_RUN=idle \
	    ACTIVITY_DIR=$(ACTIVITY_DIR) CHECK_OUT=$(LAYOUT_CHECK_OUT)/clock_power \
	    $(OPENROAD_RUN) checks/clock_power.tcl)

gate-coverage:
	$(call layout_check,gate_coverage,$(LAYOUT_CHECK_OUT)/gate_coverage.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) CHECK_OUT=$(LAYOUT_CHECK_OUT)/gate_coverage \
	    $(OPENROAD_RUN) checks/gate_coverage.tcl)

utilisation:
	$(call layout_check,utilisation,$(LAYOUT_CHECK_OUT)/utilisation.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) $(OPENROAD_RUN) checks/utilisation.tcl)

# Three corners run, and any one failing fails the target: the group
# targets at slow, clock-pin slew at typical, hold-side figures at fast.
clock-tree:
	@status=0; \
	$(LAYOUT_MAKE) clock-tree-corner CLOCK_CORNER=slow CLOCK_SPEF=$(SPEF_SLOW) || status=1; \
	$(LAYOUT_MAKE) clock-tree-corner CLOCK_CORNER=typ CLOCK_SPEF=$(SPEF_TYP) || status=1; \
	$(LAYOUT_MAKE) clock-tree-corner CLOCK_CORNER=fast CLOCK_SPEF=$(SPEF_FAST) || status=1; \
	exit $$status

clock-tree-corner:
	$(call layout_check,clock_tree,$(LAYOUT_CHECK_OUT)/clock_tree_$(CLOCK_CORNER).log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	    CLOCK_SDC=$(FUNC_SDC) CHECK_OUT=$(LAYOUT_CHECK_OUT)/clock_tree \
	    $(OPENROAD_RUN) checks/clock_tree.tcl)

pad-sides:
	$(call layout_check,pad_sides,$(LAYOUT_CHECK_OUT)/pad_sides.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) $(OPENROAD_RUN) checks/pad_sides.tcl)

tm2-spacing:
	$(call layout_check,tm2_spacing,$(LAYOUT_CHECK_OUT)/tm2_spacing.log, \
	    $(PYTHON_EXE) checks/tm2_spacing.py $(LAYOUT_GDS) \
	    --report $(LAYOUT_CHECK_OUT)/tm2_spacing.txt)

# Sign-off's routing check counts the bond pads' port pins on TopMetal2 as
# signal routing, so this check holds the routed wires and vias alone to
# Metal1 to Metal5.
signal-layers:
	$(call layout_check,signal_layers,$(LAYOUT_CHECK_OUT)/signal_layers.log, \
	    $(PYTHON_EXE) checks/signal_layers.py $(LAYOUT_DEF))

# ----------------------------------------------------------------------------
# bad inputs
# ----------------------------------------------------------------------------
layout-checks-bad: power-bad gate-coverage-bad utilisation-bad clock-tree-bad pad-sides-bad tm2-spacing-bad \
                   signal-layers-bad

power-bad:
	@tests/cases/layout/busy_idle.sh $(ACTIVITY_DIR) $(LAYOUT_BAD)/activity
	$(call layout_bad,power,$(LAYOUT_BAD)/power.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) \
	    ACTIVITY_DIR=$(LAYOUT_BAD)/activity CHECK_OUT=$(LAYOUT_BAD)/power \
	    $(OPENROAD_RUN) checks/power.tcl, \
	    idle is 100.0% of full load)
	@$(PYTHON_EXE) tests/cases/layout/thin_idle.py $(ACTIVITY_DIR) $(LAYOUT_BAD)/activity_thin
	$(call layout_bad,power,$(LAYOUT_BAD)/power_thin.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) \
	    ACTIVITY_DIR=$(LAYOUT_BAD)/activity_thin CHECK_OUT=$(LAYOUT_BAD)/power_thin \
	    $(OPENROAD_RUN) checks/power.tcl, \
	    POWER idle FAIL .* of pins annotated)
	@$(PYTHON_EXE) tests/cases/layout/lost_enable.py $(ACTIVITY_DIR) \
	    $(LAYOUT_CHECK_OUT)/power/idle/gated_clocks_graph.txt $(LAYOUT_BAD)/activity_lost
	$(call layout_bad,power,$(LAYOUT_BAD)/power_lost.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) \
	    ACTIVITY_DIR=$(LAYOUT_BAD)/activity_lost CHECK_OUT=$(LAYOUT_BAD)/power_lost \
	    $(OPENROAD_RUN) checks/power.tcl, \
	    POWER idle FAIL clock gate activity: .*not in the dump)
	$(call layout_bad,power,$(LAYOUT_BAD)/power_shipped.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_TYP) POWER_SDC=$(FUNC_SDC) POWER_SRAM_AS_SHIPPED=1 \
	    ACTIVITY_DIR=$(ACTIVITY_DIR) CHECK_OUT=$(LAYOUT_BAD)/power_shipped \
	    $(OPENROAD_RUN) checks/power.tcl, \
	    POWER workload FAIL .* pins of unknown activity)

gate-coverage-bad:
	$(call layout_bad,gate_coverage,$(LAYOUT_BAD)/gate_coverage.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) CHECK_EDIT=tests/cases/layout/gate_bypass.tcl \
	    CHECK_OUT=$(LAYOUT_BAD)/gate_coverage $(OPENROAD_RUN) checks/gate_coverage.tcl, \
	    of flops behind a gate$(comma) below)

utilisation-bad:
	$(call layout_bad,utilisation,$(LAYOUT_BAD)/utilisation.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) CHECK_EDIT=tests/cases/layout/core_grown.tcl \
	    $(OPENROAD_RUN) checks/utilisation.tcl, \
	    points off)

# The late group's delay cells are not in the SPEF, whose annotation guard
# would stop the check before the group targets, so that case is timed on
# placement parasitics.
clock-tree-bad:
	$(call layout_bad,clock_tree,$(LAYOUT_BAD)/clock_tree.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(SPEF_SLOW) CLOCK_CORNER=slow \
	    CLOCK_SDC=$(FUNC_SDC) CHECK_EDIT=tests/cases/layout/clock_cut.tcl \
	    CHECK_OUT=$(LAYOUT_BAD)/clock_tree $(OPENROAD_RUN) checks/clock_tree.tcl, \
	    have no clock.*u_core/u_seq [0-9])
	$(call layout_bad,clock_tree,$(LAYOUT_BAD)/clock_tree_late.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) CLOCK_CORNER=slow \
	    CLOCK_SDC=$(FUNC_SDC) CHECK_EDIT=tests/cases/layout/group_late.tcl \
	    CHECK_OUT=$(LAYOUT_BAD)/clock_tree_late $(OPENROAD_RUN) checks/clock_tree.tcl, \
	    clk group means spread over)

pad-sides-bad:
	$(call layout_bad,pad_sides,$(LAYOUT_BAD)/pad_sides.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) CHECK_EDIT=tests/cases/layout/pad_swap.tcl \
	    $(OPENROAD_RUN) checks/pad_sides.tcl, \
	    port smp_clk: pad .* is east)

tm2-spacing-bad:
	@mkdir -p $(LAYOUT_BAD)
	@$(PYTHON_EXE) tests/cases/layout/tm2_lines.py $(LAYOUT_BAD)/tm2_lines.gds
	$(call layout_bad,tm2_spacing,$(LAYOUT_BAD)/tm2_spacing.log, \
	    $(PYTHON_EXE) checks/tm2_spacing.py $(LAYOUT_BAD)/tm2_lines.gds, \
	    markers=3$$)

signal-layers-bad:
	$(call layout_bad,signal_layers,$(LAYOUT_BAD)/signal_layers.log, \
	    $(PYTHON_EXE) checks/signal_layers.py tests/cases/layout/net_on_topmetal.def, \
	    net_high on TopMetal1)

# ----------------------------------------------------------------------------
# routed timing against sign-off
# ----------------------------------------------------------------------------
# The flow times the routed layout as sign-off does, in one session a mode
# and corner, and its worst endpoints must lie within 0.1 ns of sign-off's
# run on the same layout. The functional sessions extract each corner, and
# the test modes read their SPEF.
SIGNOFF_RUN  ?= leola_mud
TIMING_OUT   ?= $(CURDIR)/build/checks/timing/$(or $(FLOW_VARIANT),base)
TIMING_RUN    = $(OPENROAD_EXE) -no_init -exit -threads 4

.PHONY: timing-compare timing-compare-bad

timing-compare:
	@mkdir -p $(TIMING_OUT)
	@rm -f $(TIMING_OUT)/*.spef $(TIMING_OUT)/*_*.txt
	@status=0; \
	for mode in func shift mbist; do \
	    $(LAYOUT_MAKE) -j2 timing-session-$$mode-slow timing-session-$$mode-fast || status=1; \
	done; \
	$(PYTHON_EXE) flow/timing_compare.py --flow $(TIMING_OUT) \
	    --signoff $(CURDIR)/build/signoff/$(SIGNOFF_RUN) > $(TIMING_OUT)/compare.log 2>&1 || status=1; \
	cat $(TIMING_OUT)/compare.log; \
	exit $$status

# A session that cannot run leaves no report, so the comparison fails.
timing-session-%:
	ROUTED_ODB=$(LAYOUT_ODB) TIMING_MODE=$(word 1,$(subst -, ,$*)) \
	    TIMING_CORNER=$(word 2,$(subst -, ,$*)) TIMING_OUT=$(TIMING_OUT) \
	    $(if $(filter func-%,$*),,TIMING_SPEF=$(TIMING_OUT)/$(word 2,$(subst -, ,$*)).spef) \
	    $(TIMING_RUN) flow/routed_timing.tcl > $(TIMING_OUT)/$*.log 2>&1

# One setup slack of the functional slow session, moved by 0.25 ns, must fail.
timing-compare-bad:
	@tests/cases/timing_compare/moved_slack.sh $(TIMING_OUT)/func_slow.txt $(TIMING_OUT)/bad/func_slow.txt
	$(call layout_bad,timing_compare,$(TIMING_OUT)/bad/compare.log, \
	    $(PYTHON_EXE) flow/timing_compare.py --flow $(TIMING_OUT)/bad \
	    --signoff $(CURDIR)/build/signoff/$(SIGNOFF_RUN) --modes func --corners slow, \
	    setup: .* sign-off .*$(comma) +0.2[0-9]* ns)

# ----------------------------------------------------------------------------
# static IR drop
# ----------------------------------------------------------------------------
# The drop is solved from each instance's full-load power, which the power
# check writes, so ir-drop runs after power on the same database.
IR_INSTANCES ?= $(LAYOUT_CHECK_OUT)/power/workload_instances.tsv

.PHONY: ir-drop ir-drop-bad

ir-drop:
	$(call layout_check,ir_drop,$(LAYOUT_CHECK_OUT)/ir_drop.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) IR_INSTANCES=$(IR_INSTANCES) \
	    CHECK_OUT=$(LAYOUT_CHECK_OUT)/ir_drop $(OPENROAD_RUN) checks/ir_drop.tcl)

# Forty times the full-load power must break the limit on both rails.
ir-drop-bad:
	$(call layout_bad,ir_drop,$(LAYOUT_BAD)/ir_drop.log, \
	    LAYOUT_ODB=$(LAYOUT_ODB) IR_INSTANCES=$(IR_INSTANCES) IR_FACTOR=40 \
	    CHECK_OUT=$(LAYOUT_BAD)/ir_drop $(OPENROAD_RUN) checks/ir_drop.tcl, \
	    VSS drops .* above 2.0%)
