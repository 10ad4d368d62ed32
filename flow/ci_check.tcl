# Placed design against its constraints, macros and supplies
# Fails on a constraint that matches nothing, an unconstrained endpoint, a macro
# off the grid, outside the core or overlapping another, and an unconnected supply.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Constraints as written, and what they leave unconstrained
tee -quiet -variable sdc_log [list read_sdc $::env(FUNC_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    lappend failures "constraints: $line"
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
puts $setup_log
set heading ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count heading]} {
    if {![string match *unconstrained* $heading]} {
      lappend failures "timing: $count $heading"
    }
  } elseif {[string match *unconstrained* $heading] && [regexp {^\s+(\S+)$} $line -> name]} {
    # An asynchronous input's first stage has no clocked arrival but is bounded
    # by its set_max_delay, which gives it a finite slack.
    if {[get_property [get_pins $name] slack_max] > 1e20} {
      lappend failures "timing: unconstrained endpoint $name"
    }
  }
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

puts "Checked [llength $macros] macros and the supplies of [llength [$block getInsts]] instances."
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: constraints, macros and supplies"
