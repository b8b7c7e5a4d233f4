PDK_ROOT ?= /opt/pdk
KIT ?= ihp

ifeq ($(filter $(KIT),ihp sky130),)
$(error KIT must be ihp or sky130, not '$(KIT)')
endif

RTL_KIT_FILES := $(wildcard rtl/$(KIT)/*.sv)

# ihp sg13g2
IHP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_SRAM_MACROS := \
  RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist
IHP_SRAM_MODELS := \
  $(patsubst %,$(IHP_SRAM_DIR)/verilog/%.v,$(IHP_SRAM_MACROS)) \
  $(IHP_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(IHP_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
IHP_SRAM_LEFS := $(patsubst %,$(IHP_SRAM_DIR)/lef/%.lef,$(IHP_SRAM_MACROS))
IHP_SRAM_LIBS_SLOW := $(patsubst %,$(IHP_SRAM_DIR)/lib/%_slow_1p08V_125C.lib,$(IHP_SRAM_MACROS))
IHP_SRAM_LIBS_TYP := $(patsubst %,$(IHP_SRAM_DIR)/lib/%_typ_1p20V_25C.lib,$(IHP_SRAM_MACROS))
IHP_SRAM_LIBS_FAST := $(patsubst %,$(IHP_SRAM_DIR)/lib/%_fast_1p32V_m55C.lib,$(IHP_SRAM_MACROS))
IHP_CELL_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# FUNCTIONAL selects the macro models without specify paths, which fail under icarus -gspecify
IHP_SIM_DEFINES := FUNCTIONAL

# sky130
SKY130_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SRAM_MACROS := \
  sky130_sram_2kbyte_1rw1r_32x512_8 \
  sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_SRAM_MODELS := $(patsubst %,$(SKY130_SRAM_DIR)/verilog/%.v,$(SKY130_SRAM_MACROS))
SKY130_SRAM_LIBS := $(patsubst %,$(SKY130_SRAM_DIR)/lib/%_TT_1p8V_25C.lib,$(SKY130_SRAM_MACROS))
SKY130_CELL_MODELS := \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# the cell models do not parse without UNIT_DELAY
SKY130_SIM_DEFINES := FUNCTIONAL UNIT_DELAY=\#1

# selected kit
ifeq ($(KIT),ihp)
KIT_SIM_MODELS := $(IHP_SRAM_MODELS) $(IHP_CELL_MODELS)
KIT_SIM_DEFINES := $(IHP_SIM_DEFINES)
else
KIT_SIM_MODELS := $(SKY130_SRAM_MODELS) $(SKY130_CELL_MODELS)
KIT_SIM_DEFINES := $(SKY130_SIM_DEFINES)
endif
