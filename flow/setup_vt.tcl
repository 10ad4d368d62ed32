# Setup ECO on the routed database by threshold swaps alone
# Run 33's route read setup -3.5 ps at SS in sign-off, on u_fifo.empty to
# itself, where run 32's read +35.8 ps: the route gave the path's weak
# drivers 2 to 4 fF more (the flop's QN, a NAND2x1 and three OR3x1 cells,
# all RVT), and the sessions on the global route had seen it with margin.
# A cell swapped for its LVT twin keeps its footprint and pins, so the
# route stands and only the GDS changes; LVT has no share limit (SLVT is
# held to 28% of the cells, flow/vt_share.tcl).
#
# VT_CHECK unset (the slow corner, func): every endpoint under
# VT_SETUP_MARGIN ps of setup slack on the routed parasitics (VT_SPEF, the
# routed database's extraction) has the RVT cells of its worst path swapped
# to LVT, the slowest first, until it has the margin or no RVT cell is left
# on the path; VT_ROUNDS rounds at most. The swapped cells are listed in
# VT_OUTPUT's .swaps file; an endpoint left short is named (FLW 964) and the
# session fails, so the flow stops.
# VT_CHECK = 1 (the fast corner, a mode each): the hold slack through every
# swapped cell's output must be at least VT_HOLD_MARGIN ps, or the session
# fails (FLW 966).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VT_INPUT)
set mode $::env(VT_MODE)
source $::env(FLOW_DIR)/mode_sdc.tcl
read_spef $::env(RESULTS_DIR)/$::env(VT_SPEF)
set block [ord::get_db_block]
foreach name {VT_SETUP_MARGIN VT_HOLD_MARGIN VT_ROUNDS} {
  if {![string is double -strict $::env($name)]} {
    utl::error FLW 967 "$name must be a number, not '$::env($name)'."
  }
}

# Worst setup or hold slack in ps (user units)
proc vt_worst {min_max} {
  set path [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    return 1e9
  }
  return [get_property [lindex $path 0] slack]
}

proc vt_twin {master_name} {
  if {![string match *_ASAP7_75t_R $master_name]} {
    return ""
  }
  set twin [string range $master_name 0 end-1]L
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# The RVT cells of a path with their delay on it (output arrival less the
# arrival at the pin before), slowest first
proc vt_path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set sta_inst [$pin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst ne "NULL"} {
        set twin [vt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
          lappend cells [list [expr {$arrival - $previous}] $sta_inst $twin]
        }
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

set swaps_file $::env(RESULTS_DIR)/[file rootname $::env(VT_OUTPUT)].swaps
if {![info exists ::env(VT_CHECK)] || $::env(VT_CHECK) != 1} {
  set margin $::env(VT_SETUP_MARGIN)
  utl::info FLW 960 [format "Setup before the swaps: worst %.1f ps (margin %s ps)." [vt_worst max] $margin]
  set swapped {}
  set short {}
  for {set round 0} {$round < $::env(VT_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin]
    if {[llength $paths] == 0} break
    set short {}
    set changed 0
    # Paths are read before any swap: a swap leaves them stale
    set plans {}
    foreach path $paths {
      lappend plans [list [get_full_name [get_property $path endpoint]] [vt_path_cells $path]]
    }
    foreach plan $plans {
      lassign $plan endpoint cells
      set end_pin [sta::find_pin $endpoint]
      set slack [get_property $end_pin slack_max]
      if {$slack >= $margin} continue
      foreach cell $cells {
        lassign $cell delay sta_inst twin
        set name [get_full_name $sta_inst]
        set from [[[sta::sta_to_db_inst $sta_inst] getMaster] getName]
        if {$from eq $twin} continue
        replace_cell $sta_inst [lindex [get_lib_cells */$twin] 0]
        lappend swapped $name
        incr changed
        utl::info FLW 961 [format "%s: %s to %s (%.1f ps on the path to %s at %.1f ps)" \
          $name $from $twin $delay $endpoint $slack]
        set slack [get_property $end_pin slack_max]
        if {$slack >= $margin} break
      }
      if {$slack < $margin} {
        lappend short [list $endpoint $slack]
      }
    }
    utl::info FLW 962 [format "Round %d: %d paths under the margin, %d cells swapped, worst now %.1f ps." \
      $round [llength $paths] $changed [vt_worst max]]
    if {$changed == 0} break
  }
  set f [open $swaps_file w]
  puts $f [join $swapped "\n"]
  close $f
  utl::info FLW 963 [format "Setup after the swaps: worst %.1f ps, %d cells swapped to LVT." \
    [vt_worst max] [llength $swapped]]
  # What find_timing_paths still gives under the margin is short
  set left [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $left]} {
    foreach path $left {
      utl::warn FLW 964 [format "%s left at %.1f ps of setup slack, under the margin of %s ps." \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $margin]
    }
    utl::error FLW 965 "[llength $left] endpoints left under the setup margin."
  }
  write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
} else {
  set f [open $swaps_file r]
  set swapped [split [string trim [read $f]] "\n"]
  close $f
  utl::info FLW 968 [format "%s, fast corner: worst hold %.1f ps; %d swapped cells to check." \
    $mode [vt_worst min] [llength $swapped]]
  set low {}
  foreach name $swapped {
    if {$name eq ""} continue
    set sta_inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $sta_inst] != 1} {
      utl::error FLW 969 "The swapped cell $name is not in the design."
    }
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      utl::info FLW 970 [format "%s: hold %.1f ps through it" $name $slack]
      if {$slack < $::env(VT_HOLD_MARGIN)} {
        lappend low [list $name $slack]
      }
    }
  }
  if {[llength $low]} {
    utl::error FLW 966 "Hold through swapped cells under $::env(VT_HOLD_MARGIN) ps at the fast corner in $mode: $low"
  }
}
