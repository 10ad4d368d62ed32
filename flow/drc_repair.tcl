# Repair of the detailed router's last violations on the routed database
# The first step of the ECO stage. Where the route ended with violations
# (its pass limit, DETAILED_ROUTE_END_ITERATION), they stood in one or two
# crowded spots: run 17's 111 after pass 5 all lay within 10 um of the north
# end of the deskew pin channel, beside the corner of a deskew SRAM, where
# passes no longer removed them. Rerouting there alone does not help, so the
# cells in and around each spot are legalized again with wider padding while
# every other cell stays locked, which spreads them into free sites nearby.
# Their nets and the nets named in the violations then lose their wires and
# are routed again.
#
# Inputs: DRC_INPUT, DRC_OUTPUT (in RESULTS_DIR), DRC_REPORT (the route's
# violation report), DRC_REPAIR_MARGIN (um around each violation),
# DRC_REPAIR_PAD (padding in sites on each side of the spread cells),
# DRC_REPAIR_RING (um around the windows where cells may make room)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(DRC_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Violations of the route, by their boxes and the nets they name
proc read_violations {path} {
  if {![file exists $path]} {
    utl::error FLW 960 "No violation report $path."
  }
  set boxes {}
  set nets {}
  set kinds 0
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr kinds
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
      close $fh
      utl::error FLW 961 "Line not understood in $path: $line"
    }
  }
  close $fh
  if {$kinds != [llength $boxes]} {
    utl::error FLW 962 "$path: $kinds violations but [llength $boxes] boxes."
  }
  return [list $boxes [lsort -unique $nets]]
}
lassign [read_violations $::env(DRC_REPORT)] boxes violation_nets
utl::info FLW 963 "Route left [llength $boxes] violations on [llength $violation_nets] nets."

if {[llength $boxes] == 0} {
  write_db $::env(RESULTS_DIR)/$::env(DRC_OUTPUT)
  exit
}

# Windows: each violation's box widened by the margin, overlapping ones joined
set margin $::env(DRC_REPAIR_MARGIN)
set windows {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set kept {}
  foreach other $windows {
    lassign $other a0 b0 a1 b1
    lassign $window w0 v0 w1 v1
    if {$a0 <= $w1 && $w0 <= $a1 && $b0 <= $v1 && $v0 <= $b1} {
      set window [list [expr {min($a0, $w0)}] [expr {min($b0, $v0)}] [expr {max($a1, $w1)}] [expr {max($b1, $v1)}]]
    } else {
      lappend kept $other
    }
  }
  lappend kept $window
  set windows $kept
}
foreach window $windows {
  utl::info FLW 964 [format "Repair window %.2f %.2f %.2f %.2f um" {*}$window]
}

remove_fillers
source $::env(FASTROUTE_TCL)
# Without -allow_congestion the incremental global route of run 27 took in
# nets that cross the overflowing cells of the routed database's wires, round
# after round, and had not ended after 55 minutes on one thread; the
# detailed router mends what the guides leave crowded
global_route -start_incremental -allow_congestion

# Cells to spread: placed standard cells that touch a window. Those in a
# ring of DRC_REPAIR_RING um around it may move to make room, with the
# flow's own padding; all others are locked. Clock tree cells, taps and the
# SRAMs are locked or fixed already and stay.
set spread {}
set ringed {}
set locked {}
set ring $::env(DRC_REPAIR_RING)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set inside 0
  foreach window $windows {
    lassign $window w0 v0 w1 v1
    if {$x0 < $w1 && $w0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      set inside 2
      break
    }
    if {$x0 < $w1 + $ring && $w0 - $ring < $x1 && $y0 < $v1 + $ring && $v0 - $ring < $y1} {
      set inside 1
    }
  }
  if {$inside == 2} {
    lappend spread $inst
  } elseif {$inside == 1} {
    lappend ringed $inst
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
array set placed_at {}
foreach inst [concat $spread $ringed] {
  set placed_at([$inst getName]) [$inst getLocation]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set spread_cells {}
foreach inst $spread {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    utl::error FLW 967 "The timer has no instance [$inst getName]."
  }
  lappend spread_cells $cell
}
set_placement_padding -instances $spread_cells -left $::env(DRC_REPAIR_PAD) -right $::env(DRC_REPAIR_PAD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set total 0.0
set farthest 0.0
foreach inst [concat $spread $ringed] {
  lassign $placed_at([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
utl::info FLW 965 [format "Spread %d cells in the windows with %d around them, %d of them moved (mean %.2f um, at most %.2f um), %d locked." \
  [llength $spread] [llength $ringed] $moved [expr {$moved ? $total / $moved : 0.0}] $farthest [llength $locked]]
check_placement

# Nets to route again: those of the spread cells, of the ring's cells that
# moved, and those in the violations
set touched {}
foreach inst [concat $spread $ringed] {
  if {$inst in $ringed && $placed_at([$inst getName]) eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $violation_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 966 "Repair reroutes [dict size $touched] nets."
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_repair.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# With DRC_SNAPSHOT_DIR set, the router writes its database after each pass
# (drt_iterN.odb), so that a route stopped by hand still leaves its last
# pass to judge
if {[info exists ::env(DRC_SNAPSHOT_DIR)] && $::env(DRC_SNAPSHOT_DIR) ne ""} {
  file mkdir $::env(DRC_SNAPSHOT_DIR)
  detailed_route_debug -snapshot_dir $::env(DRC_SNAPSHOT_DIR)
  set_debug_level DRT snapshot 1
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_drc_repair_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(DRC_OUTPUT)
