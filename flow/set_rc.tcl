# Wire estimates
# Clock nets are routed on M4 to M7, so their estimate is M5's, not the
# platform's clock figure of about 51 ohm/um, which made every tree look
# 100 ps longer than routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
