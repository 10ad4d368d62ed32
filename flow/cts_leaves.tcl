# Leaf buffers and register group gates beside their loads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a net's loads, or nothing when a load is a macro, a buffer or a
# gate and only register loads are wanted
proc clock_load_centre {net registers_only} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {$registers_only && ([$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]])} {
      return {}
    }
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Moves a driver to the centre of its loads when it stands further than
# limit um away, and counts the moves
proc clock_move_driver {driver centre limit} {
  upvar moved moved dbu dbu
  lassign $centre centre_x centre_y
  lassign [$driver getAvgXY] found x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > $limit * $dbu} {
    set inst [$driver getInst]
    $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] $centre_y
    incr moved
  }
}

# Leaf buffers
# The tree builder leaves some leaf buffers at their branch point of the
# tree, far from the registers that their cluster took. In run 14, 30 leaf
# nets had their buffer more than 20 um from the centre of their registers,
# up to 86 um (nine countdown registers of lane 0's marker lock), and that
# leaf gave 241 ps of clock slew at TT. Such a buffer moves to the centre of
# its registers, and its longer input wire is driven by the stronger buffer
# above it.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  # The root buffer stays beside the clock mux at the pin.
  if {[string match clock_root_buffer* [[$driver getInst] getName]]} continue
  set centre [clock_load_centre $net 1]
  if {$centre ne {}} {
    clock_move_driver $driver $centre 20
  }
}
utl::info FLW 952 "Clock leaf buffers moved to their registers: $moved."

# Register group gates
# The tree builder places each register group's clock gate at a branch point
# of the tree above it, and the gate's weak output may then drive a long
# wire to its own tree. Such a gate moves to the centre of its loads, and
# the stronger buffer above it drives the longer wire.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set centre [clock_load_centre $net 0]
  if {$centre ne {}} {
    clock_move_driver [$inst findITerm GCLK] $centre 10
  }
}
utl::info FLW 953 "Register group clock gates moved to their trees: $moved."
