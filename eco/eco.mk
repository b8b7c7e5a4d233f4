.PHONY: eco-src eco-bench eco-synth eco-base eco-netlist eco-final eco-handoff eco-handoff-update eco-signoff eco-checks \
  eco-scan-shift eco-reset-state eco-clock-tree eco-utilization eco-current-density eco-scan-shift-bad eco-pictures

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

# the base: release 1.2's final database as make rebuilds it, which must equal run pass_15's to the byte
ECO_BASE = $(FINAL_RESULTS)/6_final.odb
eco-base: eco
	@test "$$(md5sum < $(ECO_BASE) | cut -c1-32)" = "$$(cat eco/base.md5)" \
	  || { echo "FAIL: $(ECO_BASE) differs from release 1.2's final database (eco/base.md5)"; exit 1; }
	@echo "eco base: $(ECO_BASE) equals release 1.2's final database"

# spares connected, the changed nets routed with every other wire held, and their wires spliced into the base
# route and splice run in processes of their own, since the router stops on wires that the extractor rewrote
ECO_NETLIST_WORK = $(ECO_WORK)/netlist
ECO_PATCHED = $(ECO_NETLIST_WORK)/patched.odb
ECO_ROUTE_THREADS = 12

eco-netlist: eco-base
	$(MAKE) --no-print-directory $(ECO_PATCHED)

$(ECO_PATCHED): $(ECO_BASE) eco/base.md5 eco/connect.tcl eco/clock_rules.tcl eco/avoid_spares.txt \
  scripts/spare_eco/route.tcl scripts/spare_eco/splice.tcl scripts/spare_eco/wires.tcl flow/fastroute.tcl \
  constraints/func.sdc
	rm -rf $(ECO_NETLIST_WORK) && mkdir -p $(ECO_NETLIST_WORK)
	SPARE_WORK=$(CURDIR)/$(ECO_NETLIST_WORK) SATURATION_ROUTED_ODB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -no_splash -threads 2 -exit eco/clock_rules.tcl > $(ECO_NETLIST_WORK)/clock_rules.log 2>&1 \
	  || { tail -5 $(ECO_NETLIST_WORK)/clock_rules.log; echo "FAIL: eco clock rules"; exit 1; }
	SPARE_WORK=$(CURDIR)/$(ECO_NETLIST_WORK) SATURATION_BASE_ODB=$(ECO_BASE) SATURATION_AVOID=eco/avoid_spares.txt \
	  SATURATION_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_splash -threads 4 -exit eco/connect.tcl > $(ECO_NETLIST_WORK)/connect.log 2>&1 \
	  || { tail -5 $(ECO_NETLIST_WORK)/connect.log; echo "FAIL: eco connect"; exit 1; }
	grep '^connect: .*\(group\|flop\|changed nets\)' $(ECO_NETLIST_WORK)/connect.log
	cd $(ECO_NETLIST_WORK) && SPARE_WORK=$(CURDIR)/$(ECO_NETLIST_WORK) \
	  openroad -no_splash -threads $(ECO_ROUTE_THREADS) -exit $(CURDIR)/scripts/spare_eco/route.tcl > route.log 2>&1 \
	  || { tail -5 route.log; echo "FAIL: eco route"; exit 1; }
	cd $(ECO_NETLIST_WORK) && SPARE_WORK=$(CURDIR)/$(ECO_NETLIST_WORK) \
	  openroad -no_splash -threads 4 -exit $(CURDIR)/scripts/spare_eco/splice.tcl > splice.log 2>&1 \
	  || { tail -5 splice.log; echo "FAIL: eco splice"; exit 1; }
	grep '^splice:' $(ECO_NETLIST_WORK)/splice.log

# the patched database as the filled database of a flow variant of its own, so that the stock final report and
# stream run on it unchanged; they run one after the other, since the stream reads the report's DEF and a parallel
# make started both at once (release run of cff7d22: 6_final.def not found)
ECO_VARIANT = saturation
ECO_FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fwdmod/$(ECO_VARIANT)
ECO_FINAL = $(ECO_FINAL_RESULTS)/6_final.odb

eco-final: eco-netlist
	$(MAKE) --no-print-directory $(ECO_FINAL)

