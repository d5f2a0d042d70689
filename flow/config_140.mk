# ==============================================================================
# config_140.mk   Flow settings of the 140 MHz speed grade of sccd
# ==============================================================================

# The grade starts from revision A's settings and changes only what follows
# the period. Revision A's build never reads this file.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE      = $(PROJECT_DIR)/constraints/sccd_140_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
