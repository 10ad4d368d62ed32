# Scan flops and the chip top's M7 tracks

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and Vt, with its name and its
# CLK, D and QN nets. SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ASAP7 has no scan flop with a set or reset, so any other register is an error.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 910 "Registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 911 "Scan: $swapped flops swapped to SDFH."

# Reserved M7 tracks
# Every third M7 track, counted from the die origin, belongs to the chip top.
# A routing blockage one wire wide over each keeps our signals and supplies off it.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [$grid getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index $::env(M7_RESERVED_EVERY)} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 912 "M7: $reserved of [llength $tracks] tracks reserved for the chip top."

source $::env(FLOW_DIR)/vt_share.tcl
