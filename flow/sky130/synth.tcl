yosys -import

set pdk $::env(PDK_ROOT)
set cell_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_dir $pdk/sky130A/libs.ref/sky130_sram_macros
set sram_libs [list \
  $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

# kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# rtl
set rtl_files [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/sky130/*.sv]]]
read_slang --top fwdmod --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top fwdmod

# generic synthesis
# fsm recoding stays off so that both kits keep the registers of the rtl
# no flattening, since the ihp flow keeps every module (SYNTH_HIERARCHICAL with no minimum keep size) and a flat netlist merges equal registers of different modules
synth -top fwdmod -nofsm

# flops named after their registers
# no purge before this point, since opt_clean -purge lets an alias in the parent replace the register wire
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $cell_lib
opt

# combinational mapping
set dont_use {*probe* *lpflow* *clkbuf* *clkinv* *clkdlybuf* *dlygate* *dlymetal*}
set abc_options [list -liberty $cell_lib -D 8680]
foreach pattern $dont_use {
  lappend abc_options -dont_use $pattern
}
abc {*}$abc_options
opt_clean -purge

# ties and netlist cleanup
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

file mkdir build/sky130
set stat_options [list -liberty $cell_lib]
foreach lib $sram_libs {
  lappend stat_options -liberty $lib
}
tee -o build/sky130/synth_stat.txt stat {*}$stat_options

write_verilog -noattr -noexpr -nohex -nodec build/sky130/fwdmod_sky130.v
