# Clock nets whose far loads see a slow edge
# On ASAP7 a clock net's wire is resistive enough that loads 40 um and more
# from their driver see the edge slowly. Run 17, routed: the deskew read
# tree's net clknet_1_1__leaf_u_deskew.u_read.out_clk spanned 74 um from
# its driver to seven leaf buffers, which saw 257 to 452 ps against 32 ps at
# the driver, and their registers came 125 ps after the rest of clk_h
# (insertion 501 ps, skew 161 ps). Nine leaf nets gave registers 58 to
# 184 ps at TT against sign-off's 60 ps clock slew limit, with 10 to 22 ps
# at their drivers.
#
# Each clock net (signal type CLOCK) whose loads see a slow edge at this
# corner, more than 25 ps over the driver's own (the wire's share), gets one
# buffer of the tree's cell at the centre of those loads, driving them. A
# slow edge is over ECO_CLOCK_SLEW at a register or SRAM clock pin, and over
# ECO_CLOCK_TREE_SLEW at a buffer, inverter or clock gate of the tree, whose
# own output restores the edge (a tree net of the builder's at 50 ps is
# left alone: a buffer there would delay a whole branch). The builder's
# dummy loads (no output connected) are never counted. Loads spread over more than 30 um are split
# along their longer side until each group spans 30 um at most, each group
# with its own buffer.
proc eco_clock_group {pins {most 0}} {
  # pins: list of {pin x y iterm}; returns a list of groups of at most
  # "most" pins where it is above 0
  set xs {}; set ys {}
  foreach p $pins {
    lappend xs [lindex $p 1]
    lappend ys [lindex $p 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($dx <= 30.0 && $dy <= 30.0 && ($most == 0 || [llength $pins] <= $most))} {
    return [list $pins]
  }
  # Halved along the longer side until every group spans 30 um at most:
  # split once only, run 21 grouped lane 9's marker lock register at
  # (62, 25) um with one at (100, 146) um, put their buffer between them
  # at (81, 86), and routed the register at 69.0 ps at TT.
  set axis [expr {$dx > $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_clock_group [lrange $sorted 0 [expr {$half - 1}]] $most] \
                 [eco_clock_group [lrange $sorted $half end] $most]]
}

# The centre of a group of loads ({pin x y iterm} in um)
proc eco_group_centre {group} {
  set x 0.0; set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# One buffer at the centre of a group of loads ({pin x y iterm} in um), or
# at the place given (a list of x and y in um), driving them from their
# net. Made in the database: insert_buffer stops with a floating-point
# exception in the legalizer on a routed database (OpenROAD 26Q2). Returns
# the buffer's place in um.
proc eco_split_group {block master name new_name sig_type net_name group {place {}}} {
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $place]} {
    lassign $place x y
  } else {
    lassign [eco_group_centre $group] x y
  }
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block $new_name]
  $new_net setSigType $sig_type
  [$inst findITerm A] connect [$block findNet $net_name]
  [$inst findITerm Y] connect $new_net
  foreach load $group {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

proc eco_clock_split {block prefix} {
  set sink_limit $::env(ECO_CLOCK_SLEW)
  set tree_limit $::env(ECO_CLOCK_TREE_SLEW)
  set cell BUFx16f_ASAP7_75t_SL
  set dbu [$block getDbUnitsPerMicron]
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $name
      } elseif {[$iterm isInputSignal]} {
        set drives 0
        set tree [string match {*BUF*} [[$inst getMaster] getName]]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set drives 1
          }
        }
        foreach pattern {*INV* ICG*} {
          set tree [expr {$tree || [string match $pattern [[$inst getMaster] getName]]}]
        }
        if {$tree && !$drives} {
          continue
        }
        set box [$inst getBBox]
        lappend loads [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm \
                         [expr {$tree ? $tree_limit : $sink_limit}]]
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      continue
    }
    set driver_slew [get_property [get_pins $driver] slew_max]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set slow {}
    set near {}
    set any_far 0
    set worst 0.0
    foreach load $loads {
      set slew [get_property [get_pins [lindex $load 0]] slew_max]
      # A register or SRAM clock pin far from its driver counts too: run 20
      # routed g_lane[1].u_gearbox.invalid_count_q[2], 78 um from its leaf
      # buffer, at 122 ps at TT where the global route's parasitics gave it
      # under 55 ps.
      set far 0
      if {[info exists ::env(ECO_CLOCK_FAR)] && [lindex $load 4] == $sink_limit} {
        set distance [expr {(abs([lindex $load 1] * $dbu - $driver_x) + abs([lindex $load 2] * $dbu - $driver_y)) / $dbu}]
        set far [expr {$distance > $::env(ECO_CLOCK_FAR)}]
        set any_far [expr {$any_far || $far}]
      }
      if {($slew > [lindex $load 4] && $slew - $driver_slew > 25.0) || $far} {
        lappend slow $load
        set worst [expr {max($worst, $slew)}]
      } elseif {[info exists ::env(ECO_CLOCK_FAR)] && [info exists ::env(ECO_CLOCK_NEAR)]
                && [lindex $load 4] == $sink_limit && $distance > $::env(ECO_CLOCK_NEAR)} {
        lappend near $load
      }
    }
    # A far load's buffer stands at the far end of the net's wire, and the
    # registers left on the wire before it see its slow edge: run 33 split
    # the loads past 55 um of clknet_3_2__leaf_g_lane[18].u_am_lock.data_clk
    # onto grt_clkbuf_63, 61 um from the driver, and routed the four left
    # 49 to 53 um away, 10 um short of it, at 66.3 to 67.8 ps at TT (limit
    # 60), where registers as far on nets without a far load read up to
    # 53.0 ps. On a net with a far load, every register or SRAM clock pin
    # past ECO_CLOCK_NEAR um joins the far ones.
    if {$any_far} {
      foreach load $near {
        lappend slow $load
        set worst [expr {max($worst, [get_property [get_pins [lindex $load 0]] slew_max])}]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    lappend plans [list [$net getName] $driver $driver_slew $slow $worst]
  }
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach plan $plans {
    lassign $plan net_name driver driver_slew slow worst
    foreach group [eco_clock_group $slow] {
      lassign [eco_split_group $block $master ${prefix}_clkbuf_$count ${prefix}_clknet_$count CLOCK \
                 $net_name $group] x y
      set name ${prefix}_clkbuf_$count
      utl::info FLW 994 [format "%s on %s (driver %.0f ps, load up to %.0f ps) at %.1f %.1f for %d loads, first %s" \
        $name $net_name $driver_slew $worst $x $y [llength $group] [lindex $group 0 0]]
      incr count
    }
  }
  utl::info FLW 995 "ECO clock split: $count buffers on [llength $plans] clock nets."
}

