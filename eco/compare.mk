.PHONY: eco-sky130 eco-sky130-counts eco-sky130-compare eco-compare-bad

# sky130 reference of the patched rtl
# the synthesis script reads rtl/ and writes build/sky130/ from where it runs, so it runs in a folder of its
# own whose rtl/ is the patched copy's
ECO_SKY130_WORK = $(ECO_WORK)/sky130
ECO_SKY130 = $(ECO_SKY130_WORK)/build/sky130/fwdmod_sky130.v
ECO_SKY130_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/sky130/*.sv))

eco-sky130: eco-src
	$(MAKE) --no-print-directory $(ECO_SKY130)

$(ECO_SKY130): flow/sky130/synth.tcl $(ECO_SKY130_RTL)
	rm -rf $(ECO_SKY130_WORK)
	mkdir -p $(ECO_SKY130_WORK)
	ln -s ../src/rtl $(ECO_SKY130_WORK)/rtl
	(cd $(ECO_SKY130_WORK) && exec yosys -c $(CURDIR)/flow/sky130/synth.tcl) >$(ECO_SKY130_WORK)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SKY130_WORK)/synth.log; echo "FAIL: sky130 synthesis of the patched rtl"; exit 1; }

# flop and clock-gate counts before scan
eco-sky130-counts: eco-synth eco-sky130
	tclsh scripts/compare_counts.tcl $(ECO_SYNTH) $(ECO_SKY130)

# netlists under comparison: the signed-off change on ihp, its sky130 reference and the release 1.2 reference
ECO_IHP_NETLIST ?= build/ihp/results/ihp-sg13g2/fwdmod/saturation/6_final.v
ECO_BASE_NETLIST ?= $(SKY130_DEFAULT_NETLIST)
ECO_COMPARE_RUNS ?= workload saturation
ECO_COMPARE_DIR = $(ECO_WORK)/compare
ECO_BENCH = $(ECO_SRC)/tb/fwdmod_tb.sv

eco_ihp_netlist = $(ECO_IHP_NETLIST)
eco_ihp_models = $(IHP_PRIMITIVES) $(COMPARE_IHP_CELLS) $(IHP_SRAM_MODELS)
eco_ihp_defines = $(IHP_SIM_DEFINES)
eco_ihp_seed = 1
eco_sky130_netlist = $(ECO_SKY130)
eco_sky130_models = $(SKY130_PRIMITIVES) $(COMPARE_SKY130_CELLS) $(SKY130_SRAM_MODELS)
eco_sky130_defines = $(SKY130_SIM_DEFINES)
eco_sky130_seed = 2
eco_base_netlist = $(ECO_BASE_NETLIST)
eco_base_models = $(eco_sky130_models)
eco_base_defines = $(eco_sky130_defines)
eco_base_seed = 3

# netlist copy, bench and runs of one side
# a copy changes only with the netlist's contents, so the bench is rebuilt only then
# every side runs the patched bench, which reads the cases beside its own source, so that the patched cases are
# the ones read
define eco_side
$(ECO_COMPARE_DIR)/$(1)/netlist.v: compare-always $$(filter $(SKY130_DEFAULT_NETLIST) $(ECO_SKY130),$$(eco_$(1)_netlist))
	@test -f $$(eco_$(1)_netlist) || { echo "FAIL: no netlist $$(eco_$(1)_netlist)"; exit 1; }
	mkdir -p $$(@D)
	cmp -s $$(eco_$(1)_netlist) $$@ || cp $$(eco_$(1)_netlist) $$@

$(ECO_COMPARE_DIR)/$(1)/obj/bench: $(ECO_COMPARE_DIR)/$(1)/netlist.v $(ECO_BENCH) $$(eco_$(1)_models)
	rm -rf $$(@D)
	$(COMPARE_VERILATOR) $$(addprefix -D,$$(eco_$(1)_defines)) --Mdir $$(@D) $(ECO_BENCH) $$< $$(eco_$(1)_models) \
	  >$(ECO_COMPARE_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(ECO_COMPARE_DIR)/$(1)/build.log; echo "FAIL: $(1) bench did not build"; exit 1; }

$(ECO_COMPARE_DIR)/$(1)/%.log: $(ECO_COMPARE_DIR)/$(1)/obj/bench
	(exec timeout $(COMPARE_TIMEOUT) $(CURDIR)/$$< +test=$$* +trace +verilator+rand+reset+2 \
	  +verilator+seed+$$(eco_$(1)_seed)) >$$@.run 2>&1 \
	  || { tail -5 $$@.run; echo "FAIL: $(1) $$* run stopped"; exit 1; }
	mv $$@.run $$@
endef

$(foreach side,ihp sky130 base,$(eval $(call eco_side,$(side))))

# both release 1.3 netlists cycle for cycle, and the release 1.3 ihp netlist against the release 1.2 reference
# with out_saturated as the one difference allowed
define eco_run
.PHONY: eco-compare-same-$(1) eco-compare-release-$(1)

eco-compare-same-$(1): $(ECO_COMPARE_DIR)/ihp/$(1).log $(ECO_COMPARE_DIR)/sky130/$(1).log
	tclsh scripts/compare_traces.tcl $$^

eco-compare-release-$(1): $(ECO_COMPARE_DIR)/ihp/$(1).log $(ECO_COMPARE_DIR)/base/$(1).log
	tclsh scripts/compare_release_traces.tcl $$^

$(ECO_COMPARE_DIR)/ihp/$(1).log $(ECO_COMPARE_DIR)/sky130/$(1).log $(ECO_COMPARE_DIR)/base/$(1).log: \
  $(wildcard $(ECO_SRC)/tests/cases/$(1)/*)
endef

$(foreach run,$(ECO_COMPARE_RUNS),$(eval $(call eco_run,$(run))))

# every comparison runs whatever the others gave
eco-sky130-compare: eco-sky130
	@failed=""; \
	for run in $(ECO_COMPARE_RUNS); do \
	  for kind in same release; do \
	    echo "eco-sky130-compare: $$kind $$run"; \
	    $(MAKE) --no-print-directory eco-compare-$$kind-$$run || failed="$$failed $$kind-$$run"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: eco-sky130-compare:$$failed"; exit 1; fi; \
	echo "PASS: eco-sky130-compare: $(ECO_COMPARE_RUNS)"

# bad inputs made from the traces of the last run in the list, each of which the release comparison must fail,
# and two good ones
ECO_BAD_RUN = $(lastword $(ECO_COMPARE_RUNS))
ECO_BAD_DIR = $(ECO_COMPARE_DIR)/bad
ECO_BAD_LOGS = $(ECO_COMPARE_DIR)/ihp/$(ECO_BAD_RUN).log $(ECO_COMPARE_DIR)/base/$(ECO_BAD_RUN).log

eco-compare-bad: eco-src
	$(MAKE) --no-print-directory $(ECO_BAD_LOGS)
	rm -rf $(ECO_BAD_DIR)
	tclsh scripts/compare_release_bad.tcl $(ECO_BAD_LOGS) $(ECO_BAD_DIR)
