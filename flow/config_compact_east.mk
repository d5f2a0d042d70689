# ==============================================================================
# config_compact_east.mk   Revision S, trial S3: control counted east
# ==============================================================================

# Revision S's settings, with control and the AHB-Lite front end counted east
# of the bank column, where the placer puts control, and the north pins over
# the bank column as in revision L. A trial of the arrangement only
# (specification, section 16.3).
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

export BANK_WEST_UNITS = u_in u_fstore u_inner
export BANK_EAST_UNITS = u_outer u_out u_ctrl u_ahb
export NORTH_PINS_OVER = banks

# The trial is judged by its overflow, so global routing finishes with it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
