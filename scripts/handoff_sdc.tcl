# ==============================================================================
# handoff_sdc.tcl   Mode constraints written out for the top level
# ==============================================================================

set mode $::env(HANDOFF_MODE)

# All corners at once, so each port budget refers to the one register that
# lies nearest the mean clock arrival at every corner.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The helper that the SDC sources turns each budget into a reference pin here
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set path $::env(HANDOFF_OUT)/sccd_$mode.sdc
write_sdc -digits 4 $path

# The writer ties each driving cell to the first corner's library, which a
# top-level tool would then use at every corner. The library is left open.
set file [open $path]
set text [read $file]
close $file
set file [open $path w]
puts -nonewline $file [regsub -all { -library \S+} $text {}]
close $file
