# ============================================================================
# Makefile  Build, test and sign-off targets for Bivalve-MHC
# ============================================================================

SHELL      := /bin/bash
RANKS      ?= 8
THREADS    ?= 8
BUILD_DIR  ?= build/mhc
SIGNOFF    ?= signoff
PYTHON     ?= python3
SIGNOFF_CORES ?= 6

export RANKS THREADS BUILD_DIR

.PHONY: all ci function eco-function early floorplan-check model-check model-check-eco four-state probe scan-shift clock-report clock-report-eco signoff signoff-mhc signoff-eco formal clean

all: gds views

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-check:
	$(PYTHON) model/run_cases.py tests/cases

model-check-eco:
	$(PYTHON) model/run_cases.py --stepping clamp tests/cases/clamp

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

floorplan-check: $(BUILD_DIR)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD_DIR)/3_place.odb

four-state:
	$(PYTHON) scripts/four_state.py

# The bench's white-box checks on the RTL (tb/mhc_tb_probe.svh), which the
# sign-off bench leaves out because it also runs on netlists. Built without
# optimization, since at -O1 the compiler takes some 13 minutes on the largest
# generated file.
PROBE_DIR   := build/checks/probe
PROBE_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PROBE_TESTS := core_reset

probe:
	rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module mhc_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= -DMHC_TB_PROBE --Mdir $(PROBE_DIR)/obj -Itb \
	  tb/mhc_tb_cells.sv $(PROBE_RTL) models/*.v tb/mhc_tb.sv > $(PROBE_DIR)/build.log 2>&1
	$(MAKE) -s -C $(PROBE_DIR)/obj -f Vmhc_tb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(PROBE_DIR)/build.log 2>&1
	@for test in $(PROBE_TESTS); do \
	  $(PROBE_DIR)/obj/bench +test=$$test > $(PROBE_DIR)/$$test.log 2>&1; \
	  if grep -q "BENCH FAIL" $(PROBE_DIR)/$$test.log || ! grep -q "^BENCH PASS" $(PROBE_DIR)/$$test.log; then \
	    grep "BENCH FAIL" $(PROBE_DIR)/$$test.log | head -5; echo "FAIL probe $$test"; exit 1; \
	  fi; \
	  echo "PASS probe $$test"; \
	done

scan-shift: $(BUILD_DIR)/3_place.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD_DIR)/3_place.odb

# Insertion delay, skew at the registers and the port registers, clock pin
# slew and the SRAM offsets at the slow, typical and fast corners, on the
# final database and its extracted parasitics (reports/6_final_clock_summary.rpt)
clock-report: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_slow.spef $(BUILD_DIR)/6_final_fast.spef
	CLOCK_DATABASE=$(BUILD_DIR)/6_final.odb \
	CLOCK_SPEF="slow $(BUILD_DIR)/6_final_slow.spef fast $(BUILD_DIR)/6_final_fast.spef" \
	openroad -no_init -no_splash -exit scripts/clock_report.tcl

clock-report-eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_slow.spef $(ECO_DIR)/6_final_fast.spef
	BUILD_DIR=$(ECO_DIR) CLOCK_DATABASE=$(ECO_DIR)/6_final.odb \
	CLOCK_SPEF="slow $(ECO_DIR)/6_final_slow.spef fast $(ECO_DIR)/6_final_fast.spef" \
	openroad -no_init -no_splash -exit scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Formal checks
# ----------------------------------------------------------------------------

# The counter read's error answer in mhc_apb, proved
# unreachable at the specified clock ratio, and a run with a four-flop reset
# flag synchronizer must end with a counterexample. About 7 minutes at one
# core per proof, so outside make ci.
FORMAL_DIR    := build/formal
FORMAL_PROOFS := mhc_apb_read_error:prove_real_clocks mhc_apb_read_error:prove_short_resets \
                 mhc_apb_read_answer:prove_real_clocks

formal:
	rm -rf $(FORMAL_DIR) && mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do \
	  check=$${proof%%:*}; task=$${proof##*:}; \
	  sby -f --prefix $(FORMAL_DIR)/$$check formal/$$check.sby $$task > $(FORMAL_DIR)/$$check-$$task.log 2>&1; \
	  if ! grep -q "DONE (PASS" $(FORMAL_DIR)/$$check-$$task.log; then \
	    tail -3 $(FORMAL_DIR)/$$check-$$task.log; echo "FAIL formal $$check $$task"; exit 1; \
	  fi; \
	  echo "PASS formal $$check $$task"; \
	done
	@sby -f --prefix $(FORMAL_DIR)/mhc_apb_read_error formal/mhc_apb_read_error.sby prove_flag_four \
	  > $(FORMAL_DIR)/mhc_apb_read_error-prove_flag_four.log 2>&1; \
	if ! grep -q "DONE (FAIL" $(FORMAL_DIR)/mhc_apb_read_error-prove_flag_four.log; then \
	  tail -3 $(FORMAL_DIR)/mhc_apb_read_error-prove_flag_four.log; \
	  echo "FAIL formal mhc_apb_read_error prove_flag_four: no counterexample for the four-flop synchronizer"; exit 1; \
	fi; \
	echo "PASS formal mhc_apb_read_error prove_flag_four: the four-flop synchronizer fails, as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

function:
	$(SIGNOFF) run signoff/mhc.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The clamp stepping's bench on its patched RTL, before any ECO layout exists
eco-function: eco-rtl
	$(SIGNOFF) run signoff/mhc_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/mhc.toml -j $(SIGNOFF_CORES) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# Both revisions: the base, then the clamp stepping's ECO on the base's
# final database. The ECO goes on whatever the base's verdict, and the
# target fails if either verdict is not a pass or an open item list.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) formal || status=1; \
	$(MAKE) signoff-mhc || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-mhc: gds views four-state floorplan-check clock-report
	$(PYTHON) scripts/scan_shift.py $(BUILD_DIR)/6_final.odb
	openroad -no_init -no_splash -exit -python scripts/check_vt.py $(BUILD_DIR)/6_final.odb
	$(SIGNOFF) run signoff/mhc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco: eco-count eco-check eco-gds eco-views clock-report-eco
	$(PYTHON) scripts/four_state.py --root $(ECO_SOURCE) --out build/checks/four_state_eco
	$(PYTHON) scripts/scan_shift.py $(ECO_DIR)/6_final.odb --out build/checks/scan_shift_eco
	openroad -no_init -no_splash -exit -python scripts/check_vt.py $(ECO_DIR)/6_final.odb
	$(SIGNOFF) run signoff/mhc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The functional sign-off runs beside the flow, which holds THREADS cores
ci:
	$(MAKE) model-check model-check-eco
	$(MAKE) -j2 function place
	$(MAKE) early floorplan-check check-vt scan-shift four-state probe

clean:
	rm -rf build/mhc build/signoff
