# Implementation flow targets

FLOW_LEVELS := sbr_bank sbr_header sbr_router
FLOW_PARTITIONS := sbr_bank sbr_header
FLOW_BUILD := build/flow
# Threads are pinned, so that a rebuild repeats each run exactly: the
# partitions run side by side at 6 threads, and the top alone at 8.
FLOW_THREADS := 6
FLOW_THREADS_sbr_router := 8
flow_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(call flow_threads,$(1)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# RTL inputs
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: $(foreach level,$(FLOW_LEVELS),synth-$(level) floorplan-$(level) place-$(level) place-repair-$(level) early-$(level)) \
	views $(addprefix views-,$(FLOW_PARTITIONS)) flat-timing cts-sbr_router grt-sbr_router final-sbr_router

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
$(addprefix floorplan-,$(FLOW_PARTITIONS)): floorplan-%: synth-%
	@echo "floorplan-$*: floorplan into $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) floorplan

# Start the top again from its netlist on fresh views
# ORFS keeps the partitions' LEF in 1_synth.odb and tracks neither the LEF
# nor the Liberty, so the top's database and later stages are removed here.
floorplan-sbr_router: synth-sbr_router views
	@echo "floorplan-sbr_router: floorplan on the current views into $(FLOW_BUILD)/sbr_router"
	rm -f $(call flow_results,sbr_router)/1_synth.odb
	$(call flow_orfs,sbr_router) clean_floorplan clean_place > /dev/null
	$(call flow_orfs,sbr_router) floorplan

$(addprefix place-,$(FLOW_LEVELS)): place-%: floorplan-%
	@echo "place-$*: placement into $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) place

# Post-placement timing repair
# The flow's repair after placement writes 3_6_place_repair_timing.odb beside
# 3_place.odb, and the clock tree step still starts from 3_place.odb.
$(addprefix place-repair-,$(FLOW_LEVELS)): place-repair-%: place-%
	@echo "place-repair-$*: timing repair after placement in $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) place_repair_timing

# Top clock tree, routing and layout
# These stages start from the top's own placement and never write the views
# again, since the feeds of the partitions' clk pins are set from them.
cts-sbr_router:
	@echo "cts-sbr_router: clock tree and partition clock feeds in $(FLOW_BUILD)/sbr_router"
	$(call flow_orfs,sbr_router) cts

grt-sbr_router: cts-sbr_router
	@echo "grt-sbr_router: global route in $(FLOW_BUILD)/sbr_router"
	$(call flow_orfs,sbr_router) grt

final-sbr_router: grt-sbr_router
	@echo "final-sbr_router: detailed route, fill and GDS in $(FLOW_BUILD)/sbr_router"
	$(call flow_orfs,sbr_router) finish

# Early sign-off on the synthesized netlist
$(addprefix early-,$(FLOW_LEVELS)): early-%: synth-%
	@echo "early-$*: constraints of $* on its netlist"
	signoff run signoff/$*.toml --early $(call flow_results,$*)/1_2_yosys.v

# Partition views
# The views are written from the newest database of the partition's own
# build (after its ECO stage, else routed, else placed), or from
# VIEW_ODB_NAME when that is given.
VIEW_CORNERS := slow fast typ
flow_views = $(FLOW_BUILD)/$(1)/views
view_odb = $(or $(VIEW_ODB_$(1)),$(firstword $(wildcard $(call final_results,$(1))/6_final.odb \
	$(addprefix $(call flow_results,$(1))/,6_final.odb 3_place.odb))))

views: $(addprefix views-,$(FLOW_PARTITIONS))

# Write each corner in a session of its own, and the LEF with the slow one
# The partitions' own build folders are only read, so the runs' logs and
# scratch folders go under the views folder.
$(addprefix views-,$(FLOW_PARTITIONS)): views-%:
	@test -f "$(call view_odb,$*)" || { echo "views-$*: no routed or placed database of $*"; exit 1; }
	@echo "views-$*: LEF and Liberty of $* from $(call view_odb,$*) into $(call flow_views,$*)"
	@for corner in $(VIEW_CORNERS); do \
	  lef=; if [ $$corner = slow ]; then lef=$(CURDIR)/$(call flow_views,$*)/$*.lef; fi; \
	  echo "views-$*: $$corner corner"; \
	  start=$$(date +%s); \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    WORK_HOME=$(CURDIR)/$(call flow_views,$*) \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(abspath $(call view_odb,$*)) VIEW_DIR=$(CURDIR)/$(call flow_views,$*) \
	    VIEW_LEF=$$lef > /dev/null || { tail -20 $(call flow_views,$*)/logs/asap7/$*/base/views_$$corner.log; exit 1; }; \
	  echo "views-$*: $$corner corner took $$(( $$(date +%s) - start )) s"; \
	done

# Flat timing
# Every level's netlist and parasitics come from its own sign-off run, so
# this runs only after each level is routed and signed off. Shift is timed
# too: the scan chains cross every boundary, and the partitions' views can
# read a hop's hold better than the flat layout does.
FLAT_MODES := func mbist shift
FLAT_BUILD := build/flat

# Every mode and corner runs, and the target fails at the end if any missed.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  echo "flat-timing: $$mode mode at the $$corner corner, log in $(FLAT_BUILD)/$${mode}_$$corner.log"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(FLOW_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep "^flat_timing:" $(FLAT_BUILD)/$${mode}_$$corner.log; \
	done; done; \
	echo "flat-timing: $$failed of $(words $(FLAT_MODES) $(FLAT_MODES)) runs failed (each mode at two corners)"; \
	test $$failed -eq 0

# Wire estimates against extraction
# Reads each level's routed layout and SPEF from its sign-off run, and
# compares the flow's placement estimate with them: per um of the two-pin
# nets' pin box, and at every clock pin of the top.
WIRE_BUILD := build/wire_estimates

.PHONY: wire-estimates
wire-estimates:
	@mkdir -p $(WIRE_BUILD)
	@for level in $(FLOW_LEVELS); do \
	  odb=build/signoff/$$level/layout/final.odb; spef=build/signoff/$$level/parasitics/SS.spef; \
	  echo "wire-estimates: $$level from $$odb and $$spef"; \
	  RC_ODB=$$odb RC_OUT=$(WIRE_BUILD)/$$level.nets.tsv openroad -no_splash -exit scripts/rc_nets.tcl \
	    > $(WIRE_BUILD)/$$level.nets.log 2>&1 || { tail -n 3 $(WIRE_BUILD)/$$level.nets.log; exit 1; }; \
	  python3 scripts/rc_compare.py --level $$level --nets $(WIRE_BUILD)/$$level.nets.tsv --spef $$spef \
	    >> $(WIRE_BUILD)/table.tsv.new || exit 1; \
	done; \
	mv $(WIRE_BUILD)/table.tsv.new $(WIRE_BUILD)/table.tsv; \
	echo "wire-estimates: level, class, two-pin nets, median pin box (um), ohm/um, fF/um"; \
	cat $(WIRE_BUILD)/table.tsv
	$(call flow_orfs,sbr_router) run RUN_SCRIPT=$(CURDIR)/scripts/rc_clock_compare.tcl \
	  WORK_HOME=$(CURDIR)/$(WIRE_BUILD)/work RUN_LOG_NAME_STEM=clock_compare \
	  CMP_ODB=$(CURDIR)/build/signoff/sbr_router/layout/final.odb \
	  CMP_SPEF=$(CURDIR)/build/signoff/sbr_router/parasitics/SS.spef \
	  CMP_OUT=$(CURDIR)/$(WIRE_BUILD)/sbr_router_clock.tsv > $(WIRE_BUILD)/clock_compare.log 2>&1 \
	  || { tail -n 3 $(WIRE_BUILD)/clock_compare.log; exit 1; }
	@grep "^rc_clock_compare" $(WIRE_BUILD)/clock_compare.log
