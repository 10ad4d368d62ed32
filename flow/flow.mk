# Implementation targets, included by the top Makefile

FLOW_HOME  ?= /opt/orfs/flow
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Committed sources carry their commit's time, so that a build folder kept
# from another checkout is redone only where an input has changed
$(shell bash $(FLOW_ROOT)/scripts/source_times.sh)
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
# The flow's threads. The detailed route repeats exactly only at one thread
# count, and the recorded runs (runs/) and runs/signoff.csv are at 14.
FLOW_CORES ?= 14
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

.PHONY: flow-synth flow-floorplan flow-place flow-gp flow-cts flow-grt flow-route flow-final flow-drc-repair flow-setup-vt flow-drc flow-eco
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

# Global route, then the clock session that buffers clock nets whose far
# loads see a slow edge (flow/grt_clock.tcl), a session that copies register
# group gates for their far or late registers (flow/eco_clock.tcl), a third
# clock session that pads early register groups, takes out delay buffers
# ahead of the latest registers and moves clk_core up to the divided clocks
# (flow/grt_clock_groups.tcl; it first moves every register that the
# earlier sessions left past its clock's late limit, CLOCK_GRT_LATE, and
# the later register of a crossing that no pad can bring within
# CLOCK_GRT_OFFSET, onto another tree net of its gate), then hold repair
# again on the
# global route's parasitics in sessions of one corner and one mode each
# (flow/hold_repair.tcl; the fast shift session also buffers scan inputs
# short of ECO_SCAN_PORT_MARGIN), written back as the global route's result.
# Copies keep their times, so that a finished repair is not taken for a new
# global route: the global route's own database is kept as
# 5_1_grt_global.odb when 5_1_grt.odb is newer than it and is not the
# chain's copy, which 5_1_grt.chain marks with the copy's time. Up to run
# 23 the test was "newer than the last hold session's database", which a
# second make after a whole chain, or a hold database taken away to run the
# sessions again, mistook for a new global route (found in run 23's first
# start).
# The slow session runs first too, so that its slew repair (with the case-
# held scan and test nets released, and GRT_SLEW_MARGIN) comes before the
# hold sessions, and the last slow session finds little left to change. A
# last session (5_1_slew) runs the signal rule alone on the routed result
# of every repair (flow/grt_signal.tcl).
# CLOCK_GRT_OFFSET (60 ps) is read as the plan reads arrivals (latest rise
# at slow): run 23's entry_delay[4] to rst_quarter stood at -81.6 ps so read,
# -75.8 ps in the clock report at global routing and -80.4 ps routed (limit
# 80); on run 23's first clock session the crossing pads gave -59.0 ps slow
# and -66.6 ps fast in the clock report at global routing.
# The hold and repair sessions on the global route keep port paths
# GRT_PORT_MARGINS inside the SDC's port budgets (flow/port_margin.tcl).
GRT_PORT_MARGINS = FLOW_PORT_SETUP_MARGIN=25 FLOW_PORT_HOLD_MARGIN=20
# The chain's result goes on to detailed routing only when the project's
# clock report passes on it at global routing, in both modes at both
# corners, with every limit tightened by GRT_CLOCK_MARGIN ps (its report in
# build/flow/clocks_grt); otherwise the flow stops there.
GRT_CLOCK_MARGIN = 5
# A register or SRAM clock pin more than CLOCK_FAR um (Manhattan) from its
# leaf net's driver gets a buffer of its own in the first clock session, and
# the groups session moves no register onto a net that far without pads:
# the global route's parasitics give such pins a sharp edge that the routed
# wire does not keep. Run 32 routed three registers 60.7 to 69.2 um from
# their drivers at 60.9 to 61.5 ps of clock slew at TT (sign-off's limit
# 60; the first session had read 41 ps at slow for the 69 um one), and
# every pin over 55 ps lay 57 um or more away, while no pin within 55 um
# read over 52.8 ps. Up to run 32 the rule was 70 um. On a net with a far
# pin, every register or SRAM clock pin past CLOCK_NEAR um joins the far
# ones (flow/eco_clock.tcl): run 33 routed four registers left 49 to 53 um
# from their driver, 10 um short of a far pins' buffer on the same wire, at
# up to 67.8 ps.
CLOCK_FAR = 55
CLOCK_NEAR = 40
HOLD_GRT_STEPS = slow:func:5_1_clock_groups:5_1_design_slow \
                 fast:func:5_1_design_slow:5_1_hold_fast fast:shift:5_1_hold_fast:5_1_hold_shift \
                 typical:func:5_1_hold_shift:5_1_hold_typical slow:func:5_1_hold_typical:5_1_hold_slow

