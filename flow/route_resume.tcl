# More detailed-routing passes on a saved routed database
# With wires in place the router's first three passes only route nets that
# have none, and its marker repair then carries on where the saved run
# stopped. The result replaces 5_2_route.odb, so that fill and finish follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_resume.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_resume.log \
  -droute_end_iter $::env(ROUTE_RESUME_PASSES) \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_resume.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area

write_db $::env(RESULTS_DIR)/5_2_route_resumed.odb
file rename -force $::env(RESULTS_DIR)/5_2_route_resumed.odb $::env(RESULTS_DIR)/5_2_route.odb
