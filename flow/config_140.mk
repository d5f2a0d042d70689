# ==============================================================================
# config_140.mk   Flow settings of the 140 MHz speed grade of sccd
# ==============================================================================

# The grade starts from revision A's settings and changes only what follows
# the period. Revision A's build never reads this file.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE      = $(PROJECT_DIR)/constraints/sccd_140_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The bank column stands where revision A's does, so the north pins and the
# grid over the banks keep their places.
export BANK_COLUMN_X = 1362.80

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM reads limit this period at revision A's lead of 0.55 ns. A larger
# lead costs setup only at the SRAM inputs, which keep over 3 ns.
export SRAM_CLOCK_LEAD = 0.85
