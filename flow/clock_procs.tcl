# Clock tree procedures shared by the clock tree stage (flow/cts_balance.tcl,
# flow/cts_groups.tcl) and the clock session after global routing
# (flow/grt_clock_groups.tcl)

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

proc clock_branch_sinks_of_net {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks {*}[clock_branch_sinks $pin]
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
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Groups below one tree net: a list of {kind object sinks}, where kind is
# gate (object: the gate's instance) or net (object: {net register pins})
proc clock_groups_of_net {net} {
  set groups {}
  set registers {}
  set register_sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile* $master]} continue
    if {[string match ICG* $master]} {
      set sinks [clock_branch_sinks $pin]
      if {[llength $sinks]} {
        lappend groups [list gate $inst $sinks]
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend groups {*}[clock_groups_of_net [$output getNet]]
        }
      }
    } else {
      lappend registers $pin
      lappend register_sinks [clock_sta_pin $pin]
    }
  }
  if {[llength $registers]} {
    lappend groups [list net [list $net $registers] $register_sinks]
  }
  return $groups
}

# A buffer taken out of its net: its loads go on its input net
proc clock_buffer_remove {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The centre of some instance pins, in um
proc clock_pins_centre {pins dbu} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
}
