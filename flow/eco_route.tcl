# Detailed route of the timing ECO: one for all its sessions (flow/eco.tcl)
# The sessions keep guides only on the nets without wires, since their
# incremental global routes multiply guides. Run 18 routed with the other
# nets' guides cleared, and the router stopped in its third pass with
# DRT-1231 on three of those nets' pins. Here every net that keeps its wires
# gets its guides back as they were before the ECO (ECO_GUIDES, written by
# flow/eco_extract.tcl from the routed database), one copy each; nets
# without wires keep the sessions' guides.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(FLOW_DIR)/fastroute.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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
set restored 0
set f [open $::env(RESULTS_DIR)/$::env(ECO_GUIDES)]
while {[gets $f line] >= 0} {
  lassign [split $line "\t"] name layer via x1 y1 x2 y2 term
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  incr restored
}
close $f
utl::info FLW 996 "ECO route: $routed nets keep their wires ($restored guides restored), [llength $open] nets to route."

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
