# Register groups of the clocks balanced on the global route's parasitics
# (the second clock session after global routing, when CLOCK_GRT_SKEW is
# set, in ps)
# Run 20's clk_q skew (104.6 ps routed, 103.0 ps at global routing) lay
# between register groups, set by the arrival at their gates' clock pins:
# lane gearbox gates of one kind took 57 to 64 ps from clock pin to
# registers whether early or late, while their clock pins saw 287 ps
# (g_lane[13]'s half gate) to 394 ps (g_lane[4]'s). On the placement
# estimate of the tree stage the same two gates stood 78 ps apart, and the
# global route then added 31 ps to the late one and 7 ps to the early one,
# so balancing on that estimate (flow/cts_groups.tcl, a trial) cannot
# place them. clk_core's insertion (354.3 ps routed against 350) is set by
# 126 registers below a chain of the tree builder's delay buffers.
#
# Here each clock's registers below its dividing or core gate (all copies
# together; scan lockup latches left out) are read once on the global
# route's parasitics at the slow corner, and the plan works on those
# arrivals as it moves them:
# - trims, up to CLOCK_GRT_TRIM a clock: a delay buffer of the builder's on
#   the way to the clock's latest register is taken out (nearest the
#   register first) when every register below it then stays within
#   CLOCK_GRT_SKEW of the clock's new latest register;
# - group pads: each register group (a gate's, or the registers of a tree
#   net) whose earliest register comes more than CLOCK_GRT_SKEW before the
#   clock's latest gets pads ahead of it, as many as close the gap at
#   CLOCK_GRT_PAD_STEP ps a pad without taking the group's own latest
#   register past the clock's latest;
# - leaf pads: the same for each leaf net's registers, for groups whose
#   far registers hang on a buffer of the first clock session's and leave
#   the group no room as a whole;
# - crossing pads (when CLOCK_GRT_OFFSET is set, in ps): each register pair
#   of a path from one divided clock to another whose offset, as the plan
#   leaves it, exceeds CLOCK_GRT_OFFSET gets pads on the earlier register's
#   leaf net (eco_clock_crossing_pads below).
# Nothing is measured again in this session (the estimator does not follow
# database edits, EST-0104); the next sessions and the clock report read
# the result. Trial on run 22's first clock session (own scripts, clock
# report at slow on the global route's parasitics): clk_q skew 93.7 ->
# 66.2 ps, clk_core insertion 359.5 -> 353.5 ps, clk_h skew 52.3 -> 50.0 ps;
# clk_core to clk_q offset -63.1 -> -75.8 ps (limit 80).
#
# A session of its own after the first clock session's splits
# (flow/eco_clock.tcl), which must be routed first: read before them, clk_h's
# latest register was a deskew read register at 559.1 ps behind the leaf
# net that the splits mend. A gate's pads go between its clock pin and its
# net, a register group's between its registers and their net.
# Pads for registers from low to high ps against the clock's latest: as many
# as bring the earliest within the window, without taking the latest past
# the clock's latest; 0 when none is needed or there is no room
proc eco_clock_pad_count {low high latest window step} {
  if {$latest - $low <= $window} {
    return 0
  }
  set want [expr {int(ceil(($latest - $window - $low) / $step))}]
  set room [expr {int(floor(($latest - $high) / $step))}]
  return [expr {max(0, min($want, $room))}]
}

