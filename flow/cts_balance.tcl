# Clock trees joined and balanced
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_DIR)/clock_procs.tcl

# Trunk to the regions
# A buffer midway between the regions' gates takes the root from the root
# buffer at the pin and drives the gates of every region. A second level of
# buffers, one a region, cost about 20 ps on every tree in a trial on run
# 16's placement and is left out. The buffer is legalized with the pads at
# the end.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set low_x ""
foreach pin $::clock_divider_pins {
  lassign [[$pin getInst] getLocation] x y
  if {$low_x eq ""} {
    lassign [list $x $x $y $y] low_x high_x low_y high_y
  }
  lassign [list [expr {min($low_x, $x)}] [expr {max($high_x, $x)}] [expr {min($low_y, $y)}] [expr {max($high_y, $y)}]] \
    low_x high_x low_y high_y
}
set trunk_buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer]
$trunk_buffer setLocation [expr {($low_x + $high_x - [$trunk_master getWidth]) / 2}] [expr {($low_y + $high_y) / 2}]
$trunk_buffer setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm A] connect $::clock_root_net
[$trunk_buffer findITerm Y] connect $trunk_net
foreach pin $::clock_divider_pins {
  $pin connect $trunk_net
}
delete_clock [get_clocks clk_core_gated]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_GROUP_TOLERANCE)]} {
  source $::env(FLOW_DIR)/cts_groups.tcl
}

# SRAM clock pins on the register trees
# Each pin gets a buffer of its own beside the SRAM, driven from the net of
# its own tree (without crossing a register group gate) whose arrival lets the
# pin meet the mean arrival of that tree's registers. Hung on the nearest leaf
# net, the pins were up to 90 ps later than the registers.
estimate_parasitics -placement
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set sram_count 0
foreach {pin tree_net} $::clock_sram_pins {
  set target [clock_mean_arrival [clock_branch_sinks_of_net $tree_net]]
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set buffer_x [expr {[$macro xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro xMax] + 2 * $dbu}]
  }

  set best ""
  set queue [list $tree_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [get_property [clock_sta_pin $driver] arrival_max_rise]
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {double(abs($x - $buffer_x) + abs($y - $pin_y)) / $dbu}]
      set estimate [expr {$arrival + 50.0 + 0.3 * $distance}]
      if {$best eq "" || abs($estimate - $target) < $best_cost} {
        set best $net
        set best_cost [expr {abs($estimate - $target)}]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer clock_sram_buffer_$sram_count]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr sram_count
}
estimate_parasitics -placement
foreach {pin tree_net} $::clock_sram_pins {
  set target [clock_mean_arrival [clock_branch_sinks_of_net $tree_net]]
  puts [format "SRAM clock %s: %.1f ps against %.1f ps" [[$pin getInst] getName]/[[$pin getMTerm] getName] \
    [get_property [clock_sta_pin $pin] arrival_max_rise] $target]
}

# Trees balanced at the gates
# Every gate of every region, and the registers on the root itself as one
# group, is padded with buffers ahead of it until the mean
# arrival of its registers is within half a buffer of the latest branch.
# clk_core, with the registers on the root, is held CLOCK_CORE_LEAD ahead of
# the divided trees, because its insertion limit is 70 ps below theirs and the
# offset at crossing registers may reach 80 ps. The first pad also takes
# over the drive of the branch's first wire, so its step says little: the
# second pad is measured, and each later round puts in 70% of the pads that
# the last step asks for. Sized from the first pad, clk_cfg overshot its
# target by 200 ps in run 9 and by 70 ps in run 10.
# A gate's pads follow the gate, and every dividing gate hangs on the trunk
# net. With both corners loaded, OpenSTA gives the path up to a divided
# clock's gate slow-corner delays at the fast corner too, and one pad there
# made 14,000 hold misses at the fast corner that one corner alone does not show.
proc clock_pads {} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend pads [$inst getName]
    }
  }
  return $pads
}

