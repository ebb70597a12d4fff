HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_FLOW := $(HANDOFF_ROOT)/flow/handoff
HANDOFF_OUT := $(HANDOFF_ROOT)/build/handoff
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_PLANE_RESULTS ?= $(PLANE_RESULTS)
HANDOFF_COMPOSITOR_RESULTS ?= $(COMPOSITOR_RESULTS)
HANDOFF_PLATFORM ?= $(PLANE_PLATFORM)
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# VIEWS OF A LEVEL
handoff_views = $(1).gds $(1).lef $(1).v $(1)_supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_text_views = $(filter %.lef %.lib %.sdc,$(call handoff_views,$(1)))

# One openroad session with its log; the log's tail is shown when the session fails
handoff_session = $(1) $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

# The committed copies keep this line, so the built views carry it too and stay equal to them.
HANDOFF_NOTE = make handoff writes this view, and make handoff-views copies it into views/
handoff_note = sed -i '1i $(if $(filter %.lib,$(1)),/* $(HANDOFF_NOTE) */,\# $(HANDOFF_NOTE))' $(1)
handoff_notes = $(foreach view,$(call handoff_text_views,$(1)),$(call handoff_note,$(HANDOFF_OUT)/$(1)/$(view)) &&) true

# The timer writes the timing groups of a pin with two related clocks in either order (the top's reset
# pins in runs R9 and R12), so each pin's groups are put in the order of their related pins.
handoff_sort = python3 $(HANDOFF_FLOW)/sort_timing_groups.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib)

handoff_check = for view in $(call handoff_views,$(1)); do \
	test -s $(HANDOFF_OUT)/$(1)/$$view || { echo "handoff: $(1)/$$view is missing or empty"; exit 1; }; done

# The flow's own result folders are brought up to date first, and any other folder is taken as it is.
HANDOFF_PLANE_STAGES = $(if $(filter $(PLANE_RESULTS),$(HANDOFF_PLANE_RESULTS)),plane-finish)
HANDOFF_COMPOSITOR_STAGES = $(if $(filter $(COMPOSITOR_RESULTS),$(HANDOFF_COMPOSITOR_RESULTS)),compositor-finish)

.PHONY: handoff handoff-plane handoff-compositor handoff-views pin-table pin-order-check

handoff: handoff-plane handoff-compositor
	@$(call handoff_check,plane)
	@$(call handoff_check,compositor)
	@echo "handoff: every view of plane and compositor in $(HANDOFF_OUT)"

# SIGN-OFF
# Sign-off holds the committed views equal to these, so each level's views are built before its run.
signoff-plane: handoff-plane
signoff-compositor: handoff-compositor

# PLANE
handoff-plane: | $(HANDOFF_PLANE_STAGES)
	rm -rf $(HANDOFF_OUT)/plane
	mkdir -p $(HANDOFF_OUT)/plane $(HANDOFF_LOGS) $(HANDOFF_WORK)
	cp $(HANDOFF_PLANE_RESULTS)/6_final.gds $(HANDOFF_OUT)/plane/plane.gds
	$(call handoff_session,HANDOFF_LEVEL=plane HANDOFF_RESULTS=$(HANDOFF_PLANE_RESULTS) HANDOFF_DIR=$(HANDOFF_OUT)/plane \
	    PLATFORM_DIR=$(HANDOFF_PLATFORM) RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules,$(HANDOFF_FLOW)/views.tcl,plane_views)
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,PLANE_CORNER=$$corner PLANE_ODB=$(HANDOFF_PLANE_RESULTS)/6_final.odb \
	        PLANE_SPEF=$(HANDOFF_OUT)/plane/plane_$$corner.spef PLANE_SDC=$(HANDOFF_ROOT)/constraints/plane_func.sdc \
	        PLANE_ABSTRACT_DIR=$(HANDOFF_OUT)/plane PLATFORM_DIR=$(HANDOFF_PLATFORM),$(PLANE_FLOW)/abstract.tcl,plane_abstract_$$corner); \
	done
	$(call handoff_sort,plane)
	$(call handoff_sdc,plane,$(HANDOFF_PLANE_RESULTS))
	@$(call handoff_check,plane)
	$(call handoff_notes,plane)
	$(call handoff_sdc_check,plane,$(HANDOFF_PLANE_RESULTS))

