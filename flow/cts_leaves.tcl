# Leaf buffers beside their registers
# The tree builder leaves some leaf buffers at their branch point of the
# tree, far from the registers that their cluster took. In run 14, 30 leaf
# nets had their buffer more than 20 um from the centre of their registers,
# up to 86 um (nine countdown registers of lane 0's marker lock), and that
# leaf gave 241 ps of clock slew at TT. Such a buffer moves to the centre of
# its registers, and its longer input wire is driven by the stronger buffer
# above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
      set count 0
      break
    }
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  lassign [$driver getAvgXY] found x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 20 * $dbu} {
    set buffer [$driver getInst]
    $buffer setLocation [expr {$centre_x - [[$buffer getMaster] getWidth] / 2}] $centre_y
    incr moved
  }
}
utl::info FLW 952 "Clock leaf buffers moved to their registers: $moved."
