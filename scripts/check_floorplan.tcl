# Floorplan and scan targets on a placed Craton-GMP database
# Run through the flow's environment (make floorplan-check), which names the
# placed database in CHECK_ODB and the synthesized one in SYNTH_ODB.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets from the specification
set target_utilization 0.52
set scan_chains 16
set reserved_every 3
set signal_layers {M2 M7}
set supply_pin_layer M9
set channel_um 14.0
set channel_tolerance_um 0.5
set placed_utilization_ceiling 0.75
set slvt_ceiling 0.28

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Settings of the flow
if {abs($::env(CORE_TARGET_UTIL) - $target_utilization) > 1e-6} {
  fail "CORE_TARGET_UTIL is $::env(CORE_TARGET_UTIL), not $target_utilization"
}
if {$::env(SCAN_CHAINS) != $scan_chains} {
  fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not $scan_chains"
}
if {$::env(M7_RESERVED_EVERY) != $reserved_every} {
  fail "M7_RESERVED_EVERY is $::env(M7_RESERVED_EVERY), not $reserved_every"
}
if {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] ne $signal_layers} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not [join $signal_layers { to }]"
}

# Outline fixed at RTL freeze
set fixed_die {0.00 0.00 156.06 156.06}
set fixed_core {2.16 2.16 153.90 153.90}
foreach {name box fixed} [list die $die $fixed_die core $core $fixed_core] {
  set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $outline expected $fixed {
    if {abs($value - $expected) > 1e-6} {
      fail "$name outline is [format {%.3f %.3f %.3f %.3f} {*}$outline] um, not the fixed [join $fixed { }] um"
      break
    }
  }
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width / $core_height - 1) > 0.02} {
  fail [format "core %.2f x %.2f um is not near-square" $core_width $core_height]
}
proc instance_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
lassign [instance_area [[$synth_db getChip] getBlock]] synth_cells synth_macros
set core_area [expr {double([$core dx]) * [$core dy]}]
set start_utilization [expr {($synth_cells + $synth_macros) / $core_area}]
if {abs($start_utilization - $target_utilization) > 0.005} {
  fail [format "starting utilization is %.1f%%, not %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
}
lassign [instance_area $block] placed_cells placed_macros
set placed_utilization [expr {($placed_cells + $placed_macros) / $core_area}]
if {$placed_utilization > $placed_utilization_ceiling} {
  fail [format "placed utilization %.1f%% is above %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $placed_utilization_ceiling}]]
}
# SLVT share of the standard cells, taps and fill left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$slvt > $slvt_ceiling * $cells} {
  fail [format "SLVT share %.1f%% of %d cells is above %.0f%%" [expr {100.0 * $slvt / $cells}] $cells [expr {100 * $slvt_ceiling}]]
}
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height [um [$die dx]] [um [$die dy]]]
puts [format "Utilization: %.1f%% at synthesis, %.1f%% placed" [expr {100 * $start_utilization}] [expr {100 * $placed_utilization}]]

# Macros: two groups of two columns, the west column mirrored
proc macro_group {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_west {}

# Cells are held to the keep-outs once they sit in rows; global placement
# alone may still overlap a blockage.
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "Keep-outs: cells are not legalized yet, so only rows and blockages are checked"
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]

