# Signal loads near the slew limit, buffered before detailed routing
# (off: the flow does not set ECO_SIGNAL_SLEW since run 21, where it made
# the one miss worse: the buffer stood at the far load, so the long wire
# still hung on the old driver, and its input saw 388.2 ps at SS where the
# gate's pin had seen 343.8 ps in run 20. A far load needs a buffer that
# drives the long wire, near the driver, not one beside the load.)
# Run 20's one signal slew miss was a lane clock gate copy's scan enable
# (clone_1_g_lane[11].u_am_lock.u_data_gate.u_icg/SE): 312.4 ps at SS on the
# global route's parasitics and 343.8 ps routed, against sign-off's 320 ps,
# the far load of a scan enable branch whose driver gave 31 ps and whose
# other loads saw 33 to 40 ps. The slow session's repair_design, with 20%
# margin, left it; this runs after it in that session (flow/hold_repair.tcl)
# and takes what it left. Each signal net whose loads see more than ECO_SIGNAL_SLEW
# at this corner gets one buffer at the centre of those loads, driving them
# (two groups when they spread over more than 30 um, as for clock nets).
# The case-held inputs (test_mode, scan_en, scan inputs) are released while
# slews are read, since their nets are otherwise not timed.
proc eco_signal_split {block prefix} {
  set limit $::env(ECO_SIGNAL_SLEW)
  set cell BUFx6f_ASAP7_75t_R
  set dbu [$block getDbUnitsPerMicron]
  foreach port {test_mode scan_en scan_in[*]} {
    unset_case_analysis [get_ports $port]
  }
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        set box [$inst getBBox]
        lappend slow [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $slow]} {
      lappend plans [list [$net getName] $slow $worst]
    }
  }
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach plan $plans {
    lassign $plan net_name slow worst
    foreach group [eco_clock_group $slow] {
      lassign [eco_split_group $block $master ${prefix}_sigbuf_$count ${prefix}_signet_$count SIGNAL \
                 $net_name $group] x y
      utl::info FLW 996 [format "%s_sigbuf_%d on %s (loads up to %.0f ps) at %.1f %.1f for %d loads, first %s" \
        $prefix $count $net_name $worst $x $y [llength $group] [lindex $group 0 0]]
      incr count
    }
  }
  # The session's constraints again, at the top level where $mode is set
  uplevel #0 [list source $::env(FLOW_DIR)/mode_sdc.tcl]
  utl::info FLW 997 "ECO signal split: $count buffers on [llength $plans] signal nets over $limit ps."
}
