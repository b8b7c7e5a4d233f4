.PHONY: scan-shift reset-state reset-state-netlist reset-state-rtl

NETSIM_DIR = build/netsim
NETLIST ?= $(FINAL_RESULTS)/6_final.v
NETSIM_RUN = $(NETSIM_DIR)/$(basename $(notdir $(NETLIST)))
NETSIM_TIMEOUT = 1200

IHP_STDCELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
NETSIM_LEFS = $(IHP_STDCELL_DIR)/lef/sg13g2_tech.lef $(IHP_STDCELL_DIR)/lef/sg13g2_stdcell.lef $(IHP_SRAM_LEFS)
NETSIM_LIBS = $(IHP_STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IHP_SRAM_LIBS_TYP)

# cell models with a flop delay
# flop and latch outputs get 100 ps in a run-time copy of the cell models, because in zero-delay simulation a flop
# behind more clock buffers or a clock gate samples its neighbour's new Q and the bit in between is lost
NETSIM_CELLS = $(NETSIM_DIR)/sg13g2_stdcell_qdelay.v
NETSIM_MODELS = $(NETSIM_CELLS) $(filter %_udp.v,$(IHP_CELL_MODELS)) $(IHP_SRAM_MODELS)
NETSIM_DEFINES = $(addprefix -D,$(IHP_SIM_DEFINES))

$(NETSIM_CELLS): $(filter %sg13g2_stdcell.v,$(IHP_CELL_MODELS))
	mkdir -p $(NETSIM_DIR)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
	    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #(0.1) (int_fwire_IQN, int_fwire_IQ);/' $< > $@.tmp
	@test $$(grep -c '^\s*output Q\b' $<) -gt 0 \
	  && test $$(grep -c '#(0.1) (Q, int_fwire_IQ)' $@.tmp) -eq $$(grep -c '^\s*output Q\b' $<) \
	  && test $$(grep -c '#(0.1) (int_fwire_IQN, int_fwire_IQ)' $@.tmp) -eq $$(grep -c '^\s*output Q, Q_N;' $<) \
	  || { echo "FAIL: not every flop and latch output of $< took the delay"; exit 1; }
	mv $@.tmp $@

# netlists of the flow's databases, for runs before the final netlist exists
# they are written again on every run, so that a netlist never outlives a rerun of its stage
NETSIM_DB_NETLISTS = $(patsubst %,$(NETSIM_DIR)/%.v,3_place 4_cts 5_route)
.PHONY: $(NETSIM_DB_NETLISTS)

$(NETSIM_DB_NETLISTS): $(NETSIM_DIR)/%.v:
	@test -f $(FLOW_RESULTS)/$*.odb || { echo "FAIL: no database $(FLOW_RESULTS)/$*.odb for $@"; exit 1; }
	mkdir -p $(NETSIM_DIR)
	rm -f $@
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_RESULTS)/$*.odb $@.tmp > $(NETSIM_DIR)/write_$*.tcl
	openroad -no_splash -threads 2 -exit $(NETSIM_DIR)/write_$*.tcl
	mv $@.tmp $@