$(ECO_FINAL): $(ECO_PATCHED)
	rm -rf $(ECO_FINAL_RESULTS) && mkdir -p $(ECO_FINAL_RESULTS)
	cp $(ECO_PATCHED) $(ECO_FINAL_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE:.odb=.sdc) $(ECO_FINAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# hand-off views of release 1.3, committed under eco/views from a release run's database
ECO_VIEWS = $(ECO_WORK)/views
ECO_HANDOFF = eco/views

eco-handoff: eco-final
	$(MAKE) --no-print-directory handoff-files VIEWS_ODB=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS)

eco-handoff-update: eco-handoff
	mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(ECO_VIEWS)/,$(handoff_names)) $(ECO_HANDOFF)/

# sign-off of the change and the own checks on the patched database
ECO_SIGNOFF_OUT = build/signoff/fwdmod_saturation
ECO_OWN_CHECKS = eco-scan-shift eco-reset-state eco-clock-tree eco-utilization eco-current-density eco-sky130-counts

# the netlist comparisons take longest, so they run beside the other checks, with their output kept apart
define eco_own_checks
failed=""; \
( $(MAKE) --no-print-directory eco-sky130-compare > $(ECO_WORK)/sky130_compare.log 2>&1; echo $$? > $(ECO_WORK)/sky130_compare.status ) & \
for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
wait; cat $(ECO_WORK)/sky130_compare.log; \
[ "$$(cat $(ECO_WORK)/sky130_compare.status 2>/dev/null)" = 0 ] || failed="$$failed eco-sky130-compare"
endef

eco-signoff: eco-src eco-synth eco-final
	-$(MAKE) --no-print-directory -j4 eco-handoff
	mkdir -p build/signoff
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee build/signoff/fwdmod_saturation.log
	$(eco_own_checks); \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' build/signoff/fwdmod_saturation.log | tail -1); \
	echo "eco signoff: $${verdict:-no verdict}; own checks failed:$${failed:- none}"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$failed" ]

eco-checks:
	$(eco_own_checks); \
	echo "eco own checks failed:$${failed:- none}"; [ -z "$$failed" ]

ECO_NETSIM = $(ECO_WORK)/netsim
ECO_PHYS = $(ECO_WORK)/phys
ECO_RESET_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/ihp/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FINAL_RESULTS)/6_final.v NETSIM_DIR=$(ECO_NETSIM)

eco-reset-state:
	$(MAKE) --no-print-directory reset-state NETLIST=$(ECO_FINAL_RESULTS)/6_final.v NETSIM_DIR=$(ECO_NETSIM) \
	  RESET_RTL="$(ECO_RESET_RTL)"

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree FINAL_RESULTS=$(ECO_FINAL_RESULTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) PHYS_WORK=$(ECO_PHYS)

eco-utilization:
	$(MAKE) --no-print-directory utilization FINAL_RESULTS=$(ECO_FINAL_RESULTS) PHYS_WORK=$(ECO_PHYS)

eco-current-density:
	$(MAKE) --no-print-directory current-density FINAL_RESULTS=$(ECO_FINAL_RESULTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  PHYS_WORK=$(ECO_PHYS)

# pictures of the change's database, with its changed nets in blue
eco-pictures:
	$(MAKE) --no-print-directory pictures PICTURE_ODB=$(ECO_FINAL) PICTURE_DEF=$(ECO_FINAL_RESULTS)/6_final.def \
	  PICTURE_MARK_NETS=$(ECO_NETLIST_WORK)/changed_nets.txt PHYS_WORK=$(ECO_PHYS)

# sky130 reference of the change and the comparisons
include $(wildcard eco/compare.mk)

# the scan-shift check on a bad copy of the patched netlist, in which each scan mux of the change selects its
# functional input for good: the check must fail and name the new flops as flops without scan
ECO_SCAN_BAD = $(ECO_WORK)/scan_bad
eco-scan-shift-bad:
	rm -rf $(ECO_SCAN_BAD) && mkdir -p $(ECO_SCAN_BAD)
	$(PYTHON) eco/tie_scan_mux.py $(ECO_FINAL_RESULTS)/6_final.v $(ECO_NETLIST_WORK)/connections.txt \
	  $(ECO_SCAN_BAD)/6_final.v
	! $(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_SCAN_BAD)/6_final.v NETSIM_DIR=$(ECO_SCAN_BAD)/netsim \
	  > $(ECO_SCAN_BAD)/scan_shift.log 2>&1
	grep 'flops without scan' $(ECO_SCAN_BAD)/scan_shift.log
	@echo "eco-scan-shift-bad: PASS, the scan-shift check fails on scan muxes tied to their functional input"
