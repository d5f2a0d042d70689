# ==============================================================================
# sram_hold.tcl   Hold slack at SRAM input pins, one corner
# ==============================================================================

set corner $::env(HOLD_CORNER)
set stage  $::env(REPORT_STAGE)

# One corner per session, so no other corner's delays mix in
if {$corner eq "slow"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env(FAST_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted, earlier ones estimated from placement
if {[string match 6_* $stage] || [string match 5_2* $stage]} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# The functional constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Driven SRAM inputs
# ------------------------------------------------------------------------------

set pins {}
foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_BM* B_MEN B_WEN B_REN} {
  foreach pin [get_pins -quiet *u_macro/$pattern] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0 || [string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
}
if {[llength $pins] < 100} {
  puts "FAIL pins: only [llength $pins] driven SRAM input pins found"
  exit 1
}

set worst 1e9
set worst_pin ""
set unknown 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    incr unknown
    continue
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}

puts [format "corner %s, stage %s, %d driven SRAM input pins" $corner $stage [llength $pins]]
puts [format "worst hold slack %.3f ns at %s" $worst $worst_pin]
report_checks -path_delay min -through [get_pins $worst_pin] -digits 3 -fields {slew capacitance}

if {$unknown > 0} {
  puts "FAIL sram_hold: $unknown pins have no hold check"
  exit 1
}
if {$worst < 0.0} {
  puts "FAIL sram_hold: $corner corner misses hold by [format %.3f [expr {-$worst}]] ns"
  exit 1
}
puts "PASS sram_hold: $corner corner"
