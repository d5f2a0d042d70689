# ==============================================================================
# layout_image.tcl   Picture of a layout from its DEF
# ==============================================================================

# LEFs as given, else those of the flow that runs the script
if {[info exists ::env(LAYOUT_LEFS)]} {
  set lefs $::env(LAYOUT_LEFS)
} else {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width $::env(LAYOUT_IMAGE)
