# ==============================================================================
# sram_read.tcl   Setup slack of SRAM read paths, slow corner
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistances as sign-off extracts them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The 5% on-chip variation of sign-off, clock to output of the SRAMs included
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ------------------------------------------------------------------------------
# Worst path from each SRAM clock pin
# ------------------------------------------------------------------------------

set worst     1e9
set worst_pin ""
set macros    0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  incr macros
  foreach port {A_CLK B_CLK} {
    set pin [get_pins -quiet [$inst getName]/$port]
    if {[llength $pin] == 0} {
      continue
    }
    set paths [find_timing_paths -from $pin -path_delay max]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "read %-28s %6.3f ns" [get_full_name $pin] $slack]
    if {$slack < $worst} {
      set worst     $slack
      set worst_pin $pin
    }
  }
}

if {$macros != 8 || $worst_pin eq ""} {
  puts "FAIL sram_read: $macros SRAMs found, expected 8, or no read path timed"
  exit 1
}
puts [format "worst read slack %.3f ns from %s" $worst [get_full_name $worst_pin]]
report_checks -from $worst_pin -path_delay max -digits 3
if {$worst < 0} {
  puts "FAIL sram_read: read path misses setup"
  exit 1
}
puts "PASS sram_read"
