# Pictures of a placed or routed database for the run records, with a
# global route for the congestion map when the database has no routing.
# Inputs: IMAGE_ODB, IMAGE_DIR, IMAGE_NAME, optional IMAGE_ROUTE=1
read_db $::env(IMAGE_ODB)
set name $::env(IMAGE_NAME)
set folder $::env(IMAGE_DIR)
file mkdir $folder

if {[info exists ::env(IMAGE_ROUTE)] && $::env(IMAGE_ROUTE)} {
  source $::env(FLOW_DIR)/fastroute.tcl
  global_route -congestion_iterations 30 -congestion_report_file $folder/${name}_congestion.rpt -verbose
}

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width 900 $folder/${name}_placement.png

# Routed wires, where the database has them
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  save_image -area $area -width 900 $folder/${name}_routed.png
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
}

# Estimated routing congestion of the placement (RUDY)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width 900 $folder/${name}_congestion.png

puts "M7 obstructions: [llength [lsearch -all -inline [lmap obstruction [$block getObstructions] {[[$obstruction getBBox] getTechLayer] getName}] M7]]"

