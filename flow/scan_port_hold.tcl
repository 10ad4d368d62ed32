# Scan inputs in shift mode
# Port budgets refer to the register nearest the mean clock arrival
# (at_mean_arrival in the SDC). The flow's shift sessions leave scan_en
# free, so that OpenSTA passes the clock through the gates, while sign-off
# holds it at 1 and times the gated registers its own way; the two chose
# different registers. Run 17: scan_in[6] to its chain's first register
# read +13.9 ps of hold in the fast shift session and -2.1 ps in sign-off.
# Each scan input whose hold slack here is under ECO_SCAN_PORT_MARGIN gets
# one of the kit's hold buffers in front of its first register. Shift setup
# on these paths has over 4 ns to spare.
proc eco_scan_port_hold {block stem} {
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port [get_ports scan_in*] {
    set path [find_timing_paths -from $port -path_delay min]
    if {$path eq ""} {
      utl::error FLW 997 "No shift path from [get_full_name $port]."
    }
    set slack [get_property $path slack]
    if {$slack >= $::env(ECO_SCAN_PORT_MARGIN)} {
      continue
    }
    set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
    set load [$endpoint getInst]
    set name ${stem}_scanhold_$count
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${stem}_scanhold_net_$count]
    set old_net [$endpoint getNet]
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    $endpoint disconnect
    $endpoint connect $new_net
    $inst setLocation {*}[$load getLocation]
    $inst setPlacementStatus PLACED
    utl::info FLW 998 [format "%s before %s/%s: %s hold slack %.1f ps" $name [$load getName] \
      [[$endpoint getMTerm] getName] [get_full_name $port] $slack]
    incr count
  }
  utl::info FLW 999 "ECO scan inputs: $count hold buffers."
}
