# M6 to M8 via stacks
# M7 belongs to signals and to the chip top, so M6 and M8 meet only through
# short stacks whose M7 landing sits on a free track between reserved ones.
# Where an M8 strap lies over an M6 strap of its own net, a stack of three V6
# and three V7 cuts across the M6 strap is set every PDN_STACK_PITCH along the
# overlap, with an M7 landing one track wide.

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {round($::env(PDN_STACK_PITCH) * [$block getDbUnitsPerMicron])}]
set cut_pitch [expr {round(0.078 * [$block getDbUnitsPerMicron])}]
set half_track [expr {[$m7 getWidth] / 2}]
foreach box [$via67 getBoxes] {
  if {[$box getTechLayer] eq $m7} {
    set landing_end [$box yMax]
  } elseif {[$box getTechLayer] eq $m6} {
    set enclosure [$box xMax]
    set enclosure_height [$box yMax]
  }
}

# M8 straps to the core edges
# pdngen stops each M8 strap at the last M9 strap of its net, which left the
# east strip fed through M6 alone in run 13. The rest of each strap is added
# here rather than by -extend_to_boundary, which would make M8 supply pins.
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 > [$core xMin]} {
      odb::dbSBox_create $swire $m8 [$core xMin] $y0 $x0 $y1 STRIPE
    }
    if {$x1 < [$core xMax]} {
      odb::dbSBox_create $swire $m8 $x1 $y0 [$core xMax] $y1 STRIPE
    }
  }
}

set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getTechLayer] eq $m6} {
        lappend m6_boxes $box
      } elseif {[$sbox getTechLayer] eq $m8} {
        lappend m8_boxes $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper $m8_boxes {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower $m6_boxes {
      lassign $lower lx0 ly0 lx1 ly1
      if {$ly0 < $uy0 || $ly1 > $uy1} continue
      # The three cuts' M6 boxes must lie inside the strap. The strap at the
      # core's north edge is cut to 0.18 um, less than the stack's 0.188 um,
      # and run 28's stacks on it left 40 "M6 may not bend" markers.
      if {$ly1 - $ly0 < 2 * ($cut_pitch + $enclosure_height)} continue
      set x0 [expr {max($ux0, $lx0) + $enclosure}]
      set x1 [expr {min($ux1, $lx1) - $enclosure}]
      set y [expr {($ly0 + $ly1) / 2}]
      set next $x0
      # Tracks 1 and 2 of every three are free; the stack takes track 1.
      for {set index 1} {$index < [llength $tracks]} {incr index $::env(M7_RESERVED_EVERY)} {
        set x [lindex $tracks $index]
        if {$x < $next} continue
        if {$x > $x1} break
        odb::dbSBox_create $swire $m7 [expr {$x - $half_track}] [expr {$y - $cut_pitch - $landing_end}] \
          [expr {$x + $half_track}] [expr {$y + $cut_pitch + $landing_end}] STRIPE
        foreach offset [list -$cut_pitch 0 $cut_pitch] {
          odb::dbSBox_create $swire $via67 $x [expr {$y + $offset}] STRIPE
          odb::dbSBox_create $swire $via78 $x [expr {$y + $offset}] STRIPE
        }
        set next [expr {$x + $pitch}]
        incr stacks
      }
    }
  }
}
utl::info FLW 950 "Power grid: $stacks M6 to M8 via stacks."

source $::env(FLOW_DIR)/pdn_strips.tcl
