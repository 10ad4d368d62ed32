# Power grid
# M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps above them with the
# block's supply pins on M9. M6 and M8 are joined after pdngen by our own via
# stacks, since M7 carries no supply strap.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# VDD and VSS alternate every 2.7 um on M6 and M8, and each M8 strap lies over
# the M6 strap of its own net, so that every M6 strap gets via stacks. In run
# 13's grid only one M6 strap in four had stacks, and with M8 fed ideally the
# drop below M8 alone was 4.1% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513
# Two M9 straps per net every 21.6 um, 5.2 um apart, both under the net's
# bumps. A third at 2.6 um is dropped by pdngen for spacing.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 7.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Each SRAM's 45 M4 bars per net are crossed by M5 straps every 1.08 um, held
# 1.5 um in from the macro's edge. With the core's M5 alone, one or two straps
# crossed each SRAM, and the SRAM supply pins were the worst points of the
# drop (26 mV on VSS in a trial on run 13's placement).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
