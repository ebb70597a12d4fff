# STAGE TIMES
# Every stage of both flows adds its level, name, wall time in seconds and end time to build/stage_times.tsv.
STAGE_TIMES = $(CURDIR)/build/stage_times.tsv
STAGE_CLOCKS = $(CURDIR)/build/stage_clocks
stage_start = mkdir -p $(STAGE_CLOCKS) && date +%s > $(STAGE_CLOCKS)/$(notdir $@)
stage_end = printf '%s\t%s\t%s\t%s\n' $(1) $(2) $$(( $$(date +%s) - $$(cat $(STAGE_CLOCKS)/$(notdir $@)) )) \
	$$(date -u +%FT%TZ) >> $(STAGE_TIMES)

include flow/plane.mk
include flow/compositor.mk
include flow/checks.mk
include flow/handoff.mk
include flow/unit_cells.mk

# The top reads the plane's views, so with the plane's own views its flow waits for them. CI's early
# top synthesis reads views of the placed plane instead.
ifeq ($(abspath $(COMPOSITOR_PLANE_DIR)),$(abspath $(PLANE_ABSTRACT)))
$(COMPOSITOR_STAMPS)/synth.hash: | plane-abstract
endif

SIGNOFF_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: ci model-test cases-check unit-test bench coverage mutants early signoff FORCE
FORCE:

# CONTINUOUS INTEGRATION
ci:
	tests/ci.sh

# VERIFICATION
model-test:
	python3 -m pytest -q model

cases-check:
	python3 tests/gen_cases.py
	git diff --exit-code --stat tests/cases

unit-test:
	NUM_CORES=$(SIGNOFF_CORES) tests/units/run.sh

bench:
	signoff run signoff/compositor.toml --only lock,design,bench --out build/signoff/bench-compositor -j $(SIGNOFF_CORES)
	signoff run signoff/plane.toml --only lock,design,bench --out build/signoff/bench-plane -j $(SIGNOFF_CORES)

coverage:
	signoff run signoff/compositor.toml --only coverage --out build/signoff/coverage-compositor -j $(SIGNOFF_CORES)
	signoff run signoff/plane.toml --only coverage --out build/signoff/coverage-plane -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/compositor.toml --only mutants --out build/signoff/mutants-compositor -j $(SIGNOFF_CORES)
	signoff run signoff/plane.toml --only mutants --out build/signoff/mutants-plane -j $(SIGNOFF_CORES)

# EARLY SIGN-OFF CHECKS
# plane-early is in the plane's own make file.
.PHONY: plane-abstract-placed compositor-early
# The top's synthesis needs only the plane's ports and outline, so CI writes the plane's views from
# its placed database into a folder of their own.
PLANE_PLACED_ABSTRACT = $(PLANE_WORK)/abstract-placed/plane
plane-abstract-placed: PLANE_ABSTRACT = $(PLANE_PLACED_ABSTRACT)
plane-abstract-placed: PLANE_ABSTRACT_ODB = $(PLANE_RESULTS)/3_place.odb
plane-abstract-placed: plane-place
	$(PLANE_ABSTRACT_RUN)

COMPOSITOR_EARLY_WORK = $(CURDIR)/build/compositor-early
compositor-early: plane-abstract-placed
	$(MAKE) --no-print-directory compositor-synth COMPOSITOR_PLANE_DIR=$(PLANE_PLACED_ABSTRACT) \
		COMPOSITOR_WORK=$(COMPOSITOR_EARLY_WORK)
	signoff run signoff/compositor.toml --early \
		$(COMPOSITOR_EARLY_WORK)/flow/results/ihp-sg13g2/compositor/base/1_2_yosys.v \
		--out build/signoff/early-compositor -j 2

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level, then the project's own
# checks. The plane's sign-off runs beside the top's flow, which needs only the plane's views. Every step
# runs, and the target fails unless each level gives SIGNOFF PASS and every own check passes.
.PHONY: signoff signoff-plane signoff-compositor own-checks antenna-gds
PLANE_SIGNOFF_CORES ?= 3
COMPOSITOR_SIGNOFF_CORES ?= 12

signoff-plane: plane-abstract
	@$(stage_start)
	@mkdir -p build/signoff
	signoff run signoff/plane.toml --out build/signoff/plane -j $(PLANE_SIGNOFF_CORES) > build/signoff/plane.log 2>&1; \
	    status=$$?; tail -n 3 build/signoff/plane.log; \
	    $(call stage_end,plane,signoff); exit $$status

# The top's LVS takes the plane as clean only from the plane's own sign-off report, which a plane run
# empties while it works: a top run started beside it failed LVS on the plane (run C27). In a run from
# an empty build the plane's sign-off (22 to 26 minutes) should end during the top's flow (about 80
# minutes), so the order should cost nothing there; no such run has yet been made.
signoff-compositor: compositor-finish | signoff-plane
	@$(stage_start)
	@mkdir -p build/signoff
	signoff run signoff/compositor.toml --out build/signoff/compositor -j $(COMPOSITOR_SIGNOFF_CORES) \
	    > build/signoff/compositor.log 2>&1; \
	    status=$$?; tail -n 3 build/signoff/compositor.log; \
	    $(call stage_end,compositor,signoff); exit $$status

# The project's own checks run beside the top's sign-off, once both levels and their hand-off views are
# built: flat timing reads the hand-off views. The south pin order check joins them.
own-checks: plane-abstract compositor-finish handoff-compositor
	@status=0; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory sram-pins-check || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory target-check || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	exit $$status

# The GDS antenna check of the top runs beside the other checks, since it takes over half an hour.
antenna-gds: compositor-finish
	@$(MAKE) --no-print-directory antenna-check

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-plane signoff-compositor own-checks antenna-gds || status=1; \
	for level in plane compositor; do \
	    tail -n 1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS' || { echo "$$level: not signed off"; status=1; }; \
	done; \
	exit $$status
