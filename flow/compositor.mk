# PATHS
COMPOSITOR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
COMPOSITOR_CORES ?= 8
COMPOSITOR_ROUTE_CORES ?= 12
COMPOSITOR_WORK ?= $(COMPOSITOR_ROOT)/build/compositor
COMPOSITOR_CONFIG = $(COMPOSITOR_ROOT)/flow/compositor/config.mk
COMPOSITOR_STAMPS = $(COMPOSITOR_WORK)/stamps
COMPOSITOR_RESULTS = $(COMPOSITOR_WORK)/flow/results/ihp-sg13g2/compositor/base
COMPOSITOR_REPORTS = $(COMPOSITOR_WORK)/reports
COMPOSITOR_PLANE_DIR ?= $(COMPOSITOR_ROOT)/build/flow/abstract/plane
COMPOSITOR_PLATFORM ?= $(COMPOSITOR_ROOT)/build/platform/ihp-sg13g2
COMPOSITOR_PLANE_GDS = $(COMPOSITOR_ROOT)/build/flow/results/ihp-sg13g2/plane/base/6_final.gds
# Every tool of the top's flow runs with address randomization off, since some of OpenROAD's choices
# follow the order of pointers, and sees the checkout and build folder at the same paths in every
# checkout (fixed_paths.sh). Timing-driven global placement also runs on one thread (see place.done).
COMPOSITOR_MOUNT = /mnt
compositor_path = $(strip $(foreach path,$(abspath $(1)),$(if $(filter $(COMPOSITOR_ROOT)/build/%,$(path)),\
    $(patsubst $(COMPOSITOR_ROOT)/build/%,$(COMPOSITOR_MOUNT)/build/%,$(path)),\
    $(patsubst $(COMPOSITOR_ROOT)/%,$(COMPOSITOR_MOUNT)/compositor/%,$(path)))))
COMPOSITOR_ORFS = $(COMPOSITOR_ROOT)/flow/compositor/fixed_paths.sh $(COMPOSITOR_ROOT) $(COMPOSITOR_MOUNT) \
    $(MAKE) --no-print-directory -C $(COMPOSITOR_MOUNT)/compositor -j 1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(call compositor_path,$(COMPOSITOR_CONFIG)) WORK_HOME=$(call compositor_path,$(COMPOSITOR_WORK)/flow) \
    NUM_CORES=$(COMPOSITOR_CORES) PLANE_ABSTRACT_DIR=$(call compositor_path,$(COMPOSITOR_PLANE_DIR)) \
    PLATFORM_DIR=$(call compositor_path,$(COMPOSITOR_PLATFORM)) PLANE_GDS=$(call compositor_path,$(COMPOSITOR_PLANE_GDS))
COMPOSITOR_RUN_FLOW = $(COMPOSITOR_MOUNT)/compositor/flow/compositor