flow-grt: flow-cts
	$(ORFS) $(FLOW_OUT)/5_1_grt.odb
	if [ $(FLOW_OUT)/5_1_grt.odb -nt $(FLOW_OUT)/5_1_grt_global.odb ] && \
	   { [ $(FLOW_OUT)/5_1_grt.odb -nt $(FLOW_OUT)/5_1_grt.chain ] || \
	     [ $(FLOW_OUT)/5_1_grt.chain -nt $(FLOW_OUT)/5_1_grt.odb ]; }; then \
	  cp -p $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_1_grt_global.odb; \
	fi
	if [ ! $(FLOW_OUT)/5_1_clock.odb -nt $(FLOW_OUT)/5_1_grt_global.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_clock \
	    CORNERS=slow HOLD_INPUT=5_1_grt_global.odb HOLD_OUTPUT=5_1_clock.odb \
	    ECO_CLOCK_SLEW=50 ECO_CLOCK_TREE_SLEW=150 ECO_CLOCK_FAR=$(CLOCK_FAR) \
	    ECO_CLOCK_NEAR=$(CLOCK_NEAR) || exit 1; \
	fi
	if [ ! $(FLOW_OUT)/5_1_clock_clones.odb -nt $(FLOW_OUT)/5_1_clock.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_clock_clones \
	    CORNERS=slow HOLD_INPUT=5_1_clock.odb HOLD_OUTPUT=5_1_clock_clones.odb \
	    ECO_CLOCK_CLONE_FAR=70 ECO_CLOCK_CLONE_LATE=425 ECO_CLOCK_CLONE_BUFFERED=6 \
	    ECO_CLOCK_CLONE_MOST=40 ECO_CLOCK_CLONE_MISS=100 || exit 1; \
	fi
	if [ ! $(FLOW_OUT)/5_1_clock_groups.odb -nt $(FLOW_OUT)/5_1_clock_clones.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_clock_groups \
	    CORNERS=slow HOLD_INPUT=5_1_clock_clones.odb HOLD_OUTPUT=5_1_clock_groups.odb \
	    CLOCK_GRT_SKEW=45 CLOCK_GRT_PAD_STEP=20 CLOCK_GRT_TRIM=3 CLOCK_GRT_OFFSET=60 \
	    CLOCK_GRT_CAP=425 CLOCK_GRT_CORE_LEAD=30 CLOCK_GRT_CORE_CAP=385 \
	    CLOCK_GRT_LATE=445 CLOCK_GRT_CORE_LATE=370 CLOCK_GRT_MOVE_MOST=2 \
	    CLOCK_GRT_MOVE_FAR=$(CLOCK_FAR) || exit 1; \
	fi
	for step in $(HOLD_GRT_STEPS); do \
	  IFS=: read corner mode input output <<< "$$step"; \
	  if [ ! $(FLOW_OUT)/$$output.odb -nt $(FLOW_OUT)/$$input.odb ]; then \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=$$output \
	      CORNERS=$$corner HOLD_MODE=$$mode HOLD_INPUT=$$input.odb HOLD_OUTPUT=$$output.odb \
	      HOLD_PARASITICS=global_routing ECO_SCAN_PORT_MARGIN=35 \
	      GRT_SLEW_MARGIN=35 ECO_SIGNAL_SLEW=208 ECO_SIGNAL_FAR=60 $(GRT_PORT_MARGINS) || exit 1; \
	  fi; \
	done
	if [ ! $(FLOW_OUT)/5_1_slew.odb -nt $(FLOW_OUT)/5_1_hold_slow.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/hold_repair.tcl RUN_LOG_NAME_STEM=5_1_slew \
	    CORNERS=slow HOLD_MODE=func HOLD_INPUT=5_1_hold_slow.odb HOLD_OUTPUT=5_1_slew.odb \
	    HOLD_PARASITICS=global_routing SLEW_ONLY=1 ECO_SIGNAL_SLEW=208 ECO_SIGNAL_FAR=60 $(GRT_PORT_MARGINS) || exit 1; \
	fi
	if [ $(FLOW_OUT)/5_1_slew.odb -nt $(FLOW_OUT)/5_1_grt.odb ]; then \
	  CLOCK_REPORT_DIR=$(FLOW_WORK)/clocks_grt CLOCK_REPORT_MARGIN=$(GRT_CLOCK_MARGIN) \
	    bash $(FLOW_ROOT)/scripts/clock_report.sh $(FLOW_OUT)/5_1_slew.odb global_routing || exit 1; \
	  cp -p $(FLOW_OUT)/5_1_slew.odb $(FLOW_OUT)/5_1_grt.odb; \
	  touch -r $(FLOW_OUT)/5_1_grt.odb $(FLOW_OUT)/5_1_grt.chain; \
	fi

flow-route: flow-grt
	$(ORFS) route

flow-final: flow-grt
	$(ORFS) finish

# ECO stage on the routed database, in the variant "eco", whose finish
# stage then writes its 6_final database and GDS: first the repair of the
# route's last violations (flow/drc_repair.tcl, which copies the database
# where there are none) and the extraction of its result; then the timing
# ECO, one corner, mode and repair a session (flow/eco.tcl), each editing
# cells and routing the changed nets globally; then one detailed route for
# all of them (flow/eco_route.tcl).
ECO_OUT = $(FLOW_WORK)/results/asap7/craton_gmp/eco
# The clock session runs twice: nets that it shortens are timed on the
# first pass from their old routes (run 17: a register 64 ps at TT on a
# lane 9 leaf net after the first pass, from the global-route estimate).
ECO_STEPS = slow:func:clock:eco_r:eco_1 slow:func:design:eco_1:eco_2 slow:func:clock:eco_2:eco_3 \
            fast:func:hold:eco_3:eco_4 typical:func:hold:eco_4:eco_5 slow:func:hold:eco_5:eco_6 \
            fast:shift:hold:eco_6:eco_7 typical:shift:hold:eco_7:eco_8 slow:shift:hold:eco_8:eco_9 \
            slow:func:setup:eco_9:eco_10
ECO_GLOBAL = eco_10
ECO_LAST = eco_11
# Clock pins: sign-off's clock slew limit is 60 ps at TT; tree pins are
# restored by their cell's own output (flow/eco_clock.tcl)
# Scan inputs: 15 ps of margin plus the 16 ps by which sign-off's reference
# register differed from the session's on run 17 (flow/eco.tcl)
ECO_ARGS = ECO_CLOCK_SLEW=50 ECO_CLOCK_TREE_SLEW=150 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
           ECO_SCAN_PORT_MARGIN=35
ECO_HOLD_MARGIN ?= 15
# The block's final database is that of the ECO variant's finish stage
# after the repair of the route's last violations alone (make flow-drc):
# the route of the base variant stops after DETAILED_ROUTE_END_ITERATION
# passes, and run 26 left 185 violations there. Where the route left none,
# the repair copies the database. The timing ECO (make flow-eco) is kept but
# is not on the sign-off path: its detailed route stopped with DRT-1231 in
# run 18 and never completed, and runs 20 to 25 were signed off without it.
FINAL_OUT = $(ECO_OUT)

# First step of both: the repair of the route's last violations. The cells
# around them are spread and their nets routed again in two incremental
# passes (flow/drc_repair.tcl), then repair passes follow one by one
# (flow/drc_steps.tcl) for at most DRC_STEP_MINUTES. Each router pass writes
# its database in snapshots/, so that a route stopped by hand leaves its
# last pass.
DRC_STEP_MINUTES ?= 140
# A route that left no violations skips the repair passes: on run 29's clean
# route their first, incremental pass over the whole die made 859.
ROUTE_DRC_REPORT = $(FLOW_WORK)/reports/asap7/craton_gmp/base/5_route_drc.rpt

flow-drc-repair: flow-final
	mkdir -p $(ECO_OUT)
	if [ ! $(ECO_OUT)/eco_0.odb -nt $(FLOW_OUT)/5_route.odb ]; then \
	  cp $(FLOW_OUT)/5_route.odb $(ECO_OUT)/eco_0.odb; \
	fi
	if [ ! $(ECO_OUT)/eco_p.odb -nt $(ECO_OUT)/eco_0.odb ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/drc_repair.tcl RUN_LOG_NAME_STEM=eco_p \
	    DRC_INPUT=eco_0.odb DRC_OUTPUT=eco_p.odb DRC_SNAPSHOT_DIR=$(ECO_OUT)/snapshots \
	    DETAILED_ROUTE_END_ITERATION=1 \
	    DRC_REPORT=$(ROUTE_DRC_REPORT) || exit 1; \
	fi
	if [ ! $(ECO_OUT)/eco_r.odb -nt $(ECO_OUT)/eco_p.odb ]; then \
	  if [ -f $(ROUTE_DRC_REPORT) ] && ! grep -q "violation type" $(ROUTE_DRC_REPORT); then \
	    cp $(ECO_OUT)/eco_p.odb $(ECO_OUT)/eco_r.odb; \
	  else \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/drc_steps.tcl RUN_LOG_NAME_STEM=eco_steps \
	      DRC_STEP_INPUT=eco_p.odb DRC_STEP_OUTPUT=eco_r.odb DRC_STEP_MINUTES=$(DRC_STEP_MINUTES) || exit 1; \
	  fi; \
	fi

# Setup on the repaired route: the routed database's extraction, then the
# threshold swaps of flow/setup_vt.tcl at the slow corner in func (RVT cells
# to their LVT twins, same footprint, so the route stands) for every
# endpoint under VT_SETUP_MARGIN ps, and a check in each mode at the fast
# corner that the hold slack through every swapped cell is at least
# VT_HOLD_MARGIN ps; a session that fails stops the flow. Run 33's route
# read -3.5 ps at SS there, as sign-off did, and +23.3 ps after one swap.
VT_ARGS = VT_SETUP_MARGIN=10 VT_HOLD_MARGIN=10 VT_ROUNDS=5
flow-setup-vt: flow-drc-repair
	if [ ! $(ECO_OUT)/eco_v_r.spef -nt $(ECO_OUT)/eco_r.odb ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_v_extract \
	    CORNERS=slow ECO_INPUT=eco_r.odb ECO_SPEF=eco_v_r.spef || exit 1; \
	fi
	if [ ! $(ECO_OUT)/eco_v.odb -nt $(ECO_OUT)/eco_v_r.spef ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/setup_vt.tcl RUN_LOG_NAME_STEM=eco_v \
	    CORNERS=slow VT_MODE=func VT_INPUT=eco_r.odb VT_SPEF=eco_v_r.spef VT_OUTPUT=eco_v.odb $(VT_ARGS) || exit 1; \
	fi
	for mode in func shift; do \
	  if [ ! $(ECO_OUT)/eco_v_hold_$$mode.log -nt $(ECO_OUT)/eco_v.odb ]; then \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/setup_vt.tcl RUN_LOG_NAME_STEM=eco_v_hold_$$mode \
	      CORNERS=fast VT_MODE=$$mode VT_CHECK=1 VT_INPUT=eco_v.odb VT_SPEF=eco_v_r.spef VT_OUTPUT=eco_v.odb \
	      $(VT_ARGS) > $(ECO_OUT)/eco_v_hold_$$mode.tmp 2>&1 || { tail -5 $(ECO_OUT)/eco_v_hold_$$mode.tmp; exit 1; }; \
	    mv $(ECO_OUT)/eco_v_hold_$$mode.tmp $(ECO_OUT)/eco_v_hold_$$mode.log; \
	  fi; \
	done

# The repaired route with its swaps through the finish stage: the block's
# final database
flow-drc: flow-setup-vt
	if [ ! $(ECO_OUT)/6_final.odb -nt $(ECO_OUT)/eco_v.odb ]; then \
	  cp $(ECO_OUT)/eco_v.odb $(ECO_OUT)/5_route.odb; \
	  cp $(FLOW_OUT)/5_route.sdc $(FLOW_OUT)/scan_chains.txt $(ECO_OUT)/; \
	  $(ORFS) FLOW_VARIANT=eco do-finish || exit 1; \
	  $(ORFS) FLOW_VARIANT=eco do-gds || exit 1; \
	fi

# The timing ECO after the repair; it writes the same variant's final
# database from its own route
flow-eco: flow-drc-repair
	if [ ! $(ECO_OUT)/eco_r.spef -nt $(ECO_OUT)/eco_r.odb ] || [ ! $(ECO_OUT)/eco_r_guides.txt -nt $(ECO_OUT)/eco_r.odb ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_r_extract \
	    CORNERS=slow ECO_INPUT=eco_r.odb ECO_SPEF=eco_r.spef ECO_GUIDES=eco_r_guides.txt || exit 1; \
	fi
	for step in $(ECO_STEPS); do \
	  IFS=: read corner mode repair input output <<< "$$step"; \
	  if [ ! $(ECO_OUT)/$$output.odb -nt $(ECO_OUT)/$$input.odb ]; then \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$$output \
	      CORNERS=$$corner ECO_MODE=$$mode ECO_REPAIR=$$repair ECO_INPUT=$$input.odb \
	      ECO_SPEF=eco_r.spef ECO_OUTPUT=$$output.odb $(ECO_ARGS) || exit 1; \
	  fi; \
	done
	if [ ! $(ECO_OUT)/$(ECO_LAST).odb -nt $(ECO_OUT)/$(ECO_GLOBAL).odb ]; then \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(ECO_LAST) \
	    ECO_INPUT=$(ECO_GLOBAL).odb ECO_OUTPUT=$(ECO_LAST).odb ECO_GUIDES=eco_r_guides.txt || exit 1; \
	fi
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
