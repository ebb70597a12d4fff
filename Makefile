include flow/plane.mk
include flow/compositor.mk
include flow/checks.mk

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
# checks. Every step runs, and the target fails unless each level gives SIGNOFF PASS and every own check passes.
.PHONY: signoff
signoff: plane-abstract compositor-finish
	@status=0; \
	mkdir -p build/signoff; \
	for level in plane compositor; do \
	    signoff run signoff/$$level.toml --out build/signoff/$$level -j $(SIGNOFF_CORES) 2>&1 | tee build/signoff/$$level.log; \
	    tail -n 1 build/signoff/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory target-check || status=1; \
	exit $$status
