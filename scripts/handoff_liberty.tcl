# ==============================================================================
# handoff_liberty.tcl   Timing model of a layout at one corner and mode
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIBRARY)

# Only this corner's libraries are read, since with several corners loaded a
# model takes the slow clock-to-output at every corner.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Constraints without port driving cells, so the arcs start at the pins
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $library -cell_name sccd $::env(HANDOFF_OUT)/work/$library.lib
