VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_DIR ?= build/views
VIEWS_SOURCE = $(basename $(VIEWS_ODB))
OPENROAD_VIEWS = timeout 1800 openroad -no_splash -threads 2 -exit
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast

views_cells = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
views_liberty_slow = $(views_cells)_slow_1p08V_125C.lib $(IHP_SRAM_LIBS_SLOW)
views_liberty_fast = $(views_cells)_fast_1p32V_m40C.lib $(IHP_SRAM_LIBS_FAST)
views_abstract = $(addprefix $(VIEWS_DIR)/fwdmod.,lef v pg.v)
views_spef = $(foreach corner,slow typ fast,$(VIEWS_DIR)/fwdmod.$(corner).spef)
views_models = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fwdmod.$(mode).$(corner).lib))
views_constraints = $(foreach name,func shift environment,$(VIEWS_DIR)/constraints/$(name).sdc)
views_files = $(VIEWS_DIR)/fwdmod.gds $(views_abstract) $(views_spef) $(views_models) $(views_constraints) \
  $(VIEWS_DIR)/fwdmod.flow.sdc $(VIEWS_DIR)/fwdmod.pins.csv $(VIEWS_DIR)/fwdmod.spares.csv $(VIEWS_DIR)/figures.rst \
  $(VIEWS_DIR)/abstract_top/cuts.csv

# hand-off views that the chip top reads, committed under views/ and compared by sign-off with those just built
HANDOFF_DIR = views
handoff_names = fwdmod.lef $(notdir $(views_models)) fwdmod.pins.csv fwdmod.spares.csv
handoff_files = $(addprefix $(VIEWS_DIR)/,$(handoff_names)) $(VIEWS_DIR)/abstract_top/cuts.csv

# the flow runs first only when the views come from its own final database; the files are then made in a
# second pass, since their rules need the database to exist
views_flow = $(if $(filter $(ECO_RESULTS)/6_final.odb,$(VIEWS_ODB)),eco)

.PHONY: views views-files handoff handoff-files handoff-update
views: $(views_flow)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-files

views-files: $(views_files)

handoff: $(views_flow)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-files

handoff-files: $(handoff_files)

# the committed copies are renewed only on purpose (make handoff-update), from a release run's database
handoff-update: handoff
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(handoff_names)) $(HANDOFF_DIR)/

$(VIEWS_DIR)/logs:
	mkdir -p $@

# layout and netlists
$(VIEWS_DIR)/fwdmod.gds: $(VIEWS_SOURCE).gds | $(VIEWS_DIR)/logs
	cp $< $@

$(views_abstract) &: $(VIEWS_ODB) scripts/views/abstract.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_VIEWS) scripts/views/abstract.tcl \
	  2>&1 | tee $(VIEWS_DIR)/logs/abstract.log || { rm -f $(views_abstract); exit 1; }

# parasitics
$(views_spef) &: $(VIEWS_ODB) scripts/views/extract.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; ODB=$(VIEWS_ODB) RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD_VIEWS) scripts/views/extract.tcl 2>&1 | tee $(VIEWS_DIR)/logs/extract.log || { rm -f $(views_spef); exit 1; }

# timing models
# each mode and corner in a session of its own
define views_model
$(addprefix $(VIEWS_DIR)/fwdmod.$(1).$(2).,lib sdc slack.csv) &: $(VIEWS_ODB) $(VIEWS_DIR)/fwdmod.$(2).spef \
  $(wildcard constraints/*.sdc) scripts/views/model.tcl scripts/views/views.sdc | $(VIEWS_DIR)/logs
	set -o pipefail; ODB=$(VIEWS_ODB) MODE=$(1) CORNER=$(2) LIBERTY_FILES="$(views_liberty_$(2))" \
	  SPEF=$(VIEWS_DIR)/fwdmod.$(2).spef MODE_SDC=constraints/$(1).sdc VIEWS_SDC=scripts/views/views.sdc \
	  VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_VIEWS) scripts/views/model.tcl 2>&1 | tee $(VIEWS_DIR)/logs/model.$(1).$(2).log \
	  || { rm -f $(addprefix $(VIEWS_DIR)/fwdmod.$(1).$(2).,lib sdc slack.csv); exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# constraints
$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/fwdmod.flow.sdc: $(VIEWS_SOURCE).sdc | $(VIEWS_DIR)/logs
	cp $< $@

# pin table, checked against the abstract and the pin order
$(VIEWS_DIR)/fwdmod.pins.csv: $(VIEWS_ODB) $(VIEWS_DIR)/fwdmod.lef scripts/views/pins.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; ODB=$(VIEWS_ODB) LEF=$(VIEWS_DIR)/fwdmod.lef PIN_TABLE=$@ \
	  $(OPENROAD_VIEWS) scripts/views/pins.tcl 2>&1 | tee $(VIEWS_DIR)/logs/pins.log || { rm -f $@; exit 1; }

# spare map
$(VIEWS_DIR)/fwdmod.spares.csv: $(VIEWS_ODB) scripts/views/spares.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; ODB=$(VIEWS_ODB) SPARE_MAP=$@ $(OPENROAD_VIEWS) scripts/views/spares.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/spares.log || { rm -f $@; exit 1; }

# abstract in a small top
# the chip's TopMetal2 grid is built over the block and must land on every supply pin
views_tech_lef = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
$(VIEWS_DIR)/abstract_top/cuts.csv: $(VIEWS_DIR)/fwdmod.lef scripts/views/abstract_top.tcl | $(VIEWS_DIR)/logs
	set -o pipefail; ABSTRACT_LEF=$< TECH_LEF=$(views_tech_lef) TOP_DIR=$(VIEWS_DIR)/abstract_top $(OPENROAD_VIEWS) \
	  scripts/views/abstract_top.tcl 2>&1 | tee $(VIEWS_DIR)/logs/abstract_top.log || { rm -f $@; exit 1; }

$(VIEWS_DIR)/figures.rst: $(views_models) scripts/views/figures.py
	$(PYTHON) scripts/views/figures.py --views $(VIEWS_DIR) --source $(VIEWS_ODB) --output $@ || { rm -f $@; exit 1; }
