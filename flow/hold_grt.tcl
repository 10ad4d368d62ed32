# Hold repair on global-route parasitics, one corner and one mode per session
# In run 14 the placement estimate showed hold met at every corner, while
# global-route parasitics of the same database showed 1,449 fast-corner
# misses down to -52.5 ps: the clk_h trunk between its balancing buffers
# routes about half again as long as its Steiner estimate, which adds up to
# 60 ps at some gated subtrees. Hold is therefore repaired again here, after
# global routing, with the routed nets' parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/grt_pre.tcl

set mode $::env(HOLD_MODE)
source $::env(FLOW_DIR)/mode_sdc.tcl
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min

global_route -start_incremental
# Hold-only sessions may use the kit's hold buffers, as in hold_repair.tcl
if {$::env(HOLD_MODE) eq "func" && $::env(CORNERS) eq "slow"} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
} else {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
