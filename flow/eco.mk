# ============================================================================
# eco.mk  Make rules for the functional ECO on the routed base
# ============================================================================

# BASE_DIR is a finished build folder, which is only read. ECO_DIR takes a
# copy of the RTL and testbench with eco/*.patch applied, its synthesis, the
# patch and the ECO database.

BASE_DIR    ?= build/mhc
ECO_DIR     ?= build/mhc_eco
ECO_THREADS ?= 4
# The ECO's detailed routing runs alone on the machine, like the flow's,
# with a thread count of its own, fixed so that it repeats.
ECO_ROUTE_THREADS ?= 14
PYTHON      ?= python3

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE  := $(ECO_DIR)/source
ECO_BENCH   := $(wildcard tb/*)
ECO_LOGS    := $(ECO_DIR)/logs
ECO_ENV     := BASE_DIR=$(abspath $(BASE_DIR)) BUILD_DIR=$(abspath $(ECO_DIR)) RANKS=$(RANKS)
ECO_ROAD    := openroad -no_init -no_splash -exit

# Every flavour's slow Liberty and the macros, as the database may hold any
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach flavour,LVT RVT SLVT,\
                 $(foreach group,AO OA SIMPLE,$(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
                 $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                 $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(ECO_LIB_DIR)/$(macro).lib)

# Functional mode holds scan_en low, and the scan outputs are tied low in
# the RTL but driven by the chains in the database.
ECO_DIFF_ARGS := --liberty $(ECO_LIBERTY) --hold scan_en=0 --inserted 'scan_out*'

.PHONY: eco eco-rtl eco-synth eco-diff eco-apply eco-route eco-repair eco-finish eco-gds eco-count eco-check

eco: eco-count eco-check

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

eco-rtl: $(ECO_SOURCE)/.patched

# The patches apply without fuzz, so that a hunk whose context has moved
# stops the copy instead of landing on the wrong lines.
$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH) $(wildcard models/*.v) $(DESIGN_JSON)
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb models $(DESIGN_JSON) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_SOURCE)/.patched flow/synth.tcl
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_SOURCE) && $(ECO_ENV) YOSYS_MAX_THREADS=$(SYNTH_THREADS) \
	    yosys -q -l $(abspath $(ECO_LOGS))/synth.log -c $(CURDIR)/flow/synth.tcl

# ----------------------------------------------------------------------------
# Difference and patch
# ----------------------------------------------------------------------------

$(ECO_DIR)/base_db.json: $(BASE_DIR)/6_final.odb scripts/eco_dump.py
	@mkdir -p $(ECO_DIR)
	$(ECO_ROAD) -python scripts/eco_dump.py $< $@

eco-diff: $(ECO_DIR)/eco_patch.tcl

$(ECO_DIR)/eco_patch.tcl: $(BASE_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/base_db.json scripts/eco_diff.py
	@mkdir -p $(ECO_LOGS) && rm -f $@
	set -o pipefail; $(PYTHON) scripts/eco_diff.py patch $(BASE_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
	    $(ECO_DIR)/base_db.json $(ECO_DIFF_ARGS) --out $(ECO_DIR) 2>&1 | tee $(ECO_LOGS)/eco_diff.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

eco-apply: $(ECO_DIR)/5_3_eco_global.odb

$(ECO_DIR)/5_3_eco_global.odb: $(ECO_DIR)/eco_patch.tcl $(BASE_DIR)/6_final.odb flow/eco.tcl flow/settings.tcl flow/backend.tcl flow/reroute.tcl
	@mkdir -p $(ECO_LOGS) && rm -f $@
	set -o pipefail; $(ECO_ENV) $(ECO_ROAD) -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	@test -f $@ || { echo "flow/eco.tcl wrote no $@"; exit 1; }

# The router starts only with enough memory free, and fails otherwise
eco-route: $(ECO_DIR)/5_3_eco_route.odb

$(ECO_DIR)/5_3_eco_route.odb: $(ECO_DIR)/5_3_eco_global.odb flow/eco_route.tcl flow/extract.tcl flow/reroute.tcl
	@rm -f $@
	set -o pipefail; $(ECO_ENV) $(ECO_ROAD) -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/eco_route.log
	@test -f $@ || { echo "flow/eco_route.tcl wrote no $@"; exit 1; }

# Repair of the routed ECO in rounds, with the post-route repair's
# procedures, which eco_repair.tcl reads from post_route.tcl. Its rounds
# route, so they run alone on the machine with the router's thread count.
eco-repair: $(ECO_DIR)/5_3_post_route.odb

$(ECO_DIR)/5_3_post_route.odb: $(ECO_DIR)/5_3_eco_route.odb flow/eco_repair.tcl flow/post_route.tcl flow/extract.tcl flow/reroute.tcl
	@rm -f $@
	set -o pipefail; $(ECO_ENV) $(ECO_ROAD) -threads $(ECO_ROUTE_THREADS) flow/eco_repair.tcl 2>&1 | tee $(ECO_LOGS)/eco_repair.log
	@test -f $@ || { echo "flow/eco_repair.tcl wrote no $@"; exit 1; }

eco-finish: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_3_post_route.odb flow/finish.tcl
	@rm -f $@
	set -o pipefail; $(ECO_ENV) $(ECO_ROAD) -threads $(ECO_THREADS) flow/finish.tcl 2>&1 | tee $(ECO_LOGS)/6_finish.log
	@test -f $@ || { echo "flow/finish.tcl wrote no $@"; exit 1; }

ECO_FINAL_VIEWS := $(addprefix $(ECO_DIR)/,6_final.v 6_final.def 6_final_slow.spef 6_final_fast.spef)
$(ECO_FINAL_VIEWS): $(ECO_DIR)/6_final.odb
	@test -f $@ || { echo "flow/finish.tcl wrote no $@"; exit 1; }

# ----------------------------------------------------------------------------
# Layout stream and hand-off views of the ECO revision
# ----------------------------------------------------------------------------

eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py
	@mkdir -p $(ECO_LOGS) && rm -f $@
	set -o pipefail; BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(ECO_LOGS)/6_gds.log

$(eval $(call hand_off_views,eco-views,$(ECO_DIR)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

eco-count: $(ECO_DIR)/6_final.odb
	set -o pipefail; $(ECO_ROAD) -python scripts/eco_count.py $(BASE_DIR)/6_final.odb $< | tee $(ECO_DIR)/eco_count.txt

eco-check: $(ECO_DIR)/6_final.odb
	$(ECO_ROAD) -python scripts/eco_dump.py $< $(ECO_DIR)/eco_db.json
	$(PYTHON) scripts/eco_diff.py check $(ECO_DIR)/1_synth.v $(ECO_DIR)/eco_db.json $(ECO_DIFF_ARGS) \
	    --prove $(ECO_DIR)/eco_diff.json --out $(ECO_DIR)
