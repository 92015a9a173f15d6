# Router top level

export DESIGN_NAME = sbr_router
export DESIGN_NICKNAME = sbr_router

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call sbr_rtl_files,design.json)

# Partitions
# Synthesis keeps the partitions as black boxes. Placement reads their
# abstracts from their own builds.
export SYNTH_BLACKBOXES = sbr_bank sbr_header

# Slang checks every module it reads, the memory wrappers too, so the
# memories' Liberty is loaded to make their macros known cells. No memory
# stands at this level.
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128,$(SBR_KIT)/lib/NLDM/$(macro).lib)
SBR_PARTITION_RESULTS = $(SBR_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
export ADDITIONAL_LEFS = $(foreach part,sbr_bank sbr_header,$(call SBR_PARTITION_RESULTS,$(part))/$(part).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach part,sbr_bank sbr_header,$(call SBR_PARTITION_RESULTS,$(part))/$(part)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,sbr_bank sbr_header,$(call SBR_PARTITION_RESULTS,$(part))/$(part)_fast.lib)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan
ifneq ($(wildcard $(SBR_FLOW)/floorplan/sbr_router.mk),)
include $(SBR_FLOW)/floorplan/sbr_router.mk
endif

# Scan
export POST_FLOORPLAN_TCL = $(SBR_FLOW)/dft/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(SBR_FLOW)/dft/scan_stitch.tcl
