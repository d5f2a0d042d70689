# ==============================================================================
# sccd_140_shift.sdc   Scan shift mode constraints of the 140 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Test mode hands both reset ports straight to the flip-flops.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Main clock ports
# ------------------------------------------------------------------------------

set main [at_mean_arrival clk]

set main_in [get_ports {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready
    rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set main_out [get_ports {
    s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay  {*}$main -max 10.0 $main_in
set_input_delay  {*}$main -min 0.0  $main_in
set_output_delay {*}$main -max 10.0 $main_out
set_output_delay {*}$main -min 0.0  $main_out

# ------------------------------------------------------------------------------
# Fabric clock ports
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set fabric_in [get_ports {
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    hresetn scan_in[8]
}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay  {*}$fabric -max 10.0 $fabric_in
set_input_delay  {*}$fabric -min 0.0  $fabric_in
set_output_delay {*}$fabric -max 10.0 $fabric_out
set_output_delay {*}$fabric -min 0.0  $fabric_out

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The tester's two clocks have no fixed phase, and no chain crosses between them.
# Functional paths between the clocks keep the bound of the functional mode,
# without a hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
