# ==============================================================================
# synth.mk   Synthesis and equivalence targets
# ==============================================================================

KIT        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
WINDOW     ?= 16
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  ?= build/synth
EQ_DIR     ?= build/eq
EQ_NETLIST ?= $(SYNTH_DIR)/sccd.v

SYNTH_LIBS := \
    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/sccd.v

$(SYNTH_DIR)/sccd.v: tools/synth.tcl constraints/sccd_func.sdc $(RTL_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl out $(SYNTH_DIR) window $(WINDOW) rtl "$(RTL_FILES)" \
	    2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links, so the job runs in the real folder with
# its inputs one level below. The scan outputs exist only in the netlist.
eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top sccd -G WINDOW=$(WINDOW) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.found \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) 2> $(EQ_DIR)/ref.log \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/strip_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed 's#@KIT@#$(KIT)#g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
