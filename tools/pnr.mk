# ==============================================================================
# pnr.mk   Layout through global placement with laypnr
# ==============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PNR_TOOL    ?= /usr/local/bin/laypnr
PNR_CONFIG  ?= $(CURDIR)/flow/config.mk
PNR_WORK    ?= $(CURDIR)/build/pnr
PNR_NETLIST ?= $(CURDIR)/build/synth/sccd.v
PNR_SDC     ?= $(CURDIR)/constraints/sccd_func.sdc
PNR_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/sccd/base

# The netlist comes from synthesis, so the flow's own synthesis is marked done
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(PNR_TOOL) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_STAGES = 2_floorplan 3_3_place_gp 3_place

.PHONY: pnr-floorplan pnr-place pnr-report pnr-clean

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC)
	rm -f $(PNR_RESULTS)/[1-6]_*
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $@
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) $(PNR_RESULTS)/2_floorplan.odb
	rm -f $(PNR_RESULTS)/2_floorplan.odb.def
	$(PNR_FLOW) 2_floorplan.odb.def

pnr-place: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) $(PNR_RESULTS)/3_place.odb
	rm -f $(foreach stage,$(PNR_STAGES),$(PNR_RESULTS)/$(stage).odb.def)
	$(PNR_FLOW) $(foreach stage,$(PNR_STAGES),$(stage).odb.def)

# Slow-corner timing with placement parasitics, in a session of its own
pnr-report:
	for stage in 3_3_place_gp 3_place; do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl \
	    REPORT_STAGE=$$stage RUN_LOG_NAME_STEM=$${stage}_slow || exit 1; \
	done

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects
