# spm_cache layout flow on ASAP7

export DESIGN_NAME     = spm_cache
export DESIGN_NICKNAME = spm_cache
export PLATFORM        = asap7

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
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x128.lef \
                         $(PLATFORM_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram_256x128.lib \
                         $(PLATFORM_LIB)/fakeregfile_64x64.lib \
                         $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# The platform sets this list outright after reading this file, so it is overridden as a whole:
# the kit's entries plus the RVT cells, which are read only for the ports' driving cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: outline, keep-out, macros and pins from the generated script
FLOORPLAN_SCRIPT = $(FLOW_DIR)/floorplan.tcl
export DIE_AREA  = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(FLOORPLAN_SCRIPT))
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(FLOORPLAN_SCRIPT))
export FOOTPRINT_TCL      = $(FLOORPLAN_SCRIPT)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# The floorplan script places the macros. The macro step keeps only a 1 um halo round them,
# because its stock 10 um halo blocks the 12 um channels to global placement.
export MACRO_PLACE_HALO = 1.0 1.0

# Taps and power grid
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL     = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Global route, with signals on M2 to M7 (M8 and M9 carry power only)
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
