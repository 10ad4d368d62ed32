# Constraints of one mode ($mode) for the repair sessions after the tree,
# with the port margins of flow/port_margin.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/port_margin.tcl
if {$mode eq "shift"} {
  # OpenSTA passes no clock through a gate whose test enable is held high,
  # so scan_en is left free here, and its own paths need no hold.
  set ::flow_scan_en_free 1
  flow_read_sdc $::env(SHIFT_SDC)
  set_false_path -from [get_ports scan_en]
} else {
  flow_read_sdc $::env(FUNC_SDC)
}
