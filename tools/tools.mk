# Tool commands and their settings, included by the Makefile

# Synthesis: gatesyn at the slow corner, LVT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_SLVT_LIBS := $(subst _LVT_,_SLVT_,$(SLOW_LIBS))
# The RVT buffers are read only for the port driver that the constraints name.
DRIVER_LIB := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib

# The platform's own bars, the flops with a true output (they have no scan twin
# for the swap after the floorplan), scan flops and latches (the layout adds its
# own), and the RVT buffers.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* *_ASAP7_75t_R
SYNTH_THREADS ?= 4

export SYNTH_LIBS = $(SLOW_LIBS) $(DRIVER_LIB)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
export SYNTH_DONT_USE
export SYNTH_THREADS
export SIGNOFF_DIR ?= /opt/signoff

SYNTH = gatesyn tools/synth.tcl

# Equivalence: eqcheck against the reference that gatesyn writes from the RTL.
# eqcheck refuses a path through a link, so it runs in the real folder, and it
# wants its inputs one folder below that.
EQUIV_LIBS = $(SLOW_LIBS) $(SLOW_SLVT_LIBS) $(MACRO_LIBS)
EQCHECK_THREADS ?= 8

define EQUIV_REFERENCE
gatesyn ref --top $(TOP) --threads $(SYNTH_THREADS) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1)/reference.found -o $(1)/reference.v $(EQUIV_RTL)
endef

define EQUIV_RUN
libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" tools/eqcheck.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && eqcheck --config job.yaml
endef

# Layout: the flow's stages run on laypnr, which takes OpenROAD's scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT = $(OPENROAD_EXE) -no_splash -exit

# The SRAM clock branches are timed at the tree step and after global route with
# estimates that foretell extraction, which laypnr makes from the extraction rules.
export WIRE_ESTIMATE_TCL = $(CURDIR)/tools/estimates.tcl

# laypnr's tree builder spends skew on timing unless it is bounded. The bound
# keeps port registers within the 30 ps that sign-off allows on ASAP7.
export CTS_ARGS = -max_skew 30 -sink_clustering_max_diameter 20

# Simulation: the scan shift run fills in its file list and bench
SCAN_SIMULATE = poppy sim -f {files} --top {top} --seed 1
