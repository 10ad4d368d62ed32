# Dividing gates cloned per region
# Built from one central gate each, the three datapath trees part at the
# centre of the core and cross the whole die on their own, so a crossing
# register and its launching register were up to 117 ps apart after routing
# (run 14, clk_q to clk_h), where the routed trunks were slower than their
# estimate. Here the core is split at CLOCK_REGION_EDGES (x in um), and every
# region gets its own core, half and quarter gate, side by side at the
# centre of the region's loads, so that the three trees of a region share
# their way there from the trunk buffer (flow/cts_balance.tcl). The clones
# take the gate's enable and test enable, and the constraints name them with
# the original.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_edges [lmap edge $::env(CLOCK_REGION_EDGES) {expr {round($edge * $dbu)}}]

proc clock_region {x edges} {
  set region 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr region
    }
  }
  return $region
}

# Registers behind a load, through a register group gate
proc clock_load_sinks {load} {
  set inst [$load getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set ::clock_gates {}
set ::clock_gate_region [dict create]
set region_loads [dict create]
set region_gates [dict create]
foreach gate {u_core_gate u_half_gate u_quarter_gate} {
  set original [$block findInst u_clock_reset.$gate.u_icg]
  set clock_net [[$original findITerm GCLK] getNet]

  # Loads by the region of their pin; the clock and reset unit's own
  # registers (phase counter, reset synchronizers) stay together
  set loads [dict create]
  set unit_loads {}
  set sinks [dict create]
  foreach load [$clock_net getITerms] {
    if {![$load isInputSignal]} continue
    if {[string match u_clock_reset.* [[$load getInst] getName]]} {
      lappend unit_loads $load
      continue
    }
    lassign [$load getAvgXY] found x y
    set region [clock_region $x $region_edges]
    dict lappend loads $region $load
    dict incr sinks $region [clock_load_sinks $load]
  }

  # The region with most registers keeps the original gate and the unit's
  # registers. A region with only a few registers gives them to it, since a
  # clone there would need a long chain of pads to reach the others' arrival.
  set largest ""
  dict for {region count} $sinks {
    if {$largest eq "" || $count > [dict get $sinks $largest]} {
      set largest $region
    }
  }
  if {$largest eq ""} {
    set largest 0
  }
  dict lappend loads $largest {*}$unit_loads
  dict for {region count} $sinks {
    if {$region != $largest && $count < 8} {
      dict lappend loads $largest {*}[dict get $loads $region]
      dict unset loads $region
    }
  }

  dict for {region members} $loads {
    if {$region == $largest} {
      set gate_inst $original
    } else {
      set gate_inst [odb::dbInst_create $block [$original getMaster] u_clock_reset.$gate.u_icg_region_$region]
      foreach pin {ENA SE} {
        [$gate_inst findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      set gate_net [odb::dbNet_create $block u_clock_reset.$gate.clock_region_$region]
      $gate_net setSigType CLOCK
      [$gate_inst findITerm GCLK] connect $gate_net
      foreach load $members {
        $load disconnect
        $load connect $gate_net
      }
    }
    lappend ::clock_gates $gate_inst
    dict set ::clock_gate_region [$gate_inst getName] $region
    dict lappend region_gates $region $gate_inst
    dict lappend region_loads $region {*}$members
    puts [format "Clock gate %s: region %d, %d loads" [$gate_inst getName] $region [llength $members]]
  }
}

# A region's gates side by side at the centre of all its loads
dict for {region gates} $region_gates {
  set sum_x 0.0
  set sum_y 0.0
  set members [dict get $region_loads $region]
  foreach load $members {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $members])}]
  set y [expr {round($sum_y / [llength $members])}]
  set offset [expr {-[llength $gates] / 2}]
  foreach gate_inst $gates {
    $gate_inst setLocation [expr {$x + $offset * 3 * $dbu}] $y
    $gate_inst setPlacementStatus PLACED
    incr offset
  }
}
global_connect
