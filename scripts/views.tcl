# Hand-off views of one Craton-GMP database, one kind of view per session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view $::env(VIEW)
set design $::env(DESIGN_NAME)
set out [file normalize $::env(VIEWS_DIR)]
file mkdir $out
# Extraction leaves a capacitance summary in the working folder.
cd $out

# Each timing view is written with its own corner loaded alone. With both
# loaded, the fast model gets the slow corner's clock-to-output.
if {$view in {slow fast} && $::env(CORNERS) ne $view} {
  error "the $view view needs CORNERS=$view, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]

switch $view {
  abstract {
    # Abstract
    # Every layer that we use is obstructed in full, apart from the chip top's
    # M7 tracks. Each of those is left open with a spacing on either side.
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set m7 [[ord::get_db_tech] findLayer M7]
    set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set open {}
    for {set index 0} {$index < [llength $tracks]} {incr index $::env(M7_RESERVED_EVERY)} {
      lappend open [lindex $tracks $index]
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set left [$die xMin]
    set strips {}
    foreach x [concat $open [expr {[$die xMax] + $clearance}]] {
      if {$x - $clearance > $left} {
        set rect [list $left [$die yMin] [expr {$x - $clearance}] [$die yMax]]
        lappend strips "     RECT  [lmap value $rect {expr {double($value) / $dbu}}] ;"
      }
      set left [expr {$x + $clearance}]
    }

    set channel [open $lef]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set abstract {}
    set section ""
    set layer ""
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set section OBS
      } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer eq "M7"} continue
      } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
        lappend abstract "    LAYER M7 ;" {*}$strips
        set section ""
      } elseif {$section eq "OBS" && $layer eq "M7"} {
        continue
      }
      lappend abstract $line
    }
    set channel [open $lef w]
    puts $channel [join $abstract "\n"]
    close $channel
    utl::info FLW 970 "Abstract: M7 obstructed in [llength $strips] strips, [llength $open] tracks open."

    # Netlists
    # The plain netlist is for timing and simulation. The one with supply
    # pins keeps every cell, for LVS and power-aware checks at the chip top.
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_pg.v
  }

  slow - fast {
    # Parasitics
    set spef $out/${design}_$view.spef
    if {$::env(VIEWS_PARASITICS) eq "placement"} {
      utl::warn FLW 971 "Parasitics of $view are estimated from placement, not extracted."
      estimate_parasitics -placement -spef_file $spef
    } else {
      set routed 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          set routed 1
          break
        }
      }
      if {!$routed} {
        error "[file tail $::env(VIEWS_ODB)] has no routed signal net to extract"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
      file delete $design.totCap
    }
    read_spef $spef

    # Functional constraints for the model
    # write_timing_model counts a port's driving cell into every arc from it,
    # and the clock port's into all of them, so set_driving_cell is skipped.
    # Port delays are skipped too. The model leaves them out anyway, and OpenSTA
    # crashes once a clock is deleted under an input delay with a reference pin.
    set ::clock_tree_built 1
    set skipped {set_driving_cell set_input_delay set_output_delay}
    foreach command $skipped {
      rename $command views_$command
      proc $command {args} {}
    }
    read_sdc $::env(FUNC_SDC)
    foreach command $skipped {
      rename $command {}
      rename views_$command $command
    }

    # The divided clocks rise on clk_core edges through their dividing gates,
    # but a model relates arcs only to clocks on its ports. Their generated
    # clocks are deleted, so clk_core reaches those registers through the same
    # gates and the client and register ports get arcs to it. The chip top
    # applies the division with div_phase.
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
      }
    }

    write_timing_model -scene $view -library_name ${design}_$view \
      -cell_name $design $out/${design}_$view.lib
  }

  func - shift {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $out/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    if {$view eq "func"} {
      read_sdc $::env(FUNC_SDC)
      write_sdc -no_timestamp $out/$design.sdc
    } else {
      read_sdc $::env(SHIFT_SDC)
      write_sdc -no_timestamp $out/${design}_shift.sdc
    }
  }

  default {
    error "unknown view '$view' (abstract, slow, fast, func or shift)"
  }
}
