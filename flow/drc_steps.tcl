# Detailed route continued pass by pass on a routed database
# The router's own schedule starts again from pass 0 on a routed database,
# and its first three passes then run incrementally over the whole die. Runs
# 18 and 27 both stopped in the third of them (offset -5) with DRT-1231 on a
# scan pin whose net kept its wires, so this schedule takes one incremental
# pass at offset 0 to find the violations, then repair passes only at the
# other offsets, until none is left, DRC_STEP_MINUTES have passed or the
# schedule ends.
#
# Inputs: DRC_STEP_INPUT, DRC_STEP_OUTPUT (in RESULTS_DIR), DRC_STEP_MINUTES
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(DRC_STEP_INPUT)
set started [clock seconds]
remove_fillers

detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc_steps.rpt -verbose 1

# Costs as the router's own: ROUTESHAPECOST 8, MARKERCOST 32
# size offset maze_iterations drc_cost marker_cost fixed_shape_cost decay ripup follow_guide
# ripup: 0 violations only, 2 near violations, 3 incremental
set schedule {
  {7  0 3   8  0   8 0.950 3 1}
  {7  0 8   8 32  16 0.950 0 0}
  {7 -1 8   8 32  16 0.950 0 0}
  {7 -2 8   8 32  16 0.950 0 0}
  {7 -3 8   8 32  16 0.950 0 0}
  {7 -4 8   8 32  16 0.950 0 0}
  {7 -6 8   8 32  16 0.950 0 0}
  {7  0 8  16 32  24 0.950 0 0}
  {7 -1 8  16 32  24 0.950 0 0}
  {7 -2 8  16 32  24 0.950 0 0}
  {7 -3 8  16 32  24 0.950 0 0}
  {7 -4 8  16 32  32 0.950 0 0}
  {7 -6 8  16 32  32 0.950 0 0}
  {7  0 8  32 32  32 0.950 0 0}
  {7 -1 8  32 32  32 0.950 0 0}
  {7 -2 8  32 32  80 0.950 0 0}
  {7 -3 8  32 32  80 0.950 0 0}
  {7 -4 8   8 32  80 0.950 2 0}
  {7 -6 8  32 32  80 0.950 0 0}
  {7  0 8  64 64  80 0.950 0 0}
  {7 -1 8  64 64  80 0.950 0 0}
  {7 -2 8  64 64  80 0.950 0 0}
  {7 -3 8  64 64  80 0.950 0 0}
  {7 -4 8   8 32 400 0.950 2 0}
  {7 -6 8  64 64 400 0.950 0 0}
}
set limit [expr {$::env(DRC_STEP_MINUTES) * 60}]
set pass 0
foreach step $schedule {
  drt::detailed_route_step_drt {*}$step
  set left [drt::detailed_route_num_drvs]
  set minutes [expr {([clock seconds] - $started) / 60}]
  utl::info FLW 970 "Step $pass ($step): $left violations after $minutes minutes."
  incr pass
  if {$left == 0 || [clock seconds] - $started > $limit} {
    break
  }
}
drt::step_end
utl::info FLW 971 "Route ends with [drt::detailed_route_num_drvs] violations after $pass steps."

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_drc_steps_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(DRC_STEP_OUTPUT)
