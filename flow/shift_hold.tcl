# Shift-mode hold
# The scan-input paths of the chains are timed only in shift mode, so their
# hold is repaired in a session of its own after the clock tree, with the
# shift constraints alone. The next stage reads the functional constraints
# again from 4_cts.sdc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc $::env(SHIFT_SDC)
# scan_en is a constant in shift sign-off, so its own paths need no hold.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
