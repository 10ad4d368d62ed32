# Overview picture, first half: writes the block's instances by unit and the
# clock nets as driver-to-load lines into a text file, which
# scripts/overview_image.py draws as a PNG.
# Inputs: OVERVIEW_ODB, OVERVIEW_TXT, OVERVIEW_TRUNK_LEVELS (clock levels
# drawn as the trunk)
read_db $::env(OVERVIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {
  ingress    {^g_caui|^g_lane}
  deskew     {^u_deskew\.}
  adaptation {^u_descrambler\.|^u_block_filter\.|^u_scrambler\.|^u_packer\.|^u_csr\.|^u_cfg_bridge\.}
  fifo       {^u_fifo\.}
  mapper     {^u_mapper\.|^u_rate_loop\.}
  clocks     {^u_clock_reset\.}
}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
set out [open $::env(OVERVIEW_TXT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match "*FILL*" [$master getName]]} {
    continue
  } elseif {[string match "hold*" $name]} {
    set kind hold
  } elseif {[regexp {^(clkbuf|clkload|cts|clknet)} $name] || [regexp {_region_\d+$} $name]} {
    set kind clock
  } else {
    set kind other
    foreach {unit pattern} $units {
      if {[regexp $pattern $name]} {
        set kind $unit
        break
      }
    }
  }
  puts $out "inst $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
# Clock nets: from the clock ports (clk_core, clk_cfg, scan_clk) through buffers, inverters and clock
# gates (entered at their clock input) to the registers and SRAMs
set queue {}
foreach bterm [$block getBTerms] {
  if {[regexp {clk} [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] 0]
  }
}
array set seen {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
  set lines {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set box [$inst getBBox]
    set level leaf
    # The clock and reset unit's clock select muxes pass the clocks too
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")
        || [regexp {^u_clock_reset\.u_\w+_mux\.} [$inst getName]]} {
      # The first levels (muxes, dividing gates, trunk buffers) are the
      # trunk, the rest of the buffers and gates are branches
      set level [expr {$depth < $::env(OVERVIEW_TRUNK_LEVELS) ? "trunk" : "branch"}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
    lappend lines "$level [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
  if {$driver eq ""} continue
  foreach load $lines {
    lassign $load level x y
    puts $out "clock $level $driver $x $y"
  }
}
close $out