# STAGE INPUTS
COMPOSITOR_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
COMPOSITOR_INPUTS.synth = $(sort $(wildcard $(COMPOSITOR_ROOT)/rtl/*.v)) \
    $(COMPOSITOR_ROOT)/constraints/compositor_func.sdc \
    $(COMPOSITOR_CONFIG) \
    $(COMPOSITOR_ROOT)/flow/compositor/fixed_paths.sh \
    $(COMPOSITOR_PLANE_DIR)/plane.lef \
    $(COMPOSITOR_PLANE_DIR)/plane_slow.lib \
    $(COMPOSITOR_PLANE_DIR)/plane_fast.lib \
    $(COMPOSITOR_PLANE_DIR)/plane_typ.lib \
    $(COMPOSITOR_PLATFORM)/config.mk \
    $(foreach view,sg13g2_tech sg13g2_stdcell $(COMPOSITOR_MACROS),$(COMPOSITOR_PLATFORM)/lef/$(view).lef) \
    $(foreach view,sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C sg13g2_stdcell_typ_1p20V_25C,\
        $(COMPOSITOR_PLATFORM)/lib/$(view).lib) \
    $(foreach macro,$(COMPOSITOR_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
        $(COMPOSITOR_PLATFORM)/lib/$(macro)_$(corner).lib))
COMPOSITOR_INPUTS.floorplan = $(COMPOSITOR_STAMPS)/synth.hash \
    $(addprefix $(COMPOSITOR_ROOT)/flow/compositor/,scan_swap.tcl tracks.tcl routing_layers.tcl macro_place.tcl \
        pins.tcl south_pins.txt halos.tcl pdn.tcl repeater_bay.tcl)
COMPOSITOR_INPUTS.place = $(COMPOSITOR_STAMPS)/floorplan.hash \
    $(addprefix $(COMPOSITOR_ROOT)/flow/compositor/,global_place.tcl capture_cells.tcl scan_chains.tcl tie_cells.tcl)
COMPOSITOR_INPUTS.cts = $(COMPOSITOR_STAMPS)/place.hash \
    $(addprefix $(COMPOSITOR_ROOT)/flow/compositor/,cts_prepare.tcl cts.tcl)
COMPOSITOR_INPUTS.grt = $(COMPOSITOR_STAMPS)/cts.hash \
    $(addprefix $(COMPOSITOR_ROOT)/flow/compositor/,global_route.tcl macro_diodes.tcl channel_repeaters.tcl)
COMPOSITOR_INPUTS.route = $(COMPOSITOR_STAMPS)/grt.hash
COMPOSITOR_INPUTS.eco = $(COMPOSITOR_STAMPS)/route.hash \
    $(addprefix $(COMPOSITOR_ROOT)/flow/compositor/,extract.tcl eco.tcl macro_diodes.tcl weak_drivers.tcl) \
    $(COMPOSITOR_ROOT)/flow/eco_repair.tcl $(COMPOSITOR_ROOT)/flow/antenna.tcl
# The run settings go into the first stage's hash, so that every stage after it follows them
COMPOSITOR_SETTINGS.synth = no address randomization, paths under $(COMPOSITOR_MOUNT), global placement on 1 thread, \
    $(COMPOSITOR_CORES) threads, $(COMPOSITOR_ROUTE_CORES) threads from detailed routing
COMPOSITOR_SETTINGS.eco = $(COMPOSITOR_ECO_ROUNDS) $(COMPOSITOR_ANTENNA_ROUNDS)
COMPOSITOR_INPUTS.closure = $(COMPOSITOR_STAMPS)/eco.hash
COMPOSITOR_SETTINGS.closure = $(COMPOSITOR_CLOSURE_ROUND) $(COMPOSITOR_ANTENNA_ROUNDS)
COMPOSITOR_INPUTS.timing = $(COMPOSITOR_STAMPS)/closure.hash $(COMPOSITOR_ROOT)/flow/compositor/timing_eco.tcl
COMPOSITOR_SETTINGS.timing = $(COMPOSITOR_TIMING_ROUND) $(COMPOSITOR_ANTENNA_ROUNDS)
COMPOSITOR_INPUTS.finish = $(COMPOSITOR_STAMPS)/timing.hash \
    $(COMPOSITOR_PLANE_GDS) \
    $(foreach macro,$(COMPOSITOR_MACROS),$(COMPOSITOR_PLATFORM)/gds/$(macro).gds)

.PHONY: compositor-synth compositor-floorplan compositor-place compositor-cts compositor-route compositor-finish \
    compositor-grt compositor-eco compositor-closure compositor-timing compositor-report compositor-check compositor-corner-report compositor-picture compositor-clean
compositor-synth: $(COMPOSITOR_STAMPS)/synth.done
compositor-floorplan: $(COMPOSITOR_STAMPS)/floorplan.done
compositor-place: $(COMPOSITOR_STAMPS)/place.done
compositor-cts: $(COMPOSITOR_STAMPS)/cts.done
compositor-grt: $(COMPOSITOR_STAMPS)/grt.done
compositor-route: $(COMPOSITOR_STAMPS)/route.done
compositor-eco: $(COMPOSITOR_STAMPS)/eco.done
compositor-closure: $(COMPOSITOR_STAMPS)/closure.done
compositor-timing: $(COMPOSITOR_STAMPS)/timing.done
compositor-finish: $(COMPOSITOR_STAMPS)/finish.done

# STAGES
# A stage runs when the hash of its inputs changes, since every checkout is laid down anew with new dates.
# The hash file is rewritten only when its content changes, so its own date follows the content. A missing
# input fails here rather than in the middle of a stage.
$(COMPOSITOR_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(COMPOSITOR_INPUTS.$*); do \
	    test -f $$file || { echo "compositor: missing input $$file" >&2; exit 1; }; \
	done
	@{ for file in $(COMPOSITOR_INPUTS.$*); do sha256sum < $$file; done; \
	    $(if $(COMPOSITOR_SETTINGS.$*),echo '$(COMPOSITOR_SETTINGS.$*)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compositor: $* inputs changed"; fi

$(COMPOSITOR_STAMPS)/floorplan.hash: $(COMPOSITOR_STAMPS)/synth.hash
$(COMPOSITOR_STAMPS)/place.hash: $(COMPOSITOR_STAMPS)/floorplan.hash
$(COMPOSITOR_STAMPS)/cts.hash: $(COMPOSITOR_STAMPS)/place.hash
$(COMPOSITOR_STAMPS)/grt.hash: $(COMPOSITOR_STAMPS)/cts.hash
$(COMPOSITOR_STAMPS)/route.hash: $(COMPOSITOR_STAMPS)/grt.hash
$(COMPOSITOR_STAMPS)/eco.hash: $(COMPOSITOR_STAMPS)/route.hash
$(COMPOSITOR_STAMPS)/closure.hash: $(COMPOSITOR_STAMPS)/eco.hash
$(COMPOSITOR_STAMPS)/timing.hash: $(COMPOSITOR_STAMPS)/closure.hash
$(COMPOSITOR_STAMPS)/finish.hash: $(COMPOSITOR_STAMPS)/timing.hash

$(COMPOSITOR_STAMPS)/synth.done: $(COMPOSITOR_STAMPS)/synth.hash
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@
	@$(call stage_end,compositor,synth)

$(COMPOSITOR_STAMPS)/floorplan.done: $(COMPOSITOR_STAMPS)/floorplan.hash $(COMPOSITOR_STAMPS)/synth.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-floorplan
	touch $@
	@$(call stage_end,compositor,floorplan)

# Timing-driven global placement runs on one thread. On eight, each run wrote a database that differed
# from the last in content that its DEF does not show, even with address randomization off, and the
# repair after it then buffered high-fanout nets differently (release run R3).
$(COMPOSITOR_STAMPS)/place.done: $(COMPOSITOR_STAMPS)/place.hash $(COMPOSITOR_STAMPS)/floorplan.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(COMPOSITOR_ORFS) NUM_CORES=1 do-3_3_place_gp
	$(COMPOSITOR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@
	@$(call stage_end,compositor,place)

$(COMPOSITOR_STAMPS)/cts.done: $(COMPOSITOR_STAMPS)/cts.hash $(COMPOSITOR_STAMPS)/place.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-cts
	touch $@
	@$(call stage_end,compositor,cts)

# Global routing is a stage of its own, since congestion and timing are judged there before the
# detailed router's hour is spent.
$(COMPOSITOR_STAMPS)/grt.done: $(COMPOSITOR_STAMPS)/grt.hash $(COMPOSITOR_STAMPS)/cts.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-5_1_grt
	touch $@
	@$(call stage_end,compositor,grt)

$(COMPOSITOR_STAMPS)/route.done: $(COMPOSITOR_STAMPS)/route.hash $(COMPOSITOR_STAMPS)/grt.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) NUM_CORES=$(COMPOSITOR_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
	@$(call stage_end,compositor,route)

# The repair on the routed database reads the router's 5_2_route.odb, so the stage can run again. It
# ran in three rounds up to run C16, and in one from run C17, whose changes are timed on global routes.
# A second round, on the extraction of the first round's detailed route, repairs what those estimates
# missed: in run R8 the first round read setup +0.179 ns on them and sign-off -0.084 ns, through an
# xor2_1 whose wire the detailed route had made 58.7 fF. The second round changes far fewer nets.
# Its antenna rounds each run in a session of their own, because a second detailed route in one session
# started over the whole top (63,716 markers after 68 diodes on 33 nets in run C25, against 6,318 for
# the repair's 790 nets in the first). A round that places no diode ends them.
COMPOSITOR_ECO_ROUNDS = 5_2_route:5_4_eco 5_4_eco:5_5_eco
COMPOSITOR_ANTENNA_ROUNDS = 1 2 3 4 5
compositor_eco_round = \
	$(COMPOSITOR_ORFS) NUM_CORES=$(COMPOSITOR_ROUTE_CORES) ECO_INPUT=$(1).odb RUN_SCRIPT=$(COMPOSITOR_RUN_FLOW)/extract.tcl \
	    RUN_LOG_NAME_STEM=$(2)_extract run || exit 1; \
	$(COMPOSITOR_ORFS) NUM_CORES=$(COMPOSITOR_ROUTE_CORES) ECO_INPUT=$(1).odb ECO_OUTPUT=$(2).odb \
	    RUN_SCRIPT=$(COMPOSITOR_RUN_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$(2) run || exit 1
compositor_antenna_rounds = \
	for round in $(COMPOSITOR_ANTENNA_ROUNDS); do \
	    $(COMPOSITOR_ORFS) NUM_CORES=$(COMPOSITOR_ROUTE_CORES) ECO_OUTPUT=$(1).odb ANTENNA_ROUND=$$round \
	        RUN_SCRIPT=$(COMPOSITOR_RUN_FLOW)/../antenna.tcl RUN_LOG_NAME_STEM=$(1)_antenna_$$round run || exit 1; \
	    if [ "$$(cat $(COMPOSITOR_RESULTS)/$(1)_antenna_$$round.txt)" = 0 ]; then break; fi; \
	done
$(COMPOSITOR_STAMPS)/eco.done: $(COMPOSITOR_STAMPS)/eco.hash $(COMPOSITOR_STAMPS)/route.done
	@$(stage_start)
	$(foreach round,$(COMPOSITOR_ECO_ROUNDS),$(call compositor_eco_round,$(firstword $(subst :, ,$(round))),$(lastword $(subst :, ,$(round))));)
	$(call compositor_antenna_rounds,$(lastword $(subst :, ,$(lastword $(COMPOSITOR_ECO_ROUNDS)))))
	touch $@
	@$(call stage_end,compositor,eco)

# CLOSURE ON THE ROUTED DATABASE
# One more repair round on the extraction of the antenna-repaired database. The second round times the
# nets that it changes on placement estimates, and in run R14 it split the 230 fF net of a sg13g2_buf_1
# with a buffer beyond the alpha banks. The detailed route took that net around them (200 fF of wire),
# and sign-off read -0.116 ns through it where the round's estimates read +0.176 ns.
COMPOSITOR_CLOSURE_ROUND = 5_5_eco:5_6_eco
$(COMPOSITOR_STAMPS)/closure.done: $(COMPOSITOR_STAMPS)/closure.hash $(COMPOSITOR_STAMPS)/eco.done
	@$(stage_start)
	$(call compositor_eco_round,$(firstword $(subst :, ,$(COMPOSITOR_CLOSURE_ROUND))),$(lastword $(subst :, ,$(COMPOSITOR_CLOSURE_ROUND))))
	$(call compositor_antenna_rounds,$(lastword $(subst :, ,$(COMPOSITOR_CLOSURE_ROUND))))
	touch $@
	@$(call stage_end,compositor,closure)

# TIMING ECO ON THE CLOSED DATABASE
# Cells are resized on an extraction scaled as the hand-off views' is (timing_eco.tcl), and the resized
# cells' nets are routed again, with antenna rounds of their own.
COMPOSITOR_TIMING_ROUND = 5_6_eco:5_7_eco
compositor_timing_run = $(COMPOSITOR_ORFS) NUM_CORES=$(COMPOSITOR_ROUTE_CORES) \
    ECO_INPUT=$(firstword $(subst :, ,$(COMPOSITOR_TIMING_ROUND))).odb ECO_OUTPUT=$(lastword $(subst :, ,$(COMPOSITOR_TIMING_ROUND))).odb \
    RUN_SCRIPT=$(COMPOSITOR_RUN_FLOW)/timing_eco.tcl TIMING_STEP=$(1) RUN_LOG_NAME_STEM=$(lastword $(subst :, ,$(COMPOSITOR_TIMING_ROUND)))_$(1) run
$(COMPOSITOR_STAMPS)/timing.done: $(COMPOSITOR_STAMPS)/timing.hash $(COMPOSITOR_STAMPS)/closure.done
	@$(stage_start)
	$(call compositor_timing_run,extract)
	$(call compositor_timing_run,repair)
	$(call compositor_antenna_rounds,$(lastword $(subst :, ,$(COMPOSITOR_TIMING_ROUND))))
	cp $(COMPOSITOR_RESULTS)/$(lastword $(subst :, ,$(COMPOSITOR_TIMING_ROUND))).odb $(COMPOSITOR_RESULTS)/5_route.odb
	touch $@
	@$(call stage_end,compositor,timing)

$(COMPOSITOR_STAMPS)/finish.done: $(COMPOSITOR_STAMPS)/finish.hash $(COMPOSITOR_STAMPS)/timing.done
	@$(stage_start)
	$(COMPOSITOR_ORFS) do-finish do-gds
	touch $@
	@$(call stage_end,compositor,finish)

# REPORTS AND CHECKS
compositor-report: $(COMPOSITOR_STAMPS)/place.done
	@mkdir -p $(COMPOSITOR_REPORTS)
	$(COMPOSITOR_ORFS) REPORT_DIR=$(COMPOSITOR_REPORTS) \
	    RUN_SCRIPT=$(COMPOSITOR_RUN_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place run

compositor-check: $(COMPOSITOR_STAMPS)/place.done
	TOP_DB=$(COMPOSITOR_RESULTS)/3_place.odb SOUTH_PINS=$(COMPOSITOR_ROOT)/flow/compositor/south_pins.txt \
	    FLOW_CONFIG=$(COMPOSITOR_CONFIG) \
	    openroad -no_init -no_splash -exit -threads 6 $(COMPOSITOR_ROOT)/flow/check_top_floorplan.tcl

# TIMING BY CORNER
# Slack, worst paths, electrical misses and clock arrivals at each kind of sink, one corner to a
# session, on the final database with its extracted parasitics or on COMPOSITOR_REPORT_STAGE
COMPOSITOR_REPORT_STAGE ?= 6_final
COMPOSITOR_LIBS.slow = $(COMPOSITOR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(COMPOSITOR_MACROS),$(COMPOSITOR_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(COMPOSITOR_PLANE_DIR)/plane_slow.lib
COMPOSITOR_LIBS.fast = $(COMPOSITOR_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(COMPOSITOR_MACROS),$(COMPOSITOR_PLATFORM)/lib/$(macro)_fast_1p32V_m55C.lib) \
    $(COMPOSITOR_PLANE_DIR)/plane_fast.lib

.PHONY: compositor-corner-report
compositor-corner-report:
	@mkdir -p $(COMPOSITOR_REPORTS)
	set -e; $(foreach corner,slow fast,TOP_DB=$(COMPOSITOR_RESULTS)/$(COMPOSITOR_REPORT_STAGE).odb \
	    TOP_SDC=$(COMPOSITOR_RESULTS)/$(COMPOSITOR_REPORT_STAGE).sdc \
	    $(if $(filter 6_final,$(COMPOSITOR_REPORT_STAGE)),TOP_SPEF=$(COMPOSITOR_RESULTS)/6_final.spef) \
	    REPORT_CORNER=$(corner) REPORT_LIBRARIES="$(COMPOSITOR_LIBS.$(corner))" PLATFORM_DIR=$(abspath $(COMPOSITOR_PLATFORM)) \
	    openroad -no_init -no_splash -exit -threads 6 $(COMPOSITOR_ROOT)/flow/compositor/report_corner.tcl \
	    > $(COMPOSITOR_REPORTS)/$(COMPOSITOR_REPORT_STAGE)_$(corner).rpt;)

# LAYOUT PICTURE
# The routed top with its cells, macros and signal wires, half a pixel for each micron
compositor-picture: $(COMPOSITOR_STAMPS)/finish.done
	@mkdir -p $(COMPOSITOR_REPORTS)
	TOP_DB=$(COMPOSITOR_RESULTS)/6_final.odb TOP_PICTURE=$(COMPOSITOR_REPORTS)/compositor_route.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads 6 $(COMPOSITOR_ROOT)/flow/compositor/picture.tcl
	test -s $(COMPOSITOR_REPORTS)/compositor_route.png

compositor-clean:
	rm -rf $(COMPOSITOR_WORK)/flow $(COMPOSITOR_STAMPS) $(COMPOSITOR_REPORTS)

.PHONY: FORCE
FORCE:
