# Pins by interface and edge
# Client lanes on the west edge and the line port on the east, in bus order on
# alternate M4 and M6 tracks. Register port, clocks, resets and divider phase
# at the middle of the north edge on M5. Test ports along the south edge on M5,
# each chain's pair in chain order from the west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly from start to end (um) along an edge, cycling through layers.
proc place_edge {edge names start end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set step [expr {($end - $start) / double([llength $names])}]
  set position [expr {$start + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  {set location [list 0 $position]; set size {0.24 0.032}}
      east  {set location [list $right $position]; set size {0.24 0.032}}
      south {set location [list $position 0]; set size {0.024 0.24}}
      north {set location [list $position $top]; set size {0.024 0.24}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# Client, one band per CAUI lane from the south, valid above its data
set band [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set start [expr {$core_bottom + $lane * $band}]
  place_edge west [concat [bus cl_data$lane 160] "cl_valid\[$lane\]"] $start [expr {$start + $band}] {M4 M6}
}

# Line, over the middle half of the east edge
set line [concat [bus ln_data 128] ln_valid ln_ready ln_req ln_sof]
place_edge east $line [expr {$core_bottom + $core_height / 4}] [expr {$core_bottom + 3 * $core_height / 4}] {M4 M6}

# Register port, clocks, resets and phase at the north centre, 8 M5 tracks apart
set north [concat [bus cfg_wdata 32] [bus cfg_addr 16] cfg_we cfg_req rst_cfg_n clk_cfg \
  scan_clk clk_core rst_n div_sync div_phase cfg_ack [bus cfg_rdata 32]]
set span [expr {[llength $north] * 8 * 0.048}]
place_edge north $north [expr {($die_width - $span) / 2}] [expr {($die_width + $span) / 2}] {M5}

# Test: scan_in[i] and scan_out[i] side by side, chain 0 at the west, mode pins in the middle
set chains $::env(SCAN_CHAINS)
set south {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    lappend south test_mode scan_en
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south $south [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] {M5}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 930 "Pins left unplaced: [join $unplaced {, }]"
}
