# Craton-GMP on ASAP7 with OpenROAD-flow-scripts

export DESIGN_NAME     = craton_gmp
export DESIGN_NICKNAME = craton_gmp
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/craton_pkg.sv \
                       $(filter-out %/craton_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC           = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC          = $(PROJECT_DIR)/constraints/shift.sdc

# SRAM views; the kit has the typical Liberty only, used at every corner
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Wire estimates, with clock nets on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical corner, loaded alone in one hold repair session (flow/flow.mk)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLVT_MAX_SHARE  = 0.28

# Synthesis: flat, with adders and all other logic left to one ABC pass on the
# speed script, which meets 1.125 GHz better than the kit's adder cells
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -flatten -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Floorplan
# The outline is fixed at RTL freeze (specification, Floorplan): the core was
# derived once from the synthesized cell and SRAM area at 52% utilization,
# near-square in whole rows and sites, with a 2.16 um margin to the die. A
# later netlist change no longer moves it; scripts/check_floorplan.tcl fails
# when the database's outline differs.
export CORE_TARGET_UTIL   = 0.52
export DIE_AREA           = 0 0 156.06 156.06
export CORE_AREA          = 2.16 2.16 153.90 153.90
export MACRO_MASTER       = fakeregfile_128x64
# The SRAM pin channel was 9 um until run 12, where routing demand was highest
# in it and detailed routing did not converge.
export MACRO_CHANNEL      = 14.0
export MACRO_HALO         = 1.08
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_stacks.tcl
# One M6 to M8 stack every 0.96 um along each strap (six M7 tracks)
export PDN_STACK_PITCH    = 0.96
# Rows from an SRAM to the core edge whose rail ends lie farther than this
# from the grid's M5 get a strap of their own (flow/pdn_strips.tcl)
export PDN_STRIP_REACH    = 3.0
export PDN_STRIP_INSET    = 0.3
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export M7_RESERVED_EVERY  = 3

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_ease.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
# The channel between the deskew SRAMs (x 49.2 to 63.2 um) takes cells at
# half the density elsewhere in global placement (flow/place_ease.tcl) at its
# south mouth with the rows below it, in front of SRAMs 0 and 2's read data
# pins, and in front of SRAMs 1 and 3's read and write data pins (y 78.0 to
# 96.8 um).
export PLACE_EASE_REGION  = 46 34 67 54 46 76 67 98
export PLACE_EASE_DENSITY = 50
export PRE_RESIZE_TCL     = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL    = $(FLOW_DIR)/resize_post.tcl
export SCAN_CHAINS        = 16
export SCAN_ORDER_FILE    = $(RESULTS_DIR)/scan_chains.txt
export PLACE_DENSITY_LB_ADDON = 0.10
# One free site beside every cell gives the router room for pin access on M2
# and M3, where runs 11 and 12 left most of their violations.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Hold is repaired in flow/hold_repair.tcl, one corner at a time, and the
# flow's own repairs leave it alone.
export HOLD_SLACK_MARGIN  = -200
# Run 13, repaired to 5 ps on the estimate, missed hold at sign-off by up to
# 68.6 ps at FF and 47.3 ps at TT where its routed clock leaves came later
# than estimated; the margin is now 15 ps and TT has a session of its own.
export FLOW_HOLD_MARGIN   = 15
export SETUP_SLACK_MARGIN = 0
# Repair on the estimate aims 20% under the slew and load limits, since run
# 13 routed 243 pins over 320 ps with none before routing.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# Clock tree
# The dividing gates come off the root for the build and are balanced at the
# root afterwards, and the SDC is read again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_pre.tcl
export CLOCK_CORE_LEAD    = 40
# Clock regions, each with its own dividing gates: west and east of x = 90
# um, which keeps the marker locks and the deskew group in the west region,
# and the FIFO with the mapper in the east
export CLOCK_REGION_EDGES = 90
export POST_CTS_TCL       = $(FLOW_DIR)/cts_post.tcl
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets \
                            -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                            -root_buf BUFx16f_ASAP7_75t_SL

# Detailed routing
# Antennas are repaired after global routing. The repair after detailed
# routing would route the whole block again (about 50 minutes a pass at this
# size, seen on run 13's database), so it is left out and sign-off judges the
# routed result.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Detailed routing stops after 16 passes, so that a route that stalls on a few
# markers still writes its database for the ECO stage and sign-off to judge.
# Run 16 went from 28 to 27 violations over passes 10 to 12 (31 minutes), and
# the router's default of 64 passes would have spent hours more there.
export DETAILED_ROUTE_END_ITERATION = 16
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# The ECO stage's first step spreads the cells within 3 um of each violation
# that the route left, with two sites of padding a side, while the cells up
# to 5 um around may move to make room (flow/drc_repair.tcl). On run 17's
# placement and its 111 violations after pass 5 this moved 810 cells by
# 5.5 um on average, at most 24.5 um.
export DRC_REPAIR_MARGIN = 3
export DRC_REPAIR_PAD    = 2
export DRC_REPAIR_RING   = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

export SKIP_REPORT_METRICS = 1
