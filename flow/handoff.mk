# ============================================================================
# handoff.mk  Seal ring, fill and the hand-off views
# ============================================================================

RESULTS          ?= $(CURDIR)/build/flow/results/ihp-sg13g2/leola_mud/$(or $(FLOW_VARIANT),base)
HANDOFF          ?= $(CURDIR)/build/handoff
HANDOFF_CORNERS  ?= slow typ fast
HANDOFF_MODES     = $(patsubst constraints/leola_mud_%.sdc,%,$(wildcard constraints/leola_mud_*.sdc))
PYTHON_EXE       ?= python3
FINISH_THREADS   ?= 8
FINISH_WORK      ?= $(subst /results/,/objects/,$(RESULTS))/gds_finish
FINISH_LOG       ?= $(subst /results/,/logs/,$(RESULTS))/6_2_gds_finish.log
HANDOFF_THREADS  ?= 4
HANDOFF_LOGS     ?= $(HANDOFF)/logs
PINOUT_RST       ?= $(CURDIR)/doc/pinout.rst

.PHONY: finish-gds handoff pinout

# ----------------------------------------------------------------------------
# seal ring and fill
# ----------------------------------------------------------------------------
# ORFS streams the routed design into 6_1_merged.gds and copies that to
# 6_final.gds. The copy is removed first, so that a failed finish leaves no
# unsealed 6_final.gds behind, and the merged GDS stays beside it. This runs
# alone under the gds target, without the Makefile's shell settings, so the
# exit status is kept by hand.
finish-gds:
	test -s $(RESULTS)/6_1_merged.gds
	rm -f $(RESULTS)/6_final.gds
	mkdir -p $(dir $(FINISH_LOG))
	status=0; \
	$(PYTHON_EXE) flow/gds_finish.py --input $(RESULTS)/6_1_merged.gds \
	    --output $(RESULTS)/6_final.gds --top leola_mud --work $(FINISH_WORK) \
	    --threads $(FINISH_THREADS) > $(FINISH_LOG) 2>&1 || status=$$?; \
	cat $(FINISH_LOG); \
	exit $$status

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------
# Each view is written from the final database by its own OpenROAD session,
# with its log in $(HANDOFF_LOGS).
HANDOFF_RUN = $(ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF_LOGS)) run

handoff: $(HANDOFF)/leola_mud.gds \
         $(HANDOFF)/leola_mud.lef \
         $(HANDOFF)/leola_mud.v \
         $(HANDOFF)/leola_mud_pg.v \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/leola_mud_$(corner).lib) \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/leola_mud_$(corner).spef) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/leola_mud_$(mode).sdc) \
         $(HANDOFF)/leola_mud_pinout.rst

# The sealed and filled GDS is the one that the gds target finished.
$(HANDOFF)/leola_mud.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/leola_mud.lef $(HANDOFF)/leola_mud.v $(HANDOFF)/leola_mud_pg.v &: \
        $(RESULTS)/6_final.odb flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/leola_mud.lef $(HANDOFF)/leola_mud.v $(HANDOFF)/leola_mud_pg.v
	HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist
	test -s $(HANDOFF)/leola_mud.lef -a -s $(HANDOFF)/leola_mud.v -a -s $(HANDOFF)/leola_mud_pg.v

# Each corner gets a session of its own. The model is written from its own
# functional constraints, in which the forwarded clock is an ordinary output.
$(HANDOFF)/leola_mud_%.lib $(HANDOFF)/leola_mud_%.spef: \
        $(RESULTS)/6_final.odb flow/handoff_model.sdc flow/handoff_corner.tcl flow/signoff_rc.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/leola_mud_$*.lib $(HANDOFF)/leola_mud_$*.spef
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_CORNER=$* HANDOFF_SDC=$(CURDIR)/flow/handoff_model.sdc \
	    $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$*
	test -s $(HANDOFF)/leola_mud_$*.lib -a -s $(HANDOFF)/leola_mud_$*.spef

# Each mode's constraints, followed by the routed views' section of
# flow/handoff_views.sdc without its banner.
$(HANDOFF)/leola_mud_%.sdc: constraints/leola_mud_%.sdc flow/handoff_views.sdc
	mkdir -p $(HANDOFF)
	{ cat $<; sed 1,3d flow/handoff_views.sdc; } > $@

$(HANDOFF)/leola_mud_pinout.rst: $(RESULTS)/6_final.odb flow/pinout.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	PINOUT_ODB=$(RESULTS)/6_final.odb PINOUT_RST=$@ PINOUT_SOURCE="6_final.odb of flow variant $(notdir $(RESULTS))" \
	    openroad -no_init -exit -threads 1 flow/pinout.tcl > $(HANDOFF_LOGS)/pinout.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/pinout.log; exit 1; }

# ----------------------------------------------------------------------------
# pinout of the documents
# ----------------------------------------------------------------------------
# The datasheet includes the generated table, which is committed with its
# generator.
pinout: $(RESULTS)/6_final.odb flow/pinout.tcl
	PINOUT_ODB=$(RESULTS)/6_final.odb PINOUT_RST=$(PINOUT_RST) \
	    PINOUT_SOURCE="6_final.odb of flow variant $(notdir $(RESULTS))" \
	    openroad -no_init -exit -threads 1 flow/pinout.tcl
