# ==============================================================================
# synth.tcl   gatesyn script for the sccd block
# ==============================================================================

# Options, replaced by name and value pairs after the script's name
array set option {
    out    build/synth
    window 16
    sdc    constraints/sccd_func.sdc
    define {}
    units  {sccd_in sccd_fstore sccd_inner sccd_xbar sccd_qpp sccd_outer sccd_ctrl sccd_out sccd_ahb}
}
set option(rtl) [lsort [glob -nocomplain rtl/*.sv]]
array set option $argv

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $option(out)

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wires, so no wire-load model is taken.
read_lef -tech    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The kit's own exclusions, and the cells that scan insertion and hold repair
# add later. sg13g2_slgcp_1 stays usable for the instantiated clock gates.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the text keeps its name, value and polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set defines {}
foreach name $option(define) {
    lappend defines -define $name=1
}
read_rtl -top sccd -parameter WINDOW=$option(window) {*}$defines {*}$option(rtl)
set_reset_inputs {rst_n hresetn}

# Units stay modules so that cells can be counted per unit.
if {[llength $option(units)]} {
    set_keep_hierarchy {*}$option(units)
}

read_sdc -read_dir /opt/signoff $option(sdc)

# Clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_gate]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $option(out)/stages

report_results             > $option(out)/results.txt
report_cell_usage          > $option(out)/cells.txt
report_estimate            > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt

write_netlist -flat -paths $option(out)/sccd.v
