# SLVT share
# SLVT is held to SLVT_MAX_SHARE of the standard cells. Above it, the SLVT cells
# with the most setup slack go back to their LVT twins until the share is met.

set block [ord::get_db_block]
set slvt {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set allowed [expr {int(floor($::env(SLVT_MAX_SHARE) * $cells))}]
set excess [expr {[llength $slvt] - $allowed}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
    }
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    replace_cell [$inst getName] $twin
  }
  utl::info FLW 960 "SLVT: $excess cells back to LVT."
  set slvt [lrange $slvt 0 end-$excess]
}
utl::info FLW 961 [format "SLVT: %d of %d cells, %.1f%% (limit %.0f%%)" [llength $slvt] $cells \
  [expr {100.0 * [llength $slvt] / $cells}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]
