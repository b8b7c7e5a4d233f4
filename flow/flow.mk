FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= build/ihp
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fwdmod/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)
OPENROAD_CHECK = openroad -no_splash -threads 8 -exit

# stale stages
# the stock flow does not track its hook scripts, so a stage is cleaned when one of them is newer than its result
FLOORPLAN_HOOKS = $(FLOW_CONFIG) flow/floorplan.tcl flow/io.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_HOOKS = $(FLOW_CONFIG) flow/place.tcl
newer = $(shell find $(1) -newer $(2) 2>/dev/null | head -1)

.PHONY: synth floorplan place check-placed check-floorplan
synth:
	$(ORFS) synth

floorplan:
	$(if $(call newer,$(FLOORPLAN_HOOKS),$(FLOW_RESULTS)/2_floorplan.odb),$(ORFS) clean_floorplan)
	$(ORFS) floorplan

place: floorplan
	$(if $(call newer,$(PLACE_HOOKS),$(FLOW_RESULTS)/3_place.odb),$(ORFS) clean_place)
	$(ORFS) place

check-placed:
	for mode in func shift; do \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SDC_FILES=constraints/$$mode.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl || exit 1; \
	done

check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl
