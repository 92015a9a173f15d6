# Floorplan trials, checks and pictures

FLOORPLAN_BUILD := build/floorplan
FLOORPLAN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
floorplan_results = $(1)/$(2)/results/asap7/$(2)/base

.PHONY: $(foreach level,sbr_bank sbr_header sbr_router,floorplan-trial-$(level) check-floorplan-$(level)) \
	floorplan-pictures

# Floorplan and global placement of a partition in a work area of its own
floorplan-trial-sbr_bank floorplan-trial-sbr_header: floorplan-trial-%:
	@echo "floorplan-trial-$*: floorplan and placement into $(FLOORPLAN_BUILD)/$*"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/$(FLOORPLAN_BUILD)/$* \
	  NUM_CORES=4 DONT_USE_CELLS="$(FLOORPLAN_DONT_USE)" place

# Hold the flow's globally placed database to the floorplan plan
check-floorplan-sbr_bank check-floorplan-sbr_header check-floorplan-sbr_router: check-floorplan-%:
	@echo "check-floorplan-$*: $(call floorplan_results,build/flow,$*)/3_3_place_gp.odb"
	openroad -python -no_splash scripts/check_floorplan.py $* \
	  $(call floorplan_results,build/flow,$*)/3_3_place_gp.odb

# Pictures of the trial placements for runs/
floorplan-pictures:
	@for level in sbr_bank sbr_header; do \
	  echo "floorplan-pictures: runs/$${level}_place.png"; \
	  openroad -python -no_splash flow/floorplan/place_image.py \
	    $(call floorplan_results,$(FLOORPLAN_BUILD),$$level)/3_place.odb runs/$${level}_place.png \
	    --width 480 || exit 1; \
	done
