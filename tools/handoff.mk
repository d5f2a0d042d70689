# ==============================================================================
# handoff.mk   Hand-off views of revisions and grade, laypnr and OpenROAD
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

# The 140 MHz grade is a base layout of its own
HANDOFF_GRADE_DEF ?= $(GRADE_DEF)
HANDOFF_GRADE_GDS ?= $(GRADE_PNR)/sccd.gds

# Workload activity of each layout's last sign-off run
HANDOFF_A_ACTIVITY     ?= build/signoff/sccd/activity/activity.tcl
HANDOFF_B_ACTIVITY     ?= build/signoff/sccd_respin/activity/activity.tcl
HANDOFF_GRADE_ACTIVITY ?= build/signoff/sccd_140/activity/activity.tcl

# Revisions with change C: A1 on revision A's base, B1 on revision B's
# database, the grade's A1 on the grade's base
HANDOFF_A1_DEF     ?= build/eco_a1/sccd.def
HANDOFF_A1_GDS     ?= build/eco_a1/sccd.gds
HANDOFF_B1_DEF     ?= build/eco_b1/sccd.def
HANDOFF_B1_GDS     ?= build/eco_b1/sccd.gds
HANDOFF_140_A1_DEF ?= $(GRADE)/eco_a1/sccd.def
HANDOFF_140_A1_GDS ?= $(GRADE)/eco_a1/sccd.gds

HANDOFF_A1_ACTIVITY     ?= build/signoff/sccd_a1/activity/activity.tcl
HANDOFF_B1_ACTIVITY     ?= build/signoff/sccd_b1/activity/activity.tcl
HANDOFF_140_A1_ACTIVITY ?= build/signoff/sccd_140_a1/activity/activity.tcl

# Revision L, the low-power base, is a base layout of its own
HANDOFF_LP_DEF      ?= $(LP_DEF)
HANDOFF_LP_GDS      ?= $(LP_PNR)/sccd.gds
HANDOFF_LP_ACTIVITY ?= build/signoff/sccd_lp/activity/activity.tcl

# Revision S, the compact derivative, is a layout with an outline of its own
HANDOFF_COMPACT_DEF      ?= $(COMPACT_DEF)
HANDOFF_COMPACT_GDS      ?= $(COMPACT_PNR)/sccd.gds
HANDOFF_COMPACT_ACTIVITY ?= build/signoff/sccd_compact/activity/activity.tcl
HANDOFF_LP_AB_DEF      ?= $(LP_AB_ECO)/sccd.def
HANDOFF_LP_AB_GDS      ?= $(LP_AB_ECO)/sccd.gds
HANDOFF_LP_AB_ACTIVITY ?= build/signoff/sccd_lp_b/activity/activity.tcl
HANDOFF_COMPACT_AB_DEF      ?= $(COMPACT_AB_ECO)/sccd.def
HANDOFF_COMPACT_AB_GDS      ?= $(COMPACT_AB_ECO)/sccd.gds
HANDOFF_COMPACT_AB_ACTIVITY ?= build/signoff/sccd_compact_b/activity/activity.tcl

# Main-clock period and mode constraints, of both revisions and of the grade
HANDOFF_PERIOD          ?= 8.333
HANDOFF_SDC_func        ?= constraints/sccd_func.sdc
HANDOFF_SDC_shift       ?= constraints/sccd_shift.sdc
HANDOFF_GRADE_PERIOD    ?= 7.142
HANDOFF_GRADE_SDC_func  ?= constraints/sccd_140_func.sdc
HANDOFF_GRADE_SDC_shift ?= constraints/sccd_140_shift.sdc
HANDOFF_MODES            = func shift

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

HANDOFF_TARGETS = handoff-a handoff-b handoff-grade handoff-compare handoff-compare-grade \
                  handoff-a1 handoff-b1 handoff-140-a1 handoff-compare-c handoff-lp handoff-compare-lp \
                  handoff-compact handoff-compare-compact handoff-lp-ab handoff-compact-ab handoff-compare-ab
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

