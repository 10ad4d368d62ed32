# Clock tree preparation
set block [ord::get_db_block]
set db [ord::get_db]

# Scan mux and clock gates in LVT
# Every tree starts behind the mux and a dividing gate, and the register
# group gates sit in the middle of them. In RVT these cells cost about 60 ps
# of insertion delay ahead of the buffers.
[$block findInst u_clock_reset.u_core_mux.u_select] swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
  }
}

# Dividing gates off the root
# Left on the root net, the three gates are macro sinks to the tree builder,
# which then puts a chain of about 600 ps of delay buffers ahead of them and
# leaves the three trees unbalanced. Each gated clock is built here as a tree
# of its own, and the gates go back on the root in the post-tree script,
# where the trees are balanced by padding.
set ::clock_root_net [[[$block findInst u_clock_reset.u_core_mux.u_select] findITerm Y] getNet]
set ::clock_divider_pins {}
foreach gate {u_core_gate u_half_gate u_quarter_gate} {
  set pin [[$block findInst u_clock_reset.$gate.u_icg] findITerm CLK]
  $pin disconnect
  lappend ::clock_divider_pins $pin
}

# clk_core has no clock of its own at its gate, so the builder needs one there
# while the gate is off the root.
create_clock -name clk_core_gated -period 888.9 [get_pins u_clock_reset.u_core_gate.u_icg/GCLK]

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
