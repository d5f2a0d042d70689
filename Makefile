# ==============================================================================
# Makefile   Build, test and sign-off targets of sccd
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# The LVS extraction of the sign-off run crashed with HOME unset
export HOME := $(if $(HOME),$(HOME),/tmp)

KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
SIGNOFF_JOBS  = 8
SIGNOFF_FLAGS =
SIGNOFF   = signoff run signoff/sccd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
SIGNOFF_B = signoff run signoff/sccd_respin.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk

PLACED_DEF    = $(PNR_RESULTS)/3_place.odb.def
FLOORPLAN_DEF = $(PNR_RESULTS)/2_floorplan.odb.def

.PHONY: help cases cases-check outer-spread outer-spread-fault bench bench-phase-fault bench-c-fault reset-release-write \
        mutants coverage early \
        check check-fault \
        ci ci-steps signoff signoff-b scan-shift-final scan-shift-eco pnr-clock-report-final \
        spare-coverage-final bench-b drc-full eco-gates eco-gates-fault respin-tree xor xor-fault \
        handoff handoff-a handoff-b handoff-fault released-defs released-defs-fault clean

help:
	@echo "make ci        checks run on every landing (README, section 3)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"
	@echo "make unit      unit testbenches;  make bench  top-level testbench"
	@echo "make synth, pnr-place, pnr-final   single stages"
	@echo "make grade-synth, grade-place, grade-final   the same stages of the 140 MHz grade"
	@echo "make power-breakdown   power of revision A1 by unit and group, and the low-power estimate"

# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Spread of the outer metrics against the 11-bit modulus of the 140 MHz
# grade. One bit less must fail.
outer-spread:
	mkdir -p build
	python3 model/outer_spread.py | tee build/outer_spread.txt

outer-spread-fault:
	mkdir -p build
	! python3 model/outer_spread.py --bits 10 > build/outer_spread_fault.txt
	grep "^FAIL" build/outer_spread_fault.txt

# ------------------------------------------------------------------------------
# Sign-off groups used while working
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: pnr-place
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# A copy of the testbench that starts one reset pulse 1 ns early, built as
# sign-off builds the bench, must fail on that task's phase check
PHASE_FAULT      = build/bench_phase_fault
PHASE_FAULT_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PHASE_FAULT_SRAM = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     RM_IHPSG13_2P_512x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

bench-phase-fault:
	rm -rf $(PHASE_FAULT)
	mkdir -p $(PHASE_FAULT)/tb
	cp tb/sccd_tb.sv $(PHASE_FAULT)/tb/
	patch -s -p1 -d $(PHASE_FAULT) < tests/bench/sccd_tb_mistimed.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 6 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(PHASE_FAULT)/obj --top-module sccd_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(PHASE_FAULT_RTL) \
	    tb/sccd_axis_monitor.sv tb/sccd_ahb_monitor.sv $(PHASE_FAULT)/tb/sccd_tb.sv \
	    > $(PHASE_FAULT)/build.log 2>&1
	$(PHASE_FAULT)/obj/bench +test=malformed +seed=14 +period_ns=8.333 > $(PHASE_FAULT)/run.log 2>&1
	! grep "^BENCH PASS" $(PHASE_FAULT)/run.log
	grep "^BENCH FAIL .*clock phase: reset_pulse started 1000 ps after a hclk rise" $(PHASE_FAULT)/run.log

# A write in the first hclk cycle after both resets release together, at both
# periods and four hclk start offsets, on the sources in RELEASE_WRITE_TREE.
# Revisions A and B and the grade answer ERROR and still take the write
# (Reset Release Write, a listed miss), so the target fails on their sources
# and must pass on each revision with change C.
RELEASE_WRITE          ?= build/reset_release_write
RELEASE_WRITE_TREE     ?= .
RELEASE_WRITE_DEFINES  ?=
RELEASE_WRITE_PERIODS  ?= 8.333 7.142
RELEASE_WRITE_STARTS   ?= 0.9 3.1 5.3 7.7
RELEASE_WRITE_RTL       = $(addprefix $(RELEASE_WRITE_TREE)/,$(PHASE_FAULT_RTL))
RELEASE_WRITE_TOP      ?= sccd_reset_release_tb

reset-release-write:
	rm -rf $(RELEASE_WRITE)
	mkdir -p $(RELEASE_WRITE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RELEASE_WRITE_DEFINES)) -j 6 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(RELEASE_WRITE)/obj --top-module $(RELEASE_WRITE_TOP) -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(RELEASE_WRITE_RTL) tests/bench/$(RELEASE_WRITE_TOP).sv \
	    > $(RELEASE_WRITE)/build.log 2>&1
	status=0; \
	for period in $(RELEASE_WRITE_PERIODS); do \
	  for start in $(RELEASE_WRITE_STARTS); do \
	    $(RELEASE_WRITE)/obj/bench +period_ns=$$period +hclk_start_ns=$$start > $(RELEASE_WRITE)/run.log 2>&1; \
	    echo "$$period ns, hclk from $$start ns: $$(grep -v '^-' $(RELEASE_WRITE)/run.log | tail -n 2 | tr '\n' ' ')"; \
	    cat $(RELEASE_WRITE)/run.log >> $(RELEASE_WRITE)/runs.log; \
	    grep -v '^- ' $(RELEASE_WRITE)/run.log | tail -n 1 | grep -q '^BENCH PASS$$' || status=1; \
	  done; \
	done; \
	exit $$status

# Both directions in CI: revision A's sources must fail with the write taken
# under ERROR, and revision A1's copy must pass at every period and offset
.PHONY: reset-release-write-fault reset-release-write-b-fault reset-release-write-140-fault

reset-release-write-fault:
	! $(MAKE) --no-print-directory reset-release-write RELEASE_WRITE=build/reset_release_write_a \
	    RELEASE_WRITE_PERIODS=8.333 RELEASE_WRITE_STARTS=5.3
	grep "^BENCH FAIL: the write answered ERROR and took effect" build/reset_release_write_a/runs.log

# Revision B and the grade, outside CI
reset-release-write-b-fault: respin-tree
	! $(MAKE) --no-print-directory reset-release-write RELEASE_WRITE=build/reset_release_write_b \
	    RELEASE_WRITE_TREE=$(RESPIN_TREE) RELEASE_WRITE_PERIODS=8.333 RELEASE_WRITE_STARTS=5.3
	grep "^BENCH FAIL: the write answered ERROR and took effect" build/reset_release_write_b/runs.log

reset-release-write-140-fault:
	! $(MAKE) --no-print-directory reset-release-write RELEASE_WRITE=build/reset_release_write_140 \
	    RELEASE_WRITE_DEFINES=$(GRADE_DEFINES) RELEASE_WRITE_PERIODS=7.142 RELEASE_WRITE_STARTS=5.3
	grep "^BENCH FAIL: the write answered ERROR and took effect" build/reset_release_write_140/runs.log

# The testbench of the revisions with change C on revision A's RTL: a write in
# the first cycle after a fabric reset is taken, and one after both resets
# answers ERROR and takes effect, so the run must fail on both lines
BENCH_C_FAULT = build/bench_c_fault

bench-c-fault:
	rm -rf $(BENCH_C_FAULT)
	mkdir -p $(BENCH_C_FAULT)
	cp -r tb tests $(BENCH_C_FAULT)/
	patch -s -p1 -d $(BENCH_C_FAULT) < eco/bench_c.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 6 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(BENCH_C_FAULT)/obj --top-module sccd_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(PHASE_FAULT_RTL) \
	    $(addprefix $(BENCH_C_FAULT)/tb/,sccd_axis_monitor.sv sccd_ahb_monitor.sv sccd_tb.sv) \
	    > $(BENCH_C_FAULT)/build.log 2>&1
	$(BENCH_C_FAULT)/obj/bench +test=resets +seed=13 +period_ns=8.333 > $(BENCH_C_FAULT)/run.log 2>&1
	! grep "^BENCH PASS" $(BENCH_C_FAULT)/run.log
	grep -m 1 "^BENCH FAIL .*write at hclk rise 1 after reset 2 ended OKAY, expected ERROR" $(BENCH_C_FAULT)/run.log
	grep -m 1 "^BENCH FAIL .*write at hclk rise 1 after reset 3 answered ERROR and took effect" $(BENCH_C_FAULT)/run.log

# Revision L's copy with RESULT.ITERATIONS loading in every TO_INNER cycle but
# the last (mutant 94), which the register reads during decoding must catch in
# the workload and early runs
RESULT_LOAD_FAULT = build/bench_result_load_fault

.PHONY: bench-result-load-fault
bench-result-load-fault: rev-tree-lp
	rm -rf $(RESULT_LOAD_FAULT)
	mkdir -p $(RESULT_LOAD_FAULT)
	cp -r $(TREE_lp)/rtl $(RESULT_LOAD_FAULT)/
	patch -s -p1 -d $(RESULT_LOAD_FAULT) < tb/sccd_ctrl_result_load.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= -D$(LP_DEFINES) --x-initial unique --x-assign unique -j 4 \
	    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(RESULT_LOAD_FAULT)/obj --top-module sccd_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(addprefix $(RESULT_LOAD_FAULT)/,$(PHASE_FAULT_RTL)) \
	    $(addprefix $(TREE_lp)/tb/,sccd_axis_monitor.sv sccd_ahb_monitor.sv sccd_tb.sv) \
	    > $(RESULT_LOAD_FAULT)/build.log 2>&1
	for run in workload early; do \
	  $(RESULT_LOAD_FAULT)/obj/bench +test=$$run +cases=$(TREE_lp)/tests/cases/ +period_ns=8.333 \
	      > $(RESULT_LOAD_FAULT)/$$run.log 2>&1; \
	  ! grep -q "^BENCH PASS" $(RESULT_LOAD_FAULT)/$$run.log || exit 1; \
	  grep -m 1 "^BENCH FAIL .*RESULT (00c) reads .* during decoding" $(RESULT_LOAD_FAULT)/$$run.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Floorplan, scan and spare-cell targets on the placed design
# ------------------------------------------------------------------------------

# The settings files are read in order, so a later one overrides
CHECK_CONFIG ?= flow/config.mk
CHECK_DIR    ?= build
CHECK_UTILIZATION ?= 53.0
CHECK_ENV = CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_CONFIG="$(CHECK_CONFIG)" CHECK_UTILIZATION=$(CHECK_UTILIZATION) \
            CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF)

