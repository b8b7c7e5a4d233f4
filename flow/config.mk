export DESIGN_NAME = fwdmod
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# design sources
RTL_FILES ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/ihp/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/flow.sdc
# the stock flow unsets SDC_FILE before the tree's hook, which reads the constraints again
export FLOW_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# synthesis
# cells are mapped against the slow corner, where clk_core must close
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# wire parasitics fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = flow/rc.tcl

# floorplan
# outline fixed at RTL freeze, from the first full pass: 888,486 um2 of placed cells and 753,322 um2 of
# macros at 53%, 1.4:1
export DIE_AREA = 0 0 1507.68 2105.46
export CORE_AREA = 10.08 11.34 1497.60 2094.12
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export IO_CONSTRAINTS = flow/io.tcl
export PDN_TCL = flow/pdn.tcl
export MACRO_PLACE_HALO = 10 10

# placement
# no timing-driven placement: with it the fenced channel regions diverged (GPL-0307), both when its repair
# was kept (8,099 cells added at an overflow of 0.63) and when it only weighted nets (runs pass_4a, pass_4b)
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.62
# repairs overfix slew and capacitance, since routed wires came out far longer than the placement
# estimate (pass_2: 379 slew and 115 capacitance misses at sign-off)
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# the channel fences converge long before the main region, and a smaller step keeps them from diverging
export MAX_PLACE_STEP_COEF = 1.02
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place.tcl

# clock tree, routing and fill
include flow/backend.mk
