# Partial placement blockages for the timing-driven global placement (3_3)
# Each region of PLACE_EASE_REGION (groups of x1 y1 x2 y2, um) takes cells at
# no more than PLACE_EASE_DENSITY percent of its sites. Both regions lie in
# the channel between the deskew SRAMs, in front of the SRAMs' read and write
# data pins, where 64 read data nets of each SRAM on the west side leave
# facing 64 of the SRAM across the channel on the same rows. Runs 26 and 27
# left 127 of the route's 185 violations in one 10 x 10 um square at the
# south mouth, in front of SRAMs 0 and 2, packed with the read select's
# OAI22x1 and OR4x1 at 86% utilization with fill. Eased there, run 28 left
# none at the mouth and 85 of its 103 violations after pass 5 in front of
# SRAMs 1 and 3 (y 80 to 100 um), mostly shorts on M6 over the pin rows, so
# the second region covers those rows. The blockages are taken out again
# after global placement (flow/place_post.tcl), so that detailed placement,
# the clock tree and the hold buffers see none.
set ease_block [ord::get_db_block]
set ease_dbu [$ease_block getDbUnitsPerMicron]
if {[llength $::env(PLACE_EASE_REGION)] % 4 != 0} {
  utl::error FLW 933 "PLACE_EASE_REGION takes groups of four numbers (x1 y1 x2 y2), not '$::env(PLACE_EASE_REGION)'."
}
foreach {ease_x1 ease_y1 ease_x2 ease_y2} $::env(PLACE_EASE_REGION) {
  set ease_blockage [odb::dbBlockage_create $ease_block \
    [expr {round($ease_x1 * $ease_dbu)}] [expr {round($ease_y1 * $ease_dbu)}] \
    [expr {round($ease_x2 * $ease_dbu)}] [expr {round($ease_y2 * $ease_dbu)}]]
  $ease_blockage setMaxDensity $::env(PLACE_EASE_DENSITY)
  utl::info FLW 934 "Placement eased to $::env(PLACE_EASE_DENSITY)% in ($ease_x1 $ease_y1) to ($ease_x2 $ease_y2) um."
}
