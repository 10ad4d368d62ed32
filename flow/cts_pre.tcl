# Clock tree preparation
set block [ord::get_db_block]
set db [ord::get_db]

# Scan mux and clock gates in SLVT
# Every tree starts behind the mux and a dividing gate, and the register
# group gates sit in the middle of them. With these and the tree buffers in
# SLVT the trees are about 65 ps shorter than in LVT.
[$block findInst u_clock_reset.u_core_mux.u_select] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}

# Clock root
# The placer leaves the scan mux near the middle of the core, about 90 um from
# the clk_core pin. The mux moves beside the pin, and a root buffer beside it
# drives the root to the centre of the core, where the trunk to the regions
# starts (flow/cts_balance.tcl).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux [$block findInst u_clock_reset.u_core_mux.u_select]
set root_x [$pin_box xMin]
set root_y [expr {[$core yMax] - 2 * $row_height}]
$mux setLocation $root_x $root_y
insert_buffer -net [get_nets [[[$mux findITerm Y] getNet] getName]] -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list [expr {double($root_x) / $dbu + 1.0}] [expr {double($root_y) / $dbu}]] \
  -buffer_name clock_root_buffer -net_name clock_root
source $::env(FLOW_DIR)/cts_regions.tcl

detailed_placement

# The constraints name the clones with their original gates.
read_sdc $::env(FUNC_SDC)

# Dividing gates off the root
# Left on the root net, the gates are macro sinks to the tree builder,
# which then puts a chain of about 600 ps of delay buffers ahead of them and
# leaves the trees unbalanced. Each gated clock of each region is built here
# as a tree of its own, and the gates go back on the trunk in the post-tree
# script, where the trees are balanced by padding.
foreach load [[[$mux findITerm Y] getNet] getITerms] {
  if {[$load isInputSignal]} {
    set ::clock_root_net [[[$load getInst] findITerm Y] getNet]
  }
}
set ::clock_divider_pins {}
foreach gate $::clock_gates {
  set pin [$gate findITerm CLK]
  $pin disconnect
  lappend ::clock_divider_pins $pin
}

# clk_core has no clock of its own at its gates, so the builder needs one
# there while the gates are off the root.
create_clock -name clk_core_gated -period 888.9 [get_pins u_clock_reset.u_core_gate.u_icg*/GCLK]

# SRAM clock pins off
# The builder would put the SRAMs on the macro trees beside the register
# group gates, about 35 ps after the registers. They are hung on the register
# trees after the build.
set ::clock_sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {rclk wclk} || [$pin getNet] eq "NULL"} continue
    lappend ::clock_sram_pins $pin [$pin getNet]
    $pin disconnect
  }
}
