# ============================================================================
# backend.mk  Make rules from clock tree to hand-off views
# ============================================================================

# Included by flow.mk after its stage rules, whose STAMP, OPENROAD, LOG_DIR,
# SDC_FILES and FORCE these rules use.

PYTHON_EXE ?= python3

.PHONY: cts grt route post-route finish gds views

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
$(eval $(call backend_stage,cts,cts.tcl,4_cts.odb,$(BUILD_DIR)/3_place.odb flow/backend.tcl,4_cts,,$(CTS_THREADS)))

# Global routing is a target of its own, so that its overflow and timing can
# be judged before detailed routing starts.
$(eval $(call backend_stage,grt,route.tcl,5_1_grt.odb,$(BUILD_DIR)/4_cts.odb flow/backend.tcl,5_1_grt,ROUTE_STEP=global))
$(eval $(call backend_stage,route,route.tcl,5_route.odb,$(BUILD_DIR)/5_1_grt.odb flow/backend.tcl,5_2_route,ROUTE_STEP=detailed,$(ROUTE_THREADS)))

# Repair on the extracted routed block. Its detailed routing runs alone on
# the machine, like the route stage's, with a thread count of its own,
# fixed so that it repeats.
POST_ROUTE_THREADS ?= 14
$(eval $(call backend_stage,post-route,post_route.tcl,5_3_post_route.odb,$(BUILD_DIR)/5_route.odb flow/backend.tcl flow/extract.tcl,5_3_post_route,,$(POST_ROUTE_THREADS)))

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

# One session for each corner's timing model, and one for the abstract and
# the constraints.
VIEW_FILES := $(addprefix $(BUILD_DIR)/,mhc_slow.lib mhc_fast.lib mhc.lef mhc.sdc)
views: $(VIEW_FILES)

$(BUILD_DIR)/mhc_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_%.spef flow/views.tcl
	@mkdir -p $(LOG_DIR) && rm -f $@
	set -o pipefail; VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/6_views_$*.log

$(BUILD_DIR)/mhc.lef $(BUILD_DIR)/mhc.sdc &: $(BUILD_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(LOG_DIR) && rm -f $(BUILD_DIR)/mhc.lef $(BUILD_DIR)/mhc.sdc
	set -o pipefail; VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG_DIR)/6_views_abstract.log
