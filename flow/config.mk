# spm_cache layout flow on ASAP7

export DESIGN_NAME     = spm_cache
export DESIGN_NICKNAME = spm_cache
export PLATFORM        = asap7
export NUM_CORES      ?= 8

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints come from the project's synthesis step
NETLIST ?= $(PROJECT_DIR)/build/synth/spm_cache.v
SDC     ?= $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE            = $(SDC)
export VERILOG_FILES       = $(NETLIST)

# Libraries: slow corner, LVT as the main flavour, SLVT where timing needs it
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS   = $(PLATFORM_LIB)/fakeram_256x128.lib \
               $(PLATFORM_LIB)/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x128.lef \
                         $(PLATFORM_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) \
                         $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Repair and timing see the slow and the fast corner together. The macros have a typical
# view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) \
                        $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) \
                        $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The platform sets this list outright after reading this file, so it is overridden as a whole:
# the kit's entries plus the RVT cells, which are read only for the ports' driving cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline, keep-out, macros and pins from the generated script
FLOORPLAN_SCRIPT = $(FLOW_DIR)/floorplan.tcl
export DIE_AREA  = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(FLOORPLAN_SCRIPT))
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(FLOORPLAN_SCRIPT))
export FOOTPRINT_TCL      = $(FLOORPLAN_SCRIPT)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Release 2.0 replaces release 1.2 at the chip top, so its pins take the release 1.2 shapes.
export RELEASE_PINS_DEF ?= $(PROJECT_DIR)/release/1.2/pins_outline.def

# The floorplan script places the macros. The macro step keeps only a 1 um halo round them,
# because its stock 10 um halo blocks the 12 um channels to global placement.
export MACRO_PLACE_HALO = 1.0 1.0

# Taps and power grid
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# Placement, with the scan chains stitched once the cells have their places
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Clock trees. The SRAM clock pins join the register tree after it is built, and the
# constraints are read again there so that the port budgets follow the tree.
export PRE_CTS_TCL  = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC)
# Lead of each SRAM clock pin over the registers within 20 um of it at each corner (ps),
# and how far a pin may miss it
export SRAM_CLOCK_PULL = slow 52 fast 31
export SRAM_CLOCK_TOLERANCE = 20

# Hold repair aims this far past the fast corner's hold checks (ps)
export HOLD_SLACK_MARGIN = 10

# Design repair aims this far under the slew limit (%), since routed wires come out slower
# than the estimates it works from. Without it one net of the 2.0 layout ended 31 ps over at SS.
export SLEW_MARGIN = 10

# Global route, with signals on M2 to M7 (M8 and M9 carry power only)
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl

# Final report, whose drop analysis needs a resistance on the mesh layers
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
