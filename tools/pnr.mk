# ==============================================================================
# pnr.mk   Layout from netlist to GDS with laypnr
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

# Sign-off reads these two
PNR_DEF = $(PNR_WORK)/sccd.def
PNR_GDS = $(PNR_WORK)/sccd.gds

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final eco eco-map eco-clock-report \
        pnr-report pnr-clock-report pnr-images pnr-sram-hold pnr-sram-read pnr-sram-read-fault \
        pnr-readme-image pnr-regions pnr-unit-image pnr-clean

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A changed hook or setting reruns the whole flow, which takes about a minute
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIG) $(CURDIR)/flow/config.mk \
                            $(wildcard $(CURDIR)/flow/*.tcl)
	rm -f $(PNR_RESULTS)/[1-6]_*
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $@
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# DEF of a stage, written again only when its database is newer
define stage_def
	if [ $(PNR_RESULTS)/$(1).odb -nt $(PNR_RESULTS)/$(1).odb.def ]; then \
	  rm -f $(PNR_RESULTS)/$(1).odb.def; $(PNR_FLOW) $(1).odb.def; fi
endef

pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) $(PNR_RESULTS)/2_floorplan.odb
	$(call stage_def,2_floorplan)

pnr-place: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) $(PNR_RESULTS)/3_place.odb
	$(call stage_def,2_floorplan)
	$(call stage_def,3_3_place_gp)
	$(call stage_def,3_place)

pnr-cts: pnr-place
	$(PNR_FLOW) $(PNR_RESULTS)/4_cts.odb
	$(call stage_def,4_cts)

pnr-grt: pnr-cts
	$(PNR_FLOW) $(PNR_RESULTS)/5_1_grt.odb
	$(call stage_def,5_1_grt)

pnr-route: pnr-grt
	$(PNR_FLOW) $(PNR_RESULTS)/5_route.odb $(PNR_RESULTS)/5_route.sdc
	$(call stage_def,5_route)

# Final database, its DEF for sign-off and the merged GDS. They are copied
# only when they differ, since sign-off runs may be reading them.
pnr-final: pnr-route
	$(PNR_FLOW) finish
	cmp -s $(PNR_RESULTS)/6_final.def $(PNR_DEF) || cp $(PNR_RESULTS)/6_final.def $(PNR_DEF)
	cmp -s $(PNR_RESULTS)/6_final.gds $(PNR_GDS) || cp $(PNR_RESULTS)/6_final.gds $(PNR_GDS)

# Slow-corner timing with placement parasitics, in a session of its own
pnr-report:
	for stage in 3_3_place_gp 3_place; do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl \
	    REPORT_STAGE=$$stage RUN_LOG_NAME_STEM=$${stage}_slow || exit 1; \
	done

# Insertion delay and skew of the main clock at the slow corner
CLOCK_STAGE ?= 4_cts
CLOCK_LIMIT ?= 2.7
pnr-clock-report:
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  REPORT_STAGE=$(CLOCK_STAGE) CLOCK_LIMIT=$(CLOCK_LIMIT) \
	  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock

# Pictures of the stages and the congestion map, drawn by OpenROAD
IMAGE_STAGES     ?= 3_place 4_cts 6_final
CONGESTION_STAGE ?= 4_cts
PNR_DRAW = $(PNR_FLOW) OPENROAD_EXE=/usr/local/bin/openroad run QT_QPA_PLATFORM=offscreen
pnr-images:
	for stage in $(IMAGE_STAGES); do \
	  def=$(PNR_RESULTS)/$$stage.odb.def; [ $$stage = 6_final ] && def=$(PNR_RESULTS)/6_final.def; \
	  $(PNR_DRAW) RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl LAYOUT_DEF=$$def \
	    LAYOUT_IMAGE=$(PNR_WORK)/$$stage.png RUN_LOG_NAME_STEM=$${stage}_image || exit 1; \
	done
	$(PNR_DRAW) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/scripts/congestion_image.tcl \
	  LAYOUT_DEF=$(PNR_RESULTS)/$(CONGESTION_STAGE).odb.def LAYOUT_IMAGE=$(PNR_WORK)/congestion.png \
	  RUN_LOG_NAME_STEM=congestion_image

# Width in pixels of the region and unit pictures
IMAGE_WIDTH ?= 1600

# Cell density and global-route congestion by region of one stage, with its
# congestion map
REGION_STAGE ?= 4_cts
pnr-regions:
	$(PNR_DRAW) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/scripts/region_report.tcl \
	  LAYOUT_DEF=$(PNR_RESULTS)/$(REGION_STAGE).odb.def REGION_REPORT=$(PNR_WORK)/regions_$(REGION_STAGE).txt \
	  LAYOUT_IMAGE=$(PNR_WORK)/congestion_$(REGION_STAGE).png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	  RUN_LOG_NAME_STEM=$(REGION_STAGE)_regions
	grep -q "^congestion report markers" $(PNR_WORK)/regions_$(REGION_STAGE).txt

# Placed units in colours, in the order of UNIT_IMAGE_UNITS
UNIT_IMAGE_STAGE ?= 3_place
UNIT_IMAGE_UNITS ?= u_inner u_outer u_ctrl u_ahb u_fstore u_xbar u_in u_out
pnr-unit-image:
	$(PNR_DRAW) OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/scripts/unit_image.tcl \
	  LAYOUT_DEF=$(PNR_RESULTS)/$(UNIT_IMAGE_STAGE).odb.def UNIT_IMAGE_UNITS="$(UNIT_IMAGE_UNITS)" \
	  LAYOUT_IMAGE=$(PNR_WORK)/units_$(UNIT_IMAGE_STAGE).png LAYOUT_WIDTH=$(IMAGE_WIDTH) \
	  RUN_LOG_NAME_STEM=$(UNIT_IMAGE_STAGE)_units

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects

# Hold at the SRAM inputs, one corner per session
HOLD_STAGE ?= 6_final
pnr-sram-hold:
	for corner in slow fast; do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sram_hold.tcl HOLD_CORNER=$$corner \
	    REPORT_STAGE=$(HOLD_STAGE) RUN_LOG_NAME_STEM=$(HOLD_STAGE)_hold_$$corner || exit 1; \
	done

# Setup slack of the SRAM read paths at the slow corner, with 5% variation
pnr-sram-read:
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sram_read.tcl \
	  REPORT_STAGE=$(HOLD_STAGE) RUN_LOG_NAME_STEM=$(HOLD_STAGE)_read

# A main clock of 6.5 ns leaves the reads short, so the check must fail
READ_FAULT_SDC = $(PNR_WORK)/sram_read_fault.sdc
pnr-sram-read-fault:
	sed 's/^create_clock -name clk  -period [0-9.]*/create_clock -name clk  -period 6.5/' $(PNR_SDC) > $(READ_FAULT_SDC)
	grep -q 'period 6.5 ' $(READ_FAULT_SDC)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr-sram-read PNR_SDC=$(READ_FAULT_SDC) \
	    > $(PNR_WORK)/sram_read_fault.log 2>&1
	grep "^FAIL sram_read" $(PNR_WORK)/sram_read_fault.log

# Small picture of the routed block for the documents
README_IMAGE ?= $(CURDIR)/doc/images/sccd_layout.png
pnr-readme-image:
	mkdir -p $(CURDIR)/doc/images
	$(PNR_DRAW) RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl LAYOUT_DEF=$(PNR_RESULTS)/6_final.def \
	  LAYOUT_IMAGE=$(README_IMAGE) LAYOUT_WIDTH=720 RUN_LOG_NAME_STEM=readme_image

# ------------------------------------------------------------------------------
# Revision B
# ------------------------------------------------------------------------------

# The metal-only change runs on the routed base as a variant of its own. The
# flow's final report and GDS merge then take the changed database as they
# took the base. Revision B's changes are the default; the revisions with
# change C name their own variant, base database and changes.
ECO_WORK     ?= $(CURDIR)/build/eco
ECO_VARIANT  ?= eco
ECO_BASE     ?= $(PNR_RESULTS)/6_1_fill.odb
ECO_CHANGES  ?= a b
ECO_RESULTS   = $(PNR_WORK)/results/ihp-sg13g2/sccd/$(ECO_VARIANT)
ECO_FLOW      = $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

eco: $(ECO_WORK)/sccd.def

$(ECO_WORK)/sccd.def: $(ECO_BASE) eco/eco.tcl $(foreach change,$(ECO_CHANGES),eco/change_$(change).tcl)
	rm -rf $(ECO_RESULTS) $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl ECO_BASE=$(ECO_BASE) \
	  ECO_OUT=$(ECO_RESULTS) ECO_APPLY=1 ECO_CHANGES="$(ECO_CHANGES)" RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/sccd.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/sccd.gds
	cp $(ECO_RESULTS)/6_final.def $@

# Spare-cell map of both changes, without routing
ECO_MAP ?= $(CURDIR)/build/eco_map.txt
eco-map: $(ECO_BASE)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl ECO_BASE=$(ECO_BASE) ECO_CHANGES="$(ECO_CHANGES)" \
	  ECO_APPLY=0 RUN_LOG_NAME_STEM=6_0_eco_map | grep "^ECO" > $(ECO_MAP)

# Clock tree of revision B, against the same limit as the base
eco-clock-report: eco
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  REPORT_STAGE=6_final CLOCK_LIMIT=$(CLOCK_LIMIT) RUN_LOG_NAME_STEM=6_final_clock
