PLANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLANE_FLOW := $(PLANE_ROOT)/flow/plane
PLANE_WORK := $(PLANE_ROOT)/build/flow
PLANE_STAMPS := $(PLANE_WORK)/stamps/plane
PLANE_PLATFORM := $(PLANE_ROOT)/build/platform/ihp-sg13g2
PLANE_REPORTS := $(PLANE_WORK)/reports/ihp-sg13g2/plane/base
PLANE_RESULTS := $(PLANE_WORK)/results/ihp-sg13g2/plane/base
PLANE_LOGS := $(PLANE_WORK)/logs/ihp-sg13g2/plane/base
PLANE_CORES ?= 14
PLANE_ROUTE_CORES ?= 14
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

PLANE_RTL_DIRS := $(PLANE_ROOT)/rtl
PLANE_RTL_FILES := $(shell python3 $(PLANE_FLOW)/rtl_files.py plane $(PLANE_RTL_DIRS))

PLANE_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PLANE_FLOW)/config.mk \
	WORK_HOME=$(PLANE_WORK) NUM_CORES=$(PLANE_CORES) PLANE_RTL_DIRS="$(PLANE_RTL_DIRS)" \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)

# STAGE HASHES
# A stage runs again only when the content of its inputs or of an earlier stage's inputs changes.
# File dates are not used, because the checkout is laid anew for every run.
plane_hash = $(shell (echo "$(1)"; cat $(2)) | sha256sum | cut -c1-16)

PLANE_TOOLS := $(shell (openroad -version; yosys -V; find $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_HOME)/scripts \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram -type f -printf '%P:%s ') 2>&1 | sha256sum)
PLANE_PLATFORM_HASH := $(call plane_hash,$(PLANE_TOOLS),$(PLANE_ROOT)/flow/platform/setup.sh)
PLANE_SYNTH_HASH := $(call plane_hash,$(PLANE_PLATFORM_HASH),$(PLANE_RTL_FILES) $(PLANE_FLOW)/rtl_files.py \
	$(PLANE_FLOW)/config.mk $(PLANE_ROOT)/constraints/plane_func.sdc)
PLANE_FLOORPLAN_HASH := $(call plane_hash,$(PLANE_SYNTH_HASH),$(addprefix $(PLANE_FLOW)/,scan_swap.tcl \
	macro_place.tcl pins.tcl tapcell.tcl channel.tcl pdn.tcl make_tracks.tcl fastroute.tcl))
PLANE_PLACE_HASH := $(call plane_hash,$(PLANE_FLOORPLAN_HASH),$(addprefix $(PLANE_FLOW)/,global_place.tcl place_checks.tcl))
PLANE_CTS_HASH := $(call plane_hash,$(PLANE_PLACE_HASH),$(PLANE_FLOW)/cts_prepare.tcl $(PLANE_FLOW)/cts.tcl)
PLANE_ROUTE_HASH := $(call plane_hash,$(PLANE_CTS_HASH),$(PLANE_FLOW)/fastroute.tcl)
PLANE_ANTENNA_ROUNDS = 1 2 3 4 5
PLANE_ECO_HASH := $(call plane_hash,$(PLANE_ROUTE_HASH) $(PLANE_ANTENNA_ROUNDS),$(PLANE_FLOW)/extract.tcl \
	$(PLANE_FLOW)/eco.tcl $(PLANE_ROOT)/flow/eco_repair.tcl $(PLANE_ROOT)/flow/antenna.tcl)
PLANE_DIODES_HASH := $(call plane_hash,$(PLANE_ECO_HASH),$(PLANE_FLOW)/port_diodes.tcl)
PLANE_NAMES_HASH := $(call plane_hash,$(PLANE_DIODES_HASH),$(PLANE_FLOW)/names.tcl)
PLANE_FINISH_HASH := $(call plane_hash,$(PLANE_NAMES_HASH),$(PLANE_FLOW)/config.mk)
PLANE_ABSTRACT_HASH := $(call plane_hash,$(PLANE_FINISH_HASH),$(PLANE_FLOW)/abstract.tcl)

# STAGES
.PHONY: plane-platform plane-synth plane-floorplan plane-place plane-cts plane-route plane-eco plane-diodes plane-finish \
	plane-abstract plane-ci

plane-platform: $(PLANE_STAMPS)/platform-$(PLANE_PLATFORM_HASH)
plane-synth: $(PLANE_STAMPS)/synth-$(PLANE_SYNTH_HASH)
plane-floorplan: $(PLANE_STAMPS)/floorplan-$(PLANE_FLOORPLAN_HASH)
plane-place: $(PLANE_STAMPS)/place-$(PLANE_PLACE_HASH)
plane-cts: $(PLANE_STAMPS)/cts-$(PLANE_CTS_HASH)
plane-route: $(PLANE_STAMPS)/route-$(PLANE_ROUTE_HASH)
plane-eco: $(PLANE_STAMPS)/eco-$(PLANE_ECO_HASH)
plane-diodes: $(PLANE_STAMPS)/diodes-$(PLANE_DIODES_HASH)
plane-finish: $(PLANE_STAMPS)/finish-$(PLANE_FINISH_HASH)
plane-abstract: $(PLANE_STAMPS)/abstract-$(PLANE_ABSTRACT_HASH)

