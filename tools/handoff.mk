# ==============================================================================
# handoff.mk   Hand-off views of both revisions, laypnr and OpenROAD
# ==============================================================================

HANDOFF_TOOL ?= $(PNR_TOOL)
HANDOFF_RUN   = $(HANDOFF_TOOL) -no_init -no_splash -threads 4 -exit
HANDOFF_DIR  ?= build/handoff

# OpenROAD extracts as sign-off does, and prices power as sign-off's timer does
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# Revision A is the routed base, revision B its metal-only ECO
HANDOFF_A_DEF ?= $(PNR_DEF)
HANDOFF_A_GDS ?= $(PNR_GDS)
HANDOFF_B_DEF ?= build/eco/sccd.def
HANDOFF_B_GDS ?= build/eco/sccd.gds

# Workload activity of each revision's last sign-off run
HANDOFF_A_ACTIVITY ?= build/signoff/sccd/activity/activity.tcl
HANDOFF_B_ACTIVITY ?= build/signoff/sccd_respin/activity/activity.tcl

HANDOFF_SDC_func  ?= constraints/sccd_func.sdc
HANDOFF_SDC_shift ?= constraints/sccd_shift.sdc
HANDOFF_MODES      = func shift

# ------------------------------------------------------------------------------
# Libraries and parasitics by corner
# ------------------------------------------------------------------------------

HANDOFF_CORNERS    = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
HANDOFF_SRAMS      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one
HANDOFF_SRAM_slow_1p08V_125C = slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C   = typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C = fast_1p32V_m55C

handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
               $(foreach sram,$(HANDOFF_SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_$(1)).lib)

# The kit's nominal extraction rules are also the flow's and sign-off's. Its
# minimum and maximum rule sets give 12% less and more capacitance than their
# own nominal set on this layout, so the outer RC corners scale the nominal
# capacitance by as much. The slow corner takes the maximum, the fast one the
# minimum.
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_RC    = cmax nominal cmin
HANDOFF_SCALE_cmax    = 1.12
HANDOFF_SCALE_nominal = 1.00
HANDOFF_SCALE_cmin    = 0.88
HANDOFF_RC_slow_1p08V_125C = cmax
HANDOFF_RC_typ_1p20V_25C   = nominal
HANDOFF_RC_fast_1p32V_m40C = cmin

# Timing models: sccd_CORNER.lib in functional mode, sccd_shift_CORNER.lib in shift
handoff_library = sccd_$(if $(filter func,$(1)),,$(1)_)$(2)

HANDOFF_VIEWS = sccd.gds sccd.lef sccd.v sccd_pg.v \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(call handoff_library,$(mode),$(corner)).lib)) \
                $(foreach rc,$(HANDOFF_RC),sccd_$(rc).spef) \
                $(foreach mode,$(HANDOFF_MODES),sccd_$(mode).sdc)

HANDOFF_TARGETS = handoff-a handoff-b
$(HANDOFF_TARGETS): export HANDOFF_LEFS       := $(PLATFORM_LEFS)
$(HANDOFF_TARGETS): export HANDOFF_FILL_CELLS := $(HANDOFF_FILL_CELLS)
$(HANDOFF_TARGETS): export HANDOFF_RULES      := $(HANDOFF_RULES)
$(HANDOFF_TARGETS): export HANDOFF_CORNERS    := $(HANDOFF_CORNERS)
$(HANDOFF_TARGETS): export HANDOFF_LIBS_slow_1p08V_125C := $(call handoff_libs,slow_1p08V_125C)
$(HANDOFF_TARGETS): export HANDOFF_LIBS_typ_1p20V_25C   := $(call handoff_libs,typ_1p20V_25C)
$(HANDOFF_TARGETS): export HANDOFF_LIBS_fast_1p32V_m40C := $(call handoff_libs,fast_1p32V_m40C)

# ------------------------------------------------------------------------------
# Recipe of one revision
# ------------------------------------------------------------------------------

# $(1) folder, $(2) step, $(3) variables, $(4) script, $(5) tool if not the router
define handoff_session
	HANDOFF_OUT=$(1) $(3) $(or $(5),$(HANDOFF_RUN)) $(4) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(1)/logs/$(2).log; exit 1; }

endef

