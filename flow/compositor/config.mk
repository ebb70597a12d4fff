export DESIGN_NAME = compositor
export DESIGN_NICKNAME = compositor
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
COMPOSITOR_FLOW := $(PROJECT_ROOT)/flow/compositor

export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform/ihp-sg13g2
export NUM_CORES ?= 6

# HARDENED PLANE AND MACROS
PLANE_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/flow/abstract/plane
PLANE_LEF ?= $(PLANE_ABSTRACT_DIR)/plane.lef
PLANE_GDS ?= $(PROJECT_ROOT)/build/flow/results/ihp-sg13g2/plane/base/6_final.gds
STORE_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(STORE_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef \
                         $(PLANE_LEF)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(STORE_MACRO).gds \
                        $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds \
                        $(PLANE_GDS)

# The SRAMs have fast views at fast_1p32V_m55C only, paired here with the cells' fast_1p32V_m40C.
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(STORE_MACRO)_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib \
                              $(PLANE_ABSTRACT_DIR)/plane_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(STORE_MACRO)_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib \
                              $(PLANE_ABSTRACT_DIR)/plane_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(STORE_MACRO)_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib \
                             $(PLANE_ABSTRACT_DIR)/plane_typ.lib

export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The RTL instantiates sg13g2_slgcp_1 through its clock gate wrapper, so the cell leaves the platform's dont-use list.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
# Yosys names the result wires of RTL functions after the source file's path, so the files are read by
# paths relative to the checkout's root, where the flow runs. The netlist is then the same in any folder.
export VERILOG_FILES ?= $(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/compositor_func.sdc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The die follows from the plane, with two planes and the central column across, and two planes and the
# channel high. The margins keep the core on the site and row grid, which starts at the die's origin.
# The column is wider than the stores, so that the gaps beside the store stack keep rows for the link
# registers of the northern planes and tracks for the alpha banks' wiring. At 850 um they overflowed
# before scan. At 920 um, with scan, the tree and its hold repair, the global router cleared the
# corners of the store stack only by sending the northern planes' link buses 7 to 11 mm around the
# die's margins (run C4). After the Metal3 and Metal5 tracks were put on the cells' grid and TopMetal1
# was given its real pitch (runs C12, C13), narrower columns were tried again. At 850 um the gaps beside
# the 784.5 um store stack lose their rows, and the global router still had 3,067 overflowing edges
# after 25 rounds (run C17). At 920 um the overflow cleared, but only by detours that left a 1.32 pF
# net and setup at -18.7 ns on global routes (run C20). The column stays at 1,000 um, and the plane's
# fixed outline of 1,132.8 x 1,000.2 um brings the die to 3,319.2 x 2,082.8 um (1.594:1, trial C23).
MARGIN_X = 26.88
MARGIN_Y = 26.46
COLUMN_WIDTH ?= 1000
CHANNEL_HEIGHT = 30
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PLANE_SIZE := $(shell awk '$$1 == "MACRO" && $$2 == "plane" {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(PLANE_LEF) 2>/dev/null)
CORE_SIZE := $(shell echo $(PLANE_SIZE) | awk '{ \
    width = int((2 * $$1 + $(COLUMN_WIDTH)) / $(SITE_WIDTH) + 1e-6) * $(SITE_WIDTH); \
    height = int((2 * $$2 + $(CHANNEL_HEIGHT)) / $(ROW_HEIGHT) + 1e-6) * $(ROW_HEIGHT); \
    printf "%.2f %.2f", width, height }')
ifeq ($(PLANE_SIZE),)
  $(error No plane macro in $(PLANE_LEF))
endif
export CORE_AREA := $(shell echo $(CORE_SIZE) | awk '{printf "%.2f %.2f %.2f %.2f", $(MARGIN_X), $(MARGIN_Y), $(MARGIN_X) + $$1, $(MARGIN_Y) + $$2}')
export DIE_AREA := $(shell echo $(CORE_SIZE) | awk '{printf "0 0 %.2f %.2f", 2 * $(MARGIN_X) + $$1, 2 * $(MARGIN_Y) + $$2}')

export POST_FLOORPLAN_TCL = $(COMPOSITOR_FLOW)/scan_swap.tcl
export COMPOSITOR_SDC = $(SDC_FILE)
export MAKE_TRACKS = $(COMPOSITOR_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMPOSITOR_FLOW)/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(COMPOSITOR_FLOW)/macro_place.tcl
# The macro placer only confirms the fixed macros, and counts the planes' halo when it does.
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(COMPOSITOR_FLOW)/pins.tcl
export SOUTH_PINS = $(COMPOSITOR_FLOW)/south_pins.txt
export TAPCELL_TCL = $(COMPOSITOR_FLOW)/halos.tcl
export PDN_TCL = $(COMPOSITOR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMPOSITOR_FLOW)/repeater_bay.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(COMPOSITOR_FLOW)/global_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL = $(COMPOSITOR_FLOW)/cts_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMPOSITOR_FLOW)/cts.tcl
# Hold at sign-off came within 25 ps of its limit with a margin of 0.03 ns (run C16)
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(COMPOSITOR_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMPOSITOR_FLOW)/channel_repeaters.tcl
# The last overflow beside the store stack cleared only at the 30th extra iteration (run C4).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5
# Antenna repair at global route moved wires up by 375 jumpers and left 38 overflowing edges beside
# the transfer tables (run C6). The router's own repair after detailed routing takes its place.
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
