# Craton-GMP scan shift mode (ps, fF)

# Mode
# test_mode high makes both clock muxes pass scan_clk to every tree.
set_case_analysis 1 [get_ports test_mode]
# scan_en high holds every clock gate open and selects the scan input of every flop.
# OpenSTA passes no clock through a gate whose test enable is held high, so the
# flow's own shift pass sets flow_scan_en_free and leaves scan_en as data.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 1 [get_ports scan_en]
}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port on scan_clk
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
