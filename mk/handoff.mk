# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_THREADS := 2
handoff_views = $(call flow_views,$(1))
handoff_odb = $(call final_results,$(1))/6_final.odb
handoff_netlists = $(foreach level,$(FLOW_LEVELS),$(SIGNOFF_BUILD)/$(level)/layout/final.v)
handoff_spefs = $(foreach level,$(FLOW_LEVELS),$(foreach corner,SS FF,$(SIGNOFF_BUILD)/$(level)/parasitics/$(corner).spef))

.PHONY: handoff handoff-manifest views-sbr_router port-budgets port-budget-check mbist-gatesim \
	$(addprefix handoff-,$(FLOW_LEVELS))

handoff: $(addprefix handoff-,$(FLOW_LEVELS))
	$(MAKE) --no-print-directory handoff-manifest
	@echo "handoff: views of every level, budgets, memory test log and manifest in $(HANDOFF_BUILD)"

# Write the top's own LEF and Liberty
# As for the partitions, each corner is written in a session of its own
# from the SDC without set_driving_cell. Views newer than the database are
# kept.
views-sbr_router:
	@test -f $(call handoff_odb,sbr_router) || { echo "views-sbr_router: no $(call handoff_odb,sbr_router)"; exit 1; }
	@views=$(call handoff_views,sbr_router); odb=$(call handoff_odb,sbr_router); stale=0; \
	for view in $$views/sbr_router.lef $(foreach corner,$(VIEW_CORNERS),$$views/sbr_router_$(corner).lib); do \
	  if [ ! -s $$view ] || [ $$odb -nt $$view ]; then stale=1; fi; \
	done; \
	if [ $$stale -eq 0 ]; then echo "views-sbr_router: views in $$views are newer than $$odb"; exit 0; fi; \
	echo "views-sbr_router: LEF and Liberty of sbr_router from $$odb"; \
	for corner in $(VIEW_CORNERS); do \
	  lef=; if [ $$corner = slow ]; then lef=$(CURDIR)/$$views/sbr_router.lef; fi; \
	  echo "views-sbr_router: $$corner corner"; \
	  $(call flow_orfs,sbr_router) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(abspath $(call handoff_odb,sbr_router)) VIEW_DIR=$(CURDIR)/$$views \
	    VIEW_LEF=$$lef > /dev/null || { tail -20 $(FLOW_BUILD)/sbr_router/logs/asap7/sbr_router/base/views_$$corner.log; exit 1; }; \
	done

handoff-sbr_router: views-sbr_router

# Port budgets of the partitions
# Each mode is timed flat at the slow and the fast corner from every level's
# sign-off netlist and parasitics, one session of one thread for each.
BUDGET_BUILD := build/budgets
BUDGET_MODES := func shift mbist
BUDGET_CORNERS := slow fast
BUDGET_TABLES := $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_BUILD)/$(mode)_$(corner).tsv))

# The sign-off paths are defined after this file, so they are expanded late.
.SECONDEXPANSION:
$(BUDGET_BUILD)/%.tsv: $$(handoff_netlists) $$(handoff_spefs) scripts/port_budgets.tcl flow/sdc/sbr_router.sdc flow/sdc/port_budgets.tcl flow/sdc/port_budgets.tsv flow/sdc/top_budgets.tcl
	@mkdir -p $(BUDGET_BUILD)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	echo "port-budgets: $$mode mode at the $$corner corner, log in $(BUDGET_BUILD)/$*.log"; \
	BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_TABLE=$@ BUDGET_SIGNOFF_DIR=$(SIGNOFF_BUILD) \
	  sta -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(BUDGET_BUILD)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 5 $(BUDGET_BUILD)/$*.log; exit 1; }; \
	grep "^port_budgets:" $(BUDGET_BUILD)/$*.log | tail -n 2

# Write the budget files and hold them against the partitions' constraints
# The script exits 1 when a budget exceeds a partition's own constraint,
# which is reported and handed off, and 2 when it cannot run.
port-budgets: $(BUDGET_TABLES)
	@python3 scripts/port_budgets.py --tables $(BUDGET_BUILD) --out $(BUDGET_BUILD); \
	status=$$?; test $$status -le 1

# The budget step of make signoff
# The same measurement, and it fails when any group of any mode is outside
# the budget table or when the check cannot run.
port-budget-check: $(BUDGET_TABLES)
	python3 scripts/port_budgets.py --tables $(BUDGET_BUILD) --out $(BUDGET_BUILD)