# $(1) folder, $(2) DEF, $(3) GDS, $(4) activity, $(5) stem of the mode constraints' variables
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
	$(foreach mode,$(HANDOFF_MODES),sed '/set_driving_cell/d' $($(5)_$(mode)) \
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
	  HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(corner)).spef HANDOFF_SDC=$($(5)_func),\
	  scripts/handoff_power.tcl,$(if $(filter openroad,$(timer)),$(HANDOFF_OPENROAD)))))
	python3 scripts/handoff_power.py $(1) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	  $(foreach mode,$(HANDOFF_MODES),--library $(call handoff_library,$(mode),{corner})) \
	  | tee $(1)/logs/power.txt
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),sdc_$(mode),\
	  HANDOFF_DEF=$(1)/work/sccd.def HANDOFF_MODE=$(mode) HANDOFF_SDC=$($(5)_$(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(1)/sccd_$(HANDOFF_RC_$(corner)).spef),\
	  scripts/handoff_sdc.tcl))
	python3 scripts/handoff_check.py $(1) $(HANDOFF_VIEWS) | tee $(1)/logs/check.log
endef

define newline


endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

handoff: handoff-a handoff-b handoff-grade

handoff-a: pnr-final
	$(call handoff_views,$(HANDOFF_DIR)/a,$(HANDOFF_A_DEF),$(HANDOFF_A_GDS),$(HANDOFF_A_ACTIVITY),HANDOFF_SDC)

handoff-b: eco
	$(call handoff_views,$(HANDOFF_DIR)/b,$(HANDOFF_B_DEF),$(HANDOFF_B_GDS),$(HANDOFF_B_ACTIVITY),HANDOFF_SDC)

.PHONY: handoff-grade
handoff-grade: grade-final
	$(call handoff_views,$(HANDOFF_DIR)/grade,$(HANDOFF_GRADE_DEF),$(HANDOFF_GRADE_GDS),$(HANDOFF_GRADE_ACTIVITY),HANDOFF_GRADE_SDC)

.PHONY: handoff-c handoff-a1 handoff-b1 handoff-140-a1
handoff-c: handoff-a1 handoff-b1 handoff-140-a1

handoff-a1: rev-eco-a1
	$(call handoff_views,$(HANDOFF_DIR)/a1,$(HANDOFF_A1_DEF),$(HANDOFF_A1_GDS),$(HANDOFF_A1_ACTIVITY),HANDOFF_SDC)

handoff-b1: rev-eco-b1
	$(call handoff_views,$(HANDOFF_DIR)/b1,$(HANDOFF_B1_DEF),$(HANDOFF_B1_GDS),$(HANDOFF_B1_ACTIVITY),HANDOFF_SDC)

handoff-140-a1: rev-eco-140-a1
	$(call handoff_views,$(HANDOFF_DIR)/140_a1,$(HANDOFF_140_A1_DEF),$(HANDOFF_140_A1_GDS),$(HANDOFF_140_A1_ACTIVITY),HANDOFF_GRADE_SDC)

.PHONY: handoff-lp
handoff-lp: lp-final
	$(call handoff_views,$(HANDOFF_DIR)/lp,$(HANDOFF_LP_DEF),$(HANDOFF_LP_GDS),$(HANDOFF_LP_ACTIVITY),HANDOFF_SDC)

.PHONY: handoff-compact
handoff-compact: compact-final
	$(call handoff_views,$(HANDOFF_DIR)/compact,$(HANDOFF_COMPACT_DEF),$(HANDOFF_COMPACT_GDS),$(HANDOFF_COMPACT_ACTIVITY),HANDOFF_SDC)

