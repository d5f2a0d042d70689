# ==============================================================================
# synth.mk   Synthesis and equivalence targets
# ==============================================================================

KIT        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
WINDOW     ?= 16
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  ?= build/synth
EQ_DIR     ?= build/eq
EQ_NETLIST ?= $(SYNTH_DIR)/sccd.v
EQ_DEF     ?= build/pnr/results/ihp-sg13g2/sccd/base/3_place.odb.def
SYNTH_SDC  ?= constraints/sccd_func.sdc
DEFINES    ?=

SYNTH_LIBS := \
    $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth eqcheck eqcheck-place eqcheck-place-fault respin-synth eqcheck-eco

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/sccd.v

$(SYNTH_DIR)/sccd.v: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl out $(SYNTH_DIR) window $(WINDOW) rtl "$(RTL_FILES)" \
	    sdc $(SYNTH_SDC) define "$(DEFINES)" \
	    2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.txt
	python3 scripts/pin_registers.py $@ --full u_ctrl.read_data:32 --full u_ahb.ahb_hrdata:32 \
	    | tee $(SYNTH_DIR)/pin_registers.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQ_REF    = $(EQ_DIR)/ref/ref.v
EQ_PLACED = $(EQ_DIR)/place/$(notdir $(EQ_DEF:.def=.v))

# RTL as word-level cells, without the scan outputs that only the netlists have
$(EQ_REF): $(RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn ref --top sccd -G WINDOW=$(WINDOW) $(addprefix -D ,$(DEFINES)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --remove-port scan_out --findings $(@D)/ref.found \
	    -o $@ $(RTL_FILES) 2> $(@D)/ref.log || { tail -20 $(@D)/ref.log; exit 1; }

# Job in folder $(1) on netlist $(2). eqcheck refuses paths through links, so
# the job runs in the real folder with its inputs one level below. The stages
# of synthesis only guide the search.
define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQ_REF) $(EQ_REF).boxes $(1)/in/
	python3 scripts/strip_ports.py scan_out < $(2) > $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed 's#@KIT@#$(KIT)#g' tools/eqcheck.yaml > $(1)/job.yaml
endef

eqcheck_run = (cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1)

# Synthesized netlist
eqcheck: $(EQ_NETLIST) $(EQ_REF)
	$(call eqcheck_job,$(EQ_DIR)/synth,$(EQ_NETLIST))
	$(call eqcheck_run,$(EQ_DIR)/synth); status=$$?; tail -1 $(EQ_DIR)/synth/run.log; exit $$status

# Netlist of the placed layout, after scan replacement and stitching, spare
# cells and repair. Spare cells have tied inputs and unread outputs, and the
# chains are idle with scan_en held at 0.
$(EQ_PLACED): $(EQ_DEF) scripts/def_netlist.tcl
	mkdir -p $(@D)
	NETLIST_LEFS="$(PLATFORM_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	    openroad -no_splash -threads 4 -exit scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }

eqcheck-place: $(EQ_PLACED) $(EQ_REF)
	$(call eqcheck_job,$(EQ_DIR)/place/job,$(EQ_PLACED))
	$(call eqcheck_run,$(EQ_DIR)/place/job); status=$$?; tail -1 $(EQ_DIR)/place/job/run.log; exit $$status

# One AND gate of the output stream turned into an OR must fail the proof
eqcheck-place-fault: $(EQ_PLACED) $(EQ_REF)
	$(call eqcheck_job,$(EQ_DIR)/fault,$(EQ_PLACED))
	perl -0pi -e 's/sg13g2_buf_\d+ (\S+) \(\.A\(([^)]*)\),\n(\s*)\.X\(m_axis_tvalid\)\);/sg13g2_inv_1 $$1 (.A($$2),\n$$3.Y(m_axis_tvalid));/' \
	    $(EQ_DIR)/fault/in/net.v
	grep -q '\.Y(m_axis_tvalid)' $(EQ_DIR)/fault/in/net.v
	! $(call eqcheck_run,$(EQ_DIR)/fault)
	tail -1 $(EQ_DIR)/fault/run.log
	grep -q "NOT-EQUIVALENT" $(EQ_DIR)/fault/run.log

# ------------------------------------------------------------------------------
# Revision B
# ------------------------------------------------------------------------------

# The patched copy's RTL, synthesized for sign-off's logic checks, and the
# changed layout's netlist proved against it
RESPIN_SYNTH = build/respin/synth
RESPIN_EQ    = build/respin/eq
RESPIN_FILES = $$(echo build/respin/rtl/*.sv)

respin-synth: respin-tree
	$(MAKE) --no-print-directory synth RTL_FILES="$(RESPIN_FILES)" SYNTH_DIR=$(RESPIN_SYNTH)

eqcheck-eco: respin-synth eco
	$(MAKE) --no-print-directory eqcheck-place RTL_FILES="$(RESPIN_FILES)" SYNTH_DIR=$(RESPIN_SYNTH) \
	    EQ_DIR=$(RESPIN_EQ) EQ_DEF=build/eco/sccd.def
