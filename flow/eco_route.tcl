# Detailed route of the timing ECO: one for all its sessions (flow/eco.tcl)
# Nets that kept their detailed wires lose their global-route guides here,
# so that the router leaves them as they are and the extraction that the
# sessions timed them with still holds; nets without wires keep their
# guides and are routed. The router still walks the whole die in its first
# pass (an hour on 12 threads in a probe on run 17), then only the windows
# with violations.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(FLOW_DIR)/fastroute.tcl

set block [ord::get_db_block]
set routed 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
utl::info FLW 996 "ECO route: $routed nets keep their wires, [llength $open] nets to route."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[llength $open]} {
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_route_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