foreach {group pattern} {
  deskew {^u_deskew\.u_ram\\?\[(\d)\\?\]\.u_macro\.u_mem$}
  fifo   {^u_fifo\.u_ram\\?\[(\d)\\?\]\.u_macro\.u_mem$}
} {
  set macros [macro_group $block $pattern]
  if {[dict size $macros] != 4} {
    fail "$group: [dict size $macros] SRAMs, not 4"
    continue
  }
  set west {}
  set east {}
  dict for {index inst} $macros {
    switch [$inst getOrient] {
      MY {lappend west $inst}
      R0 {lappend east $inst}
      default {fail "$group: [$inst getName] is [$inst getOrient], not MY or R0"}
    }
  }
  if {[llength $west] != 2 || [llength $east] != 2} {
    fail "$group: columns hold [llength $west] mirrored and [llength $east] upright SRAMs, not two each"
    continue
  }
  foreach column [list $west $east] side {west east} {
    lassign [lmap inst $column {$inst getBBox}] lower upper
    if {[$lower yMin] > [$upper yMin]} {
      lassign [list $upper $lower] lower upper
    }
    if {[$lower xMin] != [$upper xMin] || [$lower yMax] != [$upper yMin]} {
      fail "$group: the $side column is not two stacked SRAMs"
    }
    if {abs(([$lower yMin] + [$upper yMax]) / 2 - $core_middle) > $row_height} {
      fail "$group: the $side column is not centred in height"
    }
  }
  set channel [um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
  if {abs($channel - $channel_um) > $channel_tolerance_um} {
    fail [format "%s: pin channel is %.2f um, not %.1f um" $group $channel $channel_um]
  }
  dict set group_west $group [[[lindex $west 0] getBBox] xMin]

  # Keep-outs: no row and no cell within a halo of an SRAM
  dict for {index inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        fail "$group: row [$row getName] runs under the keep-out of [$inst getName]"
        break
      }
    }
    set covered 0
    foreach blockage $blockages {
      if {[$blockage xMin] <= $x0 && [$blockage yMin] <= $y0 && [$blockage xMax] >= $x1 && [$blockage yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "$group: no placement blockage covers [$inst getName] and its halo"
    }
    set cells {}
    if {$legal} {
      set cells [$block getInsts]
    }
    foreach cell $cells {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
        fail "$group: [$cell getName] lies in the keep-out of [$inst getName]"
        break
      }
    }
  }
}
if {[dict size $group_west] == 2} {
  set share [expr {double([dict get $group_west deskew] - [$core xMin]) / [$core dx]}]
  puts [format "Deskew group at %.0f%% of the core width" [expr {100 * $share}]]
  if {$share < 0.2 || $share > 0.45} {
    fail [format "deskew group starts at %.0f%% of the core width, not about a third" [expr {100 * $share}]]
  }
  if {[dict get $group_west fifo] <= [dict get $group_west deskew]} {
    fail "the FIFO group is not east of the deskew group"
  }
}

# Pins: side, layer and bus order
set sides {
  {^cl_(data\d|valid)}                        west  {M4 M6}
  {^ln_}                                      east  {M4 M6}
  {^(cfg_|clk_|scan_clk$|rst_|div_)}          north {M5}
  {^(test_mode|scan_en|scan_in|scan_out)}     south {M5}
}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set type [$bterm getSigType]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach pin $pins {
      foreach pin_box [$pin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$pin_box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected ""
  foreach {pattern edge layers} $sides {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fail "pin $name belongs to no interface"
  } elseif {$side ne $expected || [lsearch $layers $layer] < 0} {
    fail "pin $name is on the $side edge in $layer, not the $expected edge in [join $layers /]"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set along [expr {$side eq "west" || $side eq "east" ? [$box yMin] : [$box xMin]}]
    dict set positions $bus $bit $along
  }
}
dict for {bus bits} $positions {
  set previous ""
  foreach bit [lsort -integer [dict keys $bits]] {
    set along [dict get $bits $bit]
    if {$previous ne "" && $along <= $previous} {
      fail "$bus\[$bit\] is out of bus order"
      break
    }
    set previous $along
  }
}
if {[dict exists $positions scan_in] && [dict exists $positions scan_out]} {
  for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    if {[dict get $positions scan_out $chain] >= [dict get $positions scan_in [expr {$chain + 1}]]} {
      fail "scan pins of chain $chain and [expr {$chain + 1}] are out of order"
    }
  }
}