# Memory test on the final netlists
# A failed run leaves its log under another name, so that make runs it again.
MBIST_BUILD := build/mbist
MBIST_LOG := $(MBIST_BUILD)/mbist_gatesim.log
mbist_models = $(foreach level,$(FLOW_LEVELS),$(SIGNOFF_BUILD)/$(level)/gatesim/final/flat.sv)

$(MBIST_LOG): $$(handoff_netlists) $$(mbist_models) $(BENCH_TB) $(BENCH_MODELS) tb/sbr_mbist_log.sv \
		scripts/mbist_gatesim.py design.json
	@mkdir -p $(MBIST_BUILD)
	python3 scripts/mbist_gatesim.py --signoff-dir $(SIGNOFF_BUILD) --work $(MBIST_BUILD) \
	  --threads $(HANDOFF_THREADS) --log $@.new || { mv -f $@.new $@.failed; exit 1; }
	@mv -f $@.new $@

mbist-gatesim: $(MBIST_LOG)

# Collect the views of a level
# The netlist and the SPEF are the ones that sign-off extracted from the
# final database, so their names agree. Each mode's SDC is the slow corner's
# constraints as sign-off read them, in ns. Every view must be there, hold
# data and be no older than the final database, and every generated file no
# older than the netlists and parasitics. Copies keep their dates.
handoff_generated_sbr_bank = $(foreach mode,$(BUDGET_MODES),$(BUDGET_BUILD)/sbr_bank_budget_$(mode).sdc)
handoff_generated_sbr_header = $(foreach mode,$(BUDGET_MODES),$(BUDGET_BUILD)/sbr_header_budget_$(mode).sdc)
handoff_generated_sbr_router = $(BUDGET_BUILD)/port_budgets.txt $(MBIST_LOG)

handoff-sbr_bank handoff-sbr_header: port-budgets
handoff-sbr_router: port-budgets $(MBIST_LOG)

$(addprefix handoff-,$(FLOW_LEVELS)): handoff-%:
	@echo "handoff-$*: collecting into $(HANDOFF_BUILD)/$*"
	@rm -rf $(HANDOFF_BUILD)/$* && mkdir -p $(HANDOFF_BUILD)/$*
	@out=$(HANDOFF_BUILD)/$*; views=$(call handoff_views,$*); signoff=$(SIGNOFF_BUILD)/$*; bad=0; \
	odb=$(call handoff_odb,$*); \
	test -f "$$odb" || { echo "handoff-$*: no final database $$odb"; exit 1; }; \
	take() { \
	  if [ ! -f "$$1" ]; then echo "handoff-$*: missing $$1"; bad=$$((bad + 1)); \
	  elif [ ! -s "$$1" ]; then echo "handoff-$*: empty $$1"; bad=$$((bad + 1)); \
	  elif [ "$$2" -nt "$$1" ]; then echo "handoff-$*: $$1 is older than $$2"; bad=$$((bad + 1)); \
	  else cp -p "$$1" "$$out/$${3:-$$(basename $$1)}" && echo "handoff-$*: $${3:-$$(basename $$1)} from $$1"; fi; \
	}; \
	take $(call final_results,$*)/6_final.gds $$odb $*.gds; \
	take $$views/$*.lef $$odb; \
	for corner in $(VIEW_CORNERS); do take $$views/$*_$$corner.lib $$odb; done; \
	take $$signoff/layout/final.v $$odb $*.v; \
	for corner in $(HANDOFF_SPEF_CORNERS); do take $$signoff/parasitics/$$corner.spef $$odb $*_$$corner.spef; done; \
	for mode in $(HANDOFF_MODES); do take $$signoff/timing/$$mode/SS/effective.sdc $$odb $*_$$mode.sdc; done; \
	newest=$$(ls -t $(handoff_netlists) $(handoff_spefs) 2>/dev/null | head -n 1); \
	for file in $(handoff_generated_$*); do take $$file $${newest:-$$odb}; done; \
	if [ $$bad -ne 0 ]; then \
	  echo "handoff-$*: FAIL, $$bad files missing, empty or out of date; run make signoff first"; \
	  exit 1; \
	fi; \
	echo "handoff-$*: $$(ls $$out | wc -l) files"

# Size, hash and commit of every file
handoff-manifest:
	@$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(STAMP_STAGES),\
	  HANDOFF_STAMP_$(level)_$(stage)="$(call stamp_files_$(stage),$(level))")) \
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_BUILD) \
	  $(foreach level,$(FLOW_LEVELS),--level $(level)=$(call handoff_odb,$(level))=$(call stamp_dir,$(level)))