proc clock_pad_branch {pins sinks target location} {
  set mean [clock_mean_arrival $sinks]
  set step 0.0
  for {set round 0} {$round < 10 && $target - $mean > 9.0} {incr round} {
    set count [expr {$round >= 2 && $step > 0 ? max(1, int(0.7 * ($target - $mean) / $step)) : 1}]
    set old_pads [clock_pads]
    for {set i 0} {$i < $count} {incr i} {
      set inst [[lindex $pins 0] getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        insert_buffer -net [clock_sta_net [[$inst findITerm GCLK] getNet]] \
          -buffer_cell BUFx4_ASAP7_75t_L -location $location \
          -buffer_name clock_pad_$::clock_pad_count -net_name clock_pad
      } else {
        set net [[lindex $pins 0] getNet]
        insert_buffer -net [clock_sta_net $net] -load_pins [lmap pin $pins {clock_sta_pin $pin}] \
          -buffer_cell BUFx4_ASAP7_75t_L -location $location \
          -buffer_name clock_pad_$::clock_pad_count -net_name clock_pad
      }
      incr ::clock_pad_count
    }
    estimate_parasitics -placement
    set before $mean
    set mean [clock_mean_arrival $sinks]

    # A round that leaves the branch further past its target than it was
    # short is taken back. With the clock wire estimate of run 14, one pad
    # took clk_h from short of its target to 15 ps past it, so clk_h came
    # after clk_q at every crossing between them, and fast-corner hold
    # repair then met 10,781 endpoints.
    if {$mean - $target > $target - $before} {
      set new_pads [lmap name [clock_pads] {expr {$name in $old_pads ? [continue] : $name}}]
      if {[llength $new_pads] != $count} {
        utl::error FLW 951 "Clock pads: [llength $new_pads] new instances found for $count pads."
      }
      set block [ord::get_db_block]
      foreach name $new_pads {
        clock_buffer_remove [$block findInst $name]
      }
      estimate_parasitics -placement
      puts [format "Clock pads: %d taken back, %.1f ps past the target against %.1f ps short" \
        $count [expr {$mean - $target}] [expr {$target - $before}]]
      set mean [clock_mean_arrival $sinks]
      break
    }
    set step [expr {($mean - $before) / $count}]
  }
  return $mean
}

set branches {}
foreach pin $::clock_divider_pins {
  lappend branches [list $pin] [clock_branch_sinks $pin]
}
set root_registers {}
set root_sinks {}
set target 0.0
foreach pin [$::clock_root_net getITerms] {
  if {![$pin isInputSignal]} continue
  set master [[$pin getInst] getMaster]
  # A scan lockup latch on the root only passes a chain on, and is left as it is.
  if {[string match DLL* [$master getName]]} continue
  if {[string match ICG* [$master getName]] || [regexp {^(BUF|INV)} [$master getName]]} {
    if {[[$pin getInst] getName] ne "clock_trunk_buffer"} {
      lappend branches [list $pin] [clock_branch_sinks $pin]
    }
  } else {
    lappend root_registers $pin
    lappend root_sinks [clock_sta_pin $pin]
  }
}
if {[llength $root_registers]} {
  lappend branches $root_registers $root_sinks
}
foreach {pins sinks} $branches {
  set target [expr {max($target, [clock_mean_arrival $sinks])}]
}
set ::clock_pad_count 0
foreach {pins sinks} $branches {
  set inst [[lindex $pins 0] getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set branch_target $target
  if {![regexp {^u_clock_reset\.u_(half|quarter)_gate\.u_icg} [$inst getName]]} {
    set branch_target [expr {$target - $::env(CLOCK_CORE_LEAD)}]
  }
  set mean [clock_pad_branch $pins $sinks $branch_target $location]
  puts [format "Clock branch %s: %d registers, mean arrival %.1f ps against %.1f ps" \
    [$inst getName] [llength $sinks] $mean $branch_target]
}

# clk_cfg tree with the others
# clk_cfg is asynchronous in func mode, but in shift mode scan_clk takes its
# tree too. Its tree is about 160 ps shorter than the datapath trees, which
# in run 8 gave 3,354 shift-mode hold misses and 6,031 hold buffers on the
# register port's crossings. It is padded to the divided trees' arrival.
set cfg_mux [$block findInst u_clock_reset.u_cfg_mux.u_select]
set cfg_pins {}
set cfg_sinks {}
foreach pin [[[$cfg_mux findITerm Y] getNet] getITerms] {
  if {[$pin isInputSignal]} {
    lappend cfg_pins $pin
    lappend cfg_sinks {*}[clock_branch_sinks $pin]
  }
}
lassign [$cfg_mux getLocation] x y
set mean [clock_pad_branch $cfg_pins $cfg_sinks $target [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
puts [format "Clock branch clk_cfg: %d registers, mean arrival %.1f ps against %.1f ps" \
  [llength $cfg_sinks] $mean $target]
detailed_placement
