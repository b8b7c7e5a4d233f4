SHELL := /bin/bash
export TMPDIR ?= /tmp
# Magic, which sign-off's LVS runs, stops with a segmentation fault when HOME is unset
export HOME ?= $(CURDIR)/build/home

include flow/kit.mk
include flow/flow.mk
include flow/views.mk
include scripts/netsim.mk
include scripts/phys.mk
include scripts/compare.mk
include scripts/rc.mk
include tests/formal/formal.mk

SIGNOFF_CONFIG = signoff/fwdmod.toml
PYTHON ?= python3

.PHONY: test model-test cases lanes-check bench ci ci-flow early sky130 signoff spare-dry-run clean

# the test command of the project
test: model-test cases lanes-check bench sky130-bench sky130-bench-bad

model-test:
	$(PYTHON) model/test_model.py

# the committed cases must be what the generator writes
cases:
	rm -rf build/cases && mkdir -p build/cases
	CASES_DIR=build/cases $(PYTHON) model/gen_cases.py
	diff -r tests/cases build/cases

# only LANES = 4 elaborates
lanes-check:
	mkdir -p build/lanes
	! verilator --lint-only -Wno-fatal -Werror-USERFATAL -Werror-USERERROR --top-module fwdmod -GLANES=3 \
	  $(RTL_KIT_FILES) rtl/*.sv $(KIT_SIM_MODELS) $(addprefix +define+,$(KIT_SIM_DEFINES)) \
	  >build/lanes/lanes3.log 2>&1
	grep -q "LANES must be 4" build/lanes/lanes3.log

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# continuous integration: tests, then the flow through global placement and its checks
ci: test ci-flow

ci-flow: place check-placed check-floorplan early

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# rehearsal of a metal-only change on the spares of the final database, in a scratch copy that ships nothing
spare-dry-run:
	SPARE_ECO_SCRATCH=build/spare_eco SPARE_ECO_DECKS=1 scripts/spare_eco/dry_run.sh $(FINAL_RESULTS)/6_final.odb

# sky130 reference netlist
sky130:
	yosys -c flow/sky130/synth.tcl

# the whole sign-off: the flow to GDS, the sky130 reference, the command, then the project's own checks, each run
# whatever the others gave; only SIGNOFF PASS with every own check passing is a pass
SIGNOFF_OUT = build/signoff/fwdmod
OWN_CHECKS = scan-shift reset-state clock-tree utilization current-density sky130-counts sky130-compare

signoff: eco sky130
	-$(MAKE) --no-print-directory -j4 handoff-files
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff/fwdmod.log
	failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' build/signoff/fwdmod.log | tail -1); \
	echo "signoff: $${verdict:-no verdict}; own checks failed:$${failed:- none}"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$failed" ]

clean:
	rm -rf build/*