.PHONY: handoff-lp-ab handoff-compact-ab
handoff-lp-ab: lp-ab-eco
	$(call handoff_views,$(HANDOFF_DIR)/lp_ab,$(HANDOFF_LP_AB_DEF),$(HANDOFF_LP_AB_GDS),$(HANDOFF_LP_AB_ACTIVITY),HANDOFF_SDC)

handoff-compact-ab: compact-ab-eco
	$(call handoff_views,$(HANDOFF_DIR)/compact_ab,$(HANDOFF_COMPACT_AB_DEF),$(HANDOFF_COMPACT_AB_GDS),$(HANDOFF_COMPACT_AB_ACTIVITY),HANDOFF_SDC)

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

# A diode that joins the pin on Metal5 but is stated on Metal3 must fail the
# abstract check
.PHONY: handoff-fault-antenna
handoff-fault-antenna:
	test -f $(HANDOFF_DIR)/a/work/abstract.lef
	rm -rf $(HANDOFF_DIR)/fault_antenna
	mkdir -p $(HANDOFF_DIR)/fault_antenna
	sed '/^  PIN s_axis_tdata\[45\]$$/,/^  END /s/\(ANTENNADIFFAREA [0-9.]*\) LAYER Metal5/\1 LAYER Metal3/' \
	  $(HANDOFF_DIR)/a/work/abstract.lef > $(HANDOFF_DIR)/fault_antenna/abstract.lef
	! cmp -s $(HANDOFF_DIR)/a/work/abstract.lef $(HANDOFF_DIR)/fault_antenna/abstract.lef
	! python3 scripts/abstract_antenna.py $(HANDOFF_DIR)/fault_antenna/abstract.lef $(HANDOFF_DIR)/a/work/sccd.def \
	  $(HANDOFF_DIR)/fault_antenna/sccd.lef $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --tech $(firstword $(PLATFORM_LEFS)) --free-layer TopMetal2 > $(HANDOFF_DIR)/fault_antenna.log
	grep "^FAIL" $(HANDOFF_DIR)/fault_antenna.log
	grep -q "^FAIL s_axis_tdata\[45\]: the abstract gives ANTENNADIFFAREA 2.0154 on Metal3, the cells 2.0154 on Metal5" \
	  $(HANDOFF_DIR)/fault_antenna.log
	test ! -f $(HANDOFF_DIR)/fault_antenna/sccd.lef

# ------------------------------------------------------------------------------
# Comparison with flat timing and sign-off
# ------------------------------------------------------------------------------

# Sign-off report folders of each layout, as `make signoff` leaves them
HANDOFF_A_SIGNOFF     ?= build/signoff/sccd
HANDOFF_B_SIGNOFF     ?= build/signoff/sccd_respin
HANDOFF_GRADE_SIGNOFF ?= build/signoff/sccd_140
HANDOFF_A1_SIGNOFF     ?= build/signoff/sccd_a1
HANDOFF_B1_SIGNOFF     ?= build/signoff/sccd_b1
HANDOFF_140_A1_SIGNOFF ?= build/signoff/sccd_140_a1
HANDOFF_LP_SIGNOFF     ?= build/signoff/sccd_lp
HANDOFF_COMPACT_SIGNOFF ?= build/signoff/sccd_compact
HANDOFF_LP_AB_SIGNOFF      ?= build/signoff/sccd_lp_b
HANDOFF_COMPACT_AB_SIGNOFF ?= build/signoff/sccd_compact_b
HANDOFF_COMPARE_DIR   ?= build/handoff_compare
HANDOFF_STA            = sta -no_init -threads 4 -exit

# Net from the buffer of scan_in[8] to the first flop of chain 8
HANDOFF_COMPARE_NETS = rebuffer17289:X