proc eco_clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan lockup latches only pass a chain on and are left as they are; the
# tree builder's dummy loads (CKINVDC cells, no output) are no registers:
# run 23's first plan gave one on an upper clk_q tree net ten pads
proc eco_clock_is_register {sink} {
  set sink_inst [sta::sta_to_db_inst [$sink instance]]
  if {[string match DLL* [[$sink_inst getMaster] getName]]} {
    return 0
  }
  foreach other [$sink_inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Moves of single registers onto another tree net of their own gate
# A register's candidates are the tree nets of its gate (reached from the
# register through buffers only, so that the polarity stays), each driven by
# a buffer, and none that clocks an SRAM: the SRAMs' data inputs have the
# least hold to spare. Its arrival there is read as the driver's arrival
# plus 0.3 ps a um of wire to the register, among the nets whose driver
# lies within 25 um of the register (or the nearest one), and at most
# CLOCK_GRT_MOVE_MOST registers join one net, so that the load added to a
# net above others moves their arrivals little; a net whose driver lies
# more than CLOCK_GRT_MOVE_FAR um away serves only with pads, which stand
# by the register. A net earlier than "low"
# serves with pads (CLOCK_GRT_PAD_STEP ps each) between it and the
# register, as few as bring the register to "low" or later; each pad
# counts as 5 ps off the target. In run 31 the leaf nets near the late
# deskew registers were as late as they (465 to 470 ps as read), and the
# nets above them 320 to 340 ps. Returns {net arrival pads} for the
# candidate that comes nearest to "target" within low to high ps, or {}
# when none does.
set ::eco_clock_candidates [dict create]
set ::eco_clock_joined [dict create]
set ::eco_clock_base [dict create]
proc eco_clock_move_pick {block iterm low high target} {
  set dbu [$block getDbUnitsPerMicron]
  set step $::env(CLOCK_GRT_PAD_STEP)
  set net [$iterm getNet]
  set source ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set source [$driver getInst]
      break
    }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$source eq ""} {
    set ::eco_clock_pick_note "no gate above it through buffers"
    return {}
  }
  set source_name [$source getName]
  if {![dict exists $::eco_clock_candidates $source_name]} {
    set candidates {}
    set queue [list [[$source findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set tree_net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$tree_net eq "NULL"} continue
      set macros 0
      foreach load [$tree_net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[$master isBlock]} {
          incr macros
        }
      }
      set driver [$tree_net getFirstOutput]
      if {$driver eq "NULL" || $macros > 0} continue
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found x y
      lappend candidates [list $tree_net [get_property [clock_sta_pin $driver] arrival_max_rise] $x $y]
    }
    dict set ::eco_clock_candidates $source_name $candidates
  }
  set candidates [dict get $::eco_clock_candidates $source_name]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach candidate $candidates {
    lassign $candidate tree_net tree_arrival net_x net_y
    if {$tree_net eq [$iterm getNet]} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest eq ""} {
    set ::eco_clock_pick_note "its gate $source_name has no other candidate net"
    return {}
  }
  set reach [expr {max(25.0, $nearest)}]
  set best {}
  set seen {}
  foreach candidate $candidates {
    lassign $candidate tree_net tree_arrival net_x net_y
    if {![string is double -strict $tree_arrival]} continue
    if {$tree_net eq [$iterm getNet]} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance <= $reach} {
      lappend seen [expr {$tree_arrival + 0.3 * $distance}]
    }
    if {[dict exists $::eco_clock_joined [$tree_net getName]]
        && [dict get $::eco_clock_joined [$tree_net getName]] >= $::env(CLOCK_GRT_MOVE_MOST)} continue
    if {$distance > $reach} continue
    set predicted [expr {$tree_arrival + 0.3 * $distance}]
    # An early net takes pads ahead of the register, as few as bring it in
    set pads 0
    if {$predicted < $low} {
      set pads [expr {int(ceil(($low - $predicted) / $step))}]
      set predicted [expr {$predicted + $pads * $step}]
    }
    if {$predicted > $high} continue
    # Without pads the register hangs on the net's wire itself, and a far
    # one sees a slow edge (the first clock session's far rule)
    if {$pads == 0 && $distance > $::env(CLOCK_GRT_MOVE_FAR)} continue
    set cost [expr {abs($predicted - $target) + 5.0 * $pads}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list $tree_net $predicted $pads]
      set best_cost $cost
    }
  }
  if {$best ne {}} {
    dict incr ::eco_clock_joined [[lindex $best 0] getName]
  }
  # What was seen, for the session's messages
  if {[llength $seen]} {
    set ::eco_clock_pick_note [format "%d nets of %s within %.0f um, %.1f to %.1f ps there, wanted %.1f to %.1f" \
      [llength $seen] $source_name $reach [tcl::mathfunc::min {*}$seen] [tcl::mathfunc::max {*}$seen] $low $high]
  } else {
    set ::eco_clock_pick_note "no net of $source_name within [format %.0f $reach] um"
  }
  return $best
}

