# Run 20: names of the final database made legal for Verilog, once
# Run 20's flow named the scan-input hold buffers of the fast shift session
# after their stage (5_1_hold_shift_scanhold_N and their nets), and a
# Verilog name may not start with a digit, so that every netlist written
# from the database failed to read (sign-off's gate simulation, power and
# IR, the scan shift simulation, the port timing script). The flow now
# names them flow_5_1_hold_shift_scanhold_N (flow/hold_repair.tcl); this
# script gives run 20's final database the same names, and changes nothing
# else. Run with:
#   R20_ODB=build/flow/results/asap7/craton_gmp/base/6_final.odb \
#     openroad -no_init -exit -threads 1 runs/r20_names.tcl
read_db $::env(R20_ODB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} {
    if {![regexp {^5_1_hold_shift_scanhold_[0-9]+$} [$inst getName]]} {
      error "unexpected name [$inst getName]"
    }
    $inst rename flow_[$inst getName]
    incr count
  }
}
foreach net [$block getNets] {
  if {[regexp {^[0-9]} [$net getName]]} {
    if {![regexp {^5_1_hold_shift_scanhold_net_[0-9]+$} [$net getName]]} {
      error "unexpected name [$net getName]"
    }
    $net rename flow_[$net getName]
    incr count
  }
}
puts "R20 NAMES renamed $count"
write_db $::env(R20_ODB)