check: pnr-place
	$(CHECK_ENV) CHECK_PLACED_DEF=$(PLACED_DEF) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl | tee $(CHECK_DIR)/check_floorplan.txt
	python3 scripts/spare_coverage.py $(PLACED_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    | tee $(CHECK_DIR)/spare_coverage.txt

# A macro turned from MX to R0 must fail the floorplan check
check-fault: pnr-place
	sed '/fs_lo0.u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > $(CHECK_DIR)/check_fault.def
	! $(CHECK_ENV) CHECK_PLACED_DEF=$(CHECK_DIR)/check_fault.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/check_fault.txt
	grep -q "^FAIL" $(CHECK_DIR)/check_fault.txt

# ------------------------------------------------------------------------------
# Landing checks and full sign-off
# ------------------------------------------------------------------------------

# The steps run in three lanes side by side. The two side lanes hold the
# long testbench groups of the sign-off command, each in its own folder, and
# share no build folder with the main lane or with each other.
CI_MAIN  = cases-check outer-spread outer-spread-fault power-breakdown-selftest unit xcheck xcheck-fault \
           bench-phase-fault bench-c-fault unit-ahb-c-fault reset-release-write-fault reset-release-write-a1 \
           reset-first-access-fault reset-first-access-a1 synth eqcheck pnr-place \
           eqcheck-place eqcheck-place-fault scan-shift scan-shift-fault early check check-fault \
           grade-synth grade-place grade-eqcheck-place grade-early grade-check \
           lp-synth lp-place lp-eqcheck-place lp-early lp-check lp-ctrl-unit lp-ctrl-mutants \
           bench-result-load-fault \
           compact-place compact-eqcheck-place compact-early compact-check compact-check-utilization-fault \
           grade-bench
CI_BENCH = mutants coverage
CI_B     = respin-tree respin-unit bench-b lp-port-trace
CI_STEPS = $(CI_MAIN) $(CI_BENCH) $(CI_B)

# Jobs of each sign-off group in a side lane
CI_SIGNOFF_JOBS = 5

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-lanes:
	@echo $(CI_MAIN)
	@echo $(CI_BENCH)
	@echo $(CI_B)
	@echo $(CI_SIGNOFF_JOBS)

# The project's own checks on the final layout, then the whole sign-off run
OWN_CHECKS = cases-check unit xcheck xcheck-fault check scan-shift-final \
             pnr-clock-report-final pnr-sram-hold pnr-sram-read pnr-sram-read-fault spare-coverage-final

scan-shift-final: pnr-final
	$(MAKE) --no-print-directory scan-shift EQ_DEF=$(PNR_DEF) SCAN_NETLIST=$(EQ_DIR)/place/sccd.v

pnr-clock-report-final: pnr-final
	$(MAKE) --no-print-directory pnr-clock-report CLOCK_STAGE=6_final

spare-coverage-final: pnr-final
	python3 scripts/spare_coverage.py $(PNR_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    | tee $(CHECK_DIR)/spare_coverage_final.txt

# Revision B: the patched copy's checks, the change, its own checks, the
# comparison with the base and its whole sign-off run
OWN_CHECKS_B = respin-unit eco-gates eco-gates-fault eqcheck-eco scan-shift-eco \
               eco-clock-report xor xor-fault

scan-shift-eco: eqcheck-eco
	$(MAKE) --no-print-directory scan-shift EQ_DIR=$(RESPIN_EQ) EQ_DEF=$(ECO_WORK)/sccd.def \
	    SCAN_NETLIST=$(RESPIN_EQ)/place/sccd.v SCAN_DIR=build/scan_eco

# Every layout is built first, one after the other. Six chains then run
# side by side, each on folders of its own and with its own checks ahead of
# each sign-off run: revisions A and A1, revision B and the grade's A1, the
# grade and revision B1, which pairs the two longest runs with the two
# shortest, revisions L and S, revision LB, and revision SB, whose runs are
# the longest. SIGNOFF_FLAGS passes --release or --record to every run.
SIGNOFF_LAYOUTS = synth pnr-final eco rev-eco-a1 rev-eco-b1 grade-final rev-eco-140-a1 lp-final compact-final \
                  lp-ab-eco compact-ab-eco lp-ab-synth rev-tree-compact-ab

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory -j 6 signoff-chain-a signoff-chain-b signoff-chain-140 signoff-chain-lp \
	    signoff-chain-lb signoff-chain-sb SIGNOFF_JOBS=3
	$(MAKE) --no-print-directory released-defs released-defs-fault

.PHONY: signoff-a signoff-chain-a signoff-chain-b signoff-chain-140 signoff-chain-lp
signoff-chain-a:
	$(MAKE) --no-print-directory -j 1 signoff-a
	$(MAKE) --no-print-directory -j 1 signoff-a1

signoff-chain-b:
	$(MAKE) --no-print-directory -j 1 signoff-b
	$(MAKE) --no-print-directory -j 1 signoff-140-a1

signoff-chain-140:
	$(MAKE) --no-print-directory -j 1 signoff-140
	$(MAKE) --no-print-directory -j 1 signoff-b1

signoff-chain-lp:
	$(MAKE) --no-print-directory -j 1 signoff-lp
	$(MAKE) --no-print-directory -j 1 signoff-compact

signoff-a: synth pnr-final $(OWN_CHECKS)
	$(SIGNOFF)

signoff-b: respin-tree $(OWN_CHECKS_B)
	$(SIGNOFF_B)

# Revision B's lock, design and testbench groups on the copy of make respin-tree
bench-b:
	$(SIGNOFF_B) --only lock,design,bench --out build/signoff/bench_b

# The kit's extra DRC rules, left out of the whole run at this size, once on
# a signed-off GDS: DRC_CONFIG names the configuration, whose files are used
DRC_CONFIG ?= signoff/sccd.toml
DRC_NAME    = $(basename $(notdir $(DRC_CONFIG)))
drc-full:
	mkdir -p build/drc_full
	sed 's/^extra_rules = false$$/extra_rules = true/' $(DRC_CONFIG) > build/drc_full/$(DRC_NAME).toml
	grep -q '^extra_rules = true$$' build/drc_full/$(DRC_NAME).toml
	signoff run build/drc_full/$(DRC_NAME).toml --only drc -j 8 --out build/drc_full/$(DRC_NAME)

# ------------------------------------------------------------------------------
# Revision B
# ------------------------------------------------------------------------------

# The eco/ patches applied to a copy of the sources; the base stays as frozen
RESPIN_TREE    = build/respin
RESPIN_PATCHES = eco/change_a.patch eco/change_b.patch eco/bench.patch
RESPIN_DESIGN  = design.json

# Spare cells used by each change, counted from the two netlists
eco-gates: eco
	python3 scripts/eco_gates.py $(PNR_RESULTS)/6_final.v $(ECO_WORK)/sccd.v | tee build/eco_gates.txt

# One used spare resized in a copy of revision B's netlist must fail the count
eco-gates-fault: eco
	sed 's/^ sg13g2_nand2_1 \(spare_[0-9]*_[0-9]a\) (\(.*eco_\)/ sg13g2_nand2_2 \1 (\2/' \
	    $(ECO_WORK)/sccd.v > build/eco_gates_fault.v
	! cmp -s $(ECO_WORK)/sccd.v build/eco_gates_fault.v
	! python3 scripts/eco_gates.py $(PNR_RESULTS)/6_final.v build/eco_gates_fault.v > build/eco_gates_fault.txt
	grep "^FAIL resized instance spare_" build/eco_gates_fault.txt

respin-tree:
	rm -rf $(RESPIN_TREE)
	mkdir -p $(RESPIN_TREE)
	cp -r rtl tb tests model doc design*.json $(RESPIN_TREE)/
	for patch in $(RESPIN_PATCHES); do \
	  patch -s -p1 -d $(RESPIN_TREE) < $$patch || exit 1; \
	done
	python3 scripts/respin_design.py $(RESPIN_TREE) $(RESPIN_DESIGN)

# ------------------------------------------------------------------------------
# GDS comparison
# ------------------------------------------------------------------------------

# Revision B may differ from revision A only from Metal1 upward
XOR_A      = $(PNR_GDS)
XOR_B     ?= build/eco/sccd.gds
XOR_WORK   = build/xor
XOR_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Revision B's GDS is written by the change's rule
build/eco/sccd.gds: build/eco/sccd.def

xor: pnr-final $(XOR_B)
	mkdir -p $(XOR_WORK)
	$(XOR_PYTHON) scripts/gds_xor.py $(XOR_A) $(XOR_B) | tee $(XOR_WORK)/xor.txt

# One standard cell moved by 3 um must fail the XOR, and every difference must
# lie inside the cell's old and new place
xor-fault: pnr-final
	mkdir -p $(XOR_WORK)/fault
	$(XOR_PYTHON) scripts/gds_move_cell.py $(XOR_A) $(XOR_WORK)/fault/sccd_moved.gds \
	    | tee $(XOR_WORK)/fault/move.txt
	$(XOR_PYTHON) scripts/gds_xor.py $(XOR_A) $(XOR_WORK)/fault/sccd_moved.gds \
	    > $(XOR_WORK)/fault/xor.txt; status=$$?; cat $(XOR_WORK)/fault/xor.txt; test $$status -eq 1
	awk '$$1 == "AREA"   { x0 = $$2; y0 = $$3; x1 = $$4; y1 = $$5 } \
	     $$1 == "EXTENT" { inside = $$2 >= x0 && $$3 >= y0 && $$4 <= x1 && $$5 <= y1 } \
	     END { print (inside ? "PASS" : "FAIL"), "xor-fault, differences inside the moved cell"; exit !inside }' \
	    $(XOR_WORK)/fault/move.txt $(XOR_WORK)/fault/xor.txt

# ------------------------------------------------------------------------------
# Released DEFs
# ------------------------------------------------------------------------------

# Every released revision must rebuild from this tree to the DEF it was
# released with
RELEASED_DEFS = signoff/released_defs.sha256
RELEASED_WORK = build/released_fault

released-defs: pnr-final eco grade-final rev-eco-a1 rev-eco-b1 rev-eco-140-a1 lp-final compact-final \
               lp-ab-eco compact-ab-eco
	sha256sum --check --strict $(RELEASED_DEFS)

# One die coordinate changed in a copy of revision A's DEF must fail the check
released-defs-fault: pnr-final
	mkdir -p $(RELEASED_WORK)
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' $(PNR_DEF) > $(RELEASED_WORK)/sccd.def
	! cmp -s $(PNR_DEF) $(RELEASED_WORK)/sccd.def
	grep ' build/pnr/sccd.def$$' $(RELEASED_DEFS) \
	    | sed 's# build/pnr/sccd.def$$# $(RELEASED_WORK)/sccd.def#' > $(RELEASED_WORK)/released.sha256
	! sha256sum --check --strict $(RELEASED_WORK)/released.sha256 > $(RELEASED_WORK)/check.txt 2>&1
	cat $(RELEASED_WORK)/check.txt
	grep -q '^$(RELEASED_WORK)/sccd.def: FAILED$$' $(RELEASED_WORK)/check.txt

# ------------------------------------------------------------------------------
# 140 MHz grade
# ------------------------------------------------------------------------------

# The grade runs the targets above in a folder of its own, with its own
# constraints, flow settings and define
GRADE         = build/grade140
GRADE_DEFINES = SCCD_GRADE_140
GRADE_SDC     = constraints/sccd_140_func.sdc
GRADE_PNR     = $(CURDIR)/$(GRADE)/pnr
GRADE_RESULTS = $(GRADE_PNR)/results/ihp-sg13g2/sccd/base
GRADE_PLACED  = $(GRADE_RESULTS)/3_place.odb.def
GRADE_DEF     = $(GRADE_PNR)/sccd.def
SIGNOFF_140   = signoff run signoff/sccd_140.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

GRADE_MAKE = $(MAKE) --no-print-directory \
  SYNTH_DIR=$(GRADE)/synth SYNTH_SDC=$(GRADE_SDC) DEFINES=$(GRADE_DEFINES) SIM_DEFINES=$(GRADE_DEFINES) \
  PNR_WORK=$(GRADE_PNR) PNR_CONFIG=$(CURDIR)/flow/config_140.mk \
  PNR_NETLIST=$(CURDIR)/$(GRADE)/synth/sccd.v PNR_SDC=$(CURDIR)/$(GRADE_SDC) \
  EQ_DIR=$(GRADE)/eq EQ_DEF=$(GRADE_PLACED) \
  SCAN_NETLIST=$(GRADE)/eq/place/3_place.odb.v SCAN_DIR=$(GRADE)/scan \
  CHECK_CONFIG="flow/config.mk flow/config_140.mk" CHECK_DIR=$(GRADE) CHECK_UTILIZATION=54.6

GRADE_LAYOUT = grade-floorplan grade-place grade-cts grade-grt grade-route grade-final
GRADE_RTL    = grade-unit grade-xcheck grade-xcheck-fault

.PHONY: grade-synth $(GRADE_LAYOUT) $(GRADE_RTL) grade-report grade-images grade-place-images \
        grade-clock-report grade-sram-hold grade-sram-read grade-eqcheck grade-eqcheck-place grade-eqcheck-final \
        grade-scan-shift grade-scan-shift-final grade-check grade-check-fault \
        grade-spare-coverage-final grade-bench grade-early signoff-140 \
        grade-ready-slack grade-ready-slack-fault grade-eco-trial grade-respin-unit

# Synthesis and layout stages
grade-synth:
	$(GRADE_MAKE) synth

$(GRADE_LAYOUT): grade-%: grade-synth
	$(GRADE_MAKE) pnr-$*

# Unit testbenches and the four-state reset check with the define
$(GRADE_RTL): grade-%:
	$(GRADE_MAKE) $*

# Reports of the placed and the final layout
grade-report: grade-place
	$(GRADE_MAKE) pnr-report

grade-images: grade-final
	$(GRADE_MAKE) pnr-images

# Placed layout and its congestion alone, for a grade not yet routed
grade-place-images: grade-place
	$(GRADE_MAKE) pnr-images IMAGE_STAGES=3_place CONGESTION_STAGE=3_place

# Small picture of the grade's routed layout for the Release Notes
grade-readme-image: grade-final
	$(GRADE_MAKE) pnr-readme-image README_IMAGE=$(CURDIR)/doc/images/sccd_140_layout.png

grade-clock-report: grade-final
	$(GRADE_MAKE) pnr-clock-report-final

grade-sram-hold: grade-final
	$(GRADE_MAKE) pnr-sram-hold

grade-sram-read: grade-final
	$(GRADE_MAKE) pnr-sram-read

# Equivalence of the synthesized, placed and final netlists with the grade's RTL
grade-eqcheck: grade-synth
	$(GRADE_MAKE) eqcheck

grade-eqcheck-place: grade-place
	$(GRADE_MAKE) eqcheck-place

grade-eqcheck-final: grade-final
	$(GRADE_MAKE) eqcheck-place EQ_DIR=$(GRADE)/eq_final EQ_DEF=$(GRADE_DEF)

# Scan shift, floorplan, scan and spare-cell targets
grade-scan-shift: grade-place
	$(GRADE_MAKE) scan-shift

grade-scan-shift-final: grade-final
	$(GRADE_MAKE) scan-shift-final

grade-check: grade-place
	$(GRADE_MAKE) check

grade-check-fault: grade-place
	$(GRADE_MAKE) check-fault

grade-spare-coverage-final: grade-final
	$(GRADE_MAKE) spare-coverage-final

# Sign-off groups of the grade
grade-bench:
	$(SIGNOFF_140) --only lock,design,bench --out build/signoff/bench_140

grade-early: grade-place
	$(SIGNOFF_140) --early $(GRADE_PLACED) --out build/signoff/early_140

# Slack of the stream inputs into the ready logic, from the grade's last
# sign-off run: a metal-only change later adds two gates there
GRADE_FACTS = build/signoff/sccd_140/timing/func/slow_1p08V_125C/sta.tsv
grade-ready-slack:
	python3 scripts/port_slack.py $(GRADE_FACTS) s_axis_tvalid s_axis_tlast \
	    --endpoint u_in. --least 0.45 | tee $(GRADE)/ready_slack.txt

# A bound above the figure must fail
grade-ready-slack-fault:
	! python3 scripts/port_slack.py $(GRADE_FACTS) s_axis_tvalid s_axis_tlast \
	    --endpoint u_in. --least 3.0 > $(GRADE)/ready_slack_fault.txt
	grep "^FAIL" $(GRADE)/ready_slack_fault.txt

# Revision B's change scripts tried once on the grade's routed database: the
# spare cells each change takes, and the slack of the changed layout
GRADE_ECO = $(CURDIR)/$(GRADE)/eco_trial
grade-eco-trial: grade-final
	$(GRADE_MAKE) eco ECO_WORK=$(GRADE_ECO)
	python3 scripts/eco_gates.py $(GRADE_RESULTS)/6_final.v $(GRADE_ECO)/sccd.v \
	    | tee $(GRADE)/eco_trial_gates.txt
	sed -e 's#^def   = .*#def   = "$(GRADE)/eco_trial/sccd.def"#' \
	    -e 's#^gds   = .*#gds   = "$(GRADE)/eco_trial/sccd.gds"#' signoff/sccd_140.toml \
	    > $(GRADE_ECO)/sccd_140_trial.toml
	grep -q 'eco_trial/sccd.def' $(GRADE_ECO)/sccd_140_trial.toml
	signoff run $(GRADE_ECO)/sccd_140_trial.toml -j 8 --only slack --out build/signoff/eco_trial_140
	python3 scripts/port_slack.py build/signoff/eco_trial_140/timing/func/slow_1p08V_125C/sta.tsv \
	    s_axis_tvalid s_axis_tlast --endpoint u_in. | tee $(GRADE)/eco_trial_ready_slack.txt

# Revision B's patched unit testbenches, which compare the unsaturated outer
# extrinsics that change B reads, on the grade's RTL
grade-respin-unit:
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(GRADE)/respin
	$(MAKE) --no-print-directory respin-unit RESPIN_TREE=$(GRADE)/respin SIM_DEFINES=$(GRADE_DEFINES)

# The grade's own checks on its final layout, then its whole sign-off run
OWN_CHECKS_140 = grade-unit grade-xcheck grade-xcheck-fault grade-check grade-eqcheck-final \
                 grade-scan-shift-final grade-clock-report grade-sram-hold grade-sram-read grade-spare-coverage-final \
                 grade-respin-unit

signoff-140: grade-final $(OWN_CHECKS_140)
	$(SIGNOFF_140)
	$(MAKE) --no-print-directory grade-ready-slack grade-ready-slack-fault

# ------------------------------------------------------------------------------
# Revisions with change C
# ------------------------------------------------------------------------------

# Revision A1 is revision A's routed base with change C, revision B1 is
# revision B's database with change C, and the grade's A1 is the grade's
# routed base with change C. Each has a patched copy of the sources, built as
# revision B's is, and the checks that revision B has.
REVISIONS = a1 b1 140-a1

BENCH_C_PATCHES   = eco/bench_c.patch
BENCH_C_B_PATCHES = eco/bench_c.patch

TREE_a1         = build/rev_a1
TREE_b1         = build/rev_b1
TREE_140-a1     = build/rev_140_a1
PATCHES_a1      = eco/change_c.patch $(BENCH_C_PATCHES)
PATCHES_b1      = $(RESPIN_PATCHES) eco/change_c.patch $(BENCH_C_B_PATCHES)
PATCHES_140-a1  = eco/change_c.patch $(BENCH_C_PATCHES)
DESIGN_a1       = design.json
DESIGN_b1       = design.json
DESIGN_140-a1   = design_140.json
CONFIG_a1       = signoff/sccd_a1.toml
CONFIG_b1       = signoff/sccd_b1.toml
CONFIG_140-a1   = signoff/sccd_140_a1.toml

# Layout: the make of its base, the changed database and the change's inputs
LAYOUT_a1        = $(MAKE) --no-print-directory
LAYOUT_b1        = $(MAKE) --no-print-directory
LAYOUT_140-a1    = $(GRADE_MAKE)
ECO_a1           = $(CURDIR)/build/eco_a1
ECO_b1           = $(CURDIR)/build/eco_b1
ECO_140-a1       = $(CURDIR)/$(GRADE)/eco_a1
ECO_ARGS_a1      = ECO_VARIANT=eco_a1 ECO_CHANGES=c
ECO_ARGS_b1      = ECO_VARIANT=eco_b1 ECO_CHANGES=c ECO_BASE=$(PNR_WORK)/results/ihp-sg13g2/sccd/eco/6_1_fill.odb
ECO_ARGS_140-a1  = ECO_VARIANT=eco_a1 ECO_CHANGES=c
SIM_DEFINES_140-a1 = $(GRADE_DEFINES)

# Against the base: the netlist for the gate count and the GDS for the XOR
BASE_NETLIST_a1     = $(PNR_RESULTS)/6_final.v
BASE_NETLIST_b1     = $(PNR_RESULTS)/6_final.v
BASE_NETLIST_140-a1 = $(GRADE_RESULTS)/6_final.v
BASE_GDS_a1         = $(PNR_GDS)
BASE_GDS_b1         = $(PNR_GDS)
BASE_GDS_140-a1     = $(GRADE_PNR)/sccd.gds
GATE_CHANGES_a1     = c
GATE_CHANGES_b1     = a,b,c
GATE_CHANGES_140-a1 = c

REVISION_TARGETS = rev-tree rev-unit rev-synth rev-eco rev-eco-gates rev-eqcheck rev-scan-shift \
                   rev-clock-report rev-xor rev-spare-coverage rev-bench signoff
REVISION_CHECKS  = rev-unit rev-eco-gates rev-eqcheck rev-scan-shift rev-clock-report rev-xor \
                   rev-spare-coverage

.PHONY: $(foreach target,$(REVISION_TARGETS),$(addprefix $(target)-,$(REVISIONS))) signoff-c

$(addprefix rev-tree-,$(REVISIONS)): rev-tree-%:
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(TREE_$*) RESPIN_PATCHES="$(PATCHES_$*)" \
	    RESPIN_DESIGN=$(DESIGN_$*)

# The patched unit testbenches inside the copy
$(addprefix rev-unit-,$(REVISIONS)): rev-unit-%: rev-tree-%
	$(MAKE) --no-print-directory respin-unit RESPIN_TREE=$(TREE_$*) SIM_DEFINES="$(SIM_DEFINES_$*)"

# The write just after both resets, which must pass on each copy; the grade's
# A1 runs at its own period
RELEASE_WRITE_PERIODS_140-a1 = 7.142

.PHONY: $(addprefix reset-release-write-,$(REVISIONS))

$(addprefix reset-release-write-,$(REVISIONS)): reset-release-write-%: rev-tree-%
	$(MAKE) --no-print-directory reset-release-write RELEASE_WRITE=build/reset_release_write_$* \
	    RELEASE_WRITE_TREE=$(TREE_$*) RELEASE_WRITE_DEFINES="$(SIM_DEFINES_$*)" \
	    $(if $(RELEASE_WRITE_PERIODS_$*),RELEASE_WRITE_PERIODS=$(RELEASE_WRITE_PERIODS_$*))

# Every first access after each reset kind and release shift (Plan Review
# Findings, R47), on the same builder: it must pass on each revision with
# change C and fail on revision A's sources
FIRST_ACCESS = RELEASE_WRITE_TOP=sccd_reset_first_access_tb RELEASE_WRITE_STARTS="0.2 3.1 5.3 7.7 11.9 15.1"

.PHONY: $(addprefix reset-first-access-,$(REVISIONS)) reset-first-access-fault
$(addprefix reset-first-access-,$(REVISIONS)): reset-first-access-%: rev-tree-%
	$(MAKE) --no-print-directory reset-release-write $(FIRST_ACCESS) RELEASE_WRITE=build/reset_first_access_$* \
	    RELEASE_WRITE_TREE=$(TREE_$*) RELEASE_WRITE_DEFINES="$(SIM_DEFINES_$*)" \
	    $(if $(RELEASE_WRITE_PERIODS_$*),RELEASE_WRITE_PERIODS=$(RELEASE_WRITE_PERIODS_$*))

reset-first-access-fault:
	! $(MAKE) --no-print-directory reset-release-write $(FIRST_ACCESS) RELEASE_WRITE=build/reset_first_access_a \
	    RELEASE_WRITE_PERIODS=8.333 RELEASE_WRITE_STARTS=5.3
	grep -m 1 "^FAIL: kind .*: write ERROR with effect" build/reset_first_access_a/runs.log

# The patched RTL synthesized for sign-off's logic checks
$(addprefix rev-synth-,$(REVISIONS)): rev-synth-%: rev-tree-%
	$(LAYOUT_$*) synth RTL_FILES="$$(echo $(TREE_$*)/rtl/*.sv)" SYNTH_DIR=$(TREE_$*)/synth

# The metal-only change on the routed database
rev-eco-a1: pnr-final
rev-eco-b1: eco
rev-eco-140-a1: grade-final
$(addprefix rev-eco-,$(REVISIONS)): rev-eco-%:
	$(LAYOUT_$*) eco ECO_WORK=$(ECO_$*) $(ECO_ARGS_$*)

$(addprefix rev-eco-gates-,$(REVISIONS)): rev-eco-gates-%: rev-eco-% rev-tree-%
	python3 scripts/eco_gates.py $(BASE_NETLIST_$*) $(ECO_$*)/sccd.v --changes $(GATE_CHANGES_$*) \
	    | tee $(TREE_$*)/eco_gates.txt

# The changed layout's netlist proved against the patched RTL
$(addprefix rev-eqcheck-,$(REVISIONS)): rev-eqcheck-%: rev-synth-% rev-eco-%
	$(LAYOUT_$*) eqcheck-place RTL_FILES="$$(echo $(TREE_$*)/rtl/*.sv)" SYNTH_DIR=$(TREE_$*)/synth \
	    EQ_DIR=$(TREE_$*)/eq EQ_DEF=$(ECO_$*)/sccd.def

$(addprefix rev-scan-shift-,$(REVISIONS)): rev-scan-shift-%: rev-eqcheck-%
	$(LAYOUT_$*) scan-shift EQ_DIR=$(TREE_$*)/eq EQ_DEF=$(ECO_$*)/sccd.def \
	    SCAN_NETLIST=$(TREE_$*)/eq/place/sccd.v SCAN_DIR=$(TREE_$*)/scan

# Clock tree as built, against the base's limit
$(addprefix rev-clock-report-,$(REVISIONS)): rev-clock-report-%: rev-eco-%
	$(LAYOUT_$*) eco-clock-report ECO_WORK=$(ECO_$*) $(ECO_ARGS_$*)

# The changed GDS may differ from its base only from Metal1 upward
$(addprefix rev-xor-,$(REVISIONS)): rev-xor-%: rev-eco-% rev-tree-%
	$(XOR_PYTHON) scripts/gds_xor.py $(BASE_GDS_$*) $(ECO_$*)/sccd.gds | tee $(TREE_$*)/xor.txt

# Spares that the changes leave free, against the same reach and share
$(addprefix rev-spare-coverage-,$(REVISIONS)): rev-spare-coverage-%: rev-eco-% rev-tree-%
	python3 scripts/spare_coverage.py $(ECO_$*)/sccd.def $(addprefix --lef ,$(PLATFORM_LEFS)) --free \
	    | tee $(TREE_$*)/spare_coverage.txt

# Lock, design and testbench groups on the copy
$(addprefix rev-bench-,$(REVISIONS)): rev-bench-%: rev-tree-%
	signoff run $(CONFIG_$*) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_$*

# Own checks, then the whole sign-off run of each revision
$(addprefix signoff-,$(REVISIONS)): signoff-%: rev-tree-%
	$(MAKE) --no-print-directory $(addsuffix -$*,$(REVISION_CHECKS)) -o rev-tree-$*
	signoff run $(CONFIG_$*) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-c: $(addprefix signoff-,$(REVISIONS))

# Small picture of revision A1's routed layout for the README
.PHONY: readme-image-a1
README_IMAGE_A1 = $(CURDIR)/doc/images/sccd_a1_layout.png
readme-image-a1: rev-eco-a1
	mkdir -p $(dir $(README_IMAGE_A1))
	$(PNR_DRAW) RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl LAYOUT_DEF=$(ECO_a1)/sccd.def \
	  LAYOUT_IMAGE=$(README_IMAGE_A1) LAYOUT_WIDTH=720 RUN_LOG_NAME_STEM=readme_image_a1

# ------------------------------------------------------------------------------
# Low-power base, revision L
# ------------------------------------------------------------------------------

# Revision L is a base of its own, laid out from a copy of the sources with
# change C and the low-power changes, which stand under SCCD_LOW_POWER. The
# copy is written again only where a file's content changed, so the layout
# is rebuilt only when its inputs change.
LP            = build/lp
TREE_lp       = build/rev_lp
LP_DEFINES    = SCCD_LOW_POWER
PATCHES_lp    = eco/change_c.patch $(BENCH_C_PATCHES) lp/low_power.patch
LP_PNR        = $(CURDIR)/$(LP)/pnr
LP_RESULTS    = $(LP_PNR)/results/ihp-sg13g2/sccd/base
LP_PLACED     = $(LP_RESULTS)/3_place.odb.def
LP_DEF        = $(LP_PNR)/sccd.def
LP_CONFIG     = signoff/sccd_lp.toml
SIGNOFF_LP    = signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

LP_MAKE = $(MAKE) --no-print-directory \
  RTL_FILES="$$(echo $(TREE_lp)/rtl/*.sv)" SYNTH_DIR=$(LP)/synth DEFINES=$(LP_DEFINES) \
  PNR_WORK=$(LP_PNR) PNR_CONFIG=$(CURDIR)/flow/config_lp.mk PNR_NETLIST=$(CURDIR)/$(LP)/synth/sccd.v \
  EQ_DIR=$(LP)/eq EQ_DEF=$(LP_PLACED) \
  SCAN_NETLIST=$(LP)/eq/place/3_place.odb.v SCAN_DIR=$(LP)/scan \
  CHECK_CONFIG="flow/config.mk flow/config_lp.mk" CHECK_DIR=$(LP) CHECK_UTILIZATION=$(LP_UTILIZATION)

# Revision A's outline holds the write-data ANDs and the new gates as well,
# 830,596 um2 of scan-size cells against 821,649, which measure 53.34% at the
# floorplan
LP_UTILIZATION = 53.3

LP_LAYOUT = lp-floorplan lp-place lp-cts lp-grt lp-route lp-final

.PHONY: rev-tree-lp rev-unit-lp lp-synth $(LP_LAYOUT) lp-eqcheck lp-eqcheck-place lp-eqcheck-final lp-early lp-bench \
        lp-check lp-check-fault lp-unit lp-xcheck lp-xcheck-fault lp-scan-shift lp-scan-shift-final lp-scan-shift-fault \
        lp-frame lp-frame-final lp-frame-fault lp-clock-report lp-clock-report-final lp-clock-report-fault \
        lp-clock-tree-fault lp-spare-coverage-final lp-spare-coverage-fault lp-sram-hold lp-sram-hold-fault \
        lp-sram-read lp-sram-read-fault lp-report lp-images lp-power-busy lp-trial-activity lp-trial-power \
        lp-trial-power-a trial-price signoff-lp

rev-tree-lp:
	rm -rf $(TREE_lp).new
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(TREE_lp).new RESPIN_PATCHES="$(PATCHES_lp)" \
	    RESPIN_DESIGN=design_lp.json
	sed -i 's#$(TREE_lp).new/#$(TREE_lp)/#g' $(TREE_lp).new/design_lp.json
	mkdir -p $(TREE_lp)
	rsync -rc --delete $(TREE_lp).new/ $(TREE_lp)/
	rm -rf $(TREE_lp).new

# Synthesis and layout stages
lp-synth: rev-tree-lp
	$(LP_MAKE) synth

$(LP_LAYOUT): lp-%: lp-synth
	$(LP_MAKE) pnr-$*

# Equivalence of the synthesized, placed and final netlists with revision L's RTL
lp-eqcheck: lp-synth
	$(LP_MAKE) eqcheck

lp-eqcheck-place: lp-place
	$(LP_MAKE) eqcheck-place

lp-eqcheck-final: lp-final
	$(LP_MAKE) eqcheck-place EQ_DIR=$(LP)/eq_final EQ_DEF=$(LP_DEF)

# Unit testbenches inside the copy. The outer windows of 14 and 15 are left
# out, because the window buffers' write isolation needs a multiple of 4.
LP_UNIT_TESTS = $(filter-out %-w14 %-w15,$(UNIT_TESTS))

rev-unit-lp: rev-tree-lp
	$(MAKE) --no-print-directory respin-unit RESPIN_TREE=$(TREE_lp) SIM_DEFINES=$(LP_DEFINES) \
	    UNIT_TESTS="$(LP_UNIT_TESTS)"

# Four-state reset check on the copy, and the same without a reset
lp-xcheck: rev-tree-lp
	$(MAKE) --no-print-directory -C $(TREE_lp) -f $(CURDIR)/tools/sim.mk xcheck SIM_DEFINES=$(LP_DEFINES)

lp-xcheck-fault: rev-tree-lp
	$(MAKE) --no-print-directory -C $(TREE_lp) -f $(CURDIR)/tools/sim.mk xcheck-fault SIM_DEFINES=$(LP_DEFINES)

# Sign-off groups while working
lp-bench: rev-tree-lp
	$(SIGNOFF_LP) --only lock,design,bench --out build/signoff/bench_lp

lp-early: lp-place
	$(SIGNOFF_LP) --early $(LP_PLACED) --out build/signoff/early_lp

# Every port at every clk and hclk rise and each SRAM's enabled cycles, in
# all bench runs of revision L's description, on revision L's copy and on
# revision A1's, built as sign-off builds the bench with recorders bound in
LP_TRACE          = build/lp/trace
LP_TRACE_JOBS     = 6
LP_TRACE_TIMEOUT  = 900
LP_TRACE_SRAM     = 9216
LP_RECORDERS      = tests/lp/sccd_port_recorder.sv tests/lp/sccd_sram_counter.sv tests/lp/sccd_lp_bind.sv
LP_DESIGN_FILES   = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
                      print(' '.join(d['files'] + d['bench']['files']))"

# Bench with recorders: folder, design description of the copy, defines
define lp_trace_bench
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) --x-initial unique --x-assign unique \
	    -j $(LP_TRACE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(1)/obj --top-module sccd_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $$($(LP_DESIGN_FILES) $(2)) $(LP_RECORDERS) \
	    > $(1)/build.log 2>&1
endef

# Runs of one bench: folder, copy to run in
define lp_trace_runs
	python3 scripts/port_trace.py run --bench $(1)/obj/bench --tree $(2) --design design_lp.json \
	    --out $(1) --jobs $(LP_TRACE_JOBS) --timeout $(LP_TRACE_TIMEOUT)
endef

.PHONY: lp-trace-a1 lp-port-trace lp-port-trace-fault lp-sram-fault

lp-trace-a1: rev-tree-a1
	$(call lp_trace_bench,$(LP_TRACE)/a1,$(TREE_a1)/design.json,)
	$(call lp_trace_runs,$(LP_TRACE)/a1,$(TREE_a1))

lp-port-trace: lp-trace-a1 rev-tree-lp
	$(call lp_trace_bench,$(LP_TRACE)/lp,$(TREE_lp)/design_lp.json,$(LP_DEFINES))
	$(call lp_trace_runs,$(LP_TRACE)/lp,$(TREE_lp))
	python3 scripts/port_trace.py compare $(LP_TRACE)/a1 $(LP_TRACE)/lp --design design_lp.json \
	    --workload-sram $(LP_TRACE_SRAM) | tee $(LP_TRACE)/compare.txt

# Revision L's copy with one fault patched in, run and compared as above:
# folder, patch. The reference runs of revision A1 are reused.
define lp_trace_fault
	test -s $(LP_TRACE)/a1/runs.txt || $(MAKE) --no-print-directory lp-trace-a1
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(TREE_lp) $(1)/tree
	sed -i 's#$(TREE_lp)/#$(1)/tree/#g' $(1)/tree/design_lp.json
	patch -s -p1 -d $(1)/tree < $(2)
	$(call lp_trace_bench,$(1)/runs,$(1)/tree/design_lp.json,$(LP_DEFINES))
	$(call lp_trace_runs,$(1)/runs,$(1)/tree)
	! python3 scripts/port_trace.py compare $(LP_TRACE)/a1 $(1)/runs --design design_lp.json \
	    --workload-sram $(LP_TRACE_SRAM) > $(1)/compare.txt
	sed -n '/^FAIL run01 /,/^[PF]/p' $(1)/compare.txt
endef

# The inner gate closing in the cycle of inner_done, one cycle before the
# unit's done register falls, must fail the workload. The gate closing one
# cycle early against the enable table, at the first cycle of TO_OUTER,
# leaves every port trace as it is, because the unit is idle by then.
lp-port-trace-fault: rev-tree-lp
	$(call lp_trace_fault,$(LP_TRACE)_fault,tests/lp/sccd_ctrl_inner_early.patch)
	grep -q "^FAIL run01 +test=workload" $(LP_TRACE)_fault/compare.txt

# The frame store's SRAM enables under the address gate must fail the
# workload's SRAM counts
lp-sram-fault: rev-tree-lp
	$(call lp_trace_fault,$(LP_TRACE)_sram_fault,tests/lp/sccd_fstore_enable_gated.patch)
	sed -n '/^FAIL run01 /,/^[PF]/p' $(LP_TRACE)_sram_fault/compare.txt | grep -q "SRAM fs_lo0 enabled/reads/writes"

# Six frames back to back with a stalled output stream, then each reset alone
# and both together as the inner gate opens and while it is closed, each
# followed by a frame that must decode right, on revision L's copy
LP_DIRECTED      = build/lp/directed
LP_DIRECTED_TREE = $(TREE_lp)

# Folder, copy, defines. A run that crashes or times out fails here, and
# one that ends fails its target unless it prints BENCH PASS.
define lp_directed_bench
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) --x-initial unique --x-assign unique \
	    -j $(LP_TRACE_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(1)/obj --top-module sccd_lp_directed_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(addprefix $(2)/,$(PHASE_FAULT_RTL)) \
	    $(addprefix $(2)/tb/,sccd_axis_monitor.sv sccd_ahb_monitor.sv) tests/lp/sccd_lp_directed_tb.sv \
	    > $(1)/build.log 2>&1
	cd $(2) && timeout 600 $(CURDIR)/$(1)/obj/bench > $(CURDIR)/$(1)/run.log 2>&1
	grep -v '^- ' $(1)/run.log
endef

.PHONY: lp-directed lp-directed-a1 lp-directed-fault

lp-directed: rev-tree-lp
	$(call lp_directed_bench,$(LP_DIRECTED),$(TREE_lp),$(LP_DEFINES))
	grep -q "^BENCH PASS$$" $(LP_DIRECTED)/run.log

# Enables that reset to 1 must fail the checks in and after each main reset
lp-directed-fault: rev-tree-lp
	rm -rf $(LP_DIRECTED)_fault
	mkdir -p $(LP_DIRECTED)_fault
	cp -r $(TREE_lp) $(LP_DIRECTED)_fault/tree
	patch -s -p1 -d $(LP_DIRECTED)_fault/tree < tests/lp/sccd_ctrl_enable_reset.patch
	$(call lp_directed_bench,$(LP_DIRECTED)_fault/run,$(LP_DIRECTED)_fault/tree,$(LP_DEFINES))
	! grep -q "^BENCH PASS$$" $(LP_DIRECTED)_fault/run/run.log
	grep -m 1 "^BENCH FAIL .*main reset as the inner gate opens: enables 1 1 1 ns into it" \
	    $(LP_DIRECTED)_fault/run/run.log

# The same sequence on revision A1's copy, without the enable checks
lp-directed-a1: rev-tree-a1
	$(call lp_directed_bench,$(LP_DIRECTED)_a1,$(TREE_a1),)
	grep -q "^BENCH PASS$$" $(LP_DIRECTED)_a1/run.log

# Control's unit clock enables in every cycle against the schedule, on
# revision L's copy, then on copies in which one enable starts or ends a
# cycle early or late, each of which must fail
LP_CTRL     = build/lp/ctrl
LP_CTRL_SIM = $(SIM) --top sccd_ctrl_lp_tb @CTRL@ \
                $(addprefix $(TREE_lp)/rtl/,sccd_out.sv sccd_sync.sv sccd_rst_sync.sv sccd_icg.sv) \
                tests/lp/sccd_ctrl_lp_tb.sv $(SIM_CELLS)

.PHONY: lp-ctrl-unit lp-ctrl-mutants

lp-ctrl-unit lp-ctrl-mutants: SIM_DEFINES = $(LP_DEFINES)

lp-ctrl-unit: rev-tree-lp
	mkdir -p $(LP_CTRL)
	$(subst @CTRL@,$(TREE_lp)/rtl/sccd_ctrl.sv,$(LP_CTRL_SIM)) 2>&1 | tee $(LP_CTRL)/unit.log
	grep -q "^BENCH PASS$$" $(LP_CTRL)/unit.log

# Two more mutants keep the inner gate open one cycle into IDLE, after every
# frame or only after an early stop
lp-ctrl-mutants: rev-tree-lp
	python3 scripts/lp_ctrl_mutants.py $(TREE_lp)/rtl/sccd_ctrl.sv --out $(LP_CTRL)/mutants \
	    --command '$(LP_CTRL_SIM)' \
	    --replace inner_clock_on_frame_end '~((gap_count == GAP_START) & stop)' "1'b1" \
	    --replace inner_clock_on_early_stop '~((gap_count == GAP_START) & stop)' '~((gap_count == GAP_START) & last_iteration)' \
	    | tee $(LP_CTRL)/mutants.txt

# ------------------------------------------------------------------------------
# Trial tree, priced before routing
# ------------------------------------------------------------------------------

# The workload runs on the netlist of the tree stage in sign-off's power group,
# whose activity file then holds every pin of that netlist. The group's own
# figure fails there, since an unrouted layout has nothing to extract. Both
# timers price every instance of the tree stage with placement parasitics at
# the typical corner, as the breakdown of revision A1 does with its extracted
# ones. Revision A's tree stage, which revision A1 keeps, is priced the same
# way for a comparison at one stage.
TRIAL_CONFIG ?= $(LP_CONFIG)
TRIAL_DEF    ?= $(LP)/pnr/results/ihp-sg13g2/sccd/base/4_cts.odb.def
TRIAL_DIR    ?= $(LP)/trial
TRIAL_RUN    ?= build/signoff/trial_lp
TRIAL_BUSY   ?= $(LP)/busy
TRIAL_RC      = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

lp-power-busy: rev-tree-lp
	$(call busy_run,$(LP)/busy,$(TREE_lp),$(LP_DEFINES))

lp-trial-activity: lp-cts rev-tree-lp
	mkdir -p $(TRIAL_DIR)
	sed -e 's#^def   = .*#def   = "$(TRIAL_DEF)"#' $(TRIAL_CONFIG) > $(TRIAL_DIR)/trial.toml
	grep -q '^def   = "$(TRIAL_DEF)"' $(TRIAL_DIR)/trial.toml
	signoff run $(TRIAL_DIR)/trial.toml -j 4 --only power --out $(TRIAL_RUN) > $(TRIAL_DIR)/activity.log 2>&1 || true
	grep "^BENCH PASS" $(TRIAL_RUN)/activity/run.log
	grep -q '^set "::so::activity' $(TRIAL_RUN)/activity/activity.tcl

lp-trial-power: lp-trial-activity lp-power-busy
	$(MAKE) --no-print-directory trial-price

trial-price:
	sha256sum $(TRIAL_DEF) $(TRIAL_RUN)/activity/activity.tcl $(POWER_SDC) > $(TRIAL_DIR)/inputs.txt
	$(call power_dumps,$(TRIAL_DIR),$(TRIAL_DEF),,$(TRIAL_RUN)/activity/activity.tcl)
	python3 scripts/power_breakdown.py $(TRIAL_DIR)/openroad.tsv $(TRIAL_DIR)/router.tsv \
	    --activity $(TRIAL_RUN)/activity/activity.tcl --busy $(TRIAL_BUSY)/run.log \
	    --json $(TRIAL_DIR)/breakdown.json | tee $(TRIAL_DIR)/breakdown.txt

trial-price: export POWER_RC = $(TRIAL_RC)

# Revision A's tree stage with its own workload activity
LP_TRIAL_A = TRIAL_CONFIG=signoff/sccd.toml TRIAL_DEF=build/pnr/results/ihp-sg13g2/sccd/base/4_cts.odb.def \
             TRIAL_DIR=$(LP)/trial_a TRIAL_RUN=build/signoff/trial_a TRIAL_BUSY=$(POWER_BUSY)
lp-trial-power-a: pnr-cts power-busy
	$(MAKE) --no-print-directory lp-trial-activity $(LP_TRIAL_A) -o lp-cts -o rev-tree-lp
	$(MAKE) --no-print-directory trial-price $(LP_TRIAL_A)

# Revision L's sign-off layout by unit and group, with the parasitics and
# workload activity of its last sign-off run, as revision A1's breakdown
LP_POWER     = $(LP)/power
LP_POWER_RUN = build/signoff/sccd_lp
LP_POWER_INPUTS = $(LP_DEF) $(LP_POWER_RUN)/parasitics/typ_1p20V_25C.spef $(LP_POWER_RUN)/activity/activity.tcl \
                  $(LP_POWER_RUN)/report.json

.PHONY: lp-power-breakdown
lp-power-breakdown: lp-power-busy
	for file in $(LP_POWER_INPUTS); do test -s $$file || { echo "FAIL lp-power-breakdown: no $$file"; exit 1; }; done
	mkdir -p $(LP_POWER)
	sha256sum $(LP_POWER_INPUTS) $(POWER_SDC) > $(LP_POWER)/inputs.txt
	$(call power_dumps,$(LP_POWER),$(LP_DEF),$(LP_POWER_RUN)/parasitics/typ_1p20V_25C.spef,$(LP_POWER_RUN)/activity/activity.tcl)
	python3 scripts/power_breakdown.py $(LP_POWER)/openroad.tsv $(LP_POWER)/router.tsv \
	    --activity $(LP_POWER_RUN)/activity/activity.tcl --busy $(LP)/busy/run.log \
	    --signoff $(LP_POWER_RUN)/report.json --json $(LP_POWER)/breakdown.json | tee $(LP_POWER)/breakdown.txt

# Reports of the placed layout, pictures and the congestion map
lp-report: lp-place
	$(LP_MAKE) pnr-report

lp-images: lp-final
	$(LP_MAKE) pnr-images

# ------------------------------------------------------------------------------
# Revision L's own checks
# ------------------------------------------------------------------------------

# Outline, pins, macros and supply pins must be those of revision A1's routed
# layout, which revision L replaces at the chip top
LP_FRAME_REF ?= build/eco_a1/sccd.def
LP_FRAME      = python3 scripts/frame_check.py --macro 'RM_IHPSG13_*'

lp-frame: lp-place
	$(LP_FRAME) $(LP_PLACED) $(LP_FRAME_REF) | tee $(LP)/frame.txt

lp-frame-final: lp-final
	$(LP_FRAME) $(LP_DEF) $(LP_FRAME_REF) | tee $(LP)/frame_final.txt

# One west pin moved up by one Metal3 track must fail
lp-frame-fault: lp-place
	awk '/^ *- s_axis_tdata\[0\] /{pin = 1} pin && /FIXED|PLACED/{$$5 += 420; pin = 0} {print}' \
	    $(LP_PLACED) > $(LP)/frame_fault.def
	! cmp -s $(LP_PLACED) $(LP)/frame_fault.def
	! $(LP_FRAME) $(LP)/frame_fault.def $(LP_FRAME_REF) > $(LP)/frame_fault.txt
	cat $(LP)/frame_fault.txt
	grep -q '^DIFF pin s_axis_tdata\[0\]:' $(LP)/frame_fault.txt
	grep -q "^FAIL frame" $(LP)/frame_fault.txt

# Insertion delay, register skew and SRAM lead against the base's bounds, and
# every sink below the unit gates' clones in the gate's own unit
LP_CLOCK_BOUNDS = CLOCK_SKEW_LIMIT=0.20 CLOCK_LEAD=0.55 CLOCK_LEAD_TOLERANCE=0.05 \
                  CLOCK_UNIT_GATES="u_inner.u_clock_gate.* u_outer.u_clock_gate.*"

lp-clock-report: lp-cts
	$(LP_CLOCK_BOUNDS) $(LP_MAKE) pnr-clock-report CLOCK_STAGE=4_cts

lp-clock-report-final: lp-final
	$(LP_CLOCK_BOUNDS) $(LP_MAKE) pnr-clock-report CLOCK_STAGE=6_final

# One register of u_ctrl moved below an inner clone, in a copy of the tree
# stage, must fail the tree check
LP_CLOCK_FAULT = $(LP_PNR)/results/ihp-sg13g2/sccd/clock_fault
lp-clock-report-fault: lp-cts
	rm -rf $(LP_CLOCK_FAULT)
	mkdir -p $(LP_CLOCK_FAULT)
	cp $(LP_RESULTS)/4_cts.sdc $(LP_CLOCK_FAULT)/4_cts.sdc
	$(LP_MAKE) lp-clock-tree-fault
	! $(LP_CLOCK_BOUNDS) $(LP_MAKE) pnr-clock-report CLOCK_STAGE=4_cts FLOW_VARIANT=clock_fault \
	    > $(LP)/clock_fault.txt 2>&1
	grep "^moved\|^PASS\|^FAIL" $(LP)/clock_fault.txt
	grep -q "^FAIL tree" $(LP)/clock_fault.txt

# Runs inside LP_MAKE, where the layout's folders are revision L's
lp-clock-tree-fault:
	$(PNR_FLOW) FLOW_VARIANT=clock_fault run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_fault.tcl \
	  FAULT_BASE=$(PNR_RESULTS)/4_cts.odb FAULT_STAGE=4_cts FAULT_GATE='u_inner.u_clock_gate.*' \
	  RUN_LOG_NAME_STEM=4_cts_clock_fault

# Floorplan, scan and spare-cell targets
lp-check: lp-place
	$(LP_MAKE) check

lp-check-fault: lp-place
	$(LP_MAKE) check-fault

lp-scan-shift: lp-place
	$(LP_MAKE) scan-shift

lp-scan-shift-final: lp-final
	$(LP_MAKE) scan-shift-final

lp-scan-shift-fault: lp-place
	$(LP_MAKE) scan-shift-fault

lp-spare-coverage-final: lp-final
	$(LP_MAKE) spare-coverage-final

# Every other spare group taken out of a copy of the final layout must fail
lp-spare-coverage-fault: lp-final
	sed '/^ *- spare_[0-9]*[02468]_/d' $(LP_DEF) > $(LP)/spare_fault.def
	! python3 scripts/spare_coverage.py $(LP)/spare_fault.def $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    > $(LP)/spare_fault.txt
	grep "^FAIL" $(LP)/spare_fault.txt

# SRAM hold and read checks on the final layout
lp-sram-hold: lp-final
	$(LP_MAKE) pnr-sram-hold

# A hold uncertainty of 1 ns in a copy of the constraints must fail
LP_HOLD_FAULT_SDC = $(LP_PNR)/sram_hold_fault.sdc
lp-sram-hold-fault: lp-final
	sed 's/^set_clock_uncertainty -hold  0.05 /set_clock_uncertainty -hold  1.0 /' $(PNR_SDC) > $(LP_HOLD_FAULT_SDC)
	grep -q 'hold  1.0 ' $(LP_HOLD_FAULT_SDC)
	! $(LP_MAKE) pnr-sram-hold PNR_SDC=$(LP_HOLD_FAULT_SDC) > $(LP_PNR)/sram_hold_fault.log 2>&1
	grep "^FAIL sram_hold" $(LP_PNR)/sram_hold_fault.log

lp-sram-read: lp-final
	$(LP_MAKE) pnr-sram-read

lp-sram-read-fault: lp-final
	$(LP_MAKE) pnr-sram-read-fault

# Revision L's own checks on its final layout, then its whole sign-off run
OWN_CHECKS_LP = rev-unit-lp lp-xcheck lp-xcheck-fault lp-port-trace lp-port-trace-fault lp-sram-fault \
                lp-ctrl-unit lp-ctrl-mutants lp-directed lp-directed-fault lp-check lp-check-fault \
                lp-frame-final lp-frame-fault lp-scan-shift-final lp-scan-shift-fault \
                lp-clock-report-final lp-clock-report-fault lp-spare-coverage-final lp-spare-coverage-fault \
                lp-sram-hold lp-sram-hold-fault lp-sram-read lp-sram-read-fault

signoff-lp: lp-final $(OWN_CHECKS_LP)
	$(SIGNOFF_LP)

# ------------------------------------------------------------------------------
# Changes A and B tried on revision L
# ------------------------------------------------------------------------------

# Revision B's change scripts run once on revision L's routed database, to
# show that each change still fits in 30 spare gates. The trial is judged by
# its gate count, by equivalence with a copy of revision L's sources with the
# change patches, and by revision B's testbench on its netlist. It is not
# signed off. lp/bench_ab.patch gives revision L's design description the
# runs and files that eco/bench.patch gives revision A's.
TREE_lp_ab    = build/rev_lp_ab
PATCHES_lp_ab = $(RESPIN_PATCHES) eco/change_c.patch $(BENCH_C_B_PATCHES) lp/low_power.patch lp/bench_ab.patch
LP_AB_ECO     = $(CURDIR)/$(LP)/eco_ab
LP_AB_SYNTH   = $(LP)/synth_ab
LP_AB_EQ      = $(LP)/eq_ab
LP_AB_TRIAL   = $(LP)/trial_ab
LP_AB_FILES   = RTL_FILES="$$(echo $(TREE_lp_ab)/rtl/*.sv)" SYNTH_DIR=$(LP_AB_SYNTH)
LP_AB_CONFIG  = $(LP_AB_TRIAL)/sccd_lp_ab.toml

.PHONY: lp-ab-tree lp-ab-synth lp-ab-eco lp-ab-gates lp-ab-eqcheck lp-ab-logic lp-ab-bench lp-ab-slack \
        lp-ab-spare-clocks lp-ab-spare-clocks-fault

# Written again only where a file changed, as revision L's copy is
lp-ab-tree:
	rm -rf $(TREE_lp_ab).new
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(TREE_lp_ab).new RESPIN_PATCHES="$(PATCHES_lp_ab)" \
	    RESPIN_DESIGN=design_lp.json
	sed -i 's#$(TREE_lp_ab).new/#$(TREE_lp_ab)/#g' $(TREE_lp_ab).new/design_lp.json
	mkdir -p $(TREE_lp_ab)
	rsync -rc --delete $(TREE_lp_ab).new/ $(TREE_lp_ab)/
	rm -rf $(TREE_lp_ab).new

lp-ab-synth: lp-ab-tree
	$(LP_MAKE) synth $(LP_AB_FILES)

lp-ab-eco: lp-final
	$(LP_MAKE) eco ECO_WORK=$(LP_AB_ECO) ECO_VARIANT=eco_ab ECO_CHANGES="a b" \
	    ECO_BASE=$(LP_RESULTS)/6_1_fill.odb

lp-ab-gates: lp-ab-eco
	python3 scripts/eco_gates.py $(LP_RESULTS)/6_final.v $(LP_AB_ECO)/sccd.v --changes a,b --limit 30 \
	    | tee $(LP)/eco_ab_gates.txt

lp-ab-eqcheck: lp-ab-synth lp-ab-eco
	$(LP_MAKE) eqcheck-place $(LP_AB_FILES) EQ_DIR=$(LP_AB_EQ) EQ_DEF=$(LP_AB_ECO)/sccd.def

# Revision L's sign-off configuration on the copy's design description and
# the trial's netlists, DEF and GDS
$(LP_AB_CONFIG): $(LP_CONFIG)
	mkdir -p $(@D)
	sed -e 's#^design  = .*#design  = "$(TREE_lp_ab)/design_lp.json"#' \
	    -e 's#^synth = .*#synth = "$(LP_AB_SYNTH)/sccd.v"#' \
	    -e 's#^def   = .*#def   = "$(LP)/eco_ab/sccd.def"#' \
	    -e 's#^gds   = .*#gds   = "$(LP)/eco_ab/sccd.gds"#' $< > $@
	test $$(grep -c 'rev_lp_ab/design_lp.json\|synth_ab/sccd.v\|eco_ab/sccd.def\|eco_ab/sccd.gds' $@) -eq 4

# Every bench run on the copy's synthesized netlist and on the trial's
lp-ab-bench: lp-ab-synth lp-ab-eco $(LP_AB_CONFIG)
	signoff run $(LP_AB_CONFIG) -j 6 --only gatesim --out build/signoff/gatesim_lp_ab

# Sign-off's equivalence of the trial's final netlist with its synthesized
# one and with the copy's RTL, where the equivalence checker gets no answer
# on netlists with cloned gates
lp-ab-logic: lp-ab-synth lp-ab-eco $(LP_AB_CONFIG)
	signoff run $(LP_AB_CONFIG) -j 6 --only equiv,rtl --out build/signoff/logic_lp_ab

lp-ab-slack: lp-ab-eco $(LP_AB_CONFIG)
	signoff run $(LP_AB_CONFIG) -j 6 --only slack --out build/signoff/slack_lp_ab

# The spare flip-flops that the changes take stay on their taps' leaves,
# with no clock gate up to clk
LP_AB_FLOPS = u_in.window_q u_in.ready_prev_q u_ctrl.status_ext_saturated

lp-ab-spare-clocks: lp-ab-eco
	python3 scripts/clock_path.py $(LP_AB_ECO)/sccd.v $(LP_AB_FLOPS) | tee $(LP)/eco_ab_spare_clocks.txt

# window_q's flop moved below u_outer's unit gate, in a copy of the trial's
# netlist, must fail
SPARE_FAULT_ECO ?= $(LP_AB_ECO)
SPARE_FAULT_DIR ?= $(LP)
lp-ab-spare-clocks-fault: lp-ab-eco
	perl -0777 -pe '($$gated) = /u_outer\.u_clock_gate\.u_gate\s[^;]*?\.GCLK\(([^)]*)\)/; \
	    s/(\(\.[^;]*?\.Q\(\\u_in\.window_q \)[^;]*?\.CLK\()[^)]*/$$1$$gated/' \
	    $(SPARE_FAULT_ECO)/sccd.v > $(SPARE_FAULT_DIR)/spare_clocks_fault.v
	! cmp -s $(SPARE_FAULT_ECO)/sccd.v $(SPARE_FAULT_DIR)/spare_clocks_fault.v
	! python3 scripts/clock_path.py $(SPARE_FAULT_DIR)/spare_clocks_fault.v $(LP_AB_FLOPS) \
	    > $(SPARE_FAULT_DIR)/spare_clocks_fault.txt
	cat $(SPARE_FAULT_DIR)/spare_clocks_fault.txt
	grep -q "^FAIL u_in.window_q: clock gate u_outer.u_clock_gate.u_gate above" $(SPARE_FAULT_DIR)/spare_clocks_fault.txt

# Small picture of revision L's routed layout for the README
.PHONY: readme-image-lp
README_IMAGE_LP = $(CURDIR)/doc/images/sccd_lp_layout.png
readme-image-lp: lp-final
	mkdir -p $(dir $(README_IMAGE_LP))
	$(LP_MAKE) pnr-readme-image README_IMAGE=$(README_IMAGE_LP)

# ------------------------------------------------------------------------------
# Compact derivative, revision S
# ------------------------------------------------------------------------------

# Revision L's netlist, unchanged, in an outline of its own at 65% starting
# utilization (specification, section 16). Its copy of the sources holds only
# its own design description beside revision L's files, and its layout reads
# revision L's synthesized netlist.
COMPACT          = build/compact
TREE_compact     = build/rev_compact
COMPACT_PNR      = $(CURDIR)/$(COMPACT)/pnr
COMPACT_RESULTS  = $(COMPACT_PNR)/results/ihp-sg13g2/sccd/base
COMPACT_PLACED   = $(COMPACT_RESULTS)/3_place.odb.def
COMPACT_DEF      = $(COMPACT_PNR)/sccd.def
COMPACT_CONFIG   = signoff/sccd_compact.toml
COMPACT_FLOW_CONFIG ?= $(CURDIR)/flow/config_compact.mk
SIGNOFF_COMPACT  = signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The utilization target of revision S's floorplan check, and revision L's,
# which S's layout must fail
COMPACT_UTILIZATION = 65.0

COMPACT_MAKE = $(MAKE) --no-print-directory \
  RTL_FILES="$$(echo $(TREE_lp)/rtl/*.sv)" SYNTH_DIR=$(LP)/synth DEFINES=$(LP_DEFINES) \
  PNR_WORK=$(COMPACT_PNR) PNR_CONFIG=$(COMPACT_FLOW_CONFIG) PNR_NETLIST=$(CURDIR)/$(LP)/synth/sccd.v \
  EQ_DIR=$(COMPACT)/eq EQ_DEF=$(COMPACT_PLACED) \
  SCAN_NETLIST=$(COMPACT)/eq/place/3_place.odb.v SCAN_DIR=$(COMPACT)/scan \
  CHECK_CONFIG="flow/config.mk flow/config_lp.mk flow/config_compact.mk" CHECK_DIR=$(COMPACT) \
  CHECK_UTILIZATION=$(COMPACT_UTILIZATION)

COMPACT_LAYOUT = compact-floorplan compact-place compact-cts compact-grt compact-route compact-final

.PHONY: rev-tree-compact $(COMPACT_LAYOUT) compact-eqcheck-place compact-eqcheck-final compact-early \
        compact-regions compact-regions-final compact-images compact-report compact-check compact-check-fault \
        compact-check-utilization-fault compact-scan-shift-final compact-scan-shift-fault \
        compact-xcheck-final compact-xcheck-final-fault compact-clock-report compact-clock-report-final \
        compact-clock-report-fault compact-spare-coverage-final compact-spare-coverage-fault \
        compact-sram-hold compact-sram-hold-fault compact-sram-read compact-sram-read-fault signoff-compact

rev-tree-compact:
	rm -rf $(TREE_compact).new
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(TREE_compact).new RESPIN_PATCHES="$(PATCHES_lp)" \
	    RESPIN_DESIGN=design_compact.json
	sed -i 's#$(TREE_compact).new/#$(TREE_compact)/#g' $(TREE_compact).new/design_compact.json
	mkdir -p $(TREE_compact)
	rsync -rc --delete $(TREE_compact).new/ $(TREE_compact)/
	rm -rf $(TREE_compact).new

# Layout stages on revision L's synthesized netlist
$(COMPACT_LAYOUT): compact-%: lp-synth
	$(COMPACT_MAKE) pnr-$*

# Equivalence of the placed and final netlists with revision L's RTL
compact-eqcheck-place: compact-place
	$(COMPACT_MAKE) eqcheck-place

compact-eqcheck-final: compact-final
	$(COMPACT_MAKE) eqcheck-place EQ_DIR=$(COMPACT)/eq_final EQ_DEF=$(COMPACT_DEF)

compact-early: compact-place rev-tree-compact
	$(SIGNOFF_COMPACT) --early $(COMPACT_PLACED) --out build/signoff/early_compact

# Density and global-route congestion by region, with the congestion map, on
# the tree stage (the first floorplan's judgement) and on the routed layout
compact-regions: compact-cts
	$(COMPACT_MAKE) pnr-regions REGION_STAGE=4_cts

compact-regions-final: compact-final
	$(COMPACT_MAKE) pnr-regions REGION_STAGE=5_1_grt

# Pictures for the record: the congestion map of the tree stage of run CP1
# and the placed units by colour. Trial CP3's map is copied from its folder,
# so make compact-trial-east comes first. Trial CP2's region report does not
# finish (its global route repeats rounds of extra iterations), so it has no
# map.
COMPACT_IMAGES = $(CURDIR)/doc/images
COMPACT_TRIAL_IMAGES = east
.PHONY: compact-doc-images
compact-doc-images: compact-final
	$(COMPACT_MAKE) pnr-regions REGION_STAGE=4_cts IMAGE_WIDTH=800
	cp $(COMPACT_PNR)/congestion_4_cts.png $(COMPACT_IMAGES)/sccd_compact_congestion_cp1.png
	for trial in $(COMPACT_TRIAL_IMAGES); do \
	  cp $(COMPACT)_trial_$$trial/pnr/congestion_4_cts.png $(COMPACT_IMAGES)/sccd_compact_congestion_$$trial.png \
	    || exit 1; \
	done
	$(COMPACT_MAKE) pnr-unit-image IMAGE_WIDTH=800
	cp $(COMPACT_PNR)/units_3_place.png $(COMPACT_IMAGES)/sccd_compact_units.png

compact-report: compact-place
	$(COMPACT_MAKE) pnr-report

compact-images: compact-final
	$(COMPACT_MAKE) pnr-images

# Floorplan, scan and spare-cell targets at 65%, and the same check with
# revision L's 53% target, which revision S's layout must fail
compact-check: compact-place
	$(COMPACT_MAKE) check

compact-check-fault: compact-place
	$(COMPACT_MAKE) check-fault

compact-check-utilization-fault: compact-place
	mkdir -p $(COMPACT)/utilization_fault
	! $(COMPACT_MAKE) check CHECK_UTILIZATION=$(LP_UTILIZATION) CHECK_DIR=$(COMPACT)/utilization_fault \
	    > $(COMPACT)/check_utilization_fault.txt 2>&1
	grep "^PASS\|^FAIL" $(COMPACT)/check_utilization_fault.txt | grep -c "^PASS"
	grep "^FAIL utilization" $(COMPACT)/check_utilization_fault.txt
	test $$(grep -c "^FAIL" $(COMPACT)/check_utilization_fault.txt) -eq 1

# Scan shift through every chain and the four-state reset check, both on the
# netlist of the routed layout
compact-scan-shift-final: compact-final
	$(COMPACT_MAKE) scan-shift-final

compact-scan-shift-fault: compact-final
	$(COMPACT_MAKE) scan-shift-fault SCAN_NETLIST=$(COMPACT)/eq/place/sccd.v EQ_DEF=$(COMPACT_DEF)

compact-xcheck-final: compact-scan-shift-final
	$(COMPACT_MAKE) xcheck XCHECK_SOURCES=$(COMPACT)/eq/place/sccd.v

# Without a reset the check must fail on the same netlist
compact-xcheck-final-fault: compact-scan-shift-final
	$(COMPACT_MAKE) xcheck-fault XCHECK_SOURCES=$(COMPACT)/eq/place/sccd.v

# Insertion delay, register skew and SRAM lead against revision L's bounds,
# and every sink below the unit gates' clones in the gate's own unit
compact-clock-report: compact-cts
	$(LP_CLOCK_BOUNDS) $(COMPACT_MAKE) pnr-clock-report CLOCK_STAGE=4_cts

compact-clock-report-final: compact-final
	$(LP_CLOCK_BOUNDS) $(COMPACT_MAKE) pnr-clock-report CLOCK_STAGE=6_final

# One register of u_ctrl moved below an inner clone, in a copy of the tree
# stage, must fail the tree check
COMPACT_CLOCK_FAULT = $(COMPACT_PNR)/results/ihp-sg13g2/sccd/clock_fault
compact-clock-report-fault: compact-cts
	rm -rf $(COMPACT_CLOCK_FAULT)
	mkdir -p $(COMPACT_CLOCK_FAULT)
	cp $(COMPACT_RESULTS)/4_cts.sdc $(COMPACT_CLOCK_FAULT)/4_cts.sdc
	$(COMPACT_MAKE) lp-clock-tree-fault
	! $(LP_CLOCK_BOUNDS) $(COMPACT_MAKE) pnr-clock-report CLOCK_STAGE=4_cts FLOW_VARIANT=clock_fault \
	    > $(COMPACT)/clock_fault.txt 2>&1
	grep "^moved\|^PASS\|^FAIL" $(COMPACT)/clock_fault.txt
	grep -q "^FAIL tree" $(COMPACT)/clock_fault.txt

compact-spare-coverage-final: compact-final
	$(COMPACT_MAKE) spare-coverage-final

# Every other spare group taken out of a copy of the final layout must fail
compact-spare-coverage-fault: compact-final
	sed '/^ *- spare_[0-9]*[02468]_/d' $(COMPACT_DEF) > $(COMPACT)/spare_fault.def
	! python3 scripts/spare_coverage.py $(COMPACT)/spare_fault.def $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    > $(COMPACT)/spare_fault.txt
	grep "^FAIL" $(COMPACT)/spare_fault.txt

compact-sram-hold: compact-final
	$(COMPACT_MAKE) pnr-sram-hold

# A hold uncertainty of 1 ns in a copy of the constraints must fail
COMPACT_HOLD_FAULT_SDC = $(COMPACT_PNR)/sram_hold_fault.sdc
compact-sram-hold-fault: compact-final
	sed 's/^set_clock_uncertainty -hold  0.05 /set_clock_uncertainty -hold  1.0 /' $(PNR_SDC) > $(COMPACT_HOLD_FAULT_SDC)
	grep -q 'hold  1.0 ' $(COMPACT_HOLD_FAULT_SDC)
	! $(COMPACT_MAKE) pnr-sram-hold PNR_SDC=$(COMPACT_HOLD_FAULT_SDC) > $(COMPACT_PNR)/sram_hold_fault.log 2>&1
	grep "^FAIL sram_hold" $(COMPACT_PNR)/sram_hold_fault.log

compact-sram-read: compact-final
	$(COMPACT_MAKE) pnr-sram-read

compact-sram-read-fault: compact-final
	$(COMPACT_MAKE) pnr-sram-read-fault

# Revision S's own checks on its final layout, then its whole sign-off run.
# Revision L's checks of the sources, which S shares, run in revision L's
# chain.
OWN_CHECKS_COMPACT = compact-check compact-check-fault compact-check-utilization-fault \
                     compact-scan-shift-final compact-scan-shift-fault compact-xcheck-final \
                     compact-xcheck-final-fault compact-clock-report-final compact-clock-report-fault \
                     compact-spare-coverage-final compact-spare-coverage-fault compact-sram-hold \
                     compact-sram-hold-fault compact-sram-read compact-sram-read-fault

signoff-compact: rev-tree-compact compact-final $(OWN_CHECKS_COMPACT)
	$(SIGNOFF_COMPACT)

# Changes A and B tried once by their scripts on revision S's routed
# database, judged as on revision L (section 16.6): spare gates used,
# equivalence with the RTL with the change patches, revision B's testbench on
# the netlists and slack. Revision L's copy with the changes and its
# synthesized netlist serve, since revision S has revision L's RTL. Not signed
# off.
COMPACT_AB_ECO    = $(CURDIR)/$(COMPACT)/eco_ab
COMPACT_AB_TRIAL  = $(COMPACT)/trial_ab
COMPACT_AB_CONFIG = $(COMPACT_AB_TRIAL)/sccd_compact_ab.toml

.PHONY: compact-ab-eco compact-ab-gates compact-ab-logic compact-ab-bench compact-ab-slack \
        compact-ab-spare-clocks

# Revision SB's copy: revision L's sources with the change patches and
# revision B's bench in revision S's design description
TREE_compact_ab    = build/rev_compact_ab
PATCHES_compact_ab = $(RESPIN_PATCHES) eco/change_c.patch $(BENCH_C_B_PATCHES) lp/low_power.patch lp/bench_sb.patch

.PHONY: rev-tree-compact-ab
rev-tree-compact-ab:
	rm -rf $(TREE_compact_ab).new
	$(MAKE) --no-print-directory respin-tree RESPIN_TREE=$(TREE_compact_ab).new \
	    RESPIN_PATCHES="$(PATCHES_compact_ab)" RESPIN_DESIGN=design_compact.json
	sed -i 's#$(TREE_compact_ab).new/#$(TREE_compact_ab)/#g' $(TREE_compact_ab).new/design_compact.json
	mkdir -p $(TREE_compact_ab)
	rsync -rc --delete $(TREE_compact_ab).new/ $(TREE_compact_ab)/
	rm -rf $(TREE_compact_ab).new

compact-ab-eco: compact-final
	$(COMPACT_MAKE) eco ECO_WORK=$(COMPACT_AB_ECO) ECO_VARIANT=eco_ab ECO_CHANGES="a b" \
	    ECO_BASE=$(COMPACT_RESULTS)/6_1_fill.odb

compact-ab-gates: compact-ab-eco
	python3 scripts/eco_gates.py $(COMPACT_RESULTS)/6_final.v $(COMPACT_AB_ECO)/sccd.v --changes a,b --limit 30 \
	    | tee $(COMPACT)/eco_ab_gates.txt

$(COMPACT_AB_CONFIG): $(COMPACT_CONFIG)
	mkdir -p $(@D)
	sed -e 's#^design  = .*#design  = "$(TREE_lp_ab)/design_lp.json"#' \
	    -e 's#^synth = .*#synth = "$(LP_AB_SYNTH)/sccd.v"#' \
	    -e 's#^def   = .*#def   = "$(COMPACT)/eco_ab/sccd.def"#' \
	    -e 's#^gds   = .*#gds   = "$(COMPACT)/eco_ab/sccd.gds"#' $< > $@
	test $$(grep -c 'rev_lp_ab/design_lp.json\|synth_ab/sccd.v\|compact/eco_ab/sccd.def\|compact/eco_ab/sccd.gds' $@) -eq 4

compact-ab-bench: lp-ab-synth compact-ab-eco $(COMPACT_AB_CONFIG)
	signoff run $(COMPACT_AB_CONFIG) -j 6 --only gatesim --out build/signoff/gatesim_compact_ab

compact-ab-logic: lp-ab-synth compact-ab-eco $(COMPACT_AB_CONFIG)
	signoff run $(COMPACT_AB_CONFIG) -j 6 --only equiv,rtl --out build/signoff/logic_compact_ab

compact-ab-slack: compact-ab-eco $(COMPACT_AB_CONFIG)
	signoff run $(COMPACT_AB_CONFIG) -j 6 --only slack --out build/signoff/slack_compact_ab

compact-ab-spare-clocks: compact-ab-eco
	python3 scripts/clock_path.py $(COMPACT_AB_ECO)/sccd.v $(LP_AB_FLOPS) | tee $(COMPACT)/eco_ab_spare_clocks.txt

# ------------------------------------------------------------------------------
# Revisions LB and SB: changes A and B on revisions L and S
# ------------------------------------------------------------------------------

# Each is made by the change scripts on its base's routed database (make
# lp-ab-eco, compact-ab-eco), with the copy and synthesized netlist that the
# trials used. The own checks below run on the changed layout, then its whole
# sign-off run. The copy's unit testbenches run in revision LB's chain, since
# revision SB has the same sources.
LP_AB_DIR         = $(LP)/ab
COMPACT_AB_DIR    = $(COMPACT)/ab
CONFIG_lp-ab      = signoff/sccd_lp_b.toml
CONFIG_compact-ab = signoff/sccd_compact_b.toml
AB_MAKE_lp-ab      = $(LP_MAKE)
AB_MAKE_compact-ab = $(COMPACT_MAKE)
AB_ECO_lp-ab       = $(LP_AB_ECO)
AB_ECO_compact-ab  = $(COMPACT_AB_ECO)
AB_BASE_lp-ab      = $(LP_RESULTS)/6_1_fill.odb
AB_BASE_compact-ab = $(COMPACT_RESULTS)/6_1_fill.odb
AB_DIR_lp-ab       = $(LP_AB_DIR)
AB_DIR_compact-ab  = $(COMPACT_AB_DIR)
AB_GDS_lp-ab       = $(LP_PNR)/sccd.gds
AB_GDS_compact-ab  = $(COMPACT_PNR)/sccd.gds
AB_DEF_lp-ab       = $(LP_DEF)
AB_DEF_compact-ab  = $(COMPACT_DEF)
AB_REVISIONS       = lp-ab compact-ab
AB_CHECKS          = gates spare-clocks scan-shift-final xcheck-final clock-report-final xor \
                     spare-coverage-final

.PHONY: rev-unit-lp-ab $(foreach check,$(AB_CHECKS) xor-fault,$(addsuffix -$(check),$(AB_REVISIONS))) \
        signoff-lp-ab signoff-compact-ab signoff-chain-lb signoff-chain-sb

rev-unit-lp-ab: lp-ab-tree
	$(MAKE) --no-print-directory respin-unit RESPIN_TREE=$(TREE_lp_ab) SIM_DEFINES=$(LP_DEFINES) \
	    UNIT_TESTS="$(LP_UNIT_TESTS)"

# Scan shift and the four-state reset check on the changed layout's netlist
$(addsuffix -scan-shift-final,$(AB_REVISIONS)): %-scan-shift-final: %-eco
	$(AB_MAKE_$*) scan-shift EQ_DIR=$(AB_DIR_$*)/eq EQ_DEF=$(AB_ECO_$*)/sccd.def \
	    SCAN_NETLIST=$(AB_DIR_$*)/eq/place/sccd.v SCAN_DIR=$(AB_DIR_$*)/scan

$(addsuffix -xcheck-final,$(AB_REVISIONS)): %-xcheck-final: %-scan-shift-final
	$(AB_MAKE_$*) xcheck XCHECK_SOURCES=$(AB_DIR_$*)/eq/place/sccd.v

# The tree as built, against the base's bounds
$(addsuffix -clock-report-final,$(AB_REVISIONS)): %-clock-report-final: %-eco
	$(LP_CLOCK_BOUNDS) $(AB_MAKE_$*) eco-clock-report ECO_WORK=$(AB_ECO_$*) ECO_VARIANT=eco_ab \
	    ECO_CHANGES="a b" ECO_BASE=$(AB_BASE_$*)

# The changed GDS may differ from its base's only from Metal1 upward
$(addsuffix -xor,$(AB_REVISIONS)): %-xor: %-eco
	mkdir -p $(AB_DIR_$*)
	$(XOR_PYTHON) scripts/gds_xor.py $(AB_GDS_$*) $(AB_ECO_$*)/sccd.gds | tee $(AB_DIR_$*)/xor.txt

# Spare cells left free by both changes, against the same reach and share
$(addsuffix -spare-coverage-final,$(AB_REVISIONS)): %-spare-coverage-final: %-eco
	mkdir -p $(AB_DIR_$*)
	python3 scripts/spare_coverage.py $(AB_ECO_$*)/sccd.def $(addprefix --lef ,$(PLATFORM_LEFS)) --free \
	    | tee $(AB_DIR_$*)/spare_coverage.txt

# Change A alone on each base, for the record's slack after each change: its
# database and sign-off's slack group on it, through a copy of the revision's
# configuration
$(addsuffix -eco-a,$(AB_REVISIONS)): %-eco-a:
	$(AB_MAKE_$*) eco ECO_WORK=$(CURDIR)/$(AB_DIR_$*)/eco_a ECO_VARIANT=eco_a ECO_CHANGES=a \
	    ECO_BASE=$(AB_BASE_$*)

$(addsuffix -slack-a,$(AB_REVISIONS)): %-slack-a: %-eco-a
	sed -e 's#^def   = .*#def   = "$(AB_DIR_$*)/eco_a/sccd.def"#' \
	    -e 's#^gds   = .*#gds   = "$(AB_DIR_$*)/eco_a/sccd.gds"#' $(CONFIG_$*) > $(AB_DIR_$*)/change_a.toml
	test $$(grep -c 'ab/eco_a/sccd' $(AB_DIR_$*)/change_a.toml) -eq 2
	signoff run $(AB_DIR_$*)/change_a.toml -j 4 --only slack --out build/signoff/slack_a_$*

.PHONY: $(addsuffix -eco-a,$(AB_REVISIONS)) $(addsuffix -slack-a,$(AB_REVISIONS))

compact-ab-spare-clocks-fault: compact-ab-eco
	$(MAKE) --no-print-directory lp-ab-spare-clocks-fault -o lp-ab-eco SPARE_FAULT_ECO=$(COMPACT_AB_ECO) \
	    SPARE_FAULT_DIR=$(COMPACT)

OWN_CHECKS_LP_AB      = rev-unit-lp-ab lp-ab-spare-clocks-fault $(addprefix lp-ab-,$(AB_CHECKS))
OWN_CHECKS_COMPACT_AB = compact-ab-spare-clocks-fault $(addprefix compact-ab-,$(AB_CHECKS))

signoff-lp-ab: lp-ab-tree lp-ab-synth lp-ab-eco $(OWN_CHECKS_LP_AB)
	signoff run $(CONFIG_lp-ab) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-compact-ab: rev-tree-compact-ab lp-ab-synth compact-ab-eco $(OWN_CHECKS_COMPACT_AB)
	signoff run $(CONFIG_compact-ab) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The bases, copies and the changed netlist are built before the chains
# start, and revision L's chain writes revision L's copy, so these chains
# leave all of them alone
AB_CHAIN_KEEP = -o lp-final -o compact-final -o lp-synth -o rev-tree-lp -o lp-ab-tree -o lp-ab-synth \
                -o rev-tree-compact-ab

signoff-chain-lb:
	$(MAKE) --no-print-directory -j 1 signoff-lp-ab $(AB_CHAIN_KEEP)

signoff-chain-sb:
	$(MAKE) --no-print-directory -j 1 signoff-compact-ab $(AB_CHAIN_KEEP)

# The other arrangements tried, each through global routing in a folder of
# its own, with its region report and congestion map: control held north of
# the frame store (fence), and control counted east (east)
COMPACT_TRIALS = fence east
.PHONY: $(addprefix compact-trial-,$(COMPACT_TRIALS))
$(addprefix compact-trial-,$(COMPACT_TRIALS)): compact-trial-%: lp-synth
	$(MAKE) --no-print-directory compact-grt compact-regions -o lp-synth -o rev-tree-lp IMAGE_WIDTH=800 \
	    COMPACT_PNR=$(CURDIR)/$(COMPACT)_trial_$*/pnr COMPACT_FLOW_CONFIG=$(CURDIR)/flow/config_compact_$*.mk

# Small picture of revision S's routed layout for the README
.PHONY: readme-image-compact
README_IMAGE_COMPACT = $(CURDIR)/doc/images/sccd_compact_layout.png
readme-image-compact: compact-final
	mkdir -p $(dir $(README_IMAGE_COMPACT))
	$(COMPACT_MAKE) pnr-readme-image README_IMAGE=$(README_IMAGE_COMPACT)

# ------------------------------------------------------------------------------
# Clock-phase sweep of the top testbench
# ------------------------------------------------------------------------------

# Every run of each variant's testbench at every main clock period and hclk
# start offset, in Verilator and in the four-state simulator. Outside CI.
SWEEP_DIR     ?= build/sweep
SWEEP_JOBS    ?= 7
SWEEP_TIMEOUT ?= 120
SWEEP_PERIODS ?= 6.90:8.40:0.05 7.142 8.333
SWEEP_OFFSETS ?= 5.3 0.9 3.1 7.7

# Built as sign-off builds the testbench, once for each variant's sources
SWEEP_VERILATOR_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                          -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                          -j $(SWEEP_JOBS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
                          --Mdir @WORK@ -o bench --top-module @TOP@ @DEFINES@ \
                          $(SIM_CELLS) $(SIM_SRAMS) @FILES@
SWEEP_VERILATOR_RUN   = @WORK@/bench +verilator+seed+1 @PLUSARGS@

SWEEP = python3 scripts/phase_sweep.py --out $(SWEEP_DIR) --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) \
          --periods $(SWEEP_PERIODS) --offsets $(SWEEP_OFFSETS) \
          --simulator verilator "$(SWEEP_VERILATOR_BUILD)" "$(SWEEP_VERILATOR_RUN)" \
          --error verilator '%Error' --ignore verilator '^- ' \
          --simulator four-state "" "$(SWEEP_FOUR_STATE)" --error four-state '$(SWEEP_FOUR_STATE_ERROR)'

.PHONY: phase-sweep phase-sweep-a phase-sweep-b phase-sweep-140 phase-sweep-fault phase-sweep-c \
        $(addprefix phase-sweep-,$(REVISIONS))

phase-sweep-a:
	$(SWEEP) --variant a --design design.json

phase-sweep-b: respin-tree
	$(SWEEP) --variant b --design $(RESPIN_TREE)/design.json

phase-sweep-140:
	$(SWEEP) --variant 140 --design design_140.json

# The revisions with change C, each on its patched copy
$(addprefix phase-sweep-,$(REVISIONS)): phase-sweep-%: rev-tree-%
	$(SWEEP) --variant $* --design $(TREE_$*)/$(DESIGN_$*)

phase-sweep-c: $(addprefix rev-tree-,$(REVISIONS))
	status=0; \
	for variant in $(REVISIONS); do \
	  $(MAKE) --no-print-directory phase-sweep-$$variant -o rev-tree-$$variant || status=1; \
	done; \
	head -n 1 $(SWEEP_DIR)/a1.csv > $(SWEEP_DIR)/sweep_c.csv; \
	for variant in $(REVISIONS); do tail -n +2 $(SWEEP_DIR)/$$variant.csv >> $(SWEEP_DIR)/sweep_c.csv; done; \
	exit $$status

# All three variants, then one table of every run; fails if any run failed
phase-sweep: respin-tree
	status=0; \
	for variant in a b 140; do \
	  $(MAKE) --no-print-directory phase-sweep-$$variant -o respin-tree || status=1; \
	done; \
	head -n 1 $(SWEEP_DIR)/a.csv > $(SWEEP_DIR)/sweep.csv; \
	for variant in a b 140; do tail -n +2 $(SWEEP_DIR)/$$variant.csv >> $(SWEEP_DIR)/sweep.csv; done; \
	exit $$status

# An unknown test name and a run cut short by the time-out must each be
# reported as a failure in both simulators
phase-sweep-fault:
	mkdir -p $(SWEEP_DIR)
	! $(SWEEP) --variant fault --design design.json --periods 8.333 --offsets 5.3 \
	    --run "+test=unknown" > $(SWEEP_DIR)/fault.txt 2>&1
	test $$(grep -c ',fail,.*unknown test unknown' $(SWEEP_DIR)/fault.csv) -eq 2
	! $(SWEEP) --variant timeout --design design.json --periods 8.333 --offsets 5.3 \
	    --run "+test=workload" --timeout 0.1 > $(SWEEP_DIR)/timeout.txt 2>&1
	test $$(grep -c ',timeout,' $(SWEEP_DIR)/timeout.csv) -eq 2
	grep -h "^FAIL\|^TIMEOUT" $(SWEEP_DIR)/fault.txt $(SWEEP_DIR)/timeout.txt

# Revision L, on its own copy of the sources
DESIGN_lp = design_lp.json

.PHONY: phase-sweep-lp phase-sweep-lp-synth phase-sweep-lp-final phase-sweep-lp-netlist-fault

phase-sweep-lp: rev-tree-lp
	$(SWEEP) --variant lp --design $(TREE_lp)/$(DESIGN_lp)

# Revision L's synthesized and routed netlists in place of its RTL, with the
# same bench, runs and grid
SWEEP_BUILD_JOBS         ?= $(SWEEP_JOBS)
SWEEP_NETLIST_SIMULATORS ?= verilator four-state
SWEEP_NETLIST_synth      ?= $(LP)/synth/sccd.v
SWEEP_NETLIST_final      ?= $(LP_RESULTS)/6_final.v

# Verilator takes no user primitives, so the cells come from their Liberty
# functions. The clock gate has a state table there and keeps the bench's model.
SWEEP_LIBERTY     = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SWEEP_CELL_MODELS = $(SWEEP_DIR)/cells/sg13g2_stdcell_liberty.v

$(SWEEP_CELL_MODELS): $(SWEEP_LIBERTY)
	mkdir -p $(dir $@)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# Registers start from random values, as in the gate-level runs of sign-off
SWEEP_NETLIST_VERILATOR_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                                  -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                                  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                                  -j $(SWEEP_BUILD_JOBS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
                                  --Mdir @WORK@ -o bench --top-module @TOP@ @DEFINES@ \
                                  $(SWEEP_CELL_MODELS) tests/bench/sccd_icg_cell.sv $(SIM_SRAMS) @FILES@
SWEEP_NETLIST_VERILATOR_RUN   = @WORK@/bench +verilator+seed+1 +verilator+rand+reset+2 @PLUSARGS@

SWEEP_NETLIST_verilator  = --simulator verilator "$(SWEEP_NETLIST_VERILATOR_BUILD)" "$(SWEEP_NETLIST_VERILATOR_RUN)" \
                           --error verilator '%Error' --ignore verilator '^- '
SWEEP_NETLIST_four-state = --simulator four-state "" "$(SWEEP_FOUR_STATE)" --error four-state '$(SWEEP_FOUR_STATE_ERROR)'

# Netlist sweep: synth or final
define sweep_netlist
	python3 scripts/phase_sweep.py --out $(SWEEP_DIR) --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) \
	    --periods $(SWEEP_PERIODS) --offsets $(SWEEP_OFFSETS) \
	    $(foreach simulator,$(SWEEP_NETLIST_SIMULATORS),$(SWEEP_NETLIST_$(simulator))) \
	    --variant lp-$(1) --design $(TREE_lp)/$(DESIGN_lp) --netlist $(SWEEP_NETLIST_$(1)) \
	    $(if $(SWEEP_RUN),--run "$(SWEEP_RUN)")
endef

phase-sweep-lp-synth: lp-synth $(SWEEP_CELL_MODELS)
	$(call sweep_netlist,synth)

phase-sweep-lp-final: lp-final $(SWEEP_CELL_MODELS)
	$(call sweep_netlist,final)

# A netlist whose first decoded bit is stuck at 1 must fail the run in both
# simulators. The flop's D pin is tied to rst_n, which is high while frames run.
SWEEP_FAULT_NETLIST = $(SWEEP_DIR)/netlist_fault/sccd.v

phase-sweep-lp-netlist-fault: lp-synth $(SWEEP_CELL_MODELS)
	mkdir -p $(dir $(SWEEP_FAULT_NETLIST))
	sed '/\.Q(m_axis_tdata\[0\]),/,/\.D(/s/\.D([^)]*)/.D(rst_n)/' $(SWEEP_NETLIST_synth) > $(SWEEP_FAULT_NETLIST)
	test $$(diff $(SWEEP_NETLIST_synth) $(SWEEP_FAULT_NETLIST) | grep -c '^>') -eq 1
	! python3 scripts/phase_sweep.py --out $(SWEEP_DIR) --jobs $(SWEEP_JOBS) --timeout $(SWEEP_TIMEOUT) \
	    --periods 8.333 --offsets 5.3 $(SWEEP_NETLIST_verilator) $(SWEEP_NETLIST_four-state) \
	    --variant lp-netlist-fault --design $(TREE_lp)/$(DESIGN_lp) --netlist $(SWEEP_FAULT_NETLIST) \
	    --run "+test=params +cases=$(TREE_lp)/tests/cases/" > $(SWEEP_DIR)/lp-netlist-fault.txt 2>&1
	test $$(grep -c ',fail,' $(SWEEP_DIR)/lp-netlist-fault.csv) -eq 2
	grep -h "^FAIL" $(SWEEP_DIR)/lp-netlist-fault.txt

# ------------------------------------------------------------------------------
# Power breakdown of revision A1
# ------------------------------------------------------------------------------

# Revision A1's sign-off layout, its typical parasitics and its workload
# activity, all from the folder of its last sign-off run
POWER_DIR      ?= build/power
POWER_RUN      ?= build/signoff/sccd_a1
POWER_DEF      ?= build/eco_a1/sccd.def
POWER_SPEF      = $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY  = $(POWER_RUN)/activity/activity.tcl
POWER_REPORT    = $(POWER_RUN)/report.json
POWER_SDC      ?= constraints/sccd_func.sdc
POWER_INPUTS    = $(POWER_DEF) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_REPORT)

include tools/power.mk

.PHONY: power-busy power-breakdown power-breakdown-fault power-breakdown-selftest

# Busy cycles of each unit over the workload run, on revision A1's sources,
# built as sign-off builds the bench
POWER_BUSY = $(POWER_DIR)/busy

# $(1) folder, $(2) source copy, $(3) defines
define busy_run
	rm -rf $(1)
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(3)) --x-initial unique --x-assign unique -j 6 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(1)/obj --top-module sccd_busy_tb -o bench \
	    $(PHASE_FAULT_SRAM) tests/bench/sccd_icg_cell.sv $(addprefix $(2)/,$(PHASE_FAULT_RTL)) \
	    $(addprefix $(2)/tb/,sccd_axis_monitor.sv sccd_ahb_monitor.sv sccd_tb.sv) \
	    tests/power/sccd_busy_tb.sv > $(1)/build.log 2>&1
	$(1)/obj/bench +test=workload +period_ns=8.333 > $(1)/run.log 2>&1
	grep "^BENCH PASS" $(1)/run.log
