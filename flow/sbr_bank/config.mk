# Bearer bank partition

export DESIGN_NAME = sbr_bank
export DESIGN_NICKNAME = sbr_bank

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call sbr_rtl_files,designs/sbr_bank.json)

# Memories
export ADDITIONAL_LEFS = $(SBR_KIT)/lef/fakeram7_128x64.lef \
                         $(SBR_KIT)/lef/fakeregfile_128x64.lef \
                         $(SBR_KIT)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(SBR_KIT)/lib/NLDM/fakeram7_128x64.lib \
                         $(SBR_KIT)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SBR_KIT)/lib/NLDM/fakeram7_64x256.lib

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan
# The designed floorplan, macro placement, pins and grid come from
# flow/floorplan/sbr_bank.mk. Without it the stock floorplan below serves
# trial runs only.
ifneq ($(wildcard $(SBR_FLOW)/floorplan/sbr_bank.mk),)
include $(SBR_FLOW)/floorplan/sbr_bank.mk
else
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.62
endif

# Scan
export POST_FLOORPLAN_TCL = $(SBR_FLOW)/dft/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(SBR_FLOW)/dft/scan_stitch.tcl

# Timing repair
# Timing repair keeps 10 ps of setup, because sign-off's extraction
# read the header's worst input path 2 ps worse than the flow's global-route
# estimate, and the bank's only 3 ps better.
export SETUP_SLACK_MARGIN = 10

# Clock tree
# The SRAM clock pins leave the tree before it is built and join the
# register tree afterwards, ahead of the post-tree repair.
export PRE_CTS_TCL = $(SBR_FLOW)/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL = $(SBR_FLOW)/scripts/cts_repair.tcl
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SBR_FLOW)/scripts/route_report.tcl
