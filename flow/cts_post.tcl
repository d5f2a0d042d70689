# ==============================================================================
# cts_post.tcl   Timing repair behind the built clock tree
# ==============================================================================

# Port budgets count from the mean register arrival, which the constraints
# can only give once the tree stands.
# SRAM clock branches
source [file join $::env(FLOW_DIR) clock_sram.tcl]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The layout times scan shift together with the functional paths, so that
# the chains and the reset bypass get hold repair. Sign-off times the two
# modes apart, and in shift mode it checks removal from the reset port.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]

source [file join $::env(FLOW_DIR) sram_outputs.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
