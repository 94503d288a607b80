# ============================================================================
# flow.mk  Make rules for the flow stages and their checks
# ============================================================================

RANKS     ?= 8
THREADS   ?= 8
BUILD_DIR ?= build/mhc
PYTHON    ?= python3
export RANKS THREADS BUILD_DIR

LOG_DIR   := $(BUILD_DIR)/logs
STAMP     := $(PYTHON) scripts/content_stamp.py
OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit

# Yosys and ABC stay at four threads whatever THREADS says, since synthesis
# runs beside other jobs on the machine.
SYNTH_THREADS := 4

# A stage's checkpoint depends on a stamp beside it that holds the sha256 of
# every input. The stamp is remade on every run but rewritten only when a
# digest changes, so a stage is redone when its inputs' content changes and
# never for a date alone.
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route check-vt checks FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

DESIGN_JSON := $(wildcard design.json)
ifneq ($(DESIGN_JSON),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*.sv)
endif

SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v.sha256: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl \
	    --value RANKS=$(RANKS) --value FLOW_HOME=$(FLOW_HOME)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.v.sha256
	@mkdir -p $(LOG_DIR)
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

# openroad_stage TARGET, SCRIPT, CHECKPOINT, INPUTS
# Runs flow/SCRIPT.tcl in one session. INPUTS are the checkpoint that it
# reads and any script that it sources besides the settings.
define openroad_stage
$(1): $(BUILD_DIR)/$(3)

$(BUILD_DIR)/$(3).sha256: $(4) flow/$(2).tcl flow/settings.tcl $(SDC_FILES) FORCE
	@$$(STAMP) $$@ $(4) flow/$(2).tcl flow/settings.tcl $(SDC_FILES) --value RANKS=$$(RANKS)

$(BUILD_DIR)/$(3): $(BUILD_DIR)/$(3).sha256
	@mkdir -p $$(LOG_DIR) && rm -f $$@
	set -o pipefail; $$(OPENROAD) flow/$(2).tcl 2>&1 | tee $$(LOG_DIR)/$(2).log
	@test -f $$@ || { echo "flow/$(2).tcl wrote no $$@"; exit 1; }
endef

# floorplan.tcl builds the power grid by sourcing pdn.tcl, and reads the RTL
# for the synchronizer flops that stay out of scan
$(eval $(call openroad_stage,floorplan,floorplan,2_floorplan.odb,$(BUILD_DIR)/1_synth.v flow/pdn.tcl $(RTL_FILES)))
# place.tcl repairs timing on a trial route, with the route stage's global
# routing settings from global_route.tcl
$(eval $(call openroad_stage,place,place,3_place.odb,$(BUILD_DIR)/2_floorplan.odb flow/global_route.tcl))

# The clock tree, routing, finish, GDS and hand-off view rules are in
# flow/backend.mk, which the top Makefile includes.

# ----------------------------------------------------------------------------
# Checks after placement
# ----------------------------------------------------------------------------

checks: check-vt

check-vt: $(BUILD_DIR)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_vt.py $(BUILD_DIR)/3_place.odb
