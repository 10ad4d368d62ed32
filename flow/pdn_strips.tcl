# M5 straps over rows that meet the core grid's M5 at one end only
# Rows between an SRAM's halo and the core edge can end farther from the
# core grid's last M5 strap than half its pitch. The rows east of FIFO
# SRAMs 2 and 3 start at x 148.4 um and met M5 only at the edge strap
# (x 153.6 um), and in run 29 static IR drop reached 3.015% on VSS (limit
# 3%) at a clock root buffer there. Where such a rail ends more than
# PDN_STRIP_REACH um from every M2 to M5 via of its net, a strap of that
# net like the core grid's is laid over the rows PDN_STRIP_INSET um in from
# that end, or further in where other M5 shapes are in the way, with vias
# to every rail and M6 strap of its net that it crosses.

set strip_block [ord::get_db_block]
set strip_tech [ord::get_db_tech]
set strip_dbu [$strip_block getDbUnitsPerMicron]
set strip_core [$strip_block getCoreArea]
set strip_reach [expr {round($::env(PDN_STRIP_REACH) * $strip_dbu)}]
set strip_inset [expr {round($::env(PDN_STRIP_INSET) * $strip_dbu)}]
set strip_m2 [$strip_tech findLayer M2]
set strip_m3 [$strip_tech findLayer M3]
set strip_m5 [$strip_tech findLayer M5]
set strip_m6 [$strip_tech findLayer M6]
set strip_width [expr {round(0.12 * $strip_dbu)}]
set strip_space [expr {round(0.072 * $strip_dbu)}]
set strip_track [expr {round(0.048 * $strip_dbu)}]

# The grid's own vias: rail to M5, with the M3 patch that pdngen adds, and
# M5 to M6 across an M6 strap
set rail_vias {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  set via [$strip_block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 946 "The grid has no via $name."
  }
  lappend rail_vias $via
}
set strap_via [$strip_block findVia via5_6_120_288_1_2_58_322]
if {$strap_via eq "NULL"} {
  utl::error FLW 946 "The grid has no via via5_6_120_288_1_2_58_322."
}
set strap_via_half [expr {round(0.144 * $strip_dbu)}]
set patch_x [expr {round(0.045 * $strip_dbu)}]
set patch_y [expr {round(0.017 * $strip_dbu)}]

# Rails, rail vias and M6 straps of each net
foreach net_name {VDD VSS} {
  set strip_rails($net_name) {}
  set strip_links($net_name) {}
  set strip_straps($net_name) {}
  foreach swire [[$strip_block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [string match VIA23* [$via getName]]} {
          lappend strip_links($net_name) [$sbox getViaXY]
        }
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getTechLayer] eq $strip_m2 && [$sbox getDY] < [$sbox getDX]} {
        lappend strip_rails($net_name) $box
      } elseif {[$sbox getTechLayer] eq $strip_m6} {
        lappend strip_straps($net_name) $box
      }
    }
  }
}

# M5 shapes already there: straps, vias' M5 boxes and pins
set m5_shapes {}
foreach net [$strip_block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] vx vy
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $strip_m5} {
            lappend m5_shapes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $strip_m5} {
        lappend m5_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach bterm [$strip_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $strip_m5} {
        lappend m5_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Rail ends out of reach, by the place of their strap
set places [dict create]
foreach net_name {VDD VSS} {
  foreach rail $strip_rails($net_name) {
    lassign $rail x0 y0 x1 y1
    set xs {}
    foreach link $strip_links($net_name) {
      lassign $link x y
      if {$y >= $y0 && $y <= $y1} { lappend xs $x }
    }
    foreach end [list $x0 $x1] inward [list 1 -1] other [list $x1 $x0] {
      # Only rows that run from an SRAM to the core edge: the channels
      # between SRAMs keep their M5 tracks for the SRAM pins
      if {$other != [$strip_core xMin] && $other != [$strip_core xMax]} continue
      set nearest ""
      foreach x $xs {
        set distance [expr {abs($x - $end)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest ne "" && $nearest <= $strip_reach} continue
      set x [expr {$end + $inward * $strip_inset}]
      dict lappend places "$net_name $x $inward" [expr {($y0 + $y1) / 2}]
    }
  }
}

# One strap for each place, over the rows whose rails end there
set strap_count 0
set via_count 0
dict for {place ys} $places {
  lassign $place net_name x inward
  set ys [lsort -integer $ys]
  # Runs of rails one row apart make one strap each
  set runs {}
  set run [list [lindex $ys 0]]
  foreach y [lrange $ys 1 end] {
    if {$y - [lindex $run end] <= round(0.6 * $strip_dbu)} {
      lappend run $y
    } else {
      lappend runs $run
      set run [list $y]
    }
  }
  lappend runs $run
  foreach run $runs {
    set y0 [expr {[lindex $run 0] - round(0.27 * $strip_dbu)}]
    set y1 [expr {[lindex $run end] + round(0.27 * $strip_dbu)}]
    # Moved inward, a track at a time, clear of the M5 shapes already there
    set centre ""
    for {set step 0} {$step < 40} {incr step} {
      set trial [expr {$x + $inward * $step * $strip_track}]
      set clear 1
      foreach shape $m5_shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 <= $y0 || $sy0 >= $y1} continue
        if {$sx1 + $strip_space > $trial - $strip_width / 2 && $sx0 - $strip_space < $trial + $strip_width / 2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set centre $trial
        break
      }
    }
    if {$centre eq ""} {
      utl::warn FLW 949 "No clear place for a $net_name strap near x [expr {$x / double($strip_dbu)}] um."
      continue
    }
    lappend m5_shapes [list [expr {$centre - $strip_width / 2}] $y0 [expr {$centre + $strip_width / 2}] $y1]
    set swire [odb::dbSWire_create [$strip_block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $strip_m5 [expr {$centre - $strip_width / 2}] $y0 \
      [expr {$centre + $strip_width / 2}] $y1 STRIPE
    incr strap_count
    utl::info FLW 948 [format "%s strap at x %.3f um, y %.3f to %.3f um." $net_name \
      [expr {$centre / double($strip_dbu)}] [expr {$y0 / double($strip_dbu)}] [expr {$y1 / double($strip_dbu)}]]
    foreach rail $strip_rails($net_name) {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$y < $y0 || $y > $y1 || $centre - $strip_width < $rx0 || $centre + $strip_width > $rx1} continue
      foreach via $rail_vias {
        odb::dbSBox_create $swire $via $centre $y STRIPE
      }
      odb::dbSBox_create $swire $strip_m3 [expr {$centre - $patch_x}] [expr {$y - $patch_y}] \
        [expr {$centre + $patch_x}] [expr {$y + $patch_y}] STRIPE
      incr via_count
    }
    foreach strap $strip_straps($net_name) {
      lassign $strap sx0 sy0 sx1 sy1
      set y [expr {($sy0 + $sy1) / 2}]
      if {$y - $strap_via_half < $y0 || $y + $strap_via_half > $y1 || $centre < $sx0 || $centre > $sx1
          || $sy1 - $sy0 < 2 * $strap_via_half} continue
      odb::dbSBox_create $swire $strap_via $centre $y STRIPE
      incr via_count
    }
  }
}
utl::info FLW 947 "Power grid: $strap_count M5 straps over rows out of reach, $via_count vias."
