# Scan chains by location
# Flops are grouped by the clock tree that feeds them, the groups are taken from
# west to east, and each group is walked in vertical strips, up one strip and
# down the next. The walk is cut into equal chains. A lockup latch on the
# launching clock sits wherever a chain passes from one tree to another, and the
# second stage of every synchronizer follows its first, so that no chain ends
# on a first stage.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Clock tree of a flop, named by its root: walking up from the clock pin through
# clock gates and buffers, the last gate of the clock and reset unit passed, or
# else the clock mux where the walk stops.
proc clock_tree {flop} {
  set net [[$flop findITerm CLK] getNet]
  set root ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match u_clock_reset.* [$driver getName]]} {
        set root [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      if {$root eq ""} {
        set root [$driver getName]
      }
      break
    }
  }
  if {$root eq ""} {
    set root [$net getName]
  }
  return $root
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by tree
set trees [dict create]
set flops [dict create]
set location [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend trees [clock_tree $inst] $inst
    dict set flops [$inst getName] $inst
    dict set location $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# A synchronizer's first stage is its wrapper's stage1 register, and its second
# stage is the flop whose D the first stage drives, directly or through an inverter.
set second_stage [dict create]
set first_stages [dict create]
dict for {name inst} $flops {
  if {![regexp {\.stage1} $name]} continue
  dict set first_stages $name 1
  set nets [list [[$inst findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
        dict set second_stage $name [$iterm getInst]
      }
    }
  }
}
set seconds [lmap inst [dict values $second_stage] {$inst getName}]

# Trees from west to east by their mean x
set order {}
dict for {tree members} $trees {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [dict get $location $inst] 0]}]
  }
  lappend order [list [expr {$sum / [llength $members]}] $tree]
}
set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]

# Flops clocked straight from the clk_core mux, ahead of the clock gates, see
# their clock before every gated tree does, so their walk goes first and chains
# only leave them. A lockup latch into them would cost half a cycle in the
# functional timing, where the scan flops' SI checks stay active.
set cfg_tree u_clock_reset.u_cfg_mux.u_select
set quarter_tree u_clock_reset.u_quarter_gate.u_icg
set early {}
set late {}
foreach tree $order {
  set root [$block findInst $tree]
  if {$tree ne $cfg_tree && $root ne "NULL" && ![string match ICG* [[$root getMaster] getName]]} {
    lappend early $tree
  } else {
    lappend late $tree
  }
}
set order [concat $early $late]

set total [dict size $flops]
set length [expr {int(ceil($total / double($chain_count)))}]

# Walk each tree in strips of about one chain each
set walks [dict create]
foreach tree $order {
  set members [lmap inst [dict get $trees $tree] {list {*}[dict get $location $inst] $inst}]
  set members [lsort -integer -index 0 $members]
  set strips [expr {max(1, round([llength $members] / double($length)))}]
  set per_strip [expr {int(ceil([llength $members] / double($strips)))}]
  set walk {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set part [lsort -integer -index 1 $part]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    foreach entry $part {
      set inst [lindex $entry 2]
      set name [$inst getName]
      if {[lsearch -exact $seconds $name] >= 0} continue
      lappend walk [list $tree $inst]
      if {[dict exists $second_stage $name]} {
        lappend walk [list $tree [dict get $second_stage $name]]
      }
    }
  }
  dict set walks $tree $walk
}

# The clk_cfg tree exchanges data only with clk_q, whose crossings are bounded
# in the constraints. Its walk is spliced into the clk_q walk where that passes
# nearest to it, so that a chain enters and leaves it only from clk_q flops.
if {[dict exists $walks $cfg_tree] && [dict exists $walks $quarter_tree]} {
  set cfg_walk [dict get $walks $cfg_tree]
  set sum_x 0.0
  set sum_y 0.0
  foreach step $cfg_walk {
    lassign [dict get $location [lindex $step 1]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $cfg_walk]}]
  set centre_y [expr {$sum_y / [llength $cfg_walk]}]
  set quarter_walk [dict get $walks $quarter_tree]
  set best 0
  set best_distance Inf
  for {set index 0} {$index < [llength $quarter_walk] - 1} {incr index} {
    set inst [lindex $quarter_walk $index 1]
    if {[dict exists $first_stages [$inst getName]]} continue
    lassign [dict get $location $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  dict set walks $quarter_tree [linsert $quarter_walk [expr {$best + 1}] {*}$cfg_walk]
  set order [lsearch -all -inline -not -exact $order $cfg_tree]
}
set walk {}
foreach tree $order {
  lappend walk {*}[dict get $walks $tree]
}

# Cut into chains; a cut never falls right after a first stage, nor next to
# the clk_cfg flops.
set chains {}
set chain {}
foreach step $walk {
  if {[llength $chain] >= $length && [llength $chains] < $chain_count - 1 \
      && ![dict exists $first_stages [[lindex $chain end 1] getName]] \
      && [lindex $chain end 0] ne $cfg_tree && [lindex $step 0] ne $cfg_tree} {
    lappend chains $chain
    set chain {}
  }
  lappend chain $step
}
lappend chains $chain

# Number the chains from the west by their mean x, to match the pin order
set ranked {}
foreach chain $chains {
  set sum 0.0
  foreach step $chain {
    set sum [expr {$sum + [lindex [dict get $location [lindex $step 1]] 0]}]
  }
  lappend ranked [list [expr {$sum / [llength $chain]}] $chain]
}
set chains [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]

# Stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_[string index $::env(PRIMARY_VT) 0]]
set order_file [open $::env(SCAN_ORDER_FILE) w]
puts $order_file "# chain position cell instance clock_tree"
set latches 0
set longest 0
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set data [$scan_in getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $data
  }
  set position 0
  set previous ""
  foreach step $chain {
    lassign $step tree flop
    if {$previous ne "" && $tree ne [lindex $previous 0]} {
      # Lockup latch, open while the launching clock is low
      set launch [lindex $previous 1]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [output_net $latch Q]
      $latch setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
      $latch setPlacementStatus PLACED
      puts $order_file "$index $position DLLx1 [$latch getName] [lindex $previous 0]"
      incr position
      incr latches
    }
    [$flop findITerm SI] connect $data
    set data [output_net $flop QN]
    puts $order_file "$index $position SDFH [$flop getName] $tree"
    incr position
    set previous $step
  }

  # The scan output leaves its tie cell for the last QN of the chain
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $data
  set longest [expr {max($longest, $position)}]
  incr index
}
close $order_file

utl::info FLW 940 "Scan: $total flops in $index chains of up to $longest cells, $latches lockup latches, order in $::env(SCAN_ORDER_FILE)."
