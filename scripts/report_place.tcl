# ==============================================================================
# report_place.tcl   Slow-corner timing and area after placement
# ==============================================================================

# Only the slow views are read, so no other corner mixes into the figures
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement

report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3
