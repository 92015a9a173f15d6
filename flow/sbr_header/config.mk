# Header partition

export DESIGN_NAME = sbr_header
export DESIGN_NICKNAME = sbr_header

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call sbr_rtl_files,designs/sbr_header.json)

# Memories
export ADDITIONAL_LEFS = $(SBR_KIT)/lef/fakeram7_64x256.lef \
                         $(SBR_KIT)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SBR_KIT)/lib/NLDM/fakeram7_64x256.lib \
                         $(SBR_KIT)/lib/NLDM/fakeram_256x128.lib

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan
# The designed floorplan, macro placement, pins and grid come from
# flow/floorplan/sbr_header.mk. Without it the stock floorplan below serves
# trial runs only.
ifneq ($(wildcard $(SBR_FLOW)/floorplan/sbr_header.mk),)
include $(SBR_FLOW)/floorplan/sbr_header.mk
else
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.53
export CORE_MARGIN = 2
export PLACE_DENSITY = 0.64
endif

# Synthesis
# u_peer's upper write-data pins are tied, so its upper bypass flops would
# be merged and dropped, leaving those macro inputs unobserved.
# The floorplan's dead logic removal would take them too, so they are
# untouchable from before it until its scan flop step.
export SYNTH_KEEP_BYPASS = u_peer
export PRE_FLOORPLAN_TCL = $(SBR_FLOW)/scripts/floorplan_keep_bypass.tcl

# Scan
export POST_FLOORPLAN_TCL = $(SBR_FLOW)/scripts/floorplan_release_bypass.tcl
export POST_GLOBAL_PLACE_TCL = $(SBR_FLOW)/dft/scan_stitch.tcl
# The payload entries and build jobs put 34 clock gates over the whole
# partition. The chains take them one region and one gate at a time, on the
# same grid of regions over which each gate is split before the tree.
export SCAN_ORDER_DOMAINS = 1
export SBR_GATE_REGIONS = 8 2

# Placement
# Input port buffers return to their pins before legalization when global
# placement has pulled them more than 10 um away.
export PRE_DETAIL_PLACE_TCL = $(SBR_FLOW)/scripts/place_port_buffers.tcl
export SBR_PORT_BUFFER_REACH = 10

# Timing repair
# Timing repair keeps 10 ps of setup, because sign-off's extraction
# read the header's worst input path 2 ps worse than the flow's global-route
# estimate, and the bank's only 3 ps better.
export SETUP_SLACK_MARGIN = 10
# Repair fixes slew to 15% under the limit. The shared egress beat runs from
# one gate to both legs' skid buffers, 100 um apart on the south edge, and
# with no margin repair left 85 um of wire ahead of its buffer, which
# extraction read 5 ps over the 320 ps limit (place6015/A).
export SLEW_MARGIN = 15

# Clock tree
# The SRAM clock pins leave the tree before it is built and join the
# register tree afterwards, ahead of the post-tree repair. Each clock gate
# is first split over the scan regions, down to 8 flops a region.
export PRE_CTS_TCL = $(SBR_FLOW)/scripts/cts_gate_regions.tcl
export SBR_GATE_MIN_SINKS = 8
# After the tree is built, gates whose flops run early against the ungated
# flops get delay buffers on their clock pins, before the shared repair.
export POST_CTS_TCL = $(SBR_FLOW)/scripts/cts_gate_balance.tcl
export SBR_GATE_BALANCE_PS = 8
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SBR_FLOW)/scripts/route_report.tcl
