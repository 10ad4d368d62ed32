# Port margins of the flow's repairs
# flow_read_sdc reads an SDC with every port delay tightened for the flow's
# own sessions: each -max input or output delay grows by
# FLOW_PORT_SETUP_MARGIN and each -min one shrinks by FLOW_PORT_HOLD_MARGIN
# (ps; 0 where unset). The repairs then leave port paths that much inside
# the budgets, which are the SDC's own in sign-off, the views and our
# reports. Port paths are the ones whose slack moves most from the global
# route's estimate to sign-off's extraction, since their launch or capture
# time counts from a reference register that each session picks anew (the
# one nearest the mean clock arrival).
proc flow_read_sdc {file} {
  set margins {}
  foreach name {FLOW_PORT_SETUP_MARGIN FLOW_PORT_HOLD_MARGIN} {
    set value 0
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set value $::env($name)
    }
    if {![string is double -strict $value] || $value < 0} {
      utl::error FLW 940 "$name must be a number of ps, at least 0: '$value'."
    }
    lappend margins $value
  }
  lassign $margins setup hold
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    proc ::$command {args} "flow_port_delay ::sta::$command $setup $hold {*}\$args"
  }
  set ::flow_port_delays 0
  set status [catch {uplevel #0 [list read_sdc $file]} result options]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
  }
  if {!$status} {
    utl::info FLW 941 [format "%s: %d port delays, -max +%s ps, -min -%s ps for the flow's repairs." \
      [file tail $file] $::flow_port_delays $setup $hold]
  }
  return -options $options $result
}

# One set_input_delay or set_output_delay of the SDC, with its delay moved
# by the margin of its side. A call with neither -max nor -min, or with no
# delay value, stops the session: it would set both sides at once.
proc flow_port_delay {command setup hold args} {
  set words {}
  set side ""
  set index -1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock - -reference_pin {
        lappend words $word [lindex $args [incr i]]
        continue
      }
      -max - -min {
        if {$side ne ""} {
          utl::error FLW 942 "[namespace tail $command] with both -max and -min: $args"
        }
        set side $word
      }
      default {
        if {$index < 0 && [string is double -strict $word]} {
          set index [llength $words]
        }
      }
    }
    lappend words $word
  }
  if {$side eq "" || $index < 0} {
    utl::error FLW 943 "[namespace tail $command] needs -max or -min and a delay for the port margins: $args"
  }
  set delay [lindex $words $index]
  lset words $index [expr {$side eq "-max" ? $delay + $setup : $delay - $hold}]
  incr ::flow_port_delays
  uplevel #0 [list $command {*}$words]
}
