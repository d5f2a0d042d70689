# ==============================================================================
# handoff_read.tcl   Netlist, parasitics and constraints views read alone
# ==============================================================================

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $views/sccd.v
link_design sccd
read_spef $views/sccd_$::env(HANDOFF_RC).spef
read_sdc $views/sccd_$::env(HANDOFF_MODE).sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
