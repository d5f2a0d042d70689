# ==============================================================================
# congestion_image.tcl   Global-route congestion map of a placed layout
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Routed again here with the flow's layers and capacities, so the map shows
# this router's view, close to but not the same as the flow's own figures.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1600 $::env(LAYOUT_IMAGE)
exit
