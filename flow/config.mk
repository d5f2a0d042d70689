# ==============================================================================
# config.mk   Flow settings of sccd on IHP SG13G2
# ==============================================================================

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME          = sccd
export PLATFORM             = ihp-sg13g2
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/sccd.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/sccd_func.sdc
export NUM_CORES            = 8

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# First outline only: the floorplan hook sizes the core again from the
# scan-inserted area.
export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 0.6667
export CORE_MARGIN        = 11.52

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# The floorplan hook places every macro and cuts the rows of its halo. A halo
# here would make the macro placer soft-block the channels as well.
export MACRO_PLACE_HALO    = 0 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export IO_PLACER_H           = Metal3
export IO_PLACER_V           = Metal2
export PLACE_DENSITY         = 0.65
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/sram_outputs.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/sram_outputs.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Held spines, ribs and taps shape the main clock, and one call of the tree
# builder balances everything below them, gated branches included. The
# library's fanout limit of 8 holds on clock nets too, and these flags replace
# the cluster size and buffer distance variables. At 150 um between buffers
# the stock tree was 34 levels deep and missed the insertion limit.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_spines.tcl
export CTS_ARGS               = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.05

# Repair waits for the constraints to be read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# SRAM inputs need up to 1.22 ns of hold at the slow corner
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/sram_outputs.tcl

# Decap cells break the kit's rule M1.b
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
