# Hand-off views

HANDOFF_BUILD := build/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_SPEF_CORNERS := SS TT FF
handoff_views = $(call flow_views,$(1))
handoff_odb = $(call final_results,$(1))/6_final.odb

.PHONY: handoff views-sbr_router $(addprefix handoff-,$(FLOW_LEVELS))

handoff: $(addprefix handoff-,$(FLOW_LEVELS))
	@echo "handoff: views of every level in $(HANDOFF_BUILD)"

# Write the top's own LEF and Liberty
# As for the partitions, each corner is written in a session of its own
# from the SDC without set_driving_cell.
views-sbr_router:
	@test -f $(call handoff_odb,sbr_router) || { echo "views-sbr_router: no $(call handoff_odb,sbr_router)"; exit 1; }
	@echo "views-sbr_router: LEF and Liberty of sbr_router from $(call handoff_odb,sbr_router)"
	@for corner in $(VIEW_CORNERS); do \
	  lef=; if [ $$corner = slow ]; then lef=$(CURDIR)/$(call handoff_views,sbr_router)/sbr_router.lef; fi; \
	  echo "views-sbr_router: $$corner corner"; \
	  $(call flow_orfs,sbr_router) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_ODB=$(abspath $(call handoff_odb,sbr_router)) VIEW_DIR=$(CURDIR)/$(call handoff_views,sbr_router) \
	    VIEW_LEF=$$lef > /dev/null || { tail -20 $(FLOW_BUILD)/sbr_router/logs/asap7/sbr_router/base/views_$$corner.log; exit 1; }; \
	done

handoff-sbr_router: views-sbr_router

# Collect the views of a level
# The netlist and the SPEF are the ones that sign-off extracted from the
# final database, so their names agree. Each mode's SDC is the slow corner's
# constraints as sign-off read them, in ns.
$(addprefix handoff-,$(FLOW_LEVELS)): handoff-%:
	@echo "handoff-$*: collecting into $(HANDOFF_BUILD)/$*"
	@rm -rf $(HANDOFF_BUILD)/$* && mkdir -p $(HANDOFF_BUILD)/$*
	@set -e; out=$(HANDOFF_BUILD)/$*; views=$(call handoff_views,$*); signoff=$(SIGNOFF_BUILD)/$*; missing=0; \
	odb=$(call handoff_odb,$*); \
	take() { \
	  if [ -f "$$1" ]; then cp "$$1" "$$out/$$2"; echo "handoff-$*: $$2 from $$1"; \
	  else echo "handoff-$*: missing $$1"; missing=$$((missing + 1)); fi; \
	}; \
	take $(call final_results,$*)/6_final.gds $*.gds; \
	take $$views/$*.lef $*.lef; \
	for corner in $(VIEW_CORNERS); do take $$views/$*_$$corner.lib $*_$$corner.lib; done; \
	take $$signoff/layout/final.v $*.v; \
	for corner in $(HANDOFF_SPEF_CORNERS); do take $$signoff/parasitics/$$corner.spef $*_$$corner.spef; done; \
	for mode in $(HANDOFF_MODES); do take $$signoff/timing/$$mode/SS/effective.sdc $*_$$mode.sdc; done; \
	for view in $$views/$*.lef $$views/$*_*.lib $$signoff/layout/final.v; do \
	  if [ -f "$$view" ] && [ -f "$$odb" ] && [ "$$odb" -nt "$$view" ]; then \
	    echo "handoff-$*: $$view is older than $$odb"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "handoff-$*: FAIL, $$missing views missing or stale; run make signoff first"; exit 1; \
	fi; \
	echo "handoff-$*: $$(ls $$out | wc -l) files"
