# Shared by scripts/check_clones.tcl and scripts/clock_report.tcl
# Source of an input: the first pin back through buffers and inverters
# that is neither, and the count of inverters on the way
proc signal_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "unconnected" $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return [list "port [[lindex $bterms 0] getName]" $inversions]
      }
      return [list "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
      incr inversions
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list "too deep" $inversions]
}