endef

power-busy: rev-tree-a1
	$(call busy_run,$(POWER_BUSY),$(TREE_a1))

# Both timers price every instance, then the parts are summed by unit and
# group and must give each timer's total within 0.5%
power-breakdown: power-busy
	for file in $(POWER_INPUTS); do test -s $$file || { echo "FAIL power-breakdown: no $$file"; exit 1; }; done
	sha256sum $(POWER_INPUTS) $(POWER_SDC) > $(POWER_DIR)/inputs.txt
	$(call power_dumps,$(POWER_DIR),$(POWER_DEF),$(POWER_SPEF),$(POWER_ACTIVITY))
	python3 scripts/power_breakdown.py $(POWER_DIR)/openroad.tsv $(POWER_DIR)/router.tsv \
	    --activity $(POWER_ACTIVITY) --busy $(POWER_BUSY)/run.log --signoff $(POWER_REPORT) \
	    --json $(POWER_DIR)/breakdown.json | tee $(POWER_DIR)/breakdown.txt
	python3 scripts/power_estimate.py $(POWER_DIR)/openroad.tsv $(POWER_DIR)/router.tsv \
	    --activity $(POWER_ACTIVITY) --busy $(POWER_BUSY)/run.log \
	    --json $(POWER_DIR)/estimate.json | tee $(POWER_DIR)/estimate.txt

