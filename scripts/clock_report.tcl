# Insertion delay, skew and cross-tree offsets of the Craton-GMP clock trees

# Targets (ps)
set insertion_limit [dict create clk_core 350 clk_h 420 clk_q 420]
set skew_limit 80
set offset_limit 80

# Tree roots, by the clock and reset unit's cells; each dividing gate's
# clones in the clock regions (u_icg_region_N) are roots of its tree too
set tree_roots [dict create \
  clk_core {u_clock_reset.u_core_gate.u_icg/GCLK u_clock_reset.u_core_mux.u_select/Y} \
  clk_h    {u_clock_reset.u_half_gate.u_icg/GCLK} \
  clk_q    {u_clock_reset.u_quarter_gate.u_icg/GCLK} \
  clk_cfg  {u_clock_reset.u_cfg_mux.u_select/Y}]
set datapath_trees {clk_core clk_h clk_q}

# CLOCK_REPORT_MARGIN (ps, 0 unless given) tightens every limit by itself:
# the flow judges the global route's estimate with one, since routing moves
# the arrivals by a few ps either way
set margin 0
if {[info exists ::env(CLOCK_REPORT_MARGIN)]} {
  set margin $::env(CLOCK_REPORT_MARGIN)
}
set margin_ok [expr {[string is double -strict $margin] && $margin >= 0}]
if {$margin_ok} {
  foreach tree [dict keys $insertion_limit] {
    dict set insertion_limit $tree [expr {[dict get $insertion_limit $tree] - $margin}]
  }
  set skew_limit [expr {$skew_limit - $margin}]
  set offset_limit [expr {$offset_limit - $margin}]
}

set corner $::env(CORNER)
set sdc_file [file normalize $::env(SDC)]
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode [file rootname [file tail $sdc_file]]
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set report_file ""
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}

set lines {}
set failures 0
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}
proc judge {ok text} {
  global failures
  if {$ok} {
    say "PASS $text"
  } else {
    incr failures
    say "FAIL $text"
  }
}
proc finish {} {
  global lines failures report_file
  if {$failures} {
    say "CLOCKS FAIL ($failures)"
  } else {
    say "CLOCKS PASS"
  }
  if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
  exit [expr {$failures ? 1 : 0}]
}

# Liberty for the corner
# The typical corner is reported for the integration notes; the targets
# are judged at slow and fast (scripts/clock_report.sh)
if {!$margin_ok} {
  judge 0 "CLOCK_REPORT_MARGIN '$margin' is not a number of ps of 0 or more"
  finish
}
set corner_tags [dict create slow SS typical TT fast FF]
if {![dict exists $corner_tags $corner]} {
  judge 0 "unknown corner '$corner' (slow, typical or fast)"
  finish
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source [file dirname [info script]]/signal_source.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Database and parasitics
read_db $::env(ODB)
set block [ord::get_db_block]
if {$spef eq "global_routing"} {
  # A globally routed database, judged on its global routes
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file dirname [info script]]/../flow/set_rc.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file dirname [info script]]/../flow/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file

# scan_en held at 1 opens every ICG in silicon, but OpenSTA then passes no
# rising edge through the cell. Its case value is lifted so that scan_clk
# reaches the registers behind the gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

say "clock report: [file tail $::env(ODB)], mode $mode ($sdc_file), corner $corner, $parasitics"
say "arrival at the register clock pins: mean of early and late (ps)"
if {$margin > 0} {
  say "limits tightened by a margin of $margin ps"
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  judge 0 "no clock defined"
  finish
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    judge 0 "clock [get_name $clock] is not propagated"
  }
}

# Sinks of each tree
# Each tree is walked forward from its root pins through buffers, inverters
# and clock gates, and stops at register clock pins, macros and other roots.
# Names below are the database's, with brackets escaped. The timing objects
# of the registers and macros are kept by those names.
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

set timing_pins [dict create]
set timing_cells [dict create]
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [iterm_name [sta::sta_to_db_pin $pin]]
  dict set register_clock_pins $name 1
  dict set timing_pins $name $pin
}
set latch_clock_pins [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_clock_pins [iterm_name [sta::sta_to_db_pin $pin]] 1
}
set sequential [dict create]
foreach cell [all_registers -cells] {
  set name [[sta::sta_to_db_inst $cell] getName]
  dict set sequential $name 1
  dict set timing_cells $name $cell
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  dict set timing_cells [$inst getName] $cell
  foreach pin [get_pins -of_objects $cell] {
    dict set timing_pins [iterm_name [sta::sta_to_db_pin $pin]] $pin
  }
}

