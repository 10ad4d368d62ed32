# Implementation targets, included by the top Makefile

FLOW_HOME  ?= /opt/orfs/flow
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Committed sources carry their commit's time, so that a build folder kept
# from another checkout is redone only where an input has changed
$(shell bash $(FLOW_ROOT)/scripts/source_times.sh)
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 6
FLOW_OUT    = $(FLOW_WORK)/results/asap7/craton_gmp/base

# The platform sets DONT_USE_CELLS with '=', so ours must come from the command line.
# DFFHQx4 has no scan twin; every flop is mapped to DFFHQN and swapped to SDFH later.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own steps run one at a time, also under make ci's -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-gp flow-cts flow-grt flow-route flow-final flow-eco
.PHONY: flow-ci flow-check floorplan-check flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-gp:
	$(ORFS) $(FLOW_OUT)/3_3_place_gp.odb

flow-place:
	$(ORFS) place

# Clock tree, then hold repair in sessions of one corner and one mode each
# (flow/hold_repair.tcl), written back as the stage's result
HOLD_STEPS = fast:func:4_1_cts:4_2_hold_fast fast:shift:4_2_hold_fast:4_3_hold_shift \
             typical:func:4_3_hold_shift:4_3_hold_typical slow:func:4_3_hold_typical:4_4_hold_slow

flow-cts:
	$(ORFS) cts
	for step in $(HOLD_STEPS); do \
	  IFS=: read corner mode input output <<< "$$step"; \
	  if [ ! $(FLOW_OUT)/$$output.odb -nt $(FLOW_OUT)/$$input.odb ]; then \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=$$output \
	      CORNERS=$$corner HOLD_MODE=$$mode HOLD_INPUT=$$input.odb HOLD_OUTPUT=$$output.odb || exit 1; \
	  fi; \
	done
	if [ $(FLOW_OUT)/4_4_hold_slow.odb -nt $(FLOW_OUT)/4_cts.odb ]; then \
	  cp $(FLOW_OUT)/4_4_hold_slow.odb $(FLOW_OUT)/4_cts.odb; \
	fi

# Global route, then hold repair again on its parasitics in sessions of one
# corner and one mode each (flow/hold_repair.tcl), written back as the global
# route's result. Copies keep their times, so that a finished repair is not
# taken for a new global route.
HOLD_GRT_STEPS = fast:func:5_1_grt_global:5_1_hold_fast fast:shift:5_1_hold_fast:5_1_hold_shift \
                 typical:func:5_1_hold_shift:5_1_hold_typical slow:func:5_1_hold_typical:5_1_hold_slow

flow-grt: flow-cts
	$(ORFS) $(FLOW_OUT)/5_1_grt.odb
	if [ $(FLOW_OUT)/5_1_grt.odb -nt $(FLOW_OUT)/5_1_hold_slow.odb ]; then \
	  cp -p $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_1_grt_global.odb; \
	fi
	for step in $(HOLD_GRT_STEPS); do \
	  IFS=: read corner mode input output <<< "$$step"; \
	  if [ ! $(FLOW_OUT)/$$output.odb -nt $(FLOW_OUT)/$$input.odb ]; then \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=$$output \
	      CORNERS=$$corner HOLD_MODE=$$mode HOLD_INPUT=$$input.odb HOLD_OUTPUT=$$output.odb \
	      HOLD_PARASITICS=global_routing || exit 1; \
	  fi; \
	done
	if [ $(FLOW_OUT)/5_1_hold_slow.odb -nt $(FLOW_OUT)/5_1_grt.odb ]; then \
	  cp -p $(FLOW_OUT)/5_1_hold_slow.odb $(FLOW_OUT)/5_1_grt.odb; \
	fi

flow-route: flow-grt
	$(ORFS) route

flow-final: flow-grt
	$(ORFS) finish

# ECO stage on the routed database, in the variant "eco", whose finish
# stage then writes its 6_final database and GDS: first the repair of the
# route's last violations (flow/drc_repair.tcl, which copies the database
# where there are none), then the timing ECO, one corner and mode a session
# (flow/eco.tcl, each after its own extraction).
ECO_OUT = $(FLOW_WORK)/results/asap7/craton_gmp/eco
ECO_STEPS = fast:func:hold:eco_r:eco_1 fast:shift:hold:eco_1:eco_2 typical:func:hold:eco_2:eco_3 \
            slow:func:setup:eco_3:eco_4
ECO_LAST = eco_4
# The ECO's finish stage gives the block's final database
FINAL_OUT = $(ECO_OUT)

flow-eco: flow-final
	mkdir -p $(ECO_OUT)
	if [ ! $(ECO_OUT)/eco_0.odb -nt $(FLOW_OUT)/5_route.odb ]; then \
	  cp $(FLOW_OUT)/5_route.odb $(ECO_OUT)/eco_0.odb; \
	fi
	if [ ! $(ECO_OUT)/eco_r.odb -nt $(ECO_OUT)/eco_0.odb ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/drc_repair.tcl RUN_LOG_NAME_STEM=eco_r \
	    DRC_INPUT=eco_0.odb DRC_OUTPUT=eco_r.odb \
	    DRC_REPORT=$(FLOW_WORK)/reports/asap7/craton_gmp/base/5_route_drc.rpt || exit 1; \
	fi
	for step in $(ECO_STEPS); do \
	  IFS=: read corner mode repair input output <<< "$$step"; \
	  if [ ! $(ECO_OUT)/$$output.odb -nt $(ECO_OUT)/$$input.odb ]; then \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$${input}_extract \
	      CORNERS=$$corner ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef || exit 1; \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$output \
	      CORNERS=$$corner ECO_MODE=$$mode ECO_REPAIR=$$repair ECO_INPUT=$$input.odb \
	      ECO_SPEF=$$input.spef ECO_OUTPUT=$$output.odb || exit 1; \
	  fi; \
	done
	if [ $(ECO_OUT)/$(ECO_LAST).odb -nt $(ECO_OUT)/5_route.odb ]; then \
	  cp $(ECO_OUT)/$(ECO_LAST).odb $(ECO_OUT)/5_route.odb; \
	  cp $(FLOW_OUT)/5_route.sdc $(FLOW_OUT)/scan_chains.txt $(ECO_OUT)/; \
	  $(ORFS) FLOW_VARIANT=eco do-finish; \
	  $(ORFS) FLOW_VARIANT=eco do-gds; \
	fi

# Placed design against its constraints, macros and supplies, and against the
# floorplan and scan targets
FLOW_CHECK_ODB ?= $(FLOW_OUT)/3_3_place_gp.odb

flow-check: flow-gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		CHECK_ODB=$(FLOW_CHECK_ODB)

floorplan-check: flow-gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(FLOW_CHECK_ODB) SYNTH_ODB=$(FLOW_OUT)/1_synth.odb

# CI part of the flow: through global placement, then both checks
flow-ci: flow-check floorplan-check

flow-clean:
	rm -rf $(FLOW_WORK)