$(PLANE_STAMPS)/platform-$(PLANE_PLATFORM_HASH):
	@$(stage_start)
	$(PLANE_ROOT)/flow/platform/setup.sh $(PLANE_PLATFORM)
	$(PLANE_ROOT)/flow/platform/check_views.sh $(PLANE_PLATFORM) $(PLANE_PLATFORM) $(PLANE_ROOT)/rtl
	mkdir -p $(@D) && rm -f $(@D)/platform-* && touch $@
	@$(call stage_end,plane,platform)

$(PLANE_STAMPS)/synth-$(PLANE_SYNTH_HASH): | $(PLANE_STAMPS)/platform-$(PLANE_PLATFORM_HASH)
	@$(stage_start)
	rm -f $(@D)/synth-*
	$(PLANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
	@$(call stage_end,plane,synth)

$(PLANE_STAMPS)/floorplan-$(PLANE_FLOORPLAN_HASH): | $(PLANE_STAMPS)/synth-$(PLANE_SYNTH_HASH)
	@$(stage_start)
	rm -f $(@D)/floorplan-*
	$(PLANE_ORFS) do-floorplan
	touch $@
	@$(call stage_end,plane,floorplan)

$(PLANE_STAMPS)/place-$(PLANE_PLACE_HASH): | $(PLANE_STAMPS)/floorplan-$(PLANE_FLOORPLAN_HASH)
	@$(stage_start)
	rm -f $(@D)/place-*
	$(PLANE_ORFS) do-place
	touch $@
	@$(call stage_end,plane,place)

$(PLANE_STAMPS)/cts-$(PLANE_CTS_HASH): | $(PLANE_STAMPS)/place-$(PLANE_PLACE_HASH)
	@$(stage_start)
	rm -f $(@D)/cts-*
	$(PLANE_ORFS) do-cts
	touch $@
	@$(call stage_end,plane,cts)

# Run P7 ended its global route with one Metal5 edge over by one track after 30 rounds. The router gets
# more rounds, and a last overflow of a few edges is left to the detailed router, whose markers decide.
PLANE_GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose

$(PLANE_STAMPS)/route-$(PLANE_ROUTE_HASH): | $(PLANE_STAMPS)/cts-$(PLANE_CTS_HASH)
	@$(stage_start)
	rm -f $(@D)/route-*
	$(PLANE_ORFS) NUM_CORES=$(PLANE_ROUTE_CORES) GLOBAL_ROUTE_ARGS="$(PLANE_GLOBAL_ROUTE_ARGS)" do-route
	touch $@
	@$(call stage_end,plane,route)

# The repair on the routed database reads the router's 5_2_route.odb and writes its own, so it can run again.
# Its antenna rounds each run in a session of their own, as at the top. In run R14 the repair's session
# routed the whole plane again after its first 70 diodes (60,346 markers at the start), took 3 h 44 min
# over it, and left 64 nets over the antenna limit. A round that places no diode ends them.
plane_antenna_rounds = \
	for round in $(PLANE_ANTENNA_ROUNDS); do \
	    $(PLANE_ORFS) NUM_CORES=$(PLANE_ROUTE_CORES) ECO_OUTPUT=$(1).odb ANTENNA_ROUND=$$round \
	        RUN_SCRIPT=$(PLANE_ROOT)/flow/antenna.tcl RUN_LOG_NAME_STEM=$(1)_antenna_$$round run || exit 1; \
	    if [ "$$(cat $(PLANE_RESULTS)/$(1)_antenna_$$round.txt)" = 0 ]; then break; fi; \
	done

$(PLANE_STAMPS)/eco-$(PLANE_ECO_HASH): | $(PLANE_STAMPS)/route-$(PLANE_ROUTE_HASH)
	@$(stage_start)
	rm -f $(@D)/eco-*
	$(PLANE_ORFS) NUM_CORES=$(PLANE_ROUTE_CORES) RUN_SCRIPT=$(PLANE_FLOW)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(PLANE_ORFS) NUM_CORES=$(PLANE_ROUTE_CORES) RUN_SCRIPT=$(PLANE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call plane_antenna_rounds,5_4_eco)
	touch $@
	@$(call stage_end,plane,eco)

# DIODES BEHIND THE INPUT PORTS
# A diode beside every gate that an input port drives (port_diodes.tcl), placed once the repair has
# added its last cell, and the port nets routed again
PLANE_DIODES = 5_4_eco:5_4_diodes
$(PLANE_STAMPS)/diodes-$(PLANE_DIODES_HASH): | $(PLANE_STAMPS)/eco-$(PLANE_ECO_HASH)
	@$(stage_start)
	rm -f $(@D)/diodes-*
	$(PLANE_ORFS) NUM_CORES=$(PLANE_ROUTE_CORES) ECO_INPUT=$(firstword $(subst :, ,$(PLANE_DIODES))).odb \
	    ECO_OUTPUT=$(lastword $(subst :, ,$(PLANE_DIODES))).odb RUN_SCRIPT=$(PLANE_FLOW)/port_diodes.tcl \
	    RUN_LOG_NAME_STEM=$(lastword $(subst :, ,$(PLANE_DIODES))) run
	$(call plane_antenna_rounds,$(lastword $(subst :, ,$(PLANE_DIODES))))
	touch $@
	@$(call stage_end,plane,diodes)

$(PLANE_STAMPS)/names-$(PLANE_NAMES_HASH): | $(PLANE_STAMPS)/diodes-$(PLANE_DIODES_HASH)
	@$(stage_start)
	rm -f $(@D)/names-*
	$(PLANE_ORFS) ECO_INPUT=$(lastword $(subst :, ,$(PLANE_DIODES))).odb RUN_SCRIPT=$(PLANE_FLOW)/names.tcl \
	    RUN_LOG_NAME_STEM=5_5_names run
	touch $@
	@$(call stage_end,plane,names)

$(PLANE_STAMPS)/finish-$(PLANE_FINISH_HASH): | $(PLANE_STAMPS)/names-$(PLANE_NAMES_HASH)
	@$(stage_start)
	rm -f $(@D)/finish-*
	$(PLANE_ORFS) do-finish do-gds
	touch $@
	@$(call stage_end,plane,finish)

# ABSTRACT FOR THE TOP
# LEF and one Liberty view a corner, each corner in an openroad session of its own
PLANE_ABSTRACT := $(PLANE_WORK)/abstract/plane

$(PLANE_STAMPS)/abstract-$(PLANE_ABSTRACT_HASH): | $(PLANE_STAMPS)/finish-$(PLANE_FINISH_HASH)
	@$(stage_start)
	rm -f $(@D)/abstract-*
	$(PLANE_ABSTRACT_RUN)
	$(PLANE_ROOT)/flow/platform/check_views.sh $(PLANE_ABSTRACT) $(PLANE_PLATFORM) $(PLANE_ROOT)/rtl
	touch $@
	@$(call stage_end,plane,abstract)

PLANE_ABSTRACT_ODB ?= $(PLANE_RESULTS)/6_final.odb
PLANE_ABSTRACT_RUN = for corner in fast typ slow; do \
	PLANE_CORNER=$$corner PLANE_ODB=$(PLANE_ABSTRACT_ODB) PLANE_SPEF=$(PLANE_RESULTS)/6_final.spef \
	PLANE_SDC=$(PLANE_ROOT)/constraints/plane_func.sdc PLANE_ABSTRACT_DIR=$(PLANE_ABSTRACT) \
	PLATFORM_DIR=$(PLANE_PLATFORM) openroad -exit -no_init -threads $(PLANE_CORES) $(PLANE_FLOW)/abstract.tcl \
	> $(PLANE_LOGS)/7_abstract_$$corner.log 2>&1 || { tail -20 $(PLANE_LOGS)/7_abstract_$$corner.log; exit 1; }; done

# EARLY SIGN-OFF CHECKS
# Constraints and exceptions of both modes on the placed plane
.PHONY: plane-early
plane-early: plane-place
	cd $(PLANE_ROOT) && signoff run signoff/plane.toml --early $(PLANE_RESULTS)/3_place.odb --out $(PLANE_WORK)/early -j $(PLANE_CORES)

# LAYOUT PICTURE
# The placed database, or PLANE_PICTURE_ODB, as a PNG beside the flow's reports
PLANE_PICTURE_ODB ?= $(PLANE_RESULTS)/3_place.odb
PLANE_PICTURE ?= $(PLANE_REPORTS)/$(basename $(notdir $(PLANE_PICTURE_ODB))).png

.PHONY: plane-picture
plane-picture:
	PLANE_ODB=$(PLANE_PICTURE_ODB) PLANE_PICTURE=$(PLANE_PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads $(PLANE_CORES) $(PLANE_FLOW)/picture.tcl
	test -s $(PLANE_PICTURE)

# CI GATE THROUGH PLACEMENT
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply pin, a floorplan or scan target missed, or a 1024x64 view among the results.
plane-ci: plane-place
	$(PLANE_FLOW)/place_gate.sh $(PLANE_REPORTS) $(PLANE_LOGS)
	PLANE_ODB=$(PLANE_RESULTS)/3_place.odb openroad -exit -no_init -threads $(PLANE_CORES) \
		$(PLANE_ROOT)/flow/check_floorplan.tcl
	$(PLANE_ROOT)/flow/platform/check_views.sh $(PLANE_RESULTS) $(PLANE_PLATFORM) $(PLANE_ROOT)/rtl
