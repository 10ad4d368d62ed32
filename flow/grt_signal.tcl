# Far signal loads, each group given a repeater halfway along its wire
# Run 20's one signal slew miss was a lane clock gate copy's scan enable
# (clone_1_g_lane[11].u_am_lock.u_data_gate.u_icg/SE): 312.4 ps at SS on the
# global route's parasitics and 343.8 ps routed, against sign-off's 320 ps.
# The gate copy stands in its clock region at (100, 147) um; the slow
# session's repair_design had given its scan enable, with seven gearbox
# registers near (20, 33) um, one BUFx16f there, so 195 um of wire hung on
# one driver. The other gate copy of that kind (lane 2) routed at 305.6 ps.
# Run 21 put a buffer beside the far load instead: the long wire then hung
# on the buffer's input, which routed at 388.2 ps. A repeater halfway
# splits the wire in two, each with a quarter of its RC delay.
#
# Each signal net's loads that see more than ECO_SIGNAL_SLEW at this corner
# and stand more than ECO_SIGNAL_FAR um (Manhattan) from their driver are
# grouped (at most 30 um across, flow/eco_clock.tcl) and each group gets
# one buffer halfway between the driver and the group's centre, moved
# along that line to the nearest point off the macros. Loads that see a
# slow edge near their driver get their driver, if a buffer, swapped for the
# largest buffer.
# The case-held inputs (test_mode, scan_en, scan inputs) are released while
# slews are read, since their nets are otherwise not timed. Runs in the slow
# sessions after global routing (flow/hold_repair.tcl), after their repairs.
proc eco_signal_point {block dbu x0 y0 x1 y1} {
  # The point nearest halfway from (x0, y0) to (x1, y1), in um, that is at
  # least 2 um off every macro
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [expr {[$b xMin] / double($dbu) - 2.0}] [expr {[$b yMin] / double($dbu) - 2.0}] \
                          [expr {[$b xMax] / double($dbu) + 2.0}] [expr {[$b yMax] / double($dbu) + 2.0}]]
    }
  }
  foreach f {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
    set x [expr {$x0 + $f * ($x1 - $x0)}]
    set y [expr {$y0 + $f * ($y1 - $y0)}]
    set free 1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { set free 0; break }
    }
    if {$free} { return [list $x $y] }
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc eco_signal_split {block prefix} {
  set limit $::env(ECO_SIGNAL_SLEW)
  set far $::env(ECO_SIGNAL_FAR)
  set cell BUFx6f_ASAP7_75t_R
  set dbu [$block getDbUnitsPerMicron]
  foreach port {test_mode scan_en scan_in[*]} {
    unset_case_analysis [get_ports $port]
  }
  set plans {}
  set near 0
  array set near_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} continue
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $far} {
        incr near
        set near_drivers([[$driver getInst] getName]) [list $driver $slew $name]
        continue
      }
      lappend slow [list $name $x $y $iterm]
      set worst [expr {max($worst, $slew)}]
    }
    if {[llength $slow]} {
      lappend plans [list [$net getName] $slow $worst $dx $dy]
    }
  }
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach plan $plans {
    lassign $plan net_name slow worst dx dy
    foreach group [eco_clock_group $slow] {
      lassign [eco_group_centre $group] cx cy
      set name ${prefix}_sigbuf_$count
      lassign [eco_split_group $block $master $name ${prefix}_signet_$count SIGNAL $net_name $group \
                 [eco_signal_point $block $dbu $dx $dy $cx $cy]] x y
      utl::info FLW 996 [format "%s on %s (loads up to %.0f ps) at %.1f %.1f, driver at %.1f %.1f, for %d loads at %.1f %.1f, first %s" \
        $name $net_name $worst $x $y $dx $dy [llength $group] $cx $cy [lindex $group 0 0]]
      incr count
    }
  }
  # Drivers of near slow loads: a buffer is swapped for the kit's largest
  # of its threshold voltage. Run 22 routed 19 pins at 322 to 332 ps at SS,
  # all on one net of 68 loads behind a BUFx5 made at placement, which read
  # 177 ps at its loads before the last slow session and 254 ps after it
  # (its repairs changed the net after the session's rule had read it, and
  # repair_design does not take a load's slew that the wire makes).
  set upsized 0
  foreach inst_name [array names near_drivers] {
    lassign $near_drivers($inst_name) driver slew name
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF[^_]*_ASAP7_75t_(.+)$} $master -> vt] || [string match BUFx16f_* $master]} {
      utl::info FLW 998 [format "near load left: %s %.0f ps, driver %s (%s)" $name $slew $inst_name $master]
      continue
    }
    set bigger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    if {$bigger eq "NULL"} continue
    $inst swapMaster $bigger
    utl::info FLW 998 [format "near load %s %.0f ps: driver %s %s -> %s" $name $slew $inst_name $master [$bigger getName]]
    incr upsized
  }
  # The session's constraints again, at the top level where $mode is set
  uplevel #0 [list source $::env(FLOW_DIR)/mode_sdc.tcl]
  utl::info FLW 997 "ECO signal split: $count buffers on [llength $plans] signal nets over $limit ps and $far um; $near near loads over $limit ps, $upsized drivers upsized."
}
