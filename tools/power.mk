# ==============================================================================
# power.mk   Instance power of a layout in both timers
# ==============================================================================

# OpenROAD counts power as sign-off does, the router's timer is the other one
POWER_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
POWER_ROUTER   = $(PNR_TOOL) -no_init -no_splash -threads 4 -exit

# $(1) output folder, $(2) DEF, $(3) parasitics, $(4) activity
define power_dumps
	POWER_LEFS="$(PLATFORM_LEFS)" POWER_LIBS="$(call handoff_libs,typ_1p20V_25C)" \
	  POWER_DEF=$(2) POWER_SPEF=$(3) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(4) \
	  POWER_OUT=$(1)/openroad.tsv $(POWER_OPENROAD) scripts/power_breakdown.tcl > $(1)/openroad.log 2>&1 \
	  || { tail -n 20 $(1)/openroad.log; exit 1; }
	POWER_LEFS="$(PLATFORM_LEFS)" POWER_LIBS="$(call handoff_libs,typ_1p20V_25C)" \
	  POWER_DEF=$(2) POWER_SPEF=$(3) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(4) \
	  POWER_OUT=$(1)/router.tsv $(POWER_ROUTER) scripts/power_breakdown.tcl > $(1)/router.log 2>&1 \
	  || { tail -n 20 $(1)/router.log; exit 1; }
	grep -q "^end$$" $(1)/openroad.tsv
	grep -q "^end$$" $(1)/router.tsv
endef
