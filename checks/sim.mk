# ============================================================================
# sim.mk  Netlist simulations: scan shift, reset, idle macros, activity
# ============================================================================
# Each check takes the final netlist and database by default. Another pair
# is given on the command line, for example the placed design:
#   make sim-netlist SIM_ODB=$(RESULTS)/3_place.odb
#   make scan-shift SIM_ODB=$(RESULTS)/3_place.odb SIM_NETLIST=build/checks/netlist.v

RESULTS     ?= $(CURDIR)/build/flow/results/ihp-sg13g2/leola_mud/base
SIM_NETLIST ?= $(RESULTS)/6_final.v
SIM_ODB     ?= $(RESULTS)/6_final.odb
SIM_OUT     ?= build/checks
SIM_RUNS    ?= checks/activity_runs.txt
SIM_BAD     := $(SIM_OUT)/bad
SIM_BENCH   := $(SIM_OUT)/bench_sim
BENCH_DESIGN ?= design.json

.PHONY: sim-netlist scan-shift reset-x idle-macros activity \
        scan-shift-bad reset-x-bad idle-macros-bad activity-bad

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
sim-netlist:
	mkdir -p $(SIM_OUT)
	NETLIST_ODB=$(SIM_ODB) NETLIST_OUT=$(SIM_OUT)/netlist.v \
	    openroad -no_init -exit checks/netsim/write_netlist.tcl

scan-shift:
	checks/scan_shift.sh $(SIM_NETLIST) $(SIM_ODB) $(SIM_OUT)/scan_shift

reset-x:
	checks/reset_x.sh $(SIM_NETLIST) $(SIM_OUT)/reset_x

idle-macros:
	BENCH_DESIGN=$(BENCH_DESIGN) checks/idle_macros.sh $(SIM_NETLIST) $(SIM_ODB) $(SIM_BENCH) $(SIM_OUT)/idle_macros

activity:
	BENCH_DESIGN=$(BENCH_DESIGN) checks/activity.sh $(SIM_NETLIST) $(SIM_ODB) $(SIM_BENCH) $(SIM_OUT)/activity $(SIM_RUNS)

# ----------------------------------------------------------------------------
# each check on its bad input
# ----------------------------------------------------------------------------
# A target passes when its check fails on the bad input.
define sim_expect_fail
	if $(2); then \
	    echo "BAD $(1) missed: the check passes on its bad input"; exit 1; \
	else \
	    echo "BAD $(1) caught: the check fails on its bad input"; \
	fi
endef

scan-shift-bad:
	mkdir -p $(SIM_BAD)
	BAD_IN_ODB=$(SIM_ODB) BAD_OUT_ODB=$(SIM_BAD)/scan_shift.odb BAD_OUT_NETLIST=$(SIM_BAD)/scan_shift.v \
	    openroad -no_init -exit tests/cases/scan_shift/reset_from_data.tcl
	$(call sim_expect_fail,scan_shift,checks/scan_shift.sh $(SIM_BAD)/scan_shift.v \
	    $(SIM_BAD)/scan_shift.odb $(SIM_BAD)/scan_shift_run)

reset-x-bad:
	mkdir -p $(SIM_BAD)
	BAD_IN_ODB=$(SIM_ODB) BAD_OUT_NETLIST=$(SIM_BAD)/reset_x.v \
	    openroad -no_init -exit tests/cases/reset_x/floating_reset.tcl
	$(call sim_expect_fail,reset_x,checks/reset_x.sh $(SIM_BAD)/reset_x.v $(SIM_BAD)/reset_x_run)

# The bad netlist has a tie cell that the database lacks, so its instances
# keep their written names.
idle-macros-bad:
	mkdir -p $(SIM_BAD)
	BAD_IN_ODB=$(SIM_ODB) BAD_OUT_NETLIST=$(SIM_BAD)/idle_macros.v \
	    openroad -no_init -exit tests/cases/idle_macros/enable_stuck.tcl
	$(call sim_expect_fail,idle_macros,checks/idle_macros.sh $(SIM_BAD)/idle_macros.v none \
	    $(SIM_BAD)/bench_sim $(SIM_BAD)/idle_macros_run)

activity-bad:
	$(call sim_expect_fail,activity,checks/activity.sh $(SIM_NETLIST) $(SIM_ODB) $(SIM_BENCH) \
	    $(SIM_BAD)/activity tests/cases/activity/runs_no_window.txt)

# ----------------------------------------------------------------------------
# memory BIST with stuck macro bits
# ----------------------------------------------------------------------------
# A clean march, then one stuck output bit on fb0, ws5 and tap1 in turn,
# each of which BIST_RESULT must name alone. The bad input sticks a bit of
# ws3 and expects ws2.
.PHONY: bist-fault bist-fault-bad

bist-fault:
	checks/bist_fault.sh $(SIM_NETLIST) $(SIM_OUT)/bist_fault

bist-fault-bad:
	$(call sim_expect_fail,bist_fault,checks/bist_fault.sh $(SIM_NETLIST) $(SIM_BAD)/bist_fault ws3:ws2)

# ----------------------------------------------------------------------------
# BIST status reads under synchroniser metastability
# ----------------------------------------------------------------------------
# Release 1.2's RTL, with each change of a status bit resolved one ring_clk
# edge late in turn. Release 1.1.1's RTL is the bad input, since a STATUS
# read there can mix the states before and after the march end.
.PHONY: bist-status bist-status-bad

bist-status: eco-source
	checks/bist_status.sh build/eco/source/rtl $(SIM_OUT)/bist_status

bist-status-bad:
	$(call sim_expect_fail,bist_status,checks/bist_status.sh rtl $(SIM_BAD)/bist_status)
