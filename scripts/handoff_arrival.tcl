# ==============================================================================
# handoff_arrival.tcl   Clock arrival on the netlist and parasitics views
# ==============================================================================

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $views/sccd.v
link_design sccd
read_spef $views/sccd_$::env(HANDOFF_RC).spef

# Ideal edges at the clock pins, without derate
create_clock -name clk  -period $::env(HANDOFF_PERIOD) [get_ports clk]
create_clock -name hclk -period 16.667                 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# Reference register of each clock in the SDC view
set file [open $views/sccd_func.sdc]
set text [read $file]
close $file

foreach clock {clk hclk} {
  regexp "clocks \\{$clock\\}\[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}" $text -> reference
  set pin [get_pins $reference]
  puts [format "REF %s %s %.4f" $clock $reference [get_property $pin arrival_max_rise]]

  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    if {![string match *u_macro* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "REG %s n=%d mean=%.4f min=%.4f max=%.4f" $clock [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
