# Core and die from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Near-square core at the target utilization, in whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_TARGET_UTIL)}]
set rows [expr {int(ceil(sqrt($core_area) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Each SRAM column holds two macros with their halos.
set column_height [expr {2 * $macro_height + 2 * $::env(MACRO_HALO)}]
if {$core_height < $column_height} {
  utl::error FLW 901 "Core height [format %.2f $core_height] um cannot hold an SRAM column of [format %.2f $column_height] um."
}

set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.0f%%" \
  $cell_area $macro_area [expr {100 * $::env(CORE_TARGET_UTIL)}]]
puts [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]
