# Parasitics and guides of the routed database for the timing ECO
# Extraction splits the routed wires, and the detailed router then no longer
# sees them as routed, so it runs in a session of its own. The guides of
# every net are written first (ECO_GUIDES), one line a guide, for the ECO's
# detailed route (flow/eco_route.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
if {[info exists ::env(ECO_GUIDES)]} {
  set f [open $::env(RESULTS_DIR)/$::env(ECO_GUIDES) w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $f [join [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]] "\t"]
      incr count
    }
  }
  close $f
  utl::info FLW 985 "ECO: $count guides written."
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
