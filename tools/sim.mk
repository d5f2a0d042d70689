# ==============================================================================
# sim.mk   Unit testbenches, four-state reset check and scan shift
# ==============================================================================

SIM_KIT    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_DIR    ?= build/sim
SIM_CELLS   = -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAMS   = -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
              -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_DEFINES ?=
SIM         = poppy sim --timescale 1ns/1ps --threads 2 --seed 1 -nospecify $(addprefix -D ,$(SIM_DEFINES))

UNIT_TESTS  = unit-inner-w12 unit-inner-w16 unit-inner-w20 \
              unit-outer-w12 unit-outer-w14 unit-outer-w15 unit-outer-w16 \
              unit-outer-extreme-w12 unit-outer-extreme-w14 unit-outer-extreme-w15 \
              unit-outer-extreme-w16 unit-outer-extreme-140-w16 \
              unit-in unit-xbar unit-fstore unit-ahb unit-ctrl

.PHONY: unit unit-outer-extreme-fault unit-ahb-c-fault xcheck xcheck-fault scan-shift scan-shift-fault \
        respin-unit $(UNIT_TESTS)

unit: $(UNIT_TESTS)

# ------------------------------------------------------------------------------
# SISOs against the model's pass vectors
# ------------------------------------------------------------------------------

$(filter unit-inner-%,$(UNIT_TESTS)): unit-inner-w%:
	$(SIM) --top sccd_inner_tb -G WINDOW=$* rtl/sccd_inner*.sv rtl/sccd_icg.sv \
	    tests/unit/sccd_inner_tb.sv $(SIM_CELLS)

$(filter unit-outer-w%,$(UNIT_TESTS)): unit-outer-w%:
	$(SIM) --top sccd_outer_tb -G WINDOW=$* rtl/sccd_outer*.sv rtl/sccd_icg.sv \
	    tests/unit/sccd_outer_tb.sv $(SIM_CELLS)

# ------------------------------------------------------------------------------
# Outer SISO at the largest branch metrics
# ------------------------------------------------------------------------------

# The vectors are compared with the model first, which also prints the
# spreads of the metrics and sums that they reach
EXTREME_RTL  ?= rtl
EXTREME_CASE  = tests/cases/unit_outer_extreme
EXTREME_SIM   = $(SIM) --top sccd_outer_tb -G WINDOW=$* $(EXTREME_RTL)/sccd_outer*.sv \
                  $(EXTREME_RTL)/sccd_icg.sv tests/unit/sccd_outer_tb.sv $(SIM_CELLS) \
                  +case=$(EXTREME_CASE)_w$*.hex +raw=$(EXTREME_CASE)_raw_w$*.hex

$(filter unit-outer-extreme-w%,$(UNIT_TESTS)): unit-outer-extreme-w%:
	python3 tests/unit/gen_outer_extreme.py --check --window $*
	$(EXTREME_SIM)

# The 140 MHz grade's form of the outer recursions
$(filter unit-outer-extreme-140-%,$(UNIT_TESTS)): unit-outer-extreme-140-w%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-outer-extreme-w$* \
	    SIM_DEFINES="$(SIM_DEFINES) SCCD_GRADE_140"

# A copy of the RTL whose outer recursions drop the normalization, so that
# state 0 is implied as zero while the metric it stood for is lost, must fail
EXTREME_FAULT = $(SIM_DIR)/outer_extreme_fault

unit-outer-extreme-fault:
	rm -rf $(EXTREME_FAULT)
	mkdir -p $(EXTREME_FAULT)
	cp -r rtl $(EXTREME_FAULT)/
	patch -s -p1 -d $(EXTREME_FAULT) < tests/unit/sccd_outer_fault.patch
	! cmp -s rtl/sccd_outer_acs.sv $(EXTREME_FAULT)/rtl/sccd_outer_acs.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-outer-extreme-w16 \
	    EXTREME_RTL=$(EXTREME_FAULT)/rtl > $(EXTREME_FAULT)/sim.log 2>&1
	grep -m 5 "^ERROR pass" $(EXTREME_FAULT)/sim.log
	grep "passed, .* failed" $(EXTREME_FAULT)/sim.log

# ------------------------------------------------------------------------------
# Memory side and control
# ------------------------------------------------------------------------------

unit-in:
	$(SIM) --top sccd_in_tb rtl/sccd_in.sv tests/unit/sccd_in_tb.sv $(SIM_CELLS)

unit-xbar:
	$(SIM) --top sccd_xbar_tb rtl/sccd_xbar.sv rtl/sccd_qpp.sv rtl/sccd_sram_tp.sv \
	    tests/unit/sccd_xbar_tb.sv $(SIM_CELLS) $(SIM_SRAMS)

unit-fstore:
	$(SIM) --top sccd_fstore_tb rtl/sccd_fstore.sv rtl/sccd_sram_sp.sv rtl/sccd_icg.sv \
	    tests/unit/sccd_fstore_tb.sv $(SIM_CELLS) $(SIM_SRAMS)

unit-ahb:
	$(SIM) --top sccd_ahb_tb rtl/sccd_ahb.sv rtl/sccd_ctrl.sv rtl/sccd_sync.sv \
	    rtl/sccd_rst_sync.sv rtl/sccd_icg.sv tests/unit/sccd_ahb_tb.sv $(SIM_CELLS)

# The front end's unit testbench of the revisions with change C on revision
# A's RTL must fail on the first-cycle writes after a fabric reset
AHB_C_FAULT = $(SIM_DIR)/ahb_c_fault

