# ============================================================================
# backend.mk  Make rules from clock tree to hand-off views
# ============================================================================

# Included by flow.mk after its stage rules, whose STAMP, OPENROAD, LOG_DIR,
# SDC_FILES and FORCE these rules use.

PYTHON_EXE ?= python3

.PHONY: cts grt route post-route finish gds

# backend_stage TARGET, SCRIPT, CHECKPOINT, INPUTS, LOG, ENVIRONMENT, THREADS
# Like openroad_stage, with a log name of its own and variables for the
# session, so that one script can serve two steps. THREADS, where given,
# replaces the flow's thread count for that stage and enters its stamp.
define backend_stage
$(1): $(BUILD_DIR)/$(3)

$(BUILD_DIR)/$(3).sha256: $(4) flow/$(2) flow/settings.tcl $(SDC_FILES) FORCE
	@$$(STAMP) $$@ $(4) flow/$(2) flow/settings.tcl $(SDC_FILES) --value RANKS=$$(RANKS) $(foreach setting,$(6),--value $(setting)) $(if $(7),--value THREADS=$(7))

$(BUILD_DIR)/$(3): $(BUILD_DIR)/$(3).sha256
	@mkdir -p $$(LOG_DIR) && rm -f $$@
	set -o pipefail; $(6) $(if $(7),$$(subst -threads $$(THREADS),-threads $(7),$$(OPENROAD)),$$(OPENROAD)) flow/$(2) 2>&1 | tee $$(LOG_DIR)/$(5).log
	@test -f $$@ || { echo "flow/$(2) wrote no $$@"; exit 1; }
endef

# Detailed routing runs alone on the machine and takes most of the flow's
# time, so it has a thread count of its own, fixed so that it repeats.
ROUTE_THREADS ?= 14

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

# The clock tree stage has a thread count of its own, fixed so that it repeats.
CTS_THREADS ?= 5
$(eval $(call backend_stage,cts,cts.tcl,4_cts.odb,$(BUILD_DIR)/3_place.odb flow/backend.tcl flow/global_route.tcl,4_cts,,$(CTS_THREADS)))

# Global routing is a target of its own, so that its overflow and timing can
# be judged before detailed routing starts.
$(eval $(call backend_stage,grt,route.tcl,5_1_grt.odb,$(BUILD_DIR)/4_cts.odb flow/backend.tcl flow/global_route.tcl,5_1_grt,ROUTE_STEP=global))
$(eval $(call backend_stage,route,route.tcl,5_route.odb,$(BUILD_DIR)/5_1_grt.odb flow/backend.tcl flow/global_route.tcl,5_2_route,ROUTE_STEP=detailed,$(ROUTE_THREADS)))

# Repair on the extracted routed block. Its detailed routing runs alone on
# the machine, like the route stage's, with a thread count of its own,
# fixed so that it repeats.
POST_ROUTE_THREADS ?= 14
$(eval $(call backend_stage,post-route,post_route.tcl,5_3_post_route.odb,$(BUILD_DIR)/5_route.odb flow/backend.tcl flow/extract.tcl flow/reroute.tcl,5_3_post_route,,$(POST_ROUTE_THREADS)))

$(eval $(call backend_stage,finish,finish.tcl,6_final.odb,$(BUILD_DIR)/5_3_post_route.odb flow/backend.tcl,6_finish,))

FINAL_VIEWS := $(addprefix $(BUILD_DIR)/,6_final.v 6_final.def 6_final_slow.spef 6_final_fast.spef)
$(FINAL_VIEWS): $(BUILD_DIR)/6_final.odb
	@test -f $@ || { echo "flow/finish.tcl wrote no $@"; exit 1; }

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/gds.py
	@mkdir -p $(LOG_DIR) && rm -f $@
	set -o pipefail; $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# hand_off_views TARGET, FOLDER
# Views of the finished block in FOLDER under the names that integration
# takes: one session for each corner's timing model and each mode's
# constraints, and one for the abstract. TARGET builds them and checks them
# against the netlist and the DEF. A revision finished in a folder of its
# own, such as the functional ECO, gets its views by another call.
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_NAMES   := mhc.gds mhc.v mhc.lef $(foreach corner,$(VIEW_CORNERS),mhc_$(corner).lib mhc_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),mhc_$(mode).sdc)

define hand_off_views
.PHONY: $(1)
$(1): $(addprefix $(2)/,$(VIEW_NAMES)) $(2)/6_final.def
	openroad -no_init -no_splash -exit -python scripts/check_views.py $(2)

$(2)/mhc.gds: $(2)/6_final.gds
	cp $$< $$@

$(2)/mhc.v: $(2)/6_final.v
	cp $$< $$@

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same parasitics, and the typical one is the slow corner's file.
$(2)/mhc_ss.spef: $(2)/6_final_slow.spef
	cp $$< $$@

$(2)/mhc_tt.spef: $(2)/6_final_slow.spef
	cp $$< $$@

$(2)/mhc_ff.spef: $(2)/6_final_fast.spef
	cp $$< $$@

$(2)/mhc_%.lib: $(2)/6_final.odb $(2)/mhc_%.spef flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(2)/logs && rm -f $$@
	set -o pipefail; BUILD_DIR=$(2) VIEW=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $(2)/logs/6_views_$$*.log
	@test -f $$@ || { echo "flow/views.tcl wrote no $$@"; exit 1; }

$(2)/mhc_%.sdc: $(2)/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(2)/mhc_$(corner).spef) flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(2)/logs && rm -f $$@
	set -o pipefail; BUILD_DIR=$(2) VIEW=$$* $$(OPENROAD) flow/views.tcl 2>&1 | tee $(2)/logs/6_views_$$*.log
	@test -f $$@ || { echo "flow/views.tcl wrote no $$@"; exit 1; }

$(2)/mhc.lef: $(2)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(2)/logs && rm -f $$@
	set -o pipefail; BUILD_DIR=$(2) VIEW=abstract $$(OPENROAD) flow/views.tcl 2>&1 | tee $(2)/logs/6_views_abstract.log
	@test -f $$@ || { echo "flow/views.tcl wrote no $$@"; exit 1; }
endef

$(eval $(call hand_off_views,views,$(BUILD_DIR)))