# The summing on a small hand-written dump of both timers: it must pass, and
# fail with a unit that matches nothing or a timer total that the parts miss
POWER_FIXTURE = tests/power/fixture
POWER_FIXTURE_RUN = python3 scripts/power_breakdown.py $(POWER_FIXTURE)/openroad.tsv $(POWER_FIXTURE)/router.tsv \
                      --activity $(POWER_FIXTURE)/activity.tcl --busy $(POWER_FIXTURE)/busy.log \
                      --unit u_inner --unit u_ctrl --unit u_ahb --unit u_xbar
power-breakdown-selftest:
	mkdir -p $(POWER_DIR)/selftest
	$(POWER_FIXTURE_RUN) --json $(POWER_DIR)/selftest/pass.json > $(POWER_DIR)/selftest/pass.txt
	grep "^PASS power_breakdown" $(POWER_DIR)/selftest/pass.txt
	! $(POWER_FIXTURE_RUN) --unit u_nonesuch --json $(POWER_DIR)/selftest/fail.json \
	    > $(POWER_DIR)/selftest/unit.txt 2>&1
	grep "^FAIL power_breakdown: unit u_nonesuch matches no instance" $(POWER_DIR)/selftest/unit.txt
	cp $(POWER_FIXTURE)/openroad.tsv $(POWER_DIR)/selftest/short.tsv
	sed 's/^\(Total  *\S*  *\S*  *\S*  *\)\S*/\19.0e-3/' $(POWER_FIXTURE)/openroad.tsv.report \
	    > $(POWER_DIR)/selftest/short.tsv.report
	! python3 scripts/power_breakdown.py $(POWER_DIR)/selftest/short.tsv $(POWER_FIXTURE)/router.tsv \
	    --activity $(POWER_FIXTURE)/activity.tcl --busy $(POWER_FIXTURE)/busy.log --unit u_inner \
	    --json $(POWER_DIR)/selftest/fail.json > $(POWER_DIR)/selftest/sum.txt 2>&1
	grep "^FAIL power_breakdown: .*parts add up to" $(POWER_DIR)/selftest/sum.txt