unit-ahb-c-fault:
	rm -rf $(AHB_C_FAULT)
	mkdir -p $(AHB_C_FAULT)/tests/unit
	cp tests/unit/sccd_ahb_tb.sv $(AHB_C_FAULT)/tests/unit/
	patch -s -p1 -d $(AHB_C_FAULT) < <(sed -n '/^diff .*tests\/unit\/sccd_ahb_tb.sv/,$$p' eco/bench_c.patch)
	! cmp -s tests/unit/sccd_ahb_tb.sv $(AHB_C_FAULT)/tests/unit/sccd_ahb_tb.sv
	! $(SIM) --top sccd_ahb_tb rtl/sccd_ahb.sv rtl/sccd_ctrl.sv rtl/sccd_sync.sv rtl/sccd_rst_sync.sv \
	    rtl/sccd_icg.sv $(AHB_C_FAULT)/tests/unit/sccd_ahb_tb.sv $(SIM_CELLS) > $(AHB_C_FAULT)/sim.log 2>&1
	grep -m 1 "^FAIL .* write of 000 just after a fabric reset in cycle 0 ends ERROR" $(AHB_C_FAULT)/sim.log
	grep -m 1 "^FAIL .* CONTROL after a main reset" $(AHB_C_FAULT)/sim.log

unit-ctrl:
	$(SIM) --top sccd_ctrl_tb rtl/sccd_ctrl.sv rtl/sccd_out.sv rtl/sccd_sync.sv \
	    rtl/sccd_rst_sync.sv rtl/sccd_icg.sv tests/unit/sccd_ctrl_tb.sv $(SIM_CELLS)

# ------------------------------------------------------------------------------
# Revision B copy
# ------------------------------------------------------------------------------

# The patched unit testbenches, run inside the copy that make respin-tree built
respin-unit:
	$(MAKE) --no-print-directory -C $(RESPIN_TREE) -f $(CURDIR)/tools/sim.mk unit

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# The RTL, or a netlist of a layout given as XCHECK_SOURCES
XCHECK_SOURCES ?= rtl/*.sv
XCHECK = $(SIM) --top sccd_xcheck_tb $(XCHECK_SOURCES) tests/xcheck/sccd_xcheck_tb.sv \
           $(SIM_CELLS) $(SIM_SRAMS)

xcheck:
	$(XCHECK)

# Without a reset the check must fail
xcheck-fault:
	! $(XCHECK) +reset_cycles=0 > /dev/null 2>&1

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The netlist written from the placed layout, or any stitched netlist
SCAN_NETLIST ?= build/eq/place/3_place.odb.v
SCAN_DIR     ?= build/scan
SCAN_SHIFT    = $(SIM) --top sccd_scan_tb tests/scan/sccd_scan_tb.sv $(SIM_CELLS) $(SIM_SRAMS)

scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) -o $(SCAN_DIR)/chains.f | tee $(SCAN_DIR)/chains.txt
	$(SCAN_SHIFT) -f $(SCAN_DIR)/chains.f $(SCAN_NETLIST) 2>&1 | tee $(SCAN_DIR)/shift.log

# A chain cut open at the first scan input of the netlist must fail
scan-shift-fault: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)/fault
	sed '0,/\.SCD([^)]*)/s//.SCD()/' $(SCAN_NETLIST) > $(SCAN_DIR)/fault/sccd.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/fault/sccd.v
	python3 scripts/scan_chains.py $(SCAN_DIR)/fault/sccd.v -o $(SCAN_DIR)/fault/chains.f \
	    | tee $(SCAN_DIR)/fault/chains.txt
	! $(SCAN_SHIFT) -f $(SCAN_DIR)/fault/chains.f $(SCAN_DIR)/fault/sccd.v > $(SCAN_DIR)/fault/shift.log 2>&1
	grep "failed" $(SCAN_DIR)/fault/shift.log

# ------------------------------------------------------------------------------
# Top testbench in the four-state simulator
# ------------------------------------------------------------------------------

# One run of the top testbench, as the clock-phase sweep fills it in. The
# simulator compiles in about 0.2 s, so each run compiles on its own.
SWEEP_FOUR_STATE       = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 \
                           -nospecify --top @TOP@ @DEFINES@ @FILES@ $(SIM_CELLS) $(SIM_SRAMS) @PLUSARGS@
SWEEP_FOUR_STATE_ERROR = ^ERROR:

# One run through the sweep script, with its log, for example
# make bench-four-state BENCH_RUN="+test=malformed +seed=14" BENCH_PERIOD=7.142
BENCH_DESIGN ?= design.json
BENCH_RUN    ?= +test=workload
BENCH_PERIOD ?= 8.333
BENCH_OFFSET ?= 5.3
BENCH_DIR    ?= build/sweep

.PHONY: bench-four-state

bench-four-state:
	python3 scripts/phase_sweep.py --design $(BENCH_DESIGN) --variant single --out $(BENCH_DIR) \
	    --run "$(BENCH_RUN)" --periods $(BENCH_PERIOD) --offsets $(BENCH_OFFSET) --jobs 1 \
	    --simulator four-state "" "$(SWEEP_FOUR_STATE)" --error four-state '$(SWEEP_FOUR_STATE_ERROR)' \
	    || (tail -n 40 $(BENCH_DIR)/single/four-state/logs/*.log; exit 1)
