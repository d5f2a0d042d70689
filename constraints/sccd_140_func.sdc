# ==============================================================================
# sccd_140_func.sdc   Functional mode constraints of the 140 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 7.142  [get_ports clk]
create_clock -name hclk -period 16.667 [get_ports hclk]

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

# Scan shift is off in this mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Functional resets pass through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# Tone-energy stream, west edge
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set_input_delay  {*}$main -max 3.3  $stream_in
set_input_delay  {*}$main -min 0.0  $stream_in
set_output_delay {*}$main -max 3.3  $stream_out
set_output_delay {*}$main -min 0.0  $stream_out

# Decoded stream, east edge
set decoded_in  [get_ports m_axis_tready]
set decoded_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$main -max 3.75 $decoded_in
set_input_delay  {*}$main -min 0.0  $decoded_in
set_output_delay {*}$main -max 3.75 $decoded_out
set_output_delay {*}$main -min 0.0  $decoded_out

# Test ports, south edge
set test_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$main -max 3.3  $test_in
set_input_delay  {*}$main -min 0.0  $test_in
set_output_delay {*}$main -max 3.3  $test_out
set_output_delay {*}$main -min 0.0  $test_out

# ------------------------------------------------------------------------------
# Fabric clock ports
# ------------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite, north edge
set bus_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 8.3 $bus_in
set_input_delay  {*}$fabric -min 0.0 $bus_in
set_output_delay {*}$fabric -max 8.3 $bus_out
set_output_delay {*}$fabric -min 0.0 $bus_out

# The fabric reset is released on an hclk edge, so its recovery and removal
# are timed like the bus inputs.
set_input_delay  {*}$fabric -max 8.3 [get_ports hresetn]
set_input_delay  {*}$fabric -min 0.0 [get_ports hresetn]

# Scan chain 8, south edge
set_input_delay  {*}$fabric -max 3.3 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3.3 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and in this mode reaches only the clear pins of its
# synchronizers. Its path is bounded to what the south budget leaves of one
# main-clock period, and removal is not checked because the synchronizer takes
# the release.
set_max_delay 3.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# The register handshake synchronizes request and acknowledge, and the held
# address, write data and read data are read only after the synchronized edge.
# Every path between the clocks is bounded to one main-clock period, so held
# data settle before the edge that qualifies them. Hold is not checked because
# the clocks have no fixed phase.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
