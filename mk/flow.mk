# Implementation flow targets

FLOW_LEVELS := sbr_bank sbr_header sbr_router
FLOW_BUILD := build/flow
FLOW_THREADS := 4

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# RTL inputs
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) place-$(level) early-$(level))

# Synthesis
synth-sbr_bank synth-sbr_header: synth-%: $(FLOW_RTL)
	@echo "synth-$*: synthesis into $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) synth

# The top's database needs the partitions' abstracts, so its synthesis stops
# at the netlist. floorplan-sbr_router reads the abstracts.
synth-sbr_router: $(FLOW_RTL)
	@echo "synth-sbr_router: synthesis into $(FLOW_BUILD)/sbr_router"
	$(call flow_orfs,sbr_router) $(CURDIR)/$(call flow_results,sbr_router)/1_2_yosys.v

# Floorplan and placement
$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: synth-%
	@echo "floorplan-$*: floorplan into $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) floorplan

$(addprefix place-,$(FLOW_LEVELS)): place-%: floorplan-%
	@echo "place-$*: placement into $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) place

# Early sign-off on the synthesized netlist
$(addprefix early-,$(FLOW_LEVELS)): early-%: synth-%
	@echo "early-$*: constraints of $* on its netlist"
	signoff run signoff/$*.toml --early $(call flow_results,$*)/1_2_yosys.v
