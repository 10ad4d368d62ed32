# Hold repair, one corner and one mode per session
# With both corners loaded, OpenSTA gives a divided clock the slow corner's
# delay up to its dividing gate at the fast corner too, which showed 14,000
# hold misses at the fast corner where one corner alone has 3,900. The flow's
# own repairs therefore skip hold (HOLD_SLACK_MARGIN is negative), and each
# session here loads one corner (CORNERS) and one mode (HOLD_MODE).
#
# Sessions run after the clock tree on the placement estimate, and again
# after global routing on its parasitics (HOLD_PARASITICS = global_routing),
# where the changed nets are routed incrementally. In run 14 the placement
# estimate showed hold met at every corner, while global-route parasitics
# of the same database showed 1,449 fast-corner misses down to -52.5 ps: the
# clk_h trunk between its balancing buffers came out about 30 ps longer a
# stage than estimated.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set parasitics placement
if {[info exists ::env(HOLD_PARASITICS)]} {
  set parasitics $::env(HOLD_PARASITICS)
}
if {$parasitics eq "global_routing"} {
  source $::env(FLOW_DIR)/fastroute.tcl
  source $::env(FLOW_DIR)/grt_pre.tcl
}

set mode $::env(HOLD_MODE)
source $::env(FLOW_DIR)/mode_sdc.tcl
estimate_parasitics -$parasitics
report_worst_slack -min
report_tns -min

if {$parasitics eq "global_routing"} {
  global_route -start_incremental
}
# The kit's hold buffers (HB1xp67 to HB4xp67) are barred with every other
# xp67 cell, but serve here: at run 14's global route they mended the fast
# corner's func-mode hold with 2,397 cells where BUFx2 took 4,822, and
# legalization then lengthened the nets by 7% instead of 13%.
if {[info exists ::env(SLEW_ONLY)]} {
  # The last session after global routing: the signal rule alone
  # (flow/grt_signal.tcl) on the routes of every repair before it, which
  # the slow session's own rule reads before its repairs are routed
  source $::env(FLOW_DIR)/eco_clock.tcl
  source $::env(FLOW_DIR)/grt_signal.tcl
  eco_signal_split [ord::get_db_block] flow_[file rootname $::env(HOLD_OUTPUT)]
  set edited_in_db 1
} elseif {$::env(HOLD_MODE) eq "func" && $::env(CORNERS) eq "slow"} {
  if {$parasitics eq "global_routing"} {
    # Case-held nets: scan_en, the scan inputs and test_mode are constant in
    # both modes' constraints, so the flow's repairs after placement never
    # see their slew. Run 14 routed 96 pins over the slew limit at SS, worst
    # 434 ps on the test enables of the deskew slot clock gates at the ends
    # of the scan_en net, whose tree was last repaired on the placement
    # estimate before the clock tree and the hold buffers moved its loads.
    # They are released here for one repair on global-route parasitics at
    # the slow corner, then held again.
    foreach port {test_mode scan_en scan_in[*]} {
      unset_case_analysis [get_ports $port]
    }
    # The slew margin here is GRT_SLEW_MARGIN: routed, sign-off's slews at
    # SS came out 1.19 times the global route's estimate on average and up
    # to 1.41 times on run 20's 134 pins over 270 ps (run 21: up to 1.37),
    # so run 20's 20% (256 ps) left pins that routed at 300 to 317 ps, and
    # run 21's same pins at 320 to 326 ps. 35% (208 ps) covers 1.41 times.
    set margin $::env(SLEW_MARGIN)
    if {[info exists ::env(GRT_SLEW_MARGIN)]} {
      set margin $::env(GRT_SLEW_MARGIN)
    }
    repair_design -slew_margin $margin -cap_margin $::env(CAP_MARGIN) -verbose
    source $::env(FLOW_DIR)/mode_sdc.tcl
  }
  # The setup corner also mends any setup path that the fast session's
  # hold buffers have slowed.
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
  # Signal loads still near the slew limit after the repairs get a buffer
  # of their own (flow/grt_signal.tcl)
  if {$parasitics eq "global_routing" && [info exists ::env(ECO_SIGNAL_SLEW)]} {
    source $::env(FLOW_DIR)/eco_clock.tcl
    source $::env(FLOW_DIR)/grt_signal.tcl
    eco_signal_split [ord::get_db_block] flow_[file rootname $::env(HOLD_OUTPUT)]
    set edited_in_db 1
  }
} else {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
  # Scan inputs whose shift hold is under ECO_SCAN_PORT_MARGIN get a hold
  # buffer before their first register (flow/scan_port_hold.tcl), here on
  # the global route's parasitics, so that the detailed route takes them in.
  if {$::env(HOLD_MODE) eq "shift" && $parasitics eq "global_routing"} {
    source $::env(FLOW_DIR)/scan_port_hold.tcl
    # The cells and nets take a name that starts with a letter: named after
    # the stage alone (5_1_hold_shift_scanhold_0), run 20's written netlist
    # could not be read (a Verilog name may not start with a digit).
    eco_scan_port_hold [ord::get_db_block] flow_[file rootname $::env(HOLD_OUTPUT)]
    set edited_in_db 1
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
if {$parasitics eq "global_routing"} {
  global_route -end_incremental
}
# After edits made in the database the estimator cannot run (EST-0104);
# the next session reads the timing again.
if {![info exists edited_in_db]} {
  estimate_parasitics -$parasitics
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
}

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
