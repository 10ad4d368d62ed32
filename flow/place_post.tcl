# After the timing-driven global placement (3_3): the eased regions' partial
# blockages are taken out (flow/place_ease.tcl), and the cells added in the
# stage get their supply pins.
set post_block [ord::get_db_block]
set removed 0
foreach blockage [$post_block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
set expected [expr {[llength $::env(PLACE_EASE_REGION)] / 4}]
if {$removed != $expected} {
  utl::error FLW 931 "Expected $expected partial placement blockages after global placement, found $removed."
}
# Cell area inside each eased region, as placed
set dbu [$post_block getDbUnitsPerMicron]
foreach {x1 y1 x2 y2} $::env(PLACE_EASE_REGION) {
  set area 0
  foreach inst [$post_block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }
  }
  utl::info FLW 932 [format "Eased region (%s %s) to (%s %s): %.1f um2 of cells in %.1f um2." \
    $x1 $y1 $x2 $y2 $area [expr {($x2 - $x1) * ($y2 - $y1)}]]
}
source $::env(FLOW_DIR)/supplies.tcl
