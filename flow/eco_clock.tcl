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
proc eco_clock_group {pins} {
  # pins: list of {pin x y iterm}; returns a list of groups
  set xs {}; set ys {}
  foreach p $pins {
    lappend xs [lindex $p 1]
    lappend ys [lindex $p 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($dx <= 30.0 && $dy <= 30.0)} {
    return [list $pins]
  }
  # Halved along the longer side until every group spans 30 um at most:
  # split once only, run 21 grouped lane 9's marker lock register at
  # (62, 25) um with one at (100, 146) um, put their buffer between them
  # at (81, 86), and routed the register at 69.0 ps at TT.
  set axis [expr {$dx > $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_clock_group [lrange $sorted 0 [expr {$half - 1}]]] \
                 [eco_clock_group [lrange $sorted $half end]]]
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
      }
      if {($slew > [lindex $load 4] && $slew - $driver_slew > 25.0) || $far} {
        lappend slow $load
        set worst [expr {max($worst, $slew)}]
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
