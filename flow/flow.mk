FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= build/ihp
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fwdmod/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)
OPENROAD_CHECK = openroad -no_splash -threads 8 -exit

# stale stages
# the stock flow tracks neither its hook scripts nor file contents, so a stage is cleaned whenever the
# hash of its inputs differs from the one stored beside its result
FLOW_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv))
SYNTH_INPUTS = $(FLOW_CONFIG) $(FLOW_RTL) $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(SYNTH_INPUTS) flow/floorplan.tcl flow/ring_domain.tcl flow/io.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = $(FLOORPLAN_INPUTS) flow/rc.tcl flow/place.tcl flow/global_place.tcl flow/scan_chains.tcl flow/spares.tcl \
  flow/spare_check.tcl
CTS_INPUTS = $(PLACE_INPUTS) flow/backend.mk flow/cts_macros.tcl flow/cts.tcl flow/scan_order.tcl
ROUTE_INPUTS = $(CTS_INPUTS) flow/global_route.tcl flow/route.tcl
FINISH_INPUTS = $(ROUTE_INPUTS)
ECO_INPUTS = $(FINISH_INPUTS) flow/eco.tcl constraints/shift.sdc
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fwdmod/eco
# the database that sign-off judges and the own checks read
FINAL_RESULTS = $(ECO_RESULTS)
inputs_hash = $(shell cat $(1) | sha1sum | cut -c1-40)
stale = $(if $(filter $(call inputs_hash,$(2)),$(shell cat $(FLOW_RESULTS)/.$(1).hash 2>/dev/null)),,$(ORFS) clean_$(1))
stamp = mkdir -p $(FLOW_RESULTS) && echo $(call inputs_hash,$(2)) > $(FLOW_RESULTS)/.$(1).hash

.PHONY: synth floorplan place cts route finish eco check-placed check-floorplan
synth:
	$(call stale,synth,$(SYNTH_INPUTS))
	$(ORFS) synth
	$(call stamp,synth,$(SYNTH_INPUTS))

floorplan: synth
	$(call stale,floorplan,$(FLOORPLAN_INPUTS))
	$(ORFS) floorplan
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))

place: floorplan
	$(call stale,place,$(PLACE_INPUTS))
	$(ORFS) place
	$(call stamp,place,$(PLACE_INPUTS))

cts: place
	$(call stale,cts,$(CTS_INPUTS))
	$(ORFS) cts
	$(call stamp,cts,$(CTS_INPUTS))

route: cts
	$(call stale,route,$(ROUTE_INPUTS))
	$(ORFS) route
	$(call stamp,route,$(ROUTE_INPUTS))

finish: route
	$(call stale,finish,$(FINISH_INPUTS))
	$(ORFS) finish
	$(call stamp,finish,$(FINISH_INPUTS))

# repair on the routed database with sign-off's parasitics: shift hold, function mode, slew and capacitance on
# the routed wires, function and shift hold on the final wires, slew in hand at the macro inputs, and hold in both
# modes with the fast corner alone, each round routing only the nets that it changed;
# finished and streamed as the flow variant eco
eco: finish
	$(if $(filter $(call inputs_hash,$(ECO_INPUTS)),$(shell cat $(ECO_RESULTS)/.eco.hash 2>/dev/null)),,rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/fwdmod/eco $(FLOW_WORK)/reports/ihp-sg13g2/fwdmod/eco $(FLOW_WORK)/objects/ihp-sg13g2/fwdmod/eco)
	test -f $(ECO_RESULTS)/6_final.gds || { \
	  mkdir -p $(ECO_RESULTS) && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/ && \
	  cp constraints/shift.sdc $(ECO_RESULTS)/shift.sdc && \
	  ECO_MODE=shift ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift_extract run && \
	  ECO_MODE=shift ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift run && \
	  ECO_MODE=func ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_func_extract run && \
	  ECO_MODE=func ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_func run && \
	  ECO_MODE=electrical ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_electrical_extract run && \
	  ECO_MODE=electrical ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_electrical run && \
	  ECO_MODE=func_final ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco_func_final_extract run && \
	  ECO_MODE=func_final ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco_func_final run && \
	  ECO_MODE=shift_final ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_8_eco_shift_final_extract run && \
	  ECO_MODE=shift_final ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_8_eco_shift_final run && \
	  ECO_MODE=electrical_final ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco_electrical_final_extract run && \
	  ECO_MODE=electrical_final ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco_electrical_final run && \
	  ECO_MODE=func_fast ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_10_eco_func_fast_extract run && \
	  ECO_MODE=func_fast ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco CORNERS=fast RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_10_eco_func_fast run && \
	  ECO_MODE=shift_fast ECO_STEP=extract $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_11_eco_shift_fast_extract run && \
	  ECO_MODE=shift_fast ECO_STEP=repair $(ORFS) FLOW_VARIANT=eco CORNERS=fast RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_11_eco_shift_fast run && \
	  $(ORFS) FLOW_VARIANT=eco do-finish do-gds; }
	echo $(call inputs_hash,$(ECO_INPUTS)) > $(ECO_RESULTS)/.eco.hash

check-placed:
	for mode in func shift; do \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SDC_FILES=constraints/$$mode.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl || exit 1; \
	done

check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl
