# Case-held inputs
# test_mode, scan_en and the scan inputs are constant in the functional
# constraints, so buffer_ports passed over them. Each gets its input buffer here.
set block [ord::get_db_block]
set buffer BUFx2_ASAP7_75t_[string index $::env(PRIMARY_VT) 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(test_mode|scan_en|scan_in\[\d+\])$} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set label [regsub -all {\W+} [string trimright $name \]] _]
  insert_buffer -net [$net getName] -buffer_cell $buffer -location $location \
    -buffer_name input_$label -net_name ${label}_buffered
}

# The same ports are held by case analysis, so the resizer would leave their
# nets alone: scan_en with its fanout of every flop and clock gate, and the scan
# inputs and test_mode with their long runs from the south edge. They are
# released for this stage.
foreach bterm [$block getBTerms] {
  if {[regexp {^(test_mode|scan_en|scan_in\[\d+\])$} [$bterm getName]]} {
    unset_case_analysis [get_ports [$bterm getName]]
  }
}