# scan shift through every chain
scan-shift: $(NETSIM_CELLS) $(filter $(NETSIM_DB_NETLISTS),$(NETLIST))
	@test -f $(NETLIST) || { echo "SCAN SHIFT FAIL: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(NETSIM_RUN)/scan_shift && mkdir -p $(NETSIM_RUN)/scan_shift
	@set -o pipefail; NETLIST=$(NETLIST) SCAN_CHAINS=$(NETSIM_RUN)/scan_shift/chains.args \
	  NETSIM_LEFS="$(NETSIM_LEFS)" NETSIM_LIBS="$(NETSIM_LIBS)" \
	  timeout 600 openroad -no_splash -threads 2 -exit scripts/scan_shift.tcl 2>&1 | tee $(NETSIM_RUN)/scan_shift/trace.log \
	  || { echo "SCAN SHIFT FAIL: chain trace of $(NETLIST)"; exit 1; }
	@grep -q '^SCAN TRACE PASS' $(NETSIM_RUN)/scan_shift/trace.log || { echo "SCAN SHIFT FAIL: chain trace did not finish"; exit 1; }
	@iverilog -g2012 $(NETSIM_DEFINES) -s scan_shift_tb -o $(NETSIM_RUN)/scan_shift/sim.vvp \
	  tb/scan_shift_tb.sv $(NETLIST) $(NETSIM_MODELS) >$(NETSIM_RUN)/scan_shift/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(NETSIM_RUN)/scan_shift/compile.log | head -20; echo "SCAN SHIFT FAIL: compile"; exit 1; }
	@set -o pipefail; timeout $(NETSIM_TIMEOUT) vvp -n $(NETSIM_RUN)/scan_shift/sim.vvp $$(cat $(NETSIM_RUN)/scan_shift/chains.args) \
	  | tee $(NETSIM_RUN)/scan_shift/sim.log || { echo "SCAN SHIFT FAIL: simulation of $(NETLIST)"; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(NETSIM_RUN)/scan_shift/sim.log || { echo "SCAN SHIFT FAIL: no result line"; exit 1; }

# four-state reset run on the netlist and on the RTL
# each runs twice, with the clocks running through the reset and with them stopped until its release
RESET_RTL ?= $(RTL_KIT_FILES) $(sort $(wildcard rtl/*.sv))
RESET_RTL_DIR = $(NETSIM_DIR)/reset_state_rtl
RESET_VARIANTS = clocks_running quiet_reset

define reset_runs
	@failed=0; for variant in $(RESET_VARIANTS); do \
	  timeout $(NETSIM_TIMEOUT) vvp -n $(1)/sim.vvp +$$variant $(RESET_ARGS) >$(1)/$$variant.log 2>&1; \
	  status=$$?; \
	  grep -v '^\s*Time:' $(1)/$$variant.log; \
	  test $$status -eq 0 && grep -q '^RESET STATE PASS' $(1)/$$variant.log \
	    || { echo "RESET STATE FAIL: $(2), $$variant"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "RESET STATE PASS: $(2)"
endef

reset-state: reset-state-rtl reset-state-netlist

reset-state-netlist: $(NETSIM_CELLS) $(filter $(NETSIM_DB_NETLISTS),$(NETLIST))
	@test -f $(NETLIST) || { echo "RESET STATE FAIL: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(NETSIM_RUN)/reset_state && mkdir -p $(NETSIM_RUN)/reset_state
	@iverilog -g2012 $(NETSIM_DEFINES) -s reset_state_tb -o $(NETSIM_RUN)/reset_state/sim.vvp \
	  tb/reset_state_tb.sv $(NETLIST) $(NETSIM_MODELS) >$(NETSIM_RUN)/reset_state/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(NETSIM_RUN)/reset_state/compile.log | head -20; echo "RESET STATE FAIL: compile"; exit 1; }
	$(call reset_runs,$(NETSIM_RUN)/reset_state,$(NETLIST))

# icarus drops the concurrent assertions of the RTL, which the bench runs elsewhere
reset-state-rtl: $(NETSIM_CELLS)
	rm -rf $(RESET_RTL_DIR) && mkdir -p $(RESET_RTL_DIR)
	@iverilog -g2012 -gsupported-assertions $(NETSIM_DEFINES) -s reset_state_tb -o $(RESET_RTL_DIR)/sim.vvp \
	  tb/reset_state_tb.sv $(RESET_RTL) $(NETSIM_MODELS) >$(RESET_RTL_DIR)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(RESET_RTL_DIR)/compile.log | head -20; echo "RESET STATE FAIL: RTL compile"; exit 1; }
	$(call reset_runs,$(RESET_RTL_DIR),RTL)
