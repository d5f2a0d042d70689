# ==============================================================================
# pdn.tcl   Power grid of sccd
# ==============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, TopMetal2 is left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 52.92 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 18.90

# Metal5 runs along the rails, so the rails reach TopMetal1 by their own via
# stacks. Each Metal5 strap lies centred between two rails, 0.58 um clear of
# the stacks' pads, and the pitch is a whole number of row pairs to keep it
# there. A strap over a rail would cut that rail's stacks off (PDN-0179).
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole
# macro, so Metal5 straps cross them and reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 25.20 -offset 6.30

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
