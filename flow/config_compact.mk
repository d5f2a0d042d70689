# ==============================================================================
# config_compact.mk   Flow settings of the compact derivative, revision S
# ==============================================================================

# Revision S lays out revision L's netlist in an outline of its own, so it
# starts from revision L's settings and changes the outline, the places of
# the bank column and the north pins, and the spare groups. No released
# revision reads this file.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 3:2 outline at 65% starting utilization from revision L's measured
# 830,900 um2 of scan-size cells, with the width rounded down to whole sites:
# 4,228 sites by 358 rows
export FLOORPLAN_UTILIZATION    = 65
export FLOORPLAN_CELL_AREA      = 830900
export FLOORPLAN_WIDTH_ROUNDING = floor

# Control and the AHB-Lite front end stand north of the frame-store column,
# with the north pins above them, and count to the west in the balance that
# places the bank column
export BANK_COLUMN_X   = balance
export BANK_WEST_UNITS = u_in u_fstore u_inner u_ctrl u_ahb
export BANK_EAST_UNITS = u_outer u_out
export NORTH_PINS_OVER = store

