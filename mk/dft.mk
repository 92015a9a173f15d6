# Scan shift simulation

DFT_LEVELS := sbr_bank sbr_header sbr_router
DFT_FLOW_BUILD ?= build/flow
DFT_BUILD ?= build/dft
DFT_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
dft_results = $(DFT_FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Netlist to check: the stitched netlist after placement, or the final one
DFT_STAGE ?= scan_stitched
DFT_MACROS_sbr_bank := $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256,$(DFT_KIT_LIB)/$(macro).lib)
DFT_MACROS_sbr_header := $(foreach macro,fakeram7_64x256 fakeram_256x128,$(DFT_KIT_LIB)/$(macro).lib)
# The top reads each partition as a black box from its view. The shift
# simulation gives it one shift register a chain, of the length that the
# top's chain list takes from the partition's own.
DFT_MACROS_sbr_router := $(foreach part,sbr_bank sbr_header,$(DFT_FLOW_BUILD)/$(part)/views/$(part)_slow.lib)

.PHONY: scan-shift $(addprefix scan-shift-,$(DFT_LEVELS))

scan-shift: $(addprefix scan-shift-,$(DFT_LEVELS))

$(addprefix scan-shift-,$(DFT_LEVELS)): scan-shift-%:
	@echo "scan-shift-$*: shift through every chain of $(call dft_results,$*)/$(DFT_STAGE).v"
	python3 scripts/scan_shift_sim.py --top $* \
	  --netlist $(call dft_results,$*)/$(DFT_STAGE).v \
	  --chains $(call dft_results,$*)/scan_chains.txt \
	  --work $(DFT_BUILD)/shift/$* \
	  $(addprefix --macro-lib ,$(DFT_MACROS_$*))
