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

.PHONY: all ci function eco-function early floorplan-check model-check model-check-eco four-state scan-shift clock-report clock-report-eco signoff signoff-mhc signoff-eco clean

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
	$(MAKE) early floorplan-check check-vt scan-shift four-state

clean:
	rm -rf build/mhc build/signoff
