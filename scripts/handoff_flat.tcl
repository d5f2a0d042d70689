# ==============================================================================
# handoff_flat.tcl   Flat timing of a hand-off layout for comparison
# ==============================================================================

set corner $::env(HANDOFF_CORNER)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Sign-off writes its effective constraints in fF
if {[info exists ::env(HANDOFF_UNITS)] && $::env(HANDOFF_UNITS) eq "fF"} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
}

set ::clock_tree_built 1
set environment $::env(HANDOFF_ENVIRONMENT)
if {$environment in {ideal derated}} {
  # Ideal ports at zero budget with the views' loads, so each slack is an arc
  create_clock -name clk  -period $::env(HANDOFF_PERIOD) [get_ports clk]
  create_clock -name hclk -period 16.667                 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load 0.010 [all_outputs]
  set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

  set main_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
  set main_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
  set bus_in   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
  set bus_out  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
  set_input_delay  0 -clock clk  $main_in
  set_output_delay 0 -clock clk  $main_out
  set_input_delay  0 -clock hclk $bus_in
  set_output_delay 0 -clock hclk $bus_out

  if {$environment eq "derated"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
  }
} else {
  read_sdc $environment
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

proc slack {args} {
  set paths [sta::find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return NA
  }
  format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

foreach port {m_axis_tvalid m_axis_tdata[0] ahb_hrdata[0] s_axis_tready} {
  puts "OUT $port [slack -path_delay max -to [get_ports $port]] [slack -path_delay min -to [get_ports $port]]"
}
foreach port {ahb_haddr[0] ahb_haddr[10] s_axis_tdata[0] m_axis_tready} {
  puts "IN $port [slack -path_delay max -from [get_ports $port]] [slack -path_delay min -from [get_ports $port]]"
}
puts [format "WORST %.4f %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# The sink list is the one of the helper that the block's constraints source,
# so the ideal environment reports no sinks.
set clocks {}
if {[llength [info commands ::clock_arrival::sinks]]} {
  set clocks {clk hclk}
}

foreach clock $clocks {
  dict for {name pins} [::clock_arrival::sinks $clock] {
    set all [dict values $pins]
    set registers {}
    set worst_slew 0
    set worst_pin {}
    foreach {pin arrival} $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {![string match *u_macro* [get_full_name $pin]]} {
        lappend registers $arrival
      }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    puts [format "SINK %s n=%d min=%.4f mean=%.4f max=%.4f" $clock [llength $all] \
      [tcl::mathfunc::min {*}$all] [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$all]]
    puts [format "REGISTERS %s n=%d min=%.4f mean=%.4f max=%.4f skew=%.4f" $clock [llength $registers] \
      $low [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $high [expr {$high - $low}]]
    puts "SLEW $clock $worst_slew $worst_pin"
  }
}
