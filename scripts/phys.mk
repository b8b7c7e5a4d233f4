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
clock_tree_spef = $(or $(wildcard $(SIGNOFF_OUT)/parasitics/$($(1)_signoff_corner).spef),$(FINAL_RESULTS)/6_final.spef)
clock_tree_odb = $(if $(wildcard $(SIGNOFF_OUT)/parasitics/$($(1)_signoff_corner).spef),$(SIGNOFF_OUT)/layout/final.odb,$(FINAL_RESULTS)/6_final.odb)
else
clock_tree_spef = $(SPEF)
clock_tree_odb = $(or $(ODB),$(FINAL_RESULTS)/6_final.odb)
endif

# the currents are matched against the layout that signoff solved them on, unless ODB is given
# the choice is made while parsing, because ODB gets a default below
ifeq ($(origin ODB),undefined)
current_density_odb = $(SIGNOFF_OUT)/layout/final.odb
else
current_density_odb = $(ODB)
endif
ODB ?= $(FINAL_RESULTS)/6_final.odb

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

.PHONY: clock-tree utilization current-density current-density-bad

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

# bad inputs made from signoff's VDD currents, each of which the check must fail: the largest Metal1 current
# times ten (over), one row cut after four fields (unread), one row moved 5 mm west of the die (lost)
current_density_bad = $(PHYS_WORK)/current_density_bad
current_density_currents = $(SIGNOFF_OUT)/ir/VDD.current.csv
expect_over = FAIL: current density
expect_unread = FAIL: 1 segment that cannot be read
expect_lost = FAIL: 1 segment on no shape of the layout

current-density-bad:
	rm -rf $(current_density_bad) && mkdir -p $(current_density_bad)/{over,unread,lost}/ir
	cp $(current_density_odb) $(current_density_bad)/
	line=$$(awk -F, 'NR > 1 && $$1 == "Metal1" && $$4 == "Metal1" { current = $$7 < 0 ? -$$7 : $$7; if (current > top) { top = current; line = NR } } END { print line }' $(current_density_currents)) && \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$7 = $$7 * 10 } 1' $(current_density_currents) >$(current_density_bad)/over/ir/VDD.current.csv
	awk -F, -v OFS=, 'NR == 1000 { NF = 4 } 1' $(current_density_currents) >$(current_density_bad)/unread/ir/VDD.current.csv
	awk -F, -v OFS=, 'NR == 1000 { $$2 -= 5000; $$5 -= 5000 } 1' $(current_density_currents) >$(current_density_bad)/lost/ir/VDD.current.csv
	status=0; \
	for input in over unread lost; do \
	  SIGNOFF_OUT=$(current_density_bad)/$$input ODB=$(current_density_bad)/$(notdir $(current_density_odb)) \
	    TECH_LEF=$(IHP_TECH_LEF) $(OPENROAD_PHYS) scripts/current_density.tcl >$(current_density_bad)/$$input.log 2>&1 \
	    && { echo "$$input: the check passed"; status=1; continue; }; \
	  case $$input in over) expect="$(expect_over)";; unread) expect="$(expect_unread)";; lost) expect="$(expect_lost)";; esac; \
	  grep -q "^$$expect" $(current_density_bad)/$$input.log || { echo "$$input: no line \"$$expect\""; status=1; continue; }; \
	  echo "$$input: failed as expected"; grep -A1 "^FAIL" $(current_density_bad)/$$input.log; \
	done; \
	exit $$status

# pictures of the final layout: cell density, and routed signal wire against track capacity
PICTURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE_DEF ?= $(FINAL_RESULTS)/6_final.def
.PHONY: pictures
pictures:
	mkdir -p $(PHYS_WORK)/pictures
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_DUMP=$(PHYS_WORK)/pictures/layout.dump LAYOUT_MARK_NETS=$(PICTURE_MARK_NETS) \
	  timeout 1200 openroad -no_splash -threads 2 -exit \
	  scripts/layout_dump.tcl >$(PHYS_WORK)/pictures/dump.log 2>&1
	$(PYTHON) scripts/layout_picture.py $(PHYS_WORK)/pictures/layout.dump $(PHYS_WORK)/pictures/layout.png
	$(PYTHON) scripts/route_picture.py $(PHYS_WORK)/pictures/layout.dump $(PICTURE_DEF) $(PHYS_WORK)/pictures/route.png 5000
