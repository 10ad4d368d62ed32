# Wire estimates
# Clock nets are routed mostly on M2 to M5: run 13's routed clock nets had
# 43.8 mm of wire, 7.1 mm on M2, 13.0 on M3, 10.7 on M4, 9.8 on M5 and 3.3 on
# M6 and M7 (read from its final DEF), which weighted by the kit's layer
# figures below is 0.0283 resistance and 0.173 capacitance per um. Until run
# 13 the estimate was M5's (0.0193), and the routed trees came out up to 60 ps
# later than estimated on their longest branches, where hold was repaired.
# The platform's own clock figure (0.0514) made every tree look about 100 ps
# longer than routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance 0.0283 -capacitance 0.173
