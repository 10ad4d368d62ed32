# SRAM groups
# Deskew D0 to D3 and FIFO F0 to F3 each stand as two columns of two, centred in
# height, the west column mirrored so that both columns face a shared pin channel.
# The west edge of each group follows the flop area of the regions west of it,
# in data-flow order, so each region gets a width in proportion to its logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Flop area by region
set regions {ingress deskew adaptation fifo mapper}
set patterns {
  ingress    {^g_caui|^g_lane}
  deskew     {^u_deskew\.}
  adaptation {^u_descrambler\.|^u_block_filter\.|^u_scrambler\.|^u_packer\.|^u_csr\.|^u_cfg_bridge\.}
  fifo       {^u_fifo\.}
}
set flop_area [dict create]
foreach region $regions {
  dict set flop_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF)} [$master getName]]} continue
  set region mapper
  dict for {name pattern} $patterns {
    if {[regexp $pattern [$inst getName]]} {
      set region $name
      break
    }
  }
  dict set flop_area $region [expr {[dict get $flop_area $region] \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total_flop_area [tcl::mathop::+ {*}[dict values $flop_area]]

# Macros by master and path
proc group_macros {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != 4} {
    utl::error FLW 920 "Expected four $master under $pattern, found [dict size $found]."
  }
  return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}
set deskew [group_macros $block $::env(MACRO_MASTER) {^u_deskew\.u_ram\\?\[(\d)\\?\]\.u_macro\.u_mem$}]
set fifo [group_macros $block $::env(MACRO_MASTER) {^u_fifo\.u_ram\\?\[(\d)\\?\]\.u_macro\.u_mem$}]

set master [[lindex $deskew 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set group_width [expr {2 * $macro_width + $channel}]
set logic_width [expr {$core_width - 2 * $group_width}]
set bottom [expr {$core_middle - $macro_height}]

# West edges: ingress west of the deskew group, deskew logic and adaptation
# between the groups, FIFO logic and mapper east of the FIFO group.
proc share {flop_area total names} {
  set area 0.0
  foreach name $names {
    set area [expr {$area + [dict get $flop_area $name]}]
  }
  return [expr {$area / $total}]
}
set deskew_x [expr {$core_x + $logic_width * [share $flop_area $total_flop_area ingress]}]
set fifo_x [expr {$deskew_x + $group_width + $logic_width * [share $flop_area $total_flop_area {deskew adaptation}]}]

# Place the columns: D0 and D1 (F0 and F1) in the west column, mirrored, and
# D2 and D3 (F2 and F3) in the east column.
foreach {group west_edge} [list $deskew $deskew_x $fifo $fifo_x] {
  foreach inst $group x [list $west_edge $west_edge [expr {$west_edge + $macro_width + $channel}] \
                             [expr {$west_edge + $macro_width + $channel}]] \
          y [list $bottom [expr {$bottom + $macro_height}] $bottom [expr {$bottom + $macro_height}]] \
          orient {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# Keep-outs
# A placement blockage one halo wider than each SRAM keeps cells off its edges.
# The rest of the pin channel stays open for the SRAM-side logic and buffers.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach group [list $deskew $fifo] {
  foreach inst $group {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

foreach region $regions {
  puts [format "Macros: %-10s flop area %8.1f um2 (%4.1f%%)" $region [dict get $flop_area $region] \
    [expr {100 * [dict get $flop_area $region] / $total_flop_area}]]
}
puts [format "Macros: deskew group at x = %.2f um, FIFO group at x = %.2f um, core width %.2f um" \
  $deskew_x $fifo_x $core_width]