# COMPOSITOR
# The top's timing views take the plane's views of the same corner, and its SDC is written and checked
# on the flat layout with the plane's netlist and parasitics.
handoff-compositor: handoff-plane | $(HANDOFF_COMPOSITOR_STAGES)
	rm -rf $(HANDOFF_OUT)/compositor
	mkdir -p $(HANDOFF_OUT)/compositor
	cp $(HANDOFF_COMPOSITOR_RESULTS)/6_final.gds $(HANDOFF_OUT)/compositor/compositor.gds
	$(call handoff_session,HANDOFF_LEVEL=compositor HANDOFF_RESULTS=$(HANDOFF_COMPOSITOR_RESULTS) \
	    HANDOFF_DIR=$(HANDOFF_OUT)/compositor PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	    RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules,$(HANDOFF_FLOW)/views.tcl,compositor_views)
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,HANDOFF_CORNER=$$corner HANDOFF_RESULTS=$(HANDOFF_COMPOSITOR_RESULTS) \
	        HANDOFF_DIR=$(HANDOFF_OUT)/compositor HANDOFF_PLANE_DIR=$(HANDOFF_OUT)/plane \
	        PLATFORM_DIR=$(HANDOFF_PLATFORM),$(HANDOFF_FLOW)/timing_view.tcl,compositor_timing_$$corner); \
	done
	$(call handoff_sort,compositor)
	$(call handoff_sdc,compositor,$(HANDOFF_COMPOSITOR_RESULTS))
	@$(call handoff_check,compositor)
	$(call handoff_notes,compositor)
	$(call handoff_sdc_check,compositor,$(HANDOFF_COMPOSITOR_RESULTS))

# STANDALONE SDC
# Each mode's SDC is written by the timer from the project's constraints, then read back in a fresh
# session, which must give the same worst setup and hold slack at every corner.
handoff_sdc_env = HANDOFF_LEVEL=$(1) HANDOFF_RESULTS=$(2) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
	HANDOFF_PLANE_DIR=$(HANDOFF_OUT)/plane HANDOFF_WORK=$(HANDOFF_WORK) PLATFORM_DIR=$(HANDOFF_PLATFORM)
# The two modes run side by side, since the top's sessions take 6 to 9 minutes each.
handoff_sdc = status=0; pids=; for mode in $(HANDOFF_MODES); do \
	( $(call handoff_session,$(handoff_sdc_env) HANDOFF_MODE=$$mode HANDOFF_STEP=write,$(HANDOFF_FLOW)/sdc.tcl,$(1)_$${mode}_sdc) ) & \
	pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
handoff_sdc_check = status=0; pids=; for mode in $(HANDOFF_MODES); do \
	( $(call handoff_session,$(handoff_sdc_env) HANDOFF_MODE=$$mode HANDOFF_STEP=check,$(HANDOFF_FLOW)/sdc.tcl,$(1)_$${mode}_sdc_check) ) & \
	pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(HANDOFF_MODES); do sed -n '/^$(1) /p; /^handoff:/p' $(HANDOFF_LOGS)/$(1)_$${mode}_sdc_check.log; done; \
	exit $$status

# COMMITTED VIEWS
# LEF, Liberty and SDC of both levels are committed under views/, and sign-off holds them equal to
# the built ones. GDS, netlists and parasitics are never committed.
handoff-views:
	@$(foreach level,plane compositor,mkdir -p $(HANDOFF_ROOT)/views/$(level) && \
	    $(foreach view,$(call handoff_text_views,$(level)),{ test -s $(HANDOFF_OUT)/$(level)/$(view) || \
	        { echo "handoff-views: no $(level)/$(view), make handoff writes it"; exit 1; }; } && \
	    cp $(HANDOFF_OUT)/$(level)/$(view) $(HANDOFF_ROOT)/views/$(level)/$(view) &&) true &&) true
	@echo "handoff-views: views/plane and views/compositor copied from $(HANDOFF_OUT)"

# SOUTH PIN ORDER
# The pin list that the flow reads, the final top database and the table in the interface notes
PIN_ORDER_DB ?= $(HANDOFF_COMPOSITOR_RESULTS)/6_final.odb
PIN_ORDER_LIST ?= $(HANDOFF_ROOT)/flow/compositor/south_pins.txt
PIN_ORDER_ENV = TOP_DB=$(PIN_ORDER_DB) SOUTH_PINS=$(PIN_ORDER_LIST) PIN_TABLE=$(HANDOFF_ROOT)/doc/interface.rst

pin-table:
	$(PIN_ORDER_ENV) PIN_TABLE_WRITE=1 $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/check_pin_order.tcl

pin-order-check:
	$(PIN_ORDER_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/check_pin_order.tcl