# Register group gates with registers far from the gate
# Run 28 placed several lanes' marker lock counters (countdown_q) near the
# north edge, 100 um from their lane's clock gate, and their leaf nets gave
# them 447 to 495 ps on the global route against 446 ps for the rest of
# clk_q; the group pads then took the whole tree up to them. Each group of
# a gate's registers more than ECO_CLOCK_CLONE_FAR um from the gate, or
# later than ECO_CLOCK_CLONE_LATE ps (behind a split buffer of the first
# clock session, say), gets a copy of the gate (NAME_far_N, the same cell,
# enable and test enable) at its centre, and a group of more than
# ECO_CLOCK_CLONE_BUFFERED registers a tree buffer below the copy: in run 28
# the unbuffered copies (ICGx2) drove up to 43 registers at up to 115 ps
# of clock slew at TT (limit 60). A group holds at most
# ECO_CLOCK_CLONE_MOST registers: in run 29 one buffered copy drove 66
# registers over 30 um at up to 75.3 ps at TT, where run 28's buffered
# copies of up to 43 registers stayed within 47.9 ps. The copy is clocked
# from the net of the gate's own dividing gate's tree whose driver arrival,
# plus 0.3 ps a um of wire, is nearest the gate's own clock arrival.
# Buffers left without loads are taken out.
proc eco_clock_gate_source {net} {
  # The dividing gate (or its region copy) above a tree net, through
  # buffers and inverters
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc eco_clock_gate_clones {block} {
  set far $::env(ECO_CLOCK_CLONE_FAR)
  set late $::env(ECO_CLOCK_CLONE_LATE)
  set buffered $::env(ECO_CLOCK_CLONE_BUFFERED)
  set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_reset.* [$inst getName]]} continue
    lappend gates $inst
  }
  set plans {}
  set clones 0
  set moved 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set source [eco_clock_gate_source [$clock_pin getNet]]
    if {$source eq "" || ![string match u_clock_reset.* [$source getName]]} continue
    lassign [$gate getLocation] gate_x gate_y

    # Registers below the gate through buffers and inverters
    set registers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {![regexp {^(ICG|fakeregfile|DLL)} $master]} {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set distance [expr {abs($x - $gate_x / double($dbu)) + abs($y - $gate_y / double($dbu))}]
          set arrival [get_property [clock_sta_pin $iterm] arrival_max_rise]
          if {$distance > $far || ([string is double -strict $arrival] && $arrival > $late)} {
            lappend registers [list [$inst getName] $x $y $iterm]
          }
        }
      }
    }
    if {![llength $registers]} continue

    # Tree nets of the gate's dividing gate, with their driver's arrival
    set target [get_property [clock_sta_pin $clock_pin] arrival_max_rise]
    set candidates {}
    set queue [list [[$source findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $net [get_property [clock_sta_pin $driver] arrival_max_rise] $x $y]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend queue $output }
        }
      }
    }

    foreach group [eco_clock_group $registers $::env(ECO_CLOCK_CLONE_MOST)] {
      lassign [eco_group_centre $group] x y
      # Tree nets whose driver lies within 25 um of the copy, or the
      # nearest one: the wire estimate is poor over longer clock wires
      set nearest ""
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x * $dbu) + abs($net_y - $y * $dbu)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set reach [expr {max(25.0, $nearest)}]
      set buffer_delay [expr {[llength $group] > $buffered ? 20.0 : 0.0}]
      set best ""
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        if {![string is double -strict $arrival]} continue
        set distance [expr {(abs($net_x - $x * $dbu) + abs($net_y - $y * $dbu)) / $dbu}]
        if {$distance > $reach} continue
        set cost [expr {abs($arrival + 0.3 * $distance + $buffer_delay - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
        }
      }
      # No copy is made whose best tree net misses the gate's arrival by
      # more than ECO_CLOCK_CLONE_MISS ps: in run 30 one for 3 registers
      # took a net at 462.9 ps against 342.0 ps at the gate, and clk_h's
      # insertion reached 453.4 ps on the global route (limit 420). Run
      # 29's copies, which passed, differed by 60.5 ps at most.
      if {$best ne "" && $best_cost <= $::env(ECO_CLOCK_CLONE_MISS)} {
        lappend plans [list $gate $group $x $y $best $best_arrival $target]
      } elseif {$best ne ""} {
        utl::info FLW 989 [format "%s: no copy for %d registers, the nearest tree arrival misses by %.1f ps." \
          [$gate getName] [llength $group] $best_cost]
      }
    }
  }

  # Copies made once every arrival has been read: timing read after an edit
  # sees nets without parasitics
  foreach plan $plans {
    lassign $plan gate group x y best best_arrival target
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_far_$clones"]
    set clone_net [odb::dbNet_create $block "[$gate getName]_far_${clones}_gclk"]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm CLK] connect $best
    [$clone findITerm GCLK] connect $clone_net
    set register_net $clone_net
    if {[llength $group] > $buffered} {
      set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_far_${clones}_buffer"]
      set register_net [odb::dbNet_create $block "[$gate getName]_far_${clones}_buffered"]
      $register_net setSigType CLOCK
      [$buffer findITerm A] connect $clone_net
      [$buffer findITerm Y] connect $register_net
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 0.27) * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    foreach register $group {
      set iterm [lindex $register 3]
      $iterm disconnect
      $iterm connect $register_net
    }
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    utl::info FLW 996 [format "%s for %d registers at %.1f %.1f, clock from %s (%.1f ps against %.1f ps at the gate)" \
      [$clone getName] [llength $group] $x $y [$best getName] $best_arrival $target]
    incr clones
    incr moved [llength $group]
  }

  # Tree buffers left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  utl::info FLW 997 "Gate copies: $clones for $moved far registers, $removed tree buffers without loads taken out."
}