# $(1) views, $(2) corner, $(3) log folder, $(4) session, $(5) variables, $(6) script, $(7) tool
define handoff_compare_session
	HANDOFF_VIEWS=$(1) HANDOFF_DEF=$(1)/work/sccd.def HANDOFF_CORNER=$(2) HANDOFF_RC=$(HANDOFF_RC_$(2)) \
	  $(5) $(7) $(6) > $(3)/$(4).log 2>&1 || { tail -n 20 $(3)/$(4).log; exit 1; }

endef

# $(1) views, $(2) sign-off folder, $(3) log folder, $(4) corner, $(5) main-clock period,
# $(6) stem of the mode constraints' variables
define handoff_compare_corner
	$(foreach environment,ideal derated,$(call handoff_compare_session,$(1),$(4),$(3),flat_$(environment)_$(4),\
	  HANDOFF_ENVIRONMENT=$(environment) HANDOFF_PERIOD=$(5) HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(4)).spef,\
	  scripts/handoff_flat.tcl,$(HANDOFF_RUN)))
	$(call handoff_compare_session,$(1),$(4),$(3),flat_undriven_$(4),\
	  HANDOFF_ENVIRONMENT=$(1)/work/func_undriven.sdc HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(4)).spef,\
	  scripts/handoff_flat.tcl,$(HANDOFF_RUN))
	$(call handoff_compare_session,$(1),$(4),$(3),flat_block_$(4),\
	  HANDOFF_ENVIRONMENT=$($(6)_func) HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(4)).spef,\
	  scripts/handoff_flat.tcl,$(HANDOFF_RUN))
	$(call handoff_compare_session,$(1),$(4),$(3),flat_signoff_parasitics_$(4),\
	  HANDOFF_ENVIRONMENT=$($(6)_func) HANDOFF_SPEF=$(2)/parasitics/$(4).spef,\
	  scripts/handoff_flat.tcl,$(HANDOFF_RUN))
	$(call handoff_compare_session,$(1),$(4),$(3),flat_effective_$(4),\
	  HANDOFF_ENVIRONMENT=$(2)/timing/func/$(4)/effective.sdc HANDOFF_UNITS=fF \
	  HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(4)).spef,scripts/handoff_flat.tcl,$(HANDOFF_RUN))
	$(call handoff_compare_session,$(1),$(4),$(3),openroad_views_$(4),\
	  HANDOFF_ENVIRONMENT=$(2)/timing/func/$(4)/effective.sdc HANDOFF_UNITS=fF \
	  HANDOFF_SPEF=$(1)/sccd_$(HANDOFF_RC_$(4)).spef,scripts/handoff_flat.tcl,$(HANDOFF_OPENROAD))
	$(call handoff_compare_session,$(1),$(4),$(3),openroad_signoff_$(4),\
	  HANDOFF_ENVIRONMENT=$(2)/timing/func/$(4)/effective.sdc HANDOFF_UNITS=fF \
	  HANDOFF_SPEF=$(2)/parasitics/$(4).spef,scripts/handoff_flat.tcl,$(HANDOFF_OPENROAD))
	$(call handoff_compare_session,$(1),$(4),$(3),arrival_$(4),HANDOFF_PERIOD=$(5),\
	  scripts/handoff_arrival.tcl,$(HANDOFF_STA))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_compare_session,$(1),$(4),$(3),read_$(mode)_$(4),\
	  HANDOFF_MODE=$(mode),scripts/handoff_read.tcl,$(HANDOFF_STA)))

endef