# A unit that matches no instance, and a dump without one bank's SRAM, must
# each fail
power-breakdown-fault:
	! python3 scripts/power_breakdown.py $(POWER_DIR)/openroad.tsv $(POWER_DIR)/router.tsv \
	    --activity $(POWER_ACTIVITY) --busy $(POWER_BUSY)/run.log --unit u_in --unit u_nonesuch \
	    --json $(POWER_DIR)/fault.json > $(POWER_DIR)/fault_unit.txt 2>&1
	grep "^FAIL power_breakdown: unit u_nonesuch matches no instance" $(POWER_DIR)/fault_unit.txt
	grep -v "^instance	u_xbar.xb0.u_macro	" $(POWER_DIR)/openroad.tsv > $(POWER_DIR)/fault.tsv
	cp $(POWER_DIR)/openroad.tsv.report $(POWER_DIR)/fault.tsv.report
	! python3 scripts/power_breakdown.py $(POWER_DIR)/fault.tsv $(POWER_DIR)/router.tsv \
	    --activity $(POWER_ACTIVITY) --busy $(POWER_BUSY)/run.log \
	    --json $(POWER_DIR)/fault.json > $(POWER_DIR)/fault_sum.txt 2>&1
	grep "^FAIL power_breakdown: .*parts add up to" $(POWER_DIR)/fault_sum.txt

clean:
	rm -rf build/*
