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
SIGNOFF   = signoff run signoff/sccd.toml -j 8
SIGNOFF_B = signoff run signoff/sccd_respin.toml -j 8

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/handoff.mk

PLACED_DEF    = $(PNR_RESULTS)/3_place.odb.def
FLOORPLAN_DEF = $(PNR_RESULTS)/2_floorplan.odb.def

.PHONY: help cases cases-check outer-spread outer-spread-fault bench mutants coverage early check check-fault \
        ci ci-steps signoff signoff-b scan-shift-final scan-shift-eco pnr-clock-report-final \
        spare-coverage-final bench-b drc-full eco-gates eco-gates-fault respin-tree xor xor-fault \
        handoff handoff-a handoff-b handoff-fault clean

help:
	@echo "make ci        checks run on every landing (README, section Tests)"
	@echo "make signoff   full rebuild to GDS and the whole sign-off run"
	@echo "make unit      unit testbenches;  make bench  top-level testbench"
	@echo "make synth, pnr-place, pnr-final   single stages"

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

# ------------------------------------------------------------------------------
# Floorplan, scan and spare-cell targets on the placed design
# ------------------------------------------------------------------------------

CHECK_ENV = CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_CONFIG=flow/config.mk \
            CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF)

check: pnr-place
	$(CHECK_ENV) CHECK_PLACED_DEF=$(PLACED_DEF) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl | tee build/check_floorplan.txt
	python3 scripts/spare_coverage.py $(PLACED_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    | tee build/spare_coverage.txt

# A macro turned from MX to R0 must fail the floorplan check
check-fault: pnr-place
	sed '/fs_lo0.u_macro /s/ FS ;/ N ;/' $(PLACED_DEF) > build/check_fault.def
	! $(CHECK_ENV) CHECK_PLACED_DEF=build/check_fault.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > build/check_fault.txt
	grep -q "^FAIL" build/check_fault.txt

# ------------------------------------------------------------------------------
# Landing checks and full sign-off
# ------------------------------------------------------------------------------

CI_STEPS = cases-check outer-spread outer-spread-fault unit xcheck xcheck-fault mutants coverage synth eqcheck pnr-place \
           eqcheck-place eqcheck-place-fault scan-shift scan-shift-fault early check check-fault \
           respin-tree respin-unit bench-b

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# The project's own checks on the final layout, then the whole sign-off run
OWN_CHECKS = cases-check unit xcheck xcheck-fault check scan-shift-final \
             pnr-clock-report-final pnr-sram-hold spare-coverage-final

scan-shift-final: pnr-final
	$(MAKE) --no-print-directory scan-shift EQ_DEF=$(PNR_DEF) SCAN_NETLIST=build/eq/place/sccd.v

pnr-clock-report-final: pnr-final
	$(MAKE) --no-print-directory pnr-clock-report CLOCK_STAGE=6_final

spare-coverage-final: pnr-final
	python3 scripts/spare_coverage.py $(PNR_DEF) $(addprefix --lef ,$(PLATFORM_LEFS)) \
	    | tee build/spare_coverage_final.txt

# Revision B: the patched copy's checks, the change, its own checks, the
# comparison with the base and its whole sign-off run
OWN_CHECKS_B = respin-unit eco-gates eco-gates-fault eqcheck-eco scan-shift-eco \
               eco-clock-report xor xor-fault

scan-shift-eco: eqcheck-eco
	$(MAKE) --no-print-directory scan-shift EQ_DIR=$(RESPIN_EQ) EQ_DEF=$(ECO_WORK)/sccd.def \
	    SCAN_NETLIST=$(RESPIN_EQ)/place/sccd.v SCAN_DIR=build/scan_eco

signoff: synth pnr-final $(OWN_CHECKS)
	$(SIGNOFF)
	$(MAKE) --no-print-directory signoff-b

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
RESPIN_PATCHES = eco/change_a.patch eco/change_b.patch $(sort $(wildcard eco/bench*.patch))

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
	cp -r rtl tb tests model doc design.json $(RESPIN_TREE)/
	for patch in $(RESPIN_PATCHES); do \
	  patch -s -p1 -d $(RESPIN_TREE) < $$patch || exit 1; \
	done
	python3 scripts/respin_design.py $(RESPIN_TREE)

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

clean:
	rm -rf build/*
