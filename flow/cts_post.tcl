# Clock trees joined and balanced, then constraints again and repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Database names keep their escaped brackets, as the timing commands want them
proc clock_sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc clock_sta_net {net} {
  return [get_nets [$net getName]]
}

# Register clock pins behind one load pin of a clock net
proc clock_branch_sinks {pin} {
  set sinks {}
  set queue [list $pin]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile* $master]} continue
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      lappend sinks [clock_sta_pin $pin]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal]} {
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

proc clock_mean_arrival {sinks} {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

# Dividing gates back on the root
foreach pin $::clock_divider_pins {
  $pin connect $::clock_root_net
}
delete_clock [get_clocks clk_core_gated]
set_propagated_clock [all_clocks]

# SRAM clock pins on the register trees
# Each pin goes to the nearest leaf net of its own tree that drives registers
# without a register group gate in between.
foreach {pin tree_net} $::clock_sram_pins {
  set leaves {}
  set queue [list $tree_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[string match fakeregfile* $master] || [string match ICG* $master]} continue
      if {![regexp {^(BUF|INV)} $master]} {
        lappend leaves $net
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  lassign [[$pin getInst] getLocation] sram_x sram_y
  set sram_y [expr {$sram_y + [[[$pin getInst] getBBox] getDY] / 2}]
  set best ""
  foreach net [lsort -unique $leaves] {
    foreach output [$net getITerms] {
      if {[$output isOutputSignal]} {
        lassign [[$output getInst] getLocation] x y
      }
    }
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}
estimate_parasitics -placement

# Root buffer
# The scan mux alone drives the three gates and the reset synchronizer's
# tree over about 60 um, which slows the gates' clock edge by about 100 ps.
set gate_x 0
set gate_y 0
foreach pin $::clock_divider_pins {
  lassign [[$pin getInst] getLocation] x y
  incr gate_x $x
  incr gate_y $y
}
set location [list [expr {$gate_x / 3.0 / $dbu}] [expr {$gate_y / 3.0 / $dbu}]]
insert_buffer -net [clock_sta_net $::clock_root_net] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location $location -buffer_name clock_root_buffer -net_name clock_root
set mux_net [[[$block findInst u_clock_reset.u_core_mux.u_select] findITerm Y] getNet]
foreach pin [$mux_net getITerms] {
  if {[$pin isInputSignal]} {
    set root_net [[[$pin getInst] findITerm Y] getNet]
  }
}
estimate_parasitics -placement

# Trees balanced at the root
# Every branch of the root (the three gates and the reset synchronizer's
# tree) is padded with buffers ahead of it until the mean arrival of its
# registers is within half a buffer of the latest branch.
set branches {}
set target 0.0
foreach pin [$root_net getITerms] {
  if {![$pin isInputSignal]} continue
  set sinks [clock_branch_sinks $pin]
  lappend branches $pin $sinks
  set target [expr {max($target, [clock_mean_arrival $sinks])}]
}
set pad 0
foreach {pin sinks} $branches {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  while {$target - [clock_mean_arrival $sinks] > 9.0} {
    insert_buffer -net [clock_sta_net [$pin getNet]] -load_pins [clock_sta_pin $pin] \
      -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name clock_pad_$pad -net_name clock_pad
    incr pad
    estimate_parasitics -placement
  }
  puts [format "Clock branch %s: %d registers, mean arrival %.1f ps against %.1f ps" \
    [$inst getName] [llength $sinks] [clock_mean_arrival $sinks] $target]
}
detailed_placement

# Constraints again once the tree is built
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
source $::env(FLOW_DIR)/vt_share.tcl
