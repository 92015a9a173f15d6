# Full rebuild and sign-off

SIGNOFF_BUILD := build/signoff
SIGNOFF_RESULTS := $(SIGNOFF_BUILD)/results
SIGNOFF_THREADS := 4
# The partitions are signed off beside the top's layout run (8 threads), and
# the top alone after it, where DRC takes most of its time.
SIGNOFF_THREADS_sbr_router := 12
signoff_threads = $(or $(SIGNOFF_THREADS_$(1)),$(SIGNOFF_THREADS))
# --record renews runs/signoff.csv from a run
SIGNOFF_ARGS ?=
SIGNOFF_SUBMAKE = $(MAKE) --no-print-directory

# Stage stamps
# ORFS rebuilds by date and does not follow its hook scripts at all. Each
# stage of a level keeps a hash of the files that it reads, and a stage whose
# hash changed (or that has no stamp) is cleaned, so ORFS rebuilds it and
# every stage after it. A change of config.mk or the SDC rebuilds the level
# from synthesis. Synthesis reads only the design file's list of sources, so
# its hash takes the sources by name and content, and a new bench run in the
# design file rebuilds nothing.
STAMP_STAGES := synth floorplan place cts route
level_design = $(if $(filter sbr_router,$(1)),design.json,designs/$(1).json)
level_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(call level_design,$(1))'))['files']))")
stamp_files_synth = $(call level_rtl,$(1)) flow/common.mk flow/$(1)/config.mk \
	flow/sdc/$(1).sdc flow/sdc/port_budgets.tcl flow/sdc/port_budgets.tsv $(if $(filter sbr_router,$(1)),flow/sdc/top_budgets.tcl) \
	$(wildcard flow/synth/* flow/scripts/canonicalize.tcl flow/scripts/scan_flops.tcl \
	flow/scripts/synth_cells.py)
stamp_files_floorplan = $(wildcard flow/floorplan/common.tcl flow/floorplan/$(1).mk flow/floorplan/$(1).tcl \
	flow/floorplan/pdn_*.tcl flow/floorplan/layer_rc_top.tcl flow/dft/scan_replace.tcl \
	flow/scripts/cut_channel_rows.tcl flow/scripts/floorplan_keep_bypass.tcl flow/scripts/floorplan_release_bypass.tcl)
stamp_files_place = $(wildcard flow/dft/scan_stitch.tcl flow/dft/scan_domains.tcl flow/scripts/set_rc.tcl \
	flow/scripts/place_port_buffers.tcl $(if $(filter sbr_router,$(1)),flow/scripts/top_global_place.tcl \
	flow/scripts/place_output_buffers.tcl flow/scripts/clear_header_strip.tcl))
stamp_files_cts = $(wildcard flow/scripts/cts_*.tcl flow/scripts/post_cts.tcl $(if $(filter sbr_router,$(1)),flow/scripts/top_cts.tcl flow/scripts/clock_feeds.tcl flow/scripts/top_margin.tcl))
stamp_files_route = $(wildcard flow/scripts/route_report.tcl $(if $(filter sbr_router,$(1)),flow/scripts/grt_clock_feeds.tcl flow/scripts/clock_feeds.tcl))
stamp_dir = $(FLOW_BUILD)/$(1)/stamps
orfs_clean = make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) clean_$(2) > /dev/null

# ECO stages
# An ECO is a Tcl script in eco/NAME/, and the scripts run in name order,
# each in an openroad session of the flow with ECO_INPUT_ODB and
# ECO_OUTPUT_ODB set. The first reads the routed 6_final.odb. The last result
# becomes 6_1_fill.odb of the flow variant eco, whose final report and GDS are
# then made by ORFS. A level with ECO scripts names the eco variant's files
# in its signoff/NAME.toml.
eco_scripts = $(sort $(wildcard eco/$(1)/*.tcl))
eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco
final_results = $(if $(call eco_scripts,$(1)),$(call eco_results,$(1)),$(call flow_results,$(1)))
signoff_config = signoff/$(1).toml
signoff_view_odbs = $(foreach part,$(FLOW_PARTITIONS),$(if $(call eco_scripts,$(part)),\
	VIEW_ODB_$(part)=$(CURDIR)/$(call eco_results,$(part))/6_final.odb))

# Project checks after sign-off
SIGNOFF_STEPS := $(addprefix scan-shift-,$(FLOW_LEVELS)) $(addprefix scan-capture-,$(FLOW_LEVELS)) \
	fourstate flat-timing port-budgets port-skew ir-sum vt-share $(addprefix floorplan-,$(FLOW_LEVELS))
final_stage = $(if $(call eco_scripts,$(1)),../eco/6_final,6_final)
partition_slow_libs = $(foreach part,$(FLOW_PARTITIONS),$(call flow_views,$(part))/$(part)_slow.lib)
step_scan-shift-sbr_bank = $(SIGNOFF_SUBMAKE) scan-shift-sbr_bank DFT_STAGE=$(call final_stage,sbr_bank)
step_scan-shift-sbr_header = $(SIGNOFF_SUBMAKE) scan-shift-sbr_header DFT_STAGE=$(call final_stage,sbr_header)
step_scan-shift-sbr_router = $(SIGNOFF_SUBMAKE) scan-shift-sbr_router DFT_STAGE=$(call final_stage,sbr_router) \
	DFT_MACROS_sbr_router="$(partition_slow_libs)"
step_scan-capture-sbr_bank = $(SIGNOFF_SUBMAKE) scan-capture-sbr_bank DFT_STAGE=$(call final_stage,sbr_bank)
step_scan-capture-sbr_header = $(SIGNOFF_SUBMAKE) scan-capture-sbr_header DFT_STAGE=$(call final_stage,sbr_header)
step_scan-capture-sbr_router = $(SIGNOFF_SUBMAKE) scan-capture-sbr_router DFT_STAGE=$(call final_stage,sbr_router) \
	DFT_MACROS_sbr_router="$(partition_slow_libs)"
step_fourstate = scripts/fourstate.sh
step_flat-timing = $(SIGNOFF_SUBMAKE) flat-timing
# the six flat sessions of the budget check run side by side, one thread each
step_port-budgets = $(SIGNOFF_SUBMAKE) -j 6 port-budget-check
step_port-skew = $(SIGNOFF_SUBMAKE) port-skew
step_ir-sum = python3 scripts/ir_sum.py --signoff-dir $(SIGNOFF_BUILD)
step_vt-share = python3 scripts/vt_share.py $(foreach level,$(FLOW_LEVELS),$(level)=$(call final_results,$(level))/6_final.v) \
	--copies sbr_bank=4
step_floorplan-sbr_bank = $(SIGNOFF_SUBMAKE) check-floorplan-sbr_bank
step_floorplan-sbr_header = $(SIGNOFF_SUBMAKE) check-floorplan-sbr_header
step_floorplan-sbr_router = $(SIGNOFF_SUBMAKE) check-floorplan-sbr_router

# Scan capture simulation
# The memories' bypass registers take their macro inputs in one capture and
# are shifted out. The top holds no memory of its own, so its run checks only
# that every partition sees the capture with test_mode high and scan_en low.
.PHONY: $(addprefix scan-capture-,$(DFT_LEVELS))

$(addprefix scan-capture-,$(DFT_LEVELS)): scan-capture-%:
	@echo "scan-capture-$*: capture the memory inputs of $(call dft_results,$*)/$(DFT_STAGE).v"
	python3 scripts/scan_capture_sim.py --top $* \
	  --netlist $(call dft_results,$*)/$(DFT_STAGE).v \
	  --chains $(call dft_results,$*)/scan_chains.txt \
	  --work $(DFT_BUILD)/capture/$* \
	  $(addprefix --macro-lib ,$(DFT_MACROS_$*))

# Port register skew
PORT_SKEW_BUILD := build/port_skew
PORT_SKEW_CORNERS := slow fast

.PHONY: signoff signoff-verdict port-skew port-tables ir-sum \
	$(foreach level,$(FLOW_LEVELS),flow-stamps-$(level) signoff-layout-$(level) eco-$(level) signoff-run-$(level)) \
	$(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Every level to GDS, every sign-off run, then the project checks
# Sign-off runs and checks go on after a failure, so that one run lists every
# miss. The verdict at the end fails unless all of them passed.
signoff:
	@echo "signoff: partitions to GDS side by side, logs in $(SIGNOFF_BUILD)/layout_NAME.log"
	@mkdir -p $(SIGNOFF_BUILD)
	@pids=; for part in $(FLOW_PARTITIONS); do \
	  $(MAKE) --no-print-directory signoff-layout-$$part > $(SIGNOFF_BUILD)/layout_$$part.log 2>&1 & \
	  pids="$$pids $$part=$$!"; \
	done; \
	failed=0; for entry in $$pids; do \
	  part=$${entry%%=*}; \
	  if wait $${entry#*=}; then echo "signoff: $$part layout done"; \
	  else echo "signoff: $$part layout failed, see $(SIGNOFF_BUILD)/layout_$$part.log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
	rm -rf $(SIGNOFF_RESULTS)
	@echo "signoff: partition views, then the top to GDS, log in $(SIGNOFF_BUILD)/layout_sbr_router.log;" \
	  "meanwhile the partitions are signed off one after the other and their scan simulations run"
	@$(MAKE) --no-print-directory signoff-layout-sbr_router $(signoff_view_odbs) \
	  > $(SIGNOFF_BUILD)/layout_sbr_router.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-run-sbr_bank; \
	$(MAKE) --no-print-directory signoff-run-sbr_header; \
	$(foreach part,$(FLOW_PARTITIONS),$(foreach step,scan-shift scan-capture floorplan,\
	  $(MAKE) --no-print-directory signoff-step-$(step)-$(part);)) \
	if wait $$top; then echo "signoff: sbr_router layout done"; \
	else echo "signoff: sbr_router layout failed, see $(SIGNOFF_BUILD)/layout_sbr_router.log"; exit 1; fi
	-$(MAKE) --no-print-directory signoff-run-sbr_router
	-$(MAKE) --no-print-directory signoff-step-floorplan-sbr_router
	-$(MAKE) --no-print-directory signoff-step-scan-shift-sbr_router
	-$(MAKE) --no-print-directory signoff-step-scan-capture-sbr_router
	-$(MAKE) --no-print-directory signoff-step-fourstate
	-$(MAKE) --no-print-directory signoff-step-flat-timing
	-$(MAKE) --no-print-directory signoff-step-port-budgets
	-$(MAKE) --no-print-directory signoff-step-port-skew
	-$(MAKE) --no-print-directory signoff-step-ir-sum
	-$(MAKE) --no-print-directory signoff-step-vt-share
	$(MAKE) --no-print-directory signoff-verdict

# Clean every stage whose inputs changed
$(addprefix flow-stamps-,$(FLOW_LEVELS)): flow-stamps-%:
	@mkdir -p $(call stamp_dir,$*)
	@set -o pipefail; \
	$(foreach stage,$(STAMP_STAGES),\
	  hash=$$(sha256sum $(call stamp_files_$(stage),$*) /dev/null | sha256sum | cut -c1-64) || exit 1; \
	  stamp=$(call stamp_dir,$*)/$(stage).sha256; \
	  if [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "flow-stamps-$*: $(stage) inputs unchanged"; \
	  else \
	    echo "flow-stamps-$*: $(stage) inputs changed, cleaning $(stage)"; \
	    $(call orfs_clean,$*,$(stage)) || exit 1; \
	    echo $$hash > $$stamp; \
	  fi;)

# Partitions to GDS
# The flow's own targets take a partition through placement, and ORFS then
# builds the tree, routes, fills and streams out.
signoff-layout-sbr_bank signoff-layout-sbr_header: signoff-layout-%:
	$(MAKE) --no-print-directory flow-stamps-$*
	$(MAKE) --no-print-directory place-$*
	@echo "signoff-layout-$*: clock tree, routing and GDS in $(FLOW_BUILD)/$*"
	$(call flow_orfs,$*) finish
	$(MAKE) --no-print-directory eco-$*

# Top to GDS
# place-sbr_router writes the partitions' views first and starts the top
# again from its floorplan on them.
signoff-layout-sbr_router:
	$(MAKE) --no-print-directory flow-stamps-sbr_router
	$(MAKE) --no-print-directory place-sbr_router
	$(MAKE) --no-print-directory port-tables
	@echo "signoff-layout-sbr_router: clock tree, routing and GDS in $(FLOW_BUILD)/sbr_router"
	$(call flow_orfs,sbr_router) finish
	$(MAKE) --no-print-directory eco-sbr_router

# Run the ECO scripts of a level
# The stage is skipped when the routed database, the ECO scripts and the
# flow scripts that they source are unchanged in content since its last
# complete run, which left its GDS.
eco_stamp_files = $(call eco_scripts,$(1)) flow/sdc/$(1).sdc flow/sdc/port_budgets.tcl flow/sdc/port_budgets.tsv \
	$(if $(filter sbr_router,$(1)),flow/sdc/top_budgets.tcl flow/scripts/feed_lift.tcl flow/scripts/top_margin.tcl) $(wildcard flow/scripts/eco_*.tcl flow/scripts/via_resistance.tcl \
	flow/scripts/clock_feeds.tcl) \
	$(call flow_results,$(1))/6_final.odb
$(addprefix eco-,$(FLOW_LEVELS)): eco-%:
	@set -e -o pipefail; scripts="$(call eco_scripts,$*)"; \
	if [ -z "$$scripts" ]; then \
	  echo "eco-$*: no ECO scripts in eco/$*, 6_final.odb is the final database"; exit 0; \
	fi; \
	out=$(CURDIR)/$(call eco_results,$*); mkdir -p $$out; \
	hash=$$(sha256sum $(call eco_stamp_files,$*) | sha256sum | cut -c1-64); \
	stamp=$(call stamp_dir,$*)/eco.sha256; \
	if [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ] && [ -s $$out/6_final.gds ]; then \
	  echo "eco-$*: inputs unchanged since the last complete ECO run, $$out/6_final.odb stands"; exit 0; \
	fi; \
	rm -f $$stamp; \
	input=$(CURDIR)/$(call flow_results,$*)/6_final.odb; step=0; \
	for script in $$scripts; do \
	  step=$$((step + 1)); output=$$out/eco_$$step.odb; \
	  echo "eco-$*: $$script on $$input"; \
	  $(call flow_orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$$script RUN_LOG_NAME_STEM=eco_$$step \
	    ECO_INPUT_ODB=$$input ECO_OUTPUT_ODB=$$output; \
	  test -f $$output || { echo "eco-$*: $$script wrote no $$output"; exit 1; }; \
	  input=$$output; \
	done; \
	cp $$input $$out/6_1_fill.odb; \
	cp $(call flow_results,$*)/6_final.sdc $$out/6_1_fill.sdc; \
	$(call flow_orfs,$*) FLOW_VARIANT=eco do-6_report do-gds; \
	mkdir -p $(call stamp_dir,$*); echo $$hash > $$stamp

# Sign off one level
# signoff exits 0 on an open verdict, so the verdict line itself is read.
$(addprefix signoff-run-,$(FLOW_LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_RESULTS)
	@echo "signoff-run-$*: signoff run $(call signoff_config,$*), log in $(SIGNOFF_RESULTS)/$*.log"
	@set -o pipefail; \
	signoff run $(call signoff_config,$*) -j $(call signoff_threads,$*) $(SIGNOFF_ARGS) --out $(SIGNOFF_BUILD)/$* 2>&1 \
	  | tee $(SIGNOFF_RESULTS)/$*.log; status=$$?; \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_RESULTS)/$*.log | tail -n 1 | cut -d" " -f2); \
	echo "$* $${verdict:-ERROR} (signoff exit $$status)" > $(SIGNOFF_RESULTS)/$*.result; \
	echo "signoff-run-$*: $$(cat $(SIGNOFF_RESULTS)/$*.result)"; \
	test "$$verdict" = PASS

# Run one project check and record its result
$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@mkdir -p $(SIGNOFF_RESULTS)
	@echo "signoff-step-$*: $(step_$*)"
	@set -o pipefail; \
	{ $(step_$*); } 2>&1 | tee $(SIGNOFF_RESULTS)/$*.log; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$* PASS" > $(SIGNOFF_RESULTS)/$*.result; \
	else echo "$* FAIL (exit $$status, log $(SIGNOFF_RESULTS)/$*.log)" > $(SIGNOFF_RESULTS)/$*.result; fi; \
	echo "signoff-step-$*: $$(cat $(SIGNOFF_RESULTS)/$*.result)"; \
	exit $$status

# Verdict of the whole run
# A step that left no result did not run, and counts as failed.
signoff-verdict:
	@failed=0; \
	for name in $(FLOW_LEVELS) $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_RESULTS)/$$name.result 2>/dev/null || echo "$$name NOT RUN"); \
	  echo "signoff-verdict: $$result"; \
	  case "$$result" in "$$name PASS"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "signoff-verdict: NOT SIGNED OFF, $$failed of $(words $(FLOW_LEVELS) $(SIGNOFF_STEPS)) steps did not pass"; \
	  exit 1; \
	fi; \
	echo "signoff-verdict: SIGNOFF PASS at every level, and every project check passed"

# Measure port register skew at each corner
# The partitions write their port register latencies first, and the top
# session adds them to the arrival at each partition pin. A corner stops at
# its first failed session, and the other corner is still measured.
port-skew:
	@mkdir -p $(PORT_SKEW_BUILD)
	@failed=0; \
	for corner in $(PORT_SKEW_CORNERS); do \
	  for entry in $(foreach level,$(FLOW_LEVELS),$(level)=$(call final_results,$(level))/6_final.odb); do \
	    level=$${entry%%=*}; odb=$${entry#*=}; \
	    log=$(PORT_SKEW_BUILD)/$${level}_$$corner.log; \
	    echo "port-skew: $$level at the $$corner corner on $$odb, log in $$log"; \
	    PORT_SKEW_LEVEL=$$level PORT_SKEW_CORNER=$$corner PORT_SKEW_ODB=$$odb PORT_SKEW_DIR=$(PORT_SKEW_BUILD) \
	      openroad -no_splash -threads $(SIGNOFF_THREADS) -exit scripts/port_skew.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^port_skew:|^PORT SKEW" $$log; \
	    if [ $$status -ne 0 ]; then \
	      echo "port-skew: $$level failed at the $$corner corner (exit $$status)"; failed=$$((failed + 1)); break; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Write the partitions' port register tables
# The top's clock feeds are balanced on these latencies, so they are written
# from the same databases as the views, before the top's tree is built.
port-tables:
	@mkdir -p $(PORT_SKEW_BUILD)
	@for corner in $(PORT_SKEW_CORNERS); do \
	  for entry in $(foreach part,$(FLOW_PARTITIONS),$(part)=$(call view_odb,$(part))); do \
	    level=$${entry%%=*}; odb=$${entry#*=}; \
	    log=$(PORT_SKEW_BUILD)/$${level}_$$corner.log; \
	    echo "port-tables: $$level at the $$corner corner on $$odb, log in $$log"; \
	    PORT_SKEW_LEVEL=$$level PORT_SKEW_CORNER=$$corner PORT_SKEW_ODB=$$odb PORT_SKEW_DIR=$(PORT_SKEW_BUILD) \
	      openroad -no_splash -threads $(SIGNOFF_THREADS) -exit scripts/port_skew.tcl > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    grep "^port_skew: port register latency" $$log; \
	  done; \
	done

# Sum the static drop of the levels
ir-sum:
	python3 scripts/ir_sum.py --signoff-dir $(SIGNOFF_BUILD)
