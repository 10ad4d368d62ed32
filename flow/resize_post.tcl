# Supplies of the new buffers, and the SLVT share after repair
global_connect
source $::env(FLOW_DIR)/vt_share.tcl
