# Timing ECO on the routed database, one corner and one mode per session
# Each session extracts the routed wires, repairs hold (ECO_REPAIR = hold)
# or setup (setup), places the new cells, and reroutes only the nets whose
# pins were added, resized or moved. Hold buffers from the fast session
# are then seen by the slow session's setup repair.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(ECO_MODE)
source $::env(FLOW_DIR)/mode_sdc.tcl

# Routed timing before the repair
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Cells as routed
set block [ord::get_db_block]
array set routed_at {}
foreach inst [$block getInsts] {
  set routed_at([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$::env(ECO_REPAIR) eq "hold"} {
  # The kit's hold buffers, as in the hold sessions of flow/hold_repair.tcl
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only nets on those are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_at($name)] && [lindex $routed_at($name) 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 991 "ECO legalized with [llength $locked] unchanged cells locked."
check_placement

# Nets to reroute
# The detailed router keeps a net's old wires, so every net on a new,
# resized or moved cell loses them here and is routed afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists routed_at($name)] && $routed_at($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "ECO reroutes [dict size $touched] nets."
global_route -end_incremental

# A session that changed nothing leaves the routing alone, since any
# detailed route of this block walks the whole die.
# The pass limit is the flow's (DETAILED_ROUTE_END_ITERATION).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_REPAIR)_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[dict size $touched]} {
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_$::env(ECO_REPAIR)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Routed timing after the repair, once the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
