.PHONY: sky130-counts sky130-compare compare-always sky130-bench sky130-bench-bad

COMPARE_DIR = build/sky130cmp
COMPARE_TIMEOUT = 3600
SKY130_DEFAULT_NETLIST = build/sky130/fwdmod_sky130.v
SKY130_NETLIST ?= $(SKY130_DEFAULT_NETLIST)
IHP_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
NETLIST ?= $(FINAL_RESULTS)/6_final.v

# sky130 reference netlist
$(SKY130_DEFAULT_NETLIST): flow/sky130/synth.tcl $(sort $(wildcard rtl/*.sv rtl/sky130/*.sv))
	$(MAKE) sky130

# flop and clock-gate counts before scan
sky130-counts: synth $(filter $(SKY130_DEFAULT_NETLIST),$(SKY130_NETLIST))
	tclsh scripts/compare_counts.tcl $(IHP_SYNTH_NETLIST) $(SKY130_NETLIST)

# cell models for verilator
COMPARE_IHP_CELLS = $(COMPARE_DIR)/models/sg13g2_stdcell.v
COMPARE_SKY130_CELLS = $(COMPARE_DIR)/models/sky130_fd_sc_hd.v
IHP_PRIMITIVES = $(filter %_udp.v,$(IHP_CELL_MODELS))
SKY130_PRIMITIVES = $(filter %/primitives.v,$(SKY130_CELL_MODELS))

$(COMPARE_IHP_CELLS): scripts/compare_cell_models.tcl $(IHP_CELL_MODELS)
	tclsh scripts/compare_cell_models.tcl $(IHP_PRIMITIVES) $(filter-out $(IHP_PRIMITIVES),$(IHP_CELL_MODELS)) $@

$(COMPARE_SKY130_CELLS): scripts/compare_cell_models.tcl $(SKY130_CELL_MODELS)
	tclsh scripts/compare_cell_models.tcl $(SKY130_PRIMITIVES) $(filter-out $(SKY130_PRIMITIVES),$(SKY130_CELL_MODELS)) $@

# netlist copies
# a copy changes only with the netlist's contents, so the bench is rebuilt only then
COMPARE_IHP = $(COMPARE_DIR)/ihp_$(basename $(notdir $(NETLIST)))
COMPARE_SKY130 = $(COMPARE_DIR)/sky130_$(basename $(notdir $(SKY130_NETLIST)))

compare-always:

$(COMPARE_IHP)/netlist.v: compare-always
	@test -f $(NETLIST) || { echo "FAIL: no ihp netlist $(NETLIST)"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(NETLIST) $@ || cp $(NETLIST) $@

$(COMPARE_SKY130)/netlist.v: compare-always $(filter $(SKY130_DEFAULT_NETLIST),$(SKY130_NETLIST))
	@test -f $(SKY130_NETLIST) || { echo "FAIL: no sky130 netlist $(SKY130_NETLIST)"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(SKY130_NETLIST) $@ || cp $(SKY130_NETLIST) $@

# benches
COMPARE_VERILATOR = timeout $(COMPARE_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module fwdmod_tb -o bench --build-jobs 3 -MAKEFLAGS OPT_FAST=-O1

$(COMPARE_IHP)/obj/bench: $(COMPARE_IHP)/netlist.v tb/fwdmod_tb.sv $(COMPARE_IHP_CELLS) $(IHP_SRAM_MODELS)
	rm -rf $(@D)
	$(COMPARE_VERILATOR) $(addprefix -D,$(IHP_SIM_DEFINES)) --Mdir $(@D) tb/fwdmod_tb.sv $< \
	  $(IHP_PRIMITIVES) $(COMPARE_IHP_CELLS) $(IHP_SRAM_MODELS) >$(COMPARE_IHP)/build.log 2>&1 \
	  || { tail -20 $(COMPARE_IHP)/build.log; echo "FAIL: ihp bench did not build"; exit 1; }

$(COMPARE_SKY130)/obj/bench: $(COMPARE_SKY130)/netlist.v tb/fwdmod_tb.sv $(COMPARE_SKY130_CELLS) $(SKY130_SRAM_MODELS)
	rm -rf $(@D)
	$(COMPARE_VERILATOR) $(addprefix -D,$(SKY130_SIM_DEFINES)) --Mdir $(@D) tb/fwdmod_tb.sv $< \
	  $(SKY130_PRIMITIVES) $(COMPARE_SKY130_CELLS) $(SKY130_SRAM_MODELS) >$(COMPARE_SKY130)/build.log 2>&1 \
	  || { tail -20 $(COMPARE_SKY130)/build.log; echo "FAIL: sky130 bench did not build"; exit 1; }

# workload runs with the output trace
# each starts from its own random state, so that nothing before reset can make the two traces alike
COMPARE_CASE = $(wildcard tests/cases/workload/*)

$(COMPARE_IHP)/workload.log: $(COMPARE_IHP)/obj/bench $(COMPARE_CASE)
	timeout $(COMPARE_TIMEOUT) $< +test=workload +trace +verilator+rand+reset+2 +verilator+seed+1 >$@.run 2>&1 \
	  || { tail -5 $@.run; echo "FAIL: ihp workload run stopped"; exit 1; }
	mv $@.run $@

$(COMPARE_SKY130)/workload.log: $(COMPARE_SKY130)/obj/bench $(COMPARE_CASE)
	timeout $(COMPARE_TIMEOUT) $< +test=workload +trace +verilator+rand+reset+2 +verilator+seed+2 >$@.run 2>&1 \
	  || { tail -5 $@.run; echo "FAIL: sky130 workload run stopped"; exit 1; }
	mv $@.run $@

# both netlists cycle for cycle
sky130-compare: $(COMPARE_IHP)/workload.log $(COMPARE_SKY130)/workload.log
	tclsh scripts/compare_traces.tcl $^

# the top-level bench on the sky130 build of the RTL (wrappers in rtl/sky130, the kit's macro models)
SKY130_BENCH_DIR = build/sky130bench
SKY130_BENCH_MODELS = $(SKY130_PRIMITIVES) $(COMPARE_SKY130_CELLS) $(SKY130_SRAM_MODELS)
export SKY130_BENCH_MODELS

sky130-bench: $(COMPARE_SKY130_CELLS)
	scripts/sky130_bench.sh rtl $(SKY130_BENCH_DIR)/rtl

# the same bench must fail on each fault patch tests/faults/sky130_*.patch
sky130-bench-bad: $(COMPARE_SKY130_CELLS)
	scripts/sky130_bench_bad.sh $(SKY130_BENCH_DIR)/bad
