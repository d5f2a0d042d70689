# ==============================================================================
# config_compact_fence.mk   Revision S, trial S2: control held north of the frame store
# ==============================================================================

# Revision S's settings, with control and the AHB-Lite front end held to the
# strip north of the frame-store column, where the balance counts them. A
# trial of the arrangement only (specification, section 16.3).
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

export NORTH_STORE_UNITS = u_ctrl u_ahb

# The trial is judged by its overflow, so global routing finishes with it
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