set root_nets [dict create]
dict for {tree pins} $tree_roots {
  foreach name $pins {
    set slash [string last / $name]
    set original [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    set base [$block findInst $original]
    if {$base eq "NULL"} {
      judge 0 "$tree root $name not found"
      continue
    }
    set insts [list $base]
    foreach inst [$block getInsts] {
      if {[regexp "^[string map {. \\.} $original]_region_\\d+\$" [$inst getName]]} {
        lappend insts $inst
      }
    }
    foreach inst $insts {
      # A region's clone of a dividing gate shares its enable and test enable,
      # traced back through buffers and inverters (scripts/signal_source.tcl:
      # run 22's slew repair buffered the quarter gate's enable net)
      if {$inst ne $base} {
        foreach enable {ENA SE} {
          set copy_source [signal_source [$inst findITerm $enable]]
          set gate_source [signal_source [$base findITerm $enable]]
          if {[lindex $copy_source 0] ne [lindex $gate_source 0]
              || [lindex $copy_source 1] % 2 != [lindex $gate_source 1] % 2} {
            judge 0 "$tree clone [$inst getName] has its $enable from [lindex $copy_source 0], [$base getName] from [lindex $gate_source 0]"
          }
        }
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        judge 0 "$tree root [$inst getName]/$pin is not connected"
        continue
      }
      dict lappend root_nets $tree $net
    }
  }
}
if {$failures} {
  finish
}
set all_root_nets [concat {*}[dict values $root_nets]]

set sinks [dict create]
set tree_cells [dict create]
set tree_latches [dict create]
set sink_tree [dict create]
dict for {tree nets} $root_nets {
  dict set sinks $tree {}
  dict set tree_cells $tree 0
  dict set tree_latches $tree 0
  set queue $nets
  set visited [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [iterm_name $iterm]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[[$inst getMaster] isBlock] || [dict exists $register_clock_pins $name]} {
        dict lappend sinks $tree $name
        dict set sink_tree $name $tree
      } elseif {!$gate && [dict exists $latch_clock_pins $name]} {
        dict incr tree_latches $tree
      } elseif {$gate || ![dict exists $sequential [$inst getName]]} {
        dict incr tree_cells $tree
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          set next [$output getNet]
          if {$next eq "NULL" || $next in $all_root_nets} continue
          lappend queue $next
        }
      }
    }
  }
}

# Arrival at each sink
set arrival [dict create]
set unclocked [dict create]
foreach {tree names} $sinks {
  foreach name $names {
    set pin [dict get $timing_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      dict lappend unclocked $tree $name
      continue
    }
    dict set arrival $name [expr {($early + $late) / 2.0}]
    if {$mode eq "func"} {
      set pin_clocks [get_name [get_property $pin clocks]]
      if {$tree ni $pin_clocks} {
        judge 0 "[plain $name] on the $tree tree is clocked by '$pin_clocks'"
      }
    }
  }
}

# Insertion delay and skew
proc spread {names} {
  global arrival
  set low ""
  set high ""
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $arrival $name]} continue
    set time [dict get $arrival $name]
    if {$low eq "" || $time < [dict get $arrival $low]} { set low $name }
    if {$high eq "" || $time > [dict get $arrival $high]} { set high $name }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list $count [dict get $arrival $low] [expr {$sum / $count}] [dict get $arrival $high] $low $high]
}

say [format "%-10s %6s %6s %6s %8s %8s %8s %8s" tree sinks cells latches min mean max skew]
set figures [dict create]
foreach tree [dict keys $sinks] {
  set numbers [spread [dict get $sinks $tree]]
  dict set figures $tree $numbers
  if {$numbers eq {}} {
    say [format "%-10s %6d %6d %6d" $tree 0 [dict get $tree_cells $tree] [dict get $tree_latches $tree]]
    continue
  }
  lassign $numbers count low mean high
  say [format "%-10s %6d %6d %6d %8.1f %8.1f %8.1f %8.1f" $tree $count [dict get $tree_cells $tree] \
    [dict get $tree_latches $tree] $low $mean $high [expr {$high - $low}]]
}
if {$mode eq "shift"} {
  set numbers [spread [dict keys $arrival]]
  if {$numbers ne {}} {
    lassign $numbers count low mean high
    say [format "%-10s %6d %6s %6s %8.1f %8.1f %8.1f %8.1f  (all trees, for reference)" scan_clk $count "" "" \
      $low $mean $high [expr {$high - $low}]]
  }
}
foreach tree [dict keys $sinks] {
  set numbers [dict get $figures $tree]
  lassign $numbers count low mean high low_name high_name
  if {[dict exists $unclocked $tree]} {
    set missing [dict get $unclocked $tree]
    judge 0 "$tree: [llength $missing] sinks without a clock arrival, such as [plain [lindex $missing 0]]"
  }
  if {$numbers eq {}} {
    judge 0 "$tree: no registers measured"
    continue
  }
  if {[dict get $tree_cells $tree] < 2} {
    judge 0 "$tree: no clock tree (no buffers or gates below the root)"
  }
  # The insertion limits name the functional clocks. In shift mode scan_clk
  # takes the same trees, and its insertion is only printed.
  if {[dict exists $insertion_limit $tree] && $mode eq "func"} {
    set limit [dict get $insertion_limit $tree]
    judge [expr {$high <= $limit}] [format "%s insertion delay %.1f <= %g (latest %s)" $tree $high $limit [plain $high_name]]
  } elseif {[dict exists $insertion_limit $tree]} {
    say [format "INFO %s insertion delay %.1f from scan_clk (latest %s)" $tree $high [plain $high_name]]
  }
  judge [expr {$high - $low <= $skew_limit}] [format "%s skew %.1f <= %g (%s %.1f, %s %.1f)" \
    $tree [expr {$high - $low}] $skew_limit [plain $low_name] $low [plain $high_name] $high]
}

