# Shared flow settings

SBR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SBR_FLOW := $(SBR_ROOT)/flow
SBR_KIT := $(FLOW_HOME)/platforms/asap7

# Read a level's RTL list from its design file
sbr_rtl_files = $(if $(1),$(addprefix $(SBR_ROOT)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(SBR_ROOT)/$(1)'))['files']))")))

# Platform
export PLATFORM = asap7
export NUM_CORES ?= 4

# Threshold voltages
# LVT comes first, so flops, clock buffers, ties and fill are LVT. SLVT is
# offered to mapping and repair but must stay under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SLANG_ARGS = --blackboxed-module sbr_clock_gate
export SYNTH_CANONICALIZE_TCL = $(SBR_FLOW)/scripts/canonicalize.tcl
export POST_SYNTH_TCL = $(SBR_FLOW)/scripts/scan_flops.tcl
export SDC_FILE = $(SBR_FLOW)/sdc/$(DESIGN_NAME).sdc
export SBR_SDC = $(SDC_FILE)
# The SDC files read the budget table and its procedures from here, since
# the flow reads them from copies in its results folders.
export SBR_SDC_DIR = $(SBR_FLOW)/sdc

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SBR_FLOW)/scripts/set_rc.tcl

# Floorplan
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# Timing repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SBR_FLOW)/scripts/post_cts.tcl
