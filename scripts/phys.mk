PHYS_WORK = build/phys
SIGNOFF_OUT ?= build/signoff/fwdmod
OPENROAD_PHYS = timeout 1200 openroad -no_splash -threads 2 -exit
IHP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# corners
slow_signoff_corner = slow_1p08V_125C
fast_signoff_corner = fast_1p32V_m40C
slow_liberty = $(IHP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM_LIBS_SLOW)
fast_liberty = $(IHP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IHP_SRAM_LIBS_FAST)

# layout and parasitics of the clock tree
# signoff's parasitics are read only with the layout that signoff extracted them from, since its export renames
# instances; with ODB given and SPEF not, parasitics are estimated from placement
ifeq ($(origin ODB)$(origin SPEF),undefinedundefined)
clock_tree_spef = $(or $(wildcard $(SIGNOFF_OUT)/parasitics/$($(1)_signoff_corner).spef),$(FLOW_RESULTS)/6_final.spef)
clock_tree_odb = $(if $(wildcard $(SIGNOFF_OUT)/parasitics/$($(1)_signoff_corner).spef),$(SIGNOFF_OUT)/layout/final.odb,$(FLOW_RESULTS)/6_final.odb)
else
clock_tree_spef = $(SPEF)
clock_tree_odb = $(or $(ODB),$(FLOW_RESULTS)/6_final.odb)
endif
current_density_odb = $(if $(filter undefined,$(origin ODB)),$(SIGNOFF_OUT)/layout/final.odb,$(ODB))
ODB ?= $(FLOW_RESULTS)/6_final.odb

# inputs are copied first, since the flow and signoff rewrite their own folders
define clock_tree_run
mkdir -p $(PHYS_WORK)/clock_tree/$(1) && \
cp $(call clock_tree_odb,$(1)) $(PHYS_WORK)/clock_tree/$(1)/ && \
$(if $(call clock_tree_spef,$(1)),cp $(call clock_tree_spef,$(1)) $(PHYS_WORK)/clock_tree/$(1)/ &&) \
ODB=$(PHYS_WORK)/clock_tree/$(1)/$(notdir $(call clock_tree_odb,$(1))) \
SPEF=$(if $(call clock_tree_spef,$(1)),$(PHYS_WORK)/clock_tree/$(1)/$(notdir $(call clock_tree_spef,$(1)))) \
CORNER=$(1) LIBERTY_FILES="$($(1)_liberty)" SDC_FILE=constraints/func.sdc IHP_PLATFORM_DIR=$(IHP_PLATFORM_DIR) \
$(OPENROAD_PHYS) scripts/clock_tree.tcl 2>&1 | tee $(PHYS_WORK)/clock_tree/$(1).log
endef

.PHONY: clock-tree utilization current-density

# both corners run, so that the fast figure is printed when slow fails
clock-tree:
	rm -rf $(PHYS_WORK)/clock_tree
	set -o pipefail; status=0; \
	( $(call clock_tree_run,slow) ) || status=1; \
	( $(call clock_tree_run,fast) ) || status=1; \
	exit $$status

utilization:
	rm -rf $(PHYS_WORK)/utilization && mkdir -p $(PHYS_WORK)/utilization
	cp $(ODB) $(PHYS_WORK)/utilization/
	set -o pipefail; ODB=$(PHYS_WORK)/utilization/$(notdir $(ODB)) \
	  $(OPENROAD_PHYS) scripts/utilization.tcl 2>&1 | tee $(PHYS_WORK)/utilization/utilization.log

current-density:
	rm -rf $(PHYS_WORK)/current_density && mkdir -p $(PHYS_WORK)/current_density
	cp $(current_density_odb) $(PHYS_WORK)/current_density/
	set -o pipefail; SIGNOFF_OUT=$(SIGNOFF_OUT) ODB=$(PHYS_WORK)/current_density/$(notdir $(current_density_odb)) \
	  TECH_LEF=$(IHP_TECH_LEF) $(OPENROAD_PHYS) scripts/current_density.tcl 2>&1 | tee $(PHYS_WORK)/current_density/current_density.log