# Late registers: each register whose arrival as read is past its clock's
# late limit (CLOCK_GRT_LATE for the divided clocks, CLOCK_GRT_CORE_LATE for
# clk_core, in the plan's terms: the latest rise at slow, which reads about
# 8% above the clock report's mean of early and late) moves to the
# candidate nearest to the middle of the pads' window floor (CLOCK_GRT_CAP
# less CLOCK_GRT_SKEW, "low") and that limit.
# The first clock session's splits and the gate copies can put a register
# there: in run 31 a split left u_deskew.u_write.hold_head[9] the lone load
# of a buffer at the register, 463.2 ps as read, and 430.5 ps routed in the
# clock report (limit 420). A register that no candidate brings within the
# limit is named (FLW 952) and left; the flow's clock report on the global
# route's result then stops the flow.
# Returns the plan's moves and the arrivals as they leave them.
proc eco_clock_late_moves {block divider arrival late low} {
  set moves {}
  dict for {name value} $arrival {
    if {$value <= $late} continue
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pick [eco_clock_move_pick $block $iterm $low $late [expr {($low + $late) / 2.0}]]
    if {$pick eq {}} {
      utl::info FLW 952 [format "clock %s: %s at %.1f ps (late limit %s) left: %s" \
        $divider $name $value $late $::eco_clock_pick_note]
      continue
    }
    lassign $pick net predicted pads
    lappend moves [list move $iterm $net]
    if {$pads > 0} {
      lappend moves [list net [list $iterm] $pads]
    }
    dict set arrival $name $predicted
    utl::info FLW 951 [format "clock %s: %s from %s at %.1f ps onto %s with %d pads, %.1f ps planned (late limit %s)" \
      $divider $name [[$iterm getNet] getName] $value [$net getName] $pads $predicted $late]
  }
  return [list $moves $arrival]
}

proc eco_clock_group_plan {block} {
  set window $::env(CLOCK_GRT_SKEW)
  set step $::env(CLOCK_GRT_PAD_STEP)
  set trims $::env(CLOCK_GRT_TRIM)
  set plan {}
  # Every clock's registers as the plan leaves them, for the crossings
  set all_arrival [dict create]
  set clock_of [dict create]
  set latest_of [dict create]
  foreach divider {core half quarter} {
    set groups {}
    foreach inst [$block getInsts] {
      if {![string match "u_clock_reset.u_${divider}_gate.u_icg*" [$inst getName]]} continue
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      lappend groups {*}[clock_groups_of_net $net]
    }
    # Arrival of each register clock pin, as read, then as the plan moves it
    set arrival [dict create]
    foreach group $groups {
      foreach sink [lindex $group 2] {
        if {![eco_clock_is_register $sink]} continue
        set value [get_property $sink arrival_max_rise]
        if {[string is double -strict $value]} {
          dict set arrival [get_full_name $sink] $value
        }
      }
    }
    set values [dict values $arrival]
    utl::info FLW 959 [format "clock %s: %d registers, %.1f to %.1f ps as read" \
      $divider [dict size $arrival] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    # Late registers first: none may stay past its clock's cap, whichever
    # session put it there
    set late [expr {$divider eq "core" ? $::env(CLOCK_GRT_CORE_LATE) : $::env(CLOCK_GRT_LATE)}]
    set cap [expr {$divider eq "core" ? $::env(CLOCK_GRT_CORE_CAP) : $::env(CLOCK_GRT_CAP)}]
    lassign [eco_clock_late_moves $block $divider $arrival $late [expr {$cap - $window}]] moves arrival
    lappend plan {*}$moves
    # Arrivals before any pad, as the crossing moves count them
    set ::eco_clock_base [dict merge $::eco_clock_base $arrival]
    # Trims: a delay buffer of the tree builder's on the way to the latest
    # register is taken out when every register below it then stays within
    # the window of the clock's new latest register (nearest the register
    # first)
    set removed {}
    for {set round 0} {$round < $trims} {incr round} {
      set latest_name ""
      dict for {name value} $arrival {
        if {$latest_name eq "" || $value > $latest} {
          set latest_name $name
          set latest $value
        }
      }
      set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
      set iterm [$block findITerm [string map {\[ \\[ \] \\]} $latest_name]]
      if {$iterm eq "NULL"} break
      set net [$iterm getNet]
      set done 0
      while {!$done && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        if {[string match delaybuf_* [$inst getName]] && [$inst getName] ni $removed} {
          set input [$inst findITerm A]
          set delay [expr {[get_property [get_pins [eco_clock_pin_name $driver]] arrival_max_rise] \
                           - [get_property [get_pins [eco_clock_pin_name $input]] arrival_max_rise]}]
          set below {}
          foreach sink [clock_branch_sinks $input] {
            set name [get_full_name $sink]
            if {[dict exists $arrival $name]} { lappend below $name }
          }
          set low [tcl::mathfunc::min {*}[lmap name $below {dict get $arrival $name}]]
          set high [tcl::mathfunc::max {*}[lmap name $below {dict get $arrival $name}]]
          set inside [dict create]
          foreach name $below { dict set inside $name 1 }
          set outside 0.0
          dict for {name value} $arrival {
            if {$value > $outside && ![dict exists $inside $name]} { set outside $value }
          }
          set new_latest [expr {max($outside, $high - $delay)}]
          if {[llength $below] && $low - $delay >= $new_latest - $window} {
            foreach name $below {
              dict set arrival $name [expr {[dict get $arrival $name] - $delay}]
            }
            lappend removed [$inst getName]
            lappend plan [list trim $inst 0]
            utl::info FLW 956 [format "clock %s: %s out (%.1f ps) for %d registers, latest %s at %.1f ps" \
              $divider [$inst getName] $delay [llength $below] $latest_name $latest]
            set done 1
          }
        }
        set net [[$inst findITerm A] getNet]
      }
      if {!$done} break
    }
    # Pads: each group whose earliest register comes more than the window
    # before the clock's latest, without passing the latest itself. A divided
    # clock's pads aim no later than CLOCK_GRT_CAP: in run 28 a few lanes'
    # far registers stood at 471 to 495 ps, and pads up to them took clk_q to
    # 449 ps of insertion (limit 420) and 150 ps from clk_core.
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    if {$divider ne "core" && [info exists ::env(CLOCK_GRT_CAP)]} {
      set latest [expr {min($latest, $::env(CLOCK_GRT_CAP))}]
    }
    set padded 0
    foreach group $groups {
      set names [lmap sink [lindex $group 2] {get_full_name $sink}]
      set names [lmap name $names {expr {[dict exists $arrival $name] ? $name : [continue]}}]
      if {![llength $names]} continue
      set group_values [lmap name $names {dict get $arrival $name}]
      set low [tcl::mathfunc::min {*}$group_values]
      set high [tcl::mathfunc::max {*}$group_values]
      set count [eco_clock_pad_count $low $high $latest $window $step]
      if {$count == 0} continue
      lassign $group kind object sinks
      if {$kind eq "gate"} {
        set name [$object getName]
        lappend plan [list gate $object $count]
      } else {
        set name [[lindex $object 0] getName]
        lappend plan [list net [lindex $object 1] $count]
      }
      utl::info FLW 956 [format "clock %s group %s: %.1f to %.1f ps against the latest %.1f, %d pads" \
        $divider $name $low $high $latest $count]
      incr padded $count
      foreach name $names {
        dict set arrival $name [expr {[dict get $arrival $name] + $count * $step}]
      }
    }
    # Then each leaf net whose registers still begin more than the window
    # before the latest: a group whose far registers hang on a buffer of
    # the clock session's own (run 22's lane 1 count gate group: 333.6 ps
    # at its earliest register against 412.5 ps for clk_q's latest) has no
    # room as a whole
    set leaves [dict create]
    dict for {name value} $arrival {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend leaves [[$iterm getNet] getName] [list $name $iterm]
    }
    dict for {net_name members} $leaves {
      set values [lmap member $members {dict get $arrival [lindex $member 0]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set count [eco_clock_pad_count $low $high $latest $window $step]
      if {$count == 0} continue
      lappend plan [list net [lmap member $members {lindex $member 1}] $count]
      utl::info FLW 956 [format "clock %s leaf %s: %.1f to %.1f ps against the latest %.1f, %d pads" \
        $divider $net_name $low $high $latest $count]
      incr padded $count
      foreach member $members {
        set name [lindex $member 0]
        dict set arrival $name [expr {[dict get $arrival $name] + $count * $step}]
      }
    }
    utl::info FLW 957 [format "clock %s: %d groups, %d delay buffers out, latest register %.1f ps, %d pads planned" \
      $divider [llength $groups] [llength $removed] $latest $padded]
    set all_arrival [dict merge $all_arrival $arrival]
    dict for {name value} $arrival {
      dict set clock_of $name $divider
    }
    dict set latest_of $divider $latest
  }
  # Core tree moved up to the divided trees
  # The core gates (each region's) get pads ahead of them until the mean of
  # clk_core's registers, as planned, comes within one pad of
  # CLOCK_GRT_CORE_LEAD before the mean of the divided clocks' registers,
  # without its latest register passing CLOCK_GRT_CORE_CAP. Run 28's tree
  # stage left clk_core 125 ps before clk_q on the global route's parasitics.
  if {[info exists ::env(CLOCK_GRT_CORE_LEAD)]} {
    set core_sum 0.0
    set core_count 0
    set core_latest 0.0
    set divided_sum 0.0
    set divided_count 0
    dict for {name value} $all_arrival {
      if {[dict get $clock_of $name] eq "core"} {
        set core_sum [expr {$core_sum + $value}]
        incr core_count
        set core_latest [expr {max($core_latest, $value)}]
      } else {
        set divided_sum [expr {$divided_sum + $value}]
        incr divided_count
      }
    }
    set core_mean [expr {$core_sum / $core_count}]
    set divided_mean [expr {$divided_sum / $divided_count}]
    set want [expr {int(floor(($divided_mean - $::env(CLOCK_GRT_CORE_LEAD) - $core_mean) / $step + 0.5))}]
    set room [expr {int(floor(($::env(CLOCK_GRT_CORE_CAP) - $core_latest) / $step))}]
    set count [expr {max(0, min($want, $room))}]
    utl::info FLW 950 [format "clock core: mean %.1f ps against %.1f ps for the divided clocks, latest %.1f ps, %d pads at its gates" \
      $core_mean $divided_mean $core_latest $count]
    if {$count > 0} {
      foreach inst [$block getInsts] {
        if {[string match "u_clock_reset.u_core_gate.u_icg*" [$inst getName]]} {
          lappend plan [list gate $inst $count]
        }
      }
      dict for {name value} $all_arrival {
        if {[dict get $clock_of $name] eq "core"} {
          dict set all_arrival $name [expr {$value + $count * $step}]
        }
      }
      dict set latest_of core [expr {[dict get $latest_of core] + $count * $step}]
    }
  }

  # Registers on the core clock ahead of its gate (the reset unit's
  # synchronizers) launch into every divided clock: they count in the
  # crossings as core registers, and nothing else in the plan moves them.
  # Run 23's reset_request synchronizer stood at -75.4 ps from rst_quarter
  # routed at the fast corner.
  set mux [$block findInst u_clock_reset.u_core_mux.u_select]
  if {$mux ne "NULL"} {
    foreach group [clock_groups_of_net [[$mux findITerm Y] getNet]] {
      if {[lindex $group 0] ne "net"} continue
      foreach sink [lindex $group 2] {
        if {![eco_clock_is_register $sink]} continue
        set value [get_property $sink arrival_max_rise]
        if {[string is double -strict $value]} {
          dict set all_arrival [get_full_name $sink] $value
          dict set clock_of [get_full_name $sink] core
        }
      }
    }
  }
  if {[info exists ::env(CLOCK_GRT_OFFSET)]} {
    lappend plan {*}[eco_clock_crossing_pads $block $all_arrival $clock_of $latest_of]
  }
  return $plan
}

# Crossings between the divided clocks: pairs {launch capture} of register
# clock pins, for each endpoint of a path from one clock to another with
# every register of the launching clock in the endpoint's fan-in
proc eco_clock_crossing_pairs {arrival clock_of} {
  set clocks [dict create core clk_core half clk_h quarter clk_q]
  set pairs {}
  dict for {launch launch_clock} $clocks {
    dict for {capture capture_clock} $clocks {
      if {$launch eq $capture} continue
      set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                  -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
      set count 0
      foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        if {$capture_pin eq ""} continue
        set capture_name [get_full_name $capture_pin]
        if {![dict exists $clock_of $capture_name] || [dict get $clock_of $capture_name] ne $capture} continue
        foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
          # A register is named by its clock pin, whichever pin the search
          # gives as its start
          set launch_name [get_full_name $start]
          if {![dict exists $clock_of $launch_name]} {
            set launch_name "[get_full_name [$start instance]]/CLK"
          }
          if {[dict exists $clock_of $launch_name] && [dict get $clock_of $launch_name] eq $launch} {
            lappend pairs [list $launch_name $capture_name]
            incr count
          }
        }
      }
      utl::info FLW 955 [format "crossing %s -> %s: %d endpoints, %d register pairs" \
        $launch_clock $capture_clock [llength $ends] $count]
    }
  }
  return $pairs
}

# Crossing pads: where a crossing's offset (launch less capture arrival)
# exceeds CLOCK_GRT_OFFSET after the trims and pads above, the earlier
# register's leaf net gets pads, as many as bring the offset within it
# without taking a register of the leaf past its clock's latest or another
# crossing of the leaf's registers past the limit. Run 23 routed clk_core
# to clk_q at -80.4 ps (limit 80): the trim of delaybuf_8_clk_core_gated
# took the reset unit's entry_delay[4] 16.7 ps earlier, while rst_quarter,
# which captures from it, sat at 430 ps among clk_q's latest registers.
proc eco_clock_crossing_pads {block arrival clock_of latest_of} {
  set limit $::env(CLOCK_GRT_OFFSET)
  set step $::env(CLOCK_GRT_PAD_STEP)
  set pairs [eco_clock_crossing_pairs $arrival $clock_of]
  # Pairs by register, and each register's leaf net with its registers
  set pairs_of [dict create]
  foreach pair $pairs {
    foreach name $pair {
      dict lappend pairs_of $name $pair
    }
  }
  set leaf_of [dict create]
  set members_of [dict create]
  dict for {name value} $arrival {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    dict set leaf_of $name $net_name
    dict lappend members_of $net_name [list $name $iterm]
  }
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch capture
    set offset [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  utl::info FLW 954 [format "crossings: %d register pairs, worst offset %+.1f ps as planned (limit %s)" \
    [llength $pairs] $worst $limit]
  set plan {}
  set padded [dict create]
  set moved [dict create]
  foreach pair [lsort -unique $pairs] {
    lassign $pair launch capture
    set offset [expr {[dict get $arrival $launch] - [dict get $arrival $capture]}]
    if {abs($offset) <= $limit} continue
    set early [expr {$offset < 0 ? $launch : $capture}]
    if {![dict exists $leaf_of $early]} continue
    set net_name [dict get $leaf_of $early]
    if {[dict exists $padded $net_name]} continue
    set members [dict get $members_of $net_name]
    set names [lmap member $members {lindex $member 0}]
    set high [tcl::mathfunc::max {*}[lmap name $names {dict get $arrival $name}]]
    set latest [dict get $latest_of [dict get $clock_of $early]]
    set want [expr {int(ceil((abs($offset) - $limit) / $step))}]
    set room [expr {int(floor(($latest - $high) / $step))}]
    set count [expr {max(0, min($want, $room))}]
    # No other crossing of the leaf's registers may end past the limit, or
    # past where it stood if it was there already
    while {$count > 0} {
      set ok 1
      foreach name $names {
        if {![dict exists $pairs_of $name]} continue
        foreach other [dict get $pairs_of $name] {
          lassign $other other_launch other_capture
          set before [expr {[dict get $arrival $other_launch] - [dict get $arrival $other_capture]}]
          set shift [expr {$count * $step}]
          set after $before
          if {[lsearch -exact $names $other_launch] >= 0} { set after [expr {$after + $shift}] }
          if {[lsearch -exact $names $other_capture] >= 0} { set after [expr {$after - $shift}] }
          if {abs($after) > max($limit, abs($before))} { set ok 0 }
        }
      }
      if {$ok} break
      incr count -1
    }
    utl::info FLW 953 [format "crossing %s -> %s at %+.1f ps: leaf %s, %d registers up to %.1f ps against the latest %.1f, %d pads" \
      $launch $capture $offset $net_name [llength $names] $high $latest $count]
    if {$count == 0} {
      # No pad for the earlier register: the later one, if it is a divided
      # clock's, moves onto an earlier tree net of its own gate
      # (eco_clock_move_pick), within its clock's window and by no more than
      # brings the offset within the limit and keeps its other crossings
      # there. Run 31 routed u_clock_reset.rst_core to rst_quarter at
      # -79.8 ps (limit 80), with -79.3 ps as planned and no room for a pad
      # on rst_core's leaf.
      set late_name [expr {$offset < 0 ? $capture : $launch}]
      set late_clock [dict get $clock_of $late_name]
      if {$late_clock eq "core" || [dict exists $moved $late_name]} continue
      set planned [dict get $arrival $late_name]
      set pads [expr {$planned - [dict get $::eco_clock_base $late_name]}]
      if {$pads < -0.01 || abs($pads - $step * round($pads / $step)) > 0.01} continue
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $late_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set need [expr {abs($offset) - $limit}]
      set high_move [expr {$planned - $need - $pads}]
      set low_move [expr {[dict get $latest_of $late_clock] - $::env(CLOCK_GRT_SKEW) - $pads}]
      set pick [eco_clock_move_pick $block $iterm $low_move $high_move [expr {$high_move - 5.0}]]
      if {$pick eq {}} {
        utl::info FLW 949 [format "crossing %s -> %s at %+.1f ps: no tree net takes %s (%.1f ps as planned, %.0f of it pads) %.1f ps earlier within its clock's window: %s" \
          $launch $capture $offset $late_name $planned $pads $need $::eco_clock_pick_note]
        continue
      }
      lassign $pick net predicted move_pads
      set shift [expr {$planned - ($predicted + $pads)}]
      set ok 1
      foreach other [dict get $pairs_of $late_name] {
        lassign $other other_launch other_capture
        set before [expr {[dict get $arrival $other_launch] - [dict get $arrival $other_capture]}]
        set after [expr {$other_launch eq $late_name ? $before - $shift : $before + $shift}]
        if {abs($after) > max($limit, abs($before))} { set ok 0 }
      }
      if {!$ok} {
        dict incr ::eco_clock_joined [$net getName] -1
        utl::info FLW 949 [format "crossing %s -> %s at %+.1f ps: moving %s onto %s would take another of its crossings past the limit" \
          $launch $capture $offset $late_name [$net getName]]
        continue
      }
      lappend plan [list move $iterm $net]
      if {$move_pads > 0} {
        lappend plan [list net [list $iterm] $move_pads]
      }
      dict set moved $late_name 1
      dict set arrival $late_name [expr {$predicted + $pads}]
      utl::info FLW 948 [format "crossing %s -> %s at %+.1f ps: %s from %s onto %s with %d pads, %.1f ps earlier as planned" \
        $launch $capture $offset $late_name [[$iterm getNet] getName] [$net getName] $move_pads $shift]
      continue
    }
    dict set padded $net_name 1
    lappend plan [list net [lmap member $members {lindex $member 1}] $count]
    foreach name $names {
      dict set arrival $name [expr {[dict get $arrival $name] + $count * $step}]
    }
  }
  return $plan
}

# One chain of pads: the first takes the net that drives the pins, each
# next one the previous pad's output; the pins go on the last
proc eco_clock_pad_chain {block master prefix pins x y count} {
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $pins 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$::eco_clock_pad_count
    set pad [odb::dbInst_create $block $master $name]
    set pad_net [odb::dbNet_create $block $name]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation [expr {round(($x - 2.0 * ($i + 1)) * $dbu)}] [expr {round($y * $dbu)}]
    $pad setPlacementStatus PLACED
    set net $pad_net
    incr ::eco_clock_pad_count
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc eco_clock_group_pads {block plan prefix} {
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set dbu [$block getDbUnitsPerMicron]
  set ::eco_clock_pad_count 0
  # Late registers' moves first, while every net that they name stands,
  # then the trims: a trimmed buffer's loads go on its input net
  foreach entry $plan {
    lassign $entry kind object net
    if {$kind ne "move"} continue
    $object disconnect
    $object connect $net
  }
  foreach entry $plan {
    lassign $entry kind object count
    if {$kind ne "trim"} continue
    clock_buffer_remove $object
  }
  foreach entry $plan {
    lassign $entry kind object count
    if {$kind in {trim move}} continue
    if {$kind eq "gate"} {
      lassign [$object getLocation] x y
      eco_clock_pad_chain $block $master $prefix [list [$object findITerm CLK]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count
    } else {
      # The registers by the net that drives them now
      set by_net [dict create]
      foreach pin $object {
        dict lappend by_net [[$pin getNet] getName] $pin
      }
      dict for {net_name pins} $by_net {
        lassign [clock_pins_centre $pins $dbu] x y
        eco_clock_pad_chain $block $master $prefix $pins $x $y $count
      }
    }
  }
  # Buffers that the moves left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  utl::info FLW 958 "Clock group pads: $::eco_clock_pad_count made, $removed buffers without loads taken out."
}