# Routing layers and the reserved M7 tracks
# The blockages take a third of the M7 capacity, so M7 keeps the adjustment of
# the layers below it and counts at two thirds in global routing.
set top_signal [$tech findLayer [lindex $signal_layers 1]]
set below [$tech findLayer M6]
if {abs([$top_signal getLayerAdjustment] - [$below getLayerAdjustment]) > 0.001} {
  fail [format "global routing adjusts %s by %.2f and M6 by %.2f" \
    [$top_signal getName] [$top_signal getLayerAdjustment] [$below getLayerAdjustment]]
}
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  set x [lindex $tracks $index]
  lappend reserved $x
  if {![dict exists $blocked $x]} {
    fail "reserved M7 track at [um $x] um has no routing blockage over the die"
    break
  }
  lassign [dict get $blocked $x] x0 x1
  if {$x0 > $x - $half_width || $x1 < $x + $half_width} {
    fail "the blockage over the reserved M7 track at [um $x] um is narrower than a wire"
    break
  }
}
puts "M7: [llength $reserved] of [llength $tracks] tracks reserved"
# Our metal on M7 keeps a full spacing from each reserved track's wire.
set keep [expr {$half_width + [$m7 getSpacing]}]
set crossings 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set spans {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set origin [lindex [$sbox getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend spans [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend spans [list [$sbox xMin] [$sbox xMax]]
      }
      foreach span $spans {
        lassign $span x0 x1
        set step [expr {$reserved_every * [$m7 getPitch]}]
        set next [expr {int(floor(($x0 - $keep - [lindex $tracks 0]) / double($step))) + 1}]
        if {[lindex $tracks 0] + $next * $step < $x1 + $keep} {
          incr crossings
        }
      }
    }
  }
}
if {$crossings} {
  fail "$crossings supply shapes on M7 come within a spacing of a reserved track"
}

# Scan chains, once stitched

# Clock tree of a flop, named by its root: walking up from the clock pin through
# clock gates and buffers, the last gate of the clock and reset unit passed
# (a region's clone named as its original), or else the clock mux where the
# walk stops.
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
        regsub {_region_\d+$} [$driver getName] {} root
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

# Scan loads of a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

set cfg_tree u_clock_reset.u_cfg_mux.u_select
set quarter_tree u_clock_reset.u_quarter_gate.u_icg
set flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set flops $inst 0
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "Scan: [dict size $flops] scan flops, chains not stitched yet"
} else {
  set on_chains 0
  set latches 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set previous ""
    set length 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        fail "chain $chain forks after $length cells"
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        if {$previous eq "" || [clock_tree $inst] ne [clock_tree $previous]} {
          fail "lockup latch [$inst getName] in chain $chain is not on its launching flop's clock"
        }
        incr latches
        set net [[$inst findITerm Q] getNet]
        set pending_latch 1
        continue
      }
      if {![dict exists $flops $inst] || [dict get $flops $inst]} {
        fail "chain $chain passes [$inst getName] twice or leaves the scan flops"
        break
      }
      dict set flops $inst 1
      if {$previous ne "" && [clock_tree $previous] ne [clock_tree $inst]} {
        set pair [list [clock_tree $previous] [clock_tree $inst]]
        if {![info exists pending_latch]} {
          fail "chain $chain passes from [join $pair { to }] without a lockup latch"
        }
        # clk_cfg is timed against clk_q only, so a chain meets it only from clk_q.
        if {[lsearch $pair $cfg_tree] >= 0 && [lsearch $pair $quarter_tree] < 0} {
          fail "chain $chain passes from [join $pair { to }]"
        }
        # Flops clocked ahead of the clock gates see the clock first, so a chain
        # may leave them but never enter them from a gated tree.
        set root [$block findInst [lindex $pair 1]]
        if {[lindex $pair 1] ne $cfg_tree && $root ne "NULL" && ![string match ICG* [[$root getMaster] getName]]} {
          fail "chain $chain passes from [join $pair { to }], whose clock arrives earlier"
        }
      }
      unset -nocomplain pending_latch
      set previous $inst
      set net [[$inst findITerm QN] getNet]
      incr length
      incr on_chains
    }
    if {$previous eq "" || ![reaches_port $net $scan_out]} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    } elseif {[regexp {\.stage1} [$previous getName]]} {
      fail "chain $chain ends on the synchronizer first stage [$previous getName]"
    }
  }
  if {$on_chains != [dict size $flops]} {
    fail "[expr {[dict size $flops] - $on_chains}] of [dict size $flops] scan flops are on no chain"
  }
  puts "Scan: $on_chains flops on $scan_chains chains, $latches lockup latches"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: floorplan and scan targets"
