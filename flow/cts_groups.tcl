# Register groups balanced inside each tree (a trial, off in the flow)
# The tree builder builds each register group gate's tree on its own and
# balances the groups with delay buffers from its own delay model
# (CTS-0033). On run 19's placement that left clk_q's groups 90 ps apart in
# mean arrival at the placement estimate (340.6 to 430.4 ps, skew 97.8 ps),
# 103 ps of skew at global routing and 104.6 ps routed (run 20). Here, when
# CLOCK_GROUP_TOLERANCE is set, each register group gate below a dividing
# gate (and clk_cfg's), and the registers of each tree net that hang on it
# without a gate, form one group; every group whose mean arrival is more
# than CLOCK_GROUP_TOLERANCE ps before its tree's latest group gets pad
# buffers ahead of it, measured with the timer. Trials on run 20's
# placement are in runs/r20_routed.rst: with the builder's balancing off
# (-no_insertion_delay) every tree was about 35 ps shorter, but single
# registers far from their leaf buffers, which this does not reach, then
# set clk_q's and clk_h's skew. The flow does not set the tolerance.


# One pad ahead of a group, at its gate or at the centre of its registers
proc clock_group_pad {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $group kind object sinks
  if {$kind eq "gate"} {
    lassign [$object getLocation] x y
    insert_buffer -net [clock_sta_net [[$object findITerm GCLK] getNet]] \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_group_pad_$::clock_group_pad_count -net_name clock_group_pad
  } else {
    set registers [lindex $object 1]
    lassign [clock_pins_centre $registers $dbu] centre_x centre_y
    # The registers' net is the one that drives them now, a pad's after the first
    insert_buffer -net [clock_sta_net [[lindex $registers 0] getNet]] \
      -load_pins [lmap pin $registers {clock_sta_pin $pin}] \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list $centre_x $centre_y] \
      -buffer_name clock_group_pad_$::clock_group_pad_count -net_name clock_group_pad
  }
  incr ::clock_group_pad_count
}

set ::clock_group_pad_count 0
set clock_group_tolerance $::env(CLOCK_GROUP_TOLERANCE)
set clock_group_trees {}
foreach pin $::clock_divider_pins {
  lappend clock_group_trees [[$pin getInst] getName] [[[$pin getInst] findITerm GCLK] getNet]
}
lappend clock_group_trees clk_cfg \
  [[[$block findInst u_clock_reset.u_cfg_mux.u_select] findITerm Y] getNet]

estimate_parasitics -placement
set clock_group_plan {}
foreach {tree net} $clock_group_trees {
  set groups [clock_groups_of_net $net]
  set means {}
  foreach group $groups {
    lappend means [clock_mean_arrival [lindex $group 2]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  puts [format "Clock groups %s: %d groups, mean arrival %.1f to %.1f ps" $tree [llength $groups] $earliest $latest]
  foreach group $groups mean $means {
    # group, target, mean, pads so far, ps a pad
    lappend clock_group_plan [list $group [expr {$latest - $clock_group_tolerance}] $mean 0 18.0]
  }
}

# Rounds: each group short of its target by more than the tolerance gets
# 80% of the pads that its last step per pad asks for (18 ps a pad at first)
for {set round 0} {$round < 6} {incr round} {
  set added 0
  set next {}
  foreach entry $clock_group_plan {
    lassign $entry group target mean pads step
    set gap [expr {$target - $mean}]
    set count 0
    if {$gap > 5.0} {
      set count [expr {max(1, int(0.8 * $gap / $step))}]
      for {set i 0} {$i < $count} {incr i} {
        clock_group_pad $group
      }
    }
    incr added $count
    lappend next [list $group $target $mean [expr {$pads + $count}] $step $count]
  }
  if {$added == 0} break
  estimate_parasitics -placement
  set clock_group_plan {}
  foreach entry $next {
    lassign $entry group target mean pads step count
    set new_mean [clock_mean_arrival [lindex $group 2]]
    if {$count > 0 && $new_mean > $mean} {
      set step [expr {max(4.0, ($new_mean - $mean) / $count)}]
    }
    lappend clock_group_plan [list $group $target $new_mean $pads $step]
  }
  puts [format "Clock groups round %d: %d pads" $round $added]
}
set short 0
foreach entry $clock_group_plan {
  lassign $entry group target mean pads step
  if {$target - $mean > 5.0} {
    incr short
    puts [format "Clock group short: %s %.1f ps against %.1f ps after %d pads" \
      [expr {[lindex $group 0] eq "gate" ? [[lindex $group 1] getName] : [[lindex $group 1 0] getName]}] $mean $target $pads]
  }
}
utl::info FLW 954 "Clock groups: $::clock_group_pad_count pads, $short groups still more than 5 ps short of their target."