# Launch arrivals behind a net
# Walks back through combinational cells to the registers and macros of one
# tree, and returns the earliest and latest of their clock arrivals.
set launch_pins [dict create]
proc launch_range {net} {
  global launch_memo launch_pins sequential
  set id [$net getId]
  if {[info exists launch_memo($id)]} {
    return $launch_memo($id)
  }
  set launch_memo($id) {}
  set range {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [iterm_name $iterm]
    if {[dict exists $launch_pins $name]} {
      lassign [dict get $launch_pins $name] time clock_pin
      set range [merge_range $range [list $time $clock_pin $time $clock_pin]]
    } elseif {![dict exists $sequential [$inst getName]] && ![[$inst getMaster] isBlock]
              && ![string match ICG* [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set range [merge_range $range [launch_range [$input getNet]]]
      }
    }
  }
  set launch_memo($id) $range
  return $range
}
proc merge_range {a b} {
  if {$a eq {}} { return $b }
  if {$b eq {}} { return $a }
  lassign $a a_low a_low_name a_high a_high_name
  lassign $b b_low b_low_name b_high b_high_name
  if {$b_low < $a_low} { set a_low $b_low; set a_low_name $b_low_name }
  if {$b_high > $a_high} { set a_high $b_high; set a_high_name $b_high_name }
  return [list $a_low $a_low_name $a_high $a_high_name]
}

# Output pins launched by each sink's clock pin
proc sink_outputs {name} {
  global timing_pins
  set pin [dict get $timing_pins $name]
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    lappend outputs [iterm_name [sta::sta_to_db_pin [get_property $edge to_pin]]]
  }
  return $outputs
}

# Offsets at crossing registers
# Crossing endpoints come from the timing graph, one path each. Every launch
# register of the other tree in the endpoint's fan-in then counts.
say [format "%-18s %9s %9s  %s" crossing endpoints offset "launch -> capture"]
foreach launch_tree $datapath_trees {
  array unset launch_memo
  set launch_pins [dict create]
  set launch_clock_pins {}
  foreach name [dict get $sinks $launch_tree] {
    if {![dict exists $arrival $name]} continue
    lappend launch_clock_pins $name
    foreach output [sink_outputs $name] {
      dict set launch_pins $output [list [dict get $arrival $name] $name]
    }
  }
  foreach capture_tree $datapath_trees {
    if {$capture_tree eq $launch_tree} continue
    set capture_cells {}
    foreach name [dict get $sinks $capture_tree] {
      lappend capture_cells [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    set endpoints [dict create]
    if {$mode eq "shift"} {
      # In shift mode the crossings are the chains' steps from one tree to
      # another: the scan inputs of the capture tree's registers whose chain
      # predecessor belongs to the launch tree. A search of the timing graph
      # as in func mode had not ended after 69 minutes on run 17 (every
      # register is then one clock's), so the chains are walked instead. A
      # step through a lockup latch, which holds its bit for half a cycle,
      # is not counted: the walk stops at the latch.
      foreach name [dict get $sinks $capture_tree] {
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} continue
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        if {[launch_range [$si getNet]] ne {}} {
          dict set endpoints $si $name
        }
      }
    } elseif {[llength $launch_clock_pins] && [llength $capture_cells]} {
      set from [lmap name $launch_clock_pins {dict get $timing_pins $name}]
      set to [lmap name [lsort -unique $capture_cells] {dict get $timing_cells $name}]
      set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq ""} continue
        set clock_pin [iterm_name [sta::sta_to_db_pin $clock_pin]]
        if {![dict exists $sink_tree $clock_pin] || [dict get $sink_tree $clock_pin] ne $capture_tree} continue
        dict set endpoints [sta::sta_to_db_pin [get_property $end endpoint]] $clock_pin
      }
    }
    set worst ""
    dict for {endpoint clock_pin} $endpoints {
      set range [launch_range [$endpoint getNet]]
      if {$range eq {}} continue
      set capture [dict get $arrival $clock_pin]
      lassign $range low low_name high high_name
      foreach {time name} [list $low $low_name $high $high_name] {
        set offset [expr {$time - $capture}]
        if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
          set worst [list $offset $name $clock_pin]
        }
      }
    }
    set pair "$launch_tree->$capture_tree"
    if {$worst eq ""} {
      say [format "%-18s %9d %9s" $pair [dict size $endpoints] -]
      continue
    }
    lassign $worst offset launch capture
    say [format "%-18s %9d %+9.1f  %s -> %s" $pair [dict size $endpoints] $offset [plain $launch] [plain $capture]]
    judge [expr {abs($offset) <= $offset_limit}] [format "%s offset %+.1f within %g" $pair $offset $offset_limit]
  }
}

finish
