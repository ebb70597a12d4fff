CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_THREADS ?= 3
CHECKS_WORK := $(CHECKS_ROOT)/build/scripts
CHECKS_PLANE_RESULTS := $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/plane/base
CHECKS_TOP_RESULTS := $(CHECKS_ROOT)/build/compositor/flow/results/ihp-sg13g2/compositor/base
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: scan-check reset-check sram-pins-check flat-timing target-check antenna-check antenna-cases stage-order

# SIMULATION
# Every check of a target runs, and the target fails if any of them failed.
scan-check:
	@status=0; \
	for level in plane compositor; do \
	    $(CHECKS_ROOT)/tests/scan/run.sh $$level || status=1; \
	done; \
	exit $$status

reset-check:
	@status=0; \
	for level in plane compositor; do \
	    $(CHECKS_ROOT)/tests/reset/run.sh $$level || status=1; \
	done; \
	exit $$status

sram-pins-check:
	@$(CHECKS_ROOT)/tests/sram_pins/run.sh

# FLAT TIMING
# One sta session for each mode and corner, on the hand-off views of both levels.
FLAT_DESIGN ?= compositor

flat-timing:
	@mkdir -p $(CHECKS_WORK)/flat_timing
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(CHECKS_WORK)/flat_timing/$(FLAT_DESIGN)_$${mode}_$$corner.log; \
	        FLAT_DESIGN=$(FLAT_DESIGN) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -no_splash \
	            -threads $(CHECKS_THREADS) -exit $(CHECKS_ROOT)/flow/flat_timing.tcl > $$log 2>&1 || status=1; \
	        grep -q '^flat_timing: PASS' $$log || status=1; \
	        cat $$log; \
	    done; \
	done; \
	exit $$status

# TARGETS ON THE FINAL DATABASES
target-check:
	@status=0; \
	PLANE_ODB=$(CHECKS_PLANE_RESULTS)/6_final.odb $(CHECKS_OPENROAD) $(CHECKS_ROOT)/flow/check_floorplan.tcl || status=1; \
	TARGET_LEVEL=plane $(CHECKS_OPENROAD) $(CHECKS_ROOT)/flow/check_targets.tcl || status=1; \
	$(CHECKS_ROOT)/flow/platform/check_views.sh $(CHECKS_PLANE_RESULTS) || status=1; \
	TOP_DB=$(CHECKS_TOP_RESULTS)/6_final.odb SOUTH_PINS=$(CHECKS_ROOT)/flow/compositor/south_pins.txt \
	    FLOW_CONFIG=$(CHECKS_ROOT)/flow/compositor/config.mk \
	    $(CHECKS_OPENROAD) $(CHECKS_ROOT)/flow/check_top_floorplan.tcl || status=1; \
	TARGET_LEVEL=compositor $(CHECKS_OPENROAD) $(CHECKS_ROOT)/flow/check_targets.tcl || status=1; \
	$(CHECKS_ROOT)/flow/platform/check_views.sh $(CHECKS_TOP_RESULTS) || status=1; \
	exit $$status

# ANTENNAS IN THE GDS
# The router's antenna check sees a macro only through its LEF, so the GDS of both levels is read again
# by a stricter copy of the kit's antenna deck. The plane is read first with a Metal3 plate of 150 um2
# on each input pin (antenna_plates.py), which stands in for the top's wire, so every gate behind an
# input must be protected inside the plane on the pin's layer or below. The top's GDS, with the planes
# and SRAMs inside, takes over half an hour.
ANTENNA_THREADS ?= 2
CHECKS_PLANE_LEF := $(CHECKS_ROOT)/build/flow/abstract/plane/plane.lef
antenna-check:
	@status=0; mkdir -p $(CHECKS_WORK)/antenna_plane; \
	python3 $(CHECKS_ROOT)/flow/antenna_plates.py $(CHECKS_PLANE_RESULTS)/6_final.gds plane $(CHECKS_PLANE_LEF) \
	    $(CHECKS_WORK)/antenna_plane/plane_loaded.gds && \
	python3 $(CHECKS_ROOT)/flow/antenna_gds.py $(CHECKS_WORK)/antenna_plane/plane_loaded.gds plane_loaded \
	    $(CHECKS_WORK)/antenna_plane --threads $(ANTENNA_THREADS) || status=1; \
	python3 $(CHECKS_ROOT)/flow/antenna_gds.py $(CHECKS_TOP_RESULTS)/6_final.gds compositor \
	    $(CHECKS_WORK)/antenna_compositor --threads $(ANTENNA_THREADS) || status=1; \
	exit $$status

antenna-cases:
	@$(CHECKS_ROOT)/tests/antenna/run.sh

# STAGE ORDER
# A dry run of a clean build, in which each stage must read the database that the stage before it wrote
stage-order:
	@$(CHECKS_ROOT)/tests/flow/run.sh
