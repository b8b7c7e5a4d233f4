.PHONY: eco-src eco-bench eco-synth

# release 1.3: STATUS bit 5 (out_saturated) as a metal-only change on the routed release 1.2 database
ECO_WORK = build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_CONFIG = signoff/fwdmod_saturation.toml

# patched copy of the sources and its design description
eco-src:
	eco/copy.sh $(ECO_SRC) $(ECO_PATCHES)
	$(PYTHON) eco/design_json.py $(ECO_SRC)/design.json $(ECO_WORK)/design.json $(ECO_SRC)

# bench, coverage and mutants of the patched copy
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

# the patched rtl synthesized for ihp, which equivalence compares with the patched database
ECO_SYNTH_WORK = $(ECO_WORK)/ihp
ECO_SYNTH = $(ECO_SYNTH_WORK)/results/ihp-sg13g2/fwdmod/base/1_2_yosys.v
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/ihp/*.sv))

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_RTL) $(FLOW_CONFIG) $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SYNTH_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_SYNTH_WORK) RTL_FILES="$(ECO_RTL)" synth

# sky130 reference of the change and the comparisons
include $(wildcard eco/compare.mk)
