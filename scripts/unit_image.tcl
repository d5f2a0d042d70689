# ==============================================================================
# unit_image.tcl   Picture of a placed layout with each unit in its own colour
# ==============================================================================

# The units are highlighted in groups 0 to 7 of the viewer's palette, in the
# order of UNIT_IMAGE_UNITS, and the legend of the picture's record names
# them in that order. A unit that matches no instance stops the script.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set units $::env(UNIT_IMAGE_UNITS)
if {[llength $units] > 8} {
  error "at most 8 units can be coloured, not [llength $units]"
}


set group 0
foreach unit $units {
  set count [select -type Inst -name "${unit}.*" -highlight $group]
  if {$count == 0} {
    error "unit $unit matches no instance"
  }
  puts [format "group %d %-10s %6d instances" $group $unit $count]
  incr group
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
exit