# $(1) folder, $(2) DEF, $(3) GDS, $(4) activity
define handoff_views
	rm -rf $(1)
	mkdir -p $(1)/work $(1)/logs
	sha256sum $(2) $(3) $(4) > $(1)/logs/inputs.txt
	cp $(2) $(1)/work/sccd.def
	cp $(3) $(1)/sccd.gds
	$(call handoff_session,$(1),views,HANDOFF_DEF=$(1)/work/sccd.def,scripts/handoff_views.tcl)
	$(call handoff_session,$(1),parasitics,HANDOFF_DEF=$(1)/work/sccd.def,\
	  scripts/handoff_parasitics.tcl,$(HANDOFF_OPENROAD))
	python3 scripts/abstract_antenna.py $(1)/work/abstract.lef $(1)/work/sccd.def $(1)/sccd.lef \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) --tech $(firstword $(PLATFORM_LEFS)) \
	  --free-layer TopMetal2 | tee $(1)/logs/abstract.log
	$(foreach rc,$(HANDOFF_RC),python3 scripts/spef_corner.py $(1)/work/nominal.spef \
	  $(1)/sccd_$(rc).spef --scale $(HANDOFF_SCALE_$(rc))$(newline))
	$(foreach mode,$(HANDOFF_MODES),sed '/set_driving_cell/d' $(HANDOFF_SDC_$(mode)) \
	  > $(1)/work/$(mode)_undriven.sdc$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(1),liberty_$(mode)_$(corner),\
	  HANDOFF_DEF=$(1)/work/sccd.def HANDOFF_CORNER=$(corner) \
	  HANDOFF_LIBRARY=$(call handoff_library,$(mode),$(corner)) \
	  HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(corner)).spef HANDOFF_SDC=$(1)/work/$(mode)_undriven.sdc,\
	  scripts/handoff_liberty.tcl)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach timer,router openroad,\
	  $(call handoff_session,$(1),power_$(timer)_$(corner),\
	  HANDOFF_DEF=$(1)/work/sccd.def HANDOFF_CORNER=$(corner) HANDOFF_ACTIVITY=$(4) \
	  HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(corner)).spef HANDOFF_SDC=$(HANDOFF_SDC_func),\
	  scripts/handoff_power.tcl,$(if $(filter openroad,$(timer)),$(HANDOFF_OPENROAD)))))
	python3 scripts/handoff_power.py $(1) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	  $(foreach mode,$(HANDOFF_MODES),--library $(call handoff_library,$(mode),{corner})) \
	  | tee $(1)/logs/power.txt
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),sdc_$(mode),\
	  HANDOFF_DEF=$(1)/work/sccd.def HANDOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF_SDC_$(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(1)/sccd_$(HANDOFF_RC_$(corner)).spef),\
	  scripts/handoff_sdc.tcl))
	python3 scripts/handoff_check.py $(1) $(HANDOFF_VIEWS) | tee $(1)/logs/check.log
endef

define newline


endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

handoff: handoff-a handoff-b

handoff-a: pnr-final
	$(call handoff_views,$(HANDOFF_DIR)/a,$(HANDOFF_A_DEF),$(HANDOFF_A_GDS),$(HANDOFF_A_ACTIVITY))

handoff-b: eco
	$(call handoff_views,$(HANDOFF_DIR)/b,$(HANDOFF_B_DEF),$(HANDOFF_B_GDS),$(HANDOFF_B_ACTIVITY))

# An empty GDS must fail the view check
handoff-fault: pnr-final
	mkdir -p $(HANDOFF_DIR)
	: > $(HANDOFF_DIR)/empty.gds
	! $(MAKE) --no-print-directory handoff-a -o pnr-final HANDOFF_DIR=$(HANDOFF_DIR)/fault \
	    HANDOFF_A_GDS=$(HANDOFF_DIR)/empty.gds > $(HANDOFF_DIR)/fault.log 2>&1
	grep "^FAIL" $(HANDOFF_DIR)/fault/a/logs/check.log
	grep -q "^FAIL sccd.gds: empty" $(HANDOFF_DIR)/fault/a/logs/check.log

# A shift model without its leakage must fail the view check
.PHONY: handoff-fault-power
handoff-fault-power:
	test -f $(HANDOFF_DIR)/a/logs/check.log
	rm -rf $(HANDOFF_DIR)/fault_power
	cp -r $(HANDOFF_DIR)/a $(HANDOFF_DIR)/fault_power
	sed -i '/cell_leakage_power/d' $(HANDOFF_DIR)/fault_power/sccd_shift_fast_1p32V_m40C.lib
	! python3 scripts/handoff_check.py $(HANDOFF_DIR)/fault_power $(HANDOFF_VIEWS) \
	    > $(HANDOFF_DIR)/fault_power.log 2>&1
	grep "FAIL" $(HANDOFF_DIR)/fault_power.log
	grep -q "^FAIL sccd_shift_fast_1p32V_m40C.lib: no leakage" $(HANDOFF_DIR)/fault_power.log
