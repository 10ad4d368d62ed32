# Timing ECO on the routed database, one corner and one mode per session
# A session edits cells and routes the changed nets globally only; the
# sessions then share one detailed route (flow/eco_route.tcl), since any
# detailed route of this block walks the whole die (run 17: its first pass
# on a routed database took as long as on an empty one).
#
# Parasitics: nets that keep their detailed wires take the extraction of
# the routed database before the ECO (ECO_SPEF); nets that lost them in an
# earlier session take the placement estimate (flow/spef_merge.py), as do
# the nets that a repair changes. The global-route estimate serves neither:
# it needs every net's guides, which the sessions do not keep (below), and
# a repair on it stopped on a routed net whose guides miss a pin (RSZ-0074).
#
# ECO_REPAIR is one of
#   clock  clock nets whose far loads see a slow edge get a buffer at those
#          loads (flow/eco_clock.tcl); made in the database, so the session
#          ends there (the parasitics estimator does not follow such edits:
#          EST-0104 in a repair after them)
#   design signal nets' slew and capacitance, with the case-held ports
#          released
#   hold   hold repair with the kit's hold buffers
#   setup  setup repair, keeping the hold margin
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/grt_pre.tcl

set mode $::env(ECO_MODE)
source $::env(FLOW_DIR)/mode_sdc.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

# Parasitics as described above.
proc eco_unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend names [$net getName]
  }
  return $names
}
proc eco_read_parasitics {block stem} {
  set dir $::env(RESULTS_DIR)
  estimate_parasitics -placement -spef_file $dir/${stem}_est.spef
  set names [eco_unrouted_nets $block]
  set f [open $dir/${stem}_nets.txt w]
  puts $f [join $names "\n"]
  close $f
  exec python3 $::env(FLOW_DIR)/spef_merge.py $dir/$::env(ECO_SPEF) $dir/${stem}_est.spef \
    $dir/${stem}_nets.txt $dir/${stem}.spef >@ stdout
  read_spef $dir/${stem}.spef
  file delete $dir/${stem}_est.spef
  utl::info FLW 992 "ECO parasitics: [llength $names] nets without detailed wires take the placement estimate."
}
eco_read_parasitics $block ${stem}_in

report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

source $::env(FLOW_DIR)/scan_port_hold.tcl

# Cells as they stand
array set placed_at {}
foreach inst [$block getInsts] {
  set placed_at([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
# The incremental global route writes more guides than it read: on run 17
# the database doubled in each session (213 MB to 4.1 GB over seven) while
# the guides were kept, and still grew by half (1.82 to 2.69 million) where
# they were cleared before it wrote them. Nets that keep their detailed
# wires need none (their parasitics are extracted, and the ECO's route
# leaves them alone), so only the nets without wires keep guides when the
# session writes its database.
proc eco_guide_count {block} {
  set count 0
  foreach net [$block getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}
utl::info FLW 980 "ECO guides at the start: [eco_guide_count $block]."
switch $::env(ECO_REPAIR) {
  clock {
    source $::env(FLOW_DIR)/eco_clock.tcl
    eco_clock_split $block $stem
  }
  design {
    # Case-held nets (scan_en, the scan inputs, test_mode) are released for
    # the slew repair, as in flow/hold_repair.tcl, then held again.
    foreach port {test_mode scan_en scan_in[*]} {
      unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    source $::env(FLOW_DIR)/mode_sdc.tcl
  }
  hold {
    # The kit's hold buffers, as in the hold sessions of flow/hold_repair.tcl
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    if {$mode eq "shift"} {
      eco_scan_port_hold $block $stem
    }
  }
  setup {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  default {
    utl::error FLW 993 "ECO_REPAIR is $::env(ECO_REPAIR), not clock, design, hold or setup."
  }
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only nets on those are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_at($name)] && [lindex $placed_at($name) 2] eq [[$inst getMaster] getName]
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

# Nets on new, resized or moved cells lose their detailed wires; the
# detailed router keeps a net's old wires otherwise.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists placed_at($name)] && $placed_at($name) eq $now} {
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
utl::info FLW 990 "ECO session changes [dict size $touched] nets."
global_route -end_incremental
# Nets without detailed wires need guides for the ECO's route. The
# incremental route does not route a changed net whose old guides were
# cleared (3 of 478 in run 17's fast func session, also after a pin was
# reconnected): such a net gets guides over its pins' bounding box, one
# gcell wider, on M1 to M5.
proc eco_unguided {block} {
  set nets {}
  foreach name [eco_unrouted_nets $block] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}
proc eco_box_guides {block net} {
  set tech [[ord::get_db] getTech]
  set step 570
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set xs {}; set ys {}
  foreach b $boxes {
    lappend xs [$b xMin] [$b xMax]
    lappend ys [$b yMin] [$b yMax]
  }
  set die [$block getDieArea]
  set x1 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $step - 1) * $step)}]
  set y1 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $step - 1) * $step)}]
  set x2 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $step + 2) * $step)}]
  set y2 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $step + 2) * $step)}]
  set layers {M1 M2 M3 M4 M5}
  foreach layer $layers via {M2 M3 M4 M5 M5} {
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    if {$layer eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}
set unguided [eco_unguided $block]
foreach net $unguided {
  eco_box_guides $block $net
}
utl::info FLW 983 "ECO box guides for [llength $unguided] nets without detailed wires or guides."
if {[llength [eco_unguided $block]]} {
  utl::error FLW 981 "Nets without detailed wires and guides remain after the global route."
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
utl::info FLW 982 "ECO guides at the end: [eco_guide_count $block]."
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Timing after the session; the changed nets carry the repair's placement
# estimate (the next session reads them from the global routes)
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