# $(1) views, $(2) sign-off folder, $(3) output folder, $(4) main-clock period,
# $(5) stem of the mode constraints' variables
define handoff_compare
	rm -rf $(3)
	mkdir -p $(3)/logs
	sha256sum $(1)/work/sccd.def $(1)/sccd.lef $(1)/*.lib $(1)/*.spef $(1)/*.sdc \
	  $(2)/parasitics/*.spef $(2)/timing/*/*/sta.tsv $(2)/timing/func/*/effective.sdc > $(3)/inputs.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_compare_corner,$(1),$(2),$(3)/logs,$(corner),$(4),$(5)))
	$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/spef_compare.py $(1)/sccd_$(HANDOFF_RC_$(corner)).spef \
	  $(2)/parasitics/$(corner).spef > $(3)/spef_$(HANDOFF_RC_$(corner)).txt$(newline))
	$(call handoff_compare_session,$(1),,$(3)/logs,abstract,HANDOFF_ABSTRACT=$(3)/logs/openroad_abstract.lef,\
	  scripts/handoff_abstract.tcl,$(HANDOFF_OPENROAD))
	python3 scripts/abstract_antenna.py $(3)/logs/openroad_abstract.lef $(1)/work/sccd.def \
	  $(3)/logs/openroad_antenna.lef $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --tech $(firstword $(PLATFORM_LEFS)) --free-layer TopMetal2 > $(3)/abstract.txt
	python3 scripts/handoff_compare.py revision $(1) $(2) $(3)/logs --period $(4) \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) > $(3)/report.txt \
	  || { grep "^FAIL" $(3)/report.txt; exit 1; }

endef

# Reads the current views and sign-off reports, and builds neither
.PHONY: handoff-compare handoff-compare-grade
handoff-compare:
	$(call handoff_compare,$(HANDOFF_DIR)/a,$(HANDOFF_A_SIGNOFF),$(HANDOFF_COMPARE_DIR)/a,$(HANDOFF_PERIOD),HANDOFF_SDC)
	$(call handoff_compare,$(HANDOFF_DIR)/b,$(HANDOFF_B_SIGNOFF),$(HANDOFF_COMPARE_DIR)/b,$(HANDOFF_PERIOD),HANDOFF_SDC)
	python3 scripts/spef_compare.py $(HANDOFF_DIR)/b/sccd_nominal.spef $(HANDOFF_DIR)/a/sccd_nominal.spef \
	  > $(HANDOFF_COMPARE_DIR)/spef_revisions.txt
	python3 scripts/handoff_compare.py revisions $(HANDOFF_DIR)/a $(HANDOFF_DIR)/b \
	  $(foreach net,$(HANDOFF_COMPARE_NETS),--net $(net)) > $(HANDOFF_COMPARE_DIR)/revisions.txt \
	  || { grep "^FAIL" $(HANDOFF_COMPARE_DIR)/revisions.txt; exit 1; }
	$(MAKE) --no-print-directory handoff-compare-grade

handoff-compare-grade:
	$(call handoff_compare,$(HANDOFF_DIR)/grade,$(HANDOFF_GRADE_SIGNOFF),$(HANDOFF_COMPARE_DIR)/grade,$(HANDOFF_GRADE_PERIOD),HANDOFF_GRADE_SDC)

# Each revision with change C against its sign-off run, then against its
# released counterpart, whose views must be built. The stream ports' arcs must
# not move, since change C lies wholly in the front end.
HANDOFF_CHANGE = python3 scripts/handoff_compare.py change --still stream

# $(1) released views, $(2) changed views, $(3) names, $(4) report stem
define handoff_compare_change
	python3 scripts/spef_compare.py $(2)/sccd_nominal.spef $(1)/sccd_nominal.spef \
	  > $(HANDOFF_COMPARE_DIR)/spef_$(4).txt
	$(HANDOFF_CHANGE) $(1) $(2) --names $(3) > $(HANDOFF_COMPARE_DIR)/$(4).txt \
	  || { grep "^FAIL" $(HANDOFF_COMPARE_DIR)/$(4).txt; exit 1; }

endef

.PHONY: handoff-compare-c
handoff-compare-c:
	$(call handoff_compare,$(HANDOFF_DIR)/a1,$(HANDOFF_A1_SIGNOFF),$(HANDOFF_COMPARE_DIR)/a1,$(HANDOFF_PERIOD),HANDOFF_SDC)
	$(call handoff_compare,$(HANDOFF_DIR)/b1,$(HANDOFF_B1_SIGNOFF),$(HANDOFF_COMPARE_DIR)/b1,$(HANDOFF_PERIOD),HANDOFF_SDC)
	$(call handoff_compare,$(HANDOFF_DIR)/140_a1,$(HANDOFF_140_A1_SIGNOFF),$(HANDOFF_COMPARE_DIR)/140_a1,$(HANDOFF_GRADE_PERIOD),HANDOFF_GRADE_SDC)
	$(call handoff_compare_change,$(HANDOFF_DIR)/a,$(HANDOFF_DIR)/a1,A A1,revisions_a1)
	$(call handoff_compare_change,$(HANDOFF_DIR)/b,$(HANDOFF_DIR)/b1,B B1,revisions_b1)
	$(call handoff_compare_change,$(HANDOFF_DIR)/grade,$(HANDOFF_DIR)/140_a1,grade grade-A1,revisions_140_a1)

# Revision L against its sign-off run, then against revision A1, whose place
# it takes. Each group's moves are listed, since L is a layout of its own.
# The abstracts may differ only in antenna figures, and every arc must be in
# both but the shift mode's setup and hold of rst_n, which reaches the gates'
# enables when test mode bypasses the reset synchronizer.
.PHONY: handoff-compare-lp
handoff-compare-lp:
	$(call handoff_compare,$(HANDOFF_DIR)/lp,$(HANDOFF_LP_SIGNOFF),$(HANDOFF_COMPARE_DIR)/lp,$(HANDOFF_PERIOD),HANDOFF_SDC)
	python3 scripts/spef_compare.py $(HANDOFF_DIR)/lp/sccd_nominal.spef $(HANDOFF_DIR)/a1/sccd_nominal.spef \
	  > $(HANDOFF_COMPARE_DIR)/spef_revisions_lp.txt
	python3 scripts/handoff_compare.py change $(HANDOFF_DIR)/a1 $(HANDOFF_DIR)/lp --names A1 L --layout \
	  --new-arc 'shift rst_n clk' \
	  > $(HANDOFF_COMPARE_DIR)/revisions_lp.txt || { grep "^FAIL" $(HANDOFF_COMPARE_DIR)/revisions_lp.txt; exit 1; }

# Revision S against its sign-off run, then against revision L, whose RTL and
# netlist it lays out in an outline of its own. Every arc must be in both and
# each group's moves are listed; the abstracts must keep every pin's
# direction, use, layers and edge, and their sizes and pins by edge are listed.
.PHONY: handoff-compare-compact handoff-compare-compact-fault
handoff-compare-compact:
	$(call handoff_compare,$(HANDOFF_DIR)/compact,$(HANDOFF_COMPACT_SIGNOFF),$(HANDOFF_COMPARE_DIR)/compact,$(HANDOFF_PERIOD),HANDOFF_SDC)
	python3 scripts/spef_compare.py $(HANDOFF_DIR)/compact/sccd_nominal.spef $(HANDOFF_DIR)/lp/sccd_nominal.spef \
	  > $(HANDOFF_COMPARE_DIR)/spef_revisions_compact.txt
	python3 scripts/handoff_compare.py change $(HANDOFF_DIR)/lp $(HANDOFF_DIR)/compact --names L S --outline \
	  > $(HANDOFF_COMPARE_DIR)/revisions_compact.txt || { grep "^FAIL" $(HANDOFF_COMPARE_DIR)/revisions_compact.txt; exit 1; }

# Revisions LB and SB against their sign-off runs, then against their bases
# as metal-only changes: equal abstracts, every arc in both, the moves listed.
# Changes A and B move the stream and bus arcs, so no group is held still.
# $(1) base views, $(2) changed views, $(3) base name, $(4) changed name
define handoff_compare_ab_views
	python3 scripts/spef_compare.py $(HANDOFF_DIR)/$(2)/sccd_nominal.spef $(HANDOFF_DIR)/$(1)/sccd_nominal.spef \
	  > $(HANDOFF_COMPARE_DIR)/spef_revisions_$(2).txt
	python3 scripts/handoff_compare.py change $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(2) --names $(3) $(4) \
	  > $(HANDOFF_COMPARE_DIR)/revisions_$(2).txt || { grep "^FAIL" $(HANDOFF_COMPARE_DIR)/revisions_$(2).txt; exit 1; }

endef
handoff_compare_ab = $(call handoff_compare_ab_views,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)))
.PHONY: handoff-compare-ab
handoff-compare-ab:
	$(call handoff_compare,$(HANDOFF_DIR)/lp_ab,$(HANDOFF_LP_AB_SIGNOFF),$(HANDOFF_COMPARE_DIR)/lp_ab,$(HANDOFF_PERIOD),HANDOFF_SDC)
	$(call handoff_compare,$(HANDOFF_DIR)/compact_ab,$(HANDOFF_COMPACT_AB_SIGNOFF),$(HANDOFF_COMPARE_DIR)/compact_ab,$(HANDOFF_PERIOD),HANDOFF_SDC)
	$(foreach pair,lp:lp_ab:L:LB compact:compact_ab:S:SB,$(call handoff_compare_ab,$(subst :, ,$(pair))))

# One AHB-Lite pin moved from Metal2 to Metal3 in a copy of revision S's
# abstract must fail the comparison with revision L
handoff-compare-compact-fault:
	test -f $(HANDOFF_COMPARE_DIR)/revisions_compact.txt
	rm -rf $(HANDOFF_COMPARE_DIR)/fault_compact
	mkdir -p $(HANDOFF_COMPARE_DIR)/fault_compact
	cp $(HANDOFF_DIR)/compact/*.lib $(HANDOFF_DIR)/compact/*.sdc $(HANDOFF_COMPARE_DIR)/fault_compact/
	awk '/^  PIN ahb_haddr\[0\]$$/ { inside = 1 } inside && /^ *LAYER Metal2 ;/ && !done { sub(/Metal2/, "Metal3"); done = 1 } 1' \
	  $(HANDOFF_DIR)/compact/sccd.lef > $(HANDOFF_COMPARE_DIR)/fault_compact/sccd.lef
	! cmp -s $(HANDOFF_DIR)/compact/sccd.lef $(HANDOFF_COMPARE_DIR)/fault_compact/sccd.lef
	! python3 scripts/handoff_compare.py change $(HANDOFF_DIR)/lp $(HANDOFF_COMPARE_DIR)/fault_compact --names L S \
	  --outline > $(HANDOFF_COMPARE_DIR)/fault_compact.txt
	grep "^FAIL" $(HANDOFF_COMPARE_DIR)/fault_compact.txt
	grep -q "^FAIL pin ahb_haddr\[0\]: INPUT / SIGNAL / Metal2 / north in L, INPUT / SIGNAL / Metal3 / north in S" \
	  $(HANDOFF_COMPARE_DIR)/fault_compact.txt

# A flat clock-to-output 10 ps shorter than the model must fail the comparison,
# and so must revision A's views compared at the grade's period
.PHONY: handoff-compare-fault
handoff-compare-fault:
	test -f $(HANDOFF_COMPARE_DIR)/a/report.txt
	rm -rf $(HANDOFF_COMPARE_DIR)/fault
	cp -r $(HANDOFF_COMPARE_DIR)/a/logs $(HANDOFF_COMPARE_DIR)/fault
	awk '$$1 == "OUT" && $$2 == "m_axis_tvalid" { $$3 = sprintf("%.4f", $$3 + 0.010) } 1' \
	  $(HANDOFF_COMPARE_DIR)/a/logs/flat_ideal_slow_1p08V_125C.log \
	  > $(HANDOFF_COMPARE_DIR)/fault/flat_ideal_slow_1p08V_125C.log
	! python3 scripts/handoff_compare.py revision $(HANDOFF_DIR)/a $(HANDOFF_A_SIGNOFF) $(HANDOFF_COMPARE_DIR)/fault \
	  --period $(HANDOFF_PERIOD) $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) > $(HANDOFF_COMPARE_DIR)/fault.txt
	grep "^FAIL" $(HANDOFF_COMPARE_DIR)/fault.txt
	grep -q "^FAIL slow_1p08V_125C m_axis_tvalid clock-to-output, late" $(HANDOFF_COMPARE_DIR)/fault.txt
	! python3 scripts/handoff_compare.py revision $(HANDOFF_DIR)/a $(HANDOFF_A_SIGNOFF) $(HANDOFF_COMPARE_DIR)/a/logs \
	  --period $(HANDOFF_GRADE_PERIOD) $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  > $(HANDOFF_COMPARE_DIR)/fault_period.txt
	grep "^FAIL" $(HANDOFF_COMPARE_DIR)/fault_period.txt
	grep -q "^FAIL clk period $(HANDOFF_GRADE_PERIOD) ns" $(HANDOFF_COMPARE_DIR)/fault_period.txt

# Revision A1 with the first hold value of s_axis_tdata[0] 1 ps later in its
# slow model must fail the comparison with revision A, and so must the
# grade's A1 compared with revision A, whose clock differs
.PHONY: handoff-compare-c-fault
handoff-compare-c-fault:
	test -f $(HANDOFF_COMPARE_DIR)/revisions_a1.txt
	rm -rf $(HANDOFF_COMPARE_DIR)/fault_c
	mkdir -p $(HANDOFF_COMPARE_DIR)/fault_c
	cp $(HANDOFF_DIR)/a1/*.lib $(HANDOFF_DIR)/a1/*.sdc $(HANDOFF_DIR)/a1/sccd.lef $(HANDOFF_COMPARE_DIR)/fault_c/
	awk '/^    pin\("s_axis_tdata\[0\]"\)/ { inside = 1 } \
	     inside && !done && match($$0, /values\("-?[0-9.]+/) { \
	       value = substr($$0, RSTART + 8, RLENGTH - 8); \
	       sub(/values\("-?[0-9.]+/, sprintf("values(\"%.5f", value + 0.001)); done = 1 } 1' \
	  $(HANDOFF_DIR)/a1/sccd_slow_1p08V_125C.lib > $(HANDOFF_COMPARE_DIR)/fault_c/sccd_slow_1p08V_125C.lib
	! cmp -s $(HANDOFF_DIR)/a1/sccd_slow_1p08V_125C.lib $(HANDOFF_COMPARE_DIR)/fault_c/sccd_slow_1p08V_125C.lib
	! $(HANDOFF_CHANGE) $(HANDOFF_DIR)/a $(HANDOFF_COMPARE_DIR)/fault_c --names A A1 \
	  > $(HANDOFF_COMPARE_DIR)/fault_c.txt
	grep "^FAIL" $(HANDOFF_COMPARE_DIR)/fault_c.txt
	grep -q "^FAIL func slow_1p08V_125C stream moved by 1.00 ps" $(HANDOFF_COMPARE_DIR)/fault_c.txt
	! $(HANDOFF_CHANGE) $(HANDOFF_DIR)/a $(HANDOFF_DIR)/140_a1 --names A grade-A1 \
	  > $(HANDOFF_COMPARE_DIR)/fault_c_period.txt
	grep "^FAIL" $(HANDOFF_COMPARE_DIR)/fault_c_period.txt
	grep -q "^FAIL clk period $(HANDOFF_PERIOD) ns in A, $(HANDOFF_GRADE_PERIOD) ns in grade-A1" \
	  $(HANDOFF_COMPARE_DIR)/fault_c_period.txt
