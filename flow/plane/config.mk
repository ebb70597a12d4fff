PLANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PLANE_DIR)/../..)
PLANE_RTL_DIRS ?= $(PROJECT_DIR)/rtl
sram = RM_IHPSG13_1P_512x64_c2_bm_bist

# DESIGN
export DESIGN_NAME = plane
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/ihp-sg13g2
export VERILOG_FILES := $(shell python3 $(PLANE_DIR)/rtl_files.py plane $(PLANE_RTL_DIRS))
export SDC_FILE = $(PROJECT_DIR)/constraints/plane_func.sdc
export PLANE_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(sram).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(sram).gds
export CDL_FILES = $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(PLATFORM_DIR)/cdl/$(sram).cdl

# CORNERS
# The SRAM has fast views at fast_1p32V_m55C only, so the fast corner pairs it with the cells' fast_1p32V_m40C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The clock-gate wrapper instantiates sg13g2_slgcp_1, which the platform lists as dont-use.
# The list is replaced here without it, so that the resizer and the tree builder may handle those instances.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8547
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is fixed so that the top comes out at about 1.6:1 with its 1,000 um column. The height
# leaves 2.28 um over whole 3.78 um rows, in the middle of the 2.01 to 2.56 um that give the top's west
# channel the five rows of its repeater bay, and places a regular TopMetal2 strap over the bay. The
# core width gives 52% utilization for the 576,716 um2 of cells and banks that synthesis gives.
export PLANE_UTILIZATION = 52
export DIE_AREA = 0 0 1132.80 1000.20
export CORE_AREA = 4.32 7.56 1128.48 994.14
export MAKE_TRACKS = $(PLANE_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PLANE_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PLANE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PLANE_DIR)/macro_place.tcl
export PLANE_BANK_CHANNEL = 60
export PLANE_MACRO_HALO = 10 2
export MACRO_PLACE_HALO = 10 2
export POST_MACRO_PLACE_TCL = $(PLANE_DIR)/pins.tcl
export PLANE_PIN_PITCH = 1.26
export TAPCELL_TCL = $(PLANE_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(PLANE_DIR)/channel.tcl
export PDN_TCL = $(PLANE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routed wires into the bank channel came out up to a third over their estimates, so buffering
# leaves room under the slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PLANE_DIR)/global_place.tcl
# The placement improver after legalization ignores regions and moves cells out of the bank channel
export ENABLE_DPO = 0
export PLANE_SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(PLANE_DIR)/place_checks.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PLANE_DIR)/cts_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PLANE_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup at the slow corner lost up to 0.23 ns from global routing to extraction on the routed plane
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
