# M8 and M9 resistance
# The platform gives M8 and M9 none, which stops the power grid analysis of the
# final report. These are the extraction rules' sheet values per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cell names apart from net names
# Verilog gives cells and nets one name space, so a cell that shares its
# name with a net stops every reader of the final netlist. Run 8's SRAM
# clock buffers had their nets' names.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    set name [$inst getName]
    $inst rename ${name}_cell
    utl::info FLW 980 "Cell $name renamed ${name}_cell, apart from its net."
  }
}
