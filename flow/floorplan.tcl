set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# scan flops
# the flops are swapped before the outline is sized, since the scan cells are larger, and before the grid,
# which makes scan_replace crash on this kit
# ring domain registers: every register clocked through u_ring_clock_mux, buffers and gates included
set clock_iterms {}
set flops {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict set clock_iterms $iterm 1
  dict set flops [$iterm getInst] 1
}
set mux_output [get_pins -of_objects [get_cells -hierarchical u_ring_clock_mux/*] -filter "direction == output"]
set pending [list [[sta::sta_to_db_pin $mux_output] getNet]]
set ring_flops {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_iterms $iterm]} {
      lappend ring_flops $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
set core_flops [expr {[dict size $flops] - [llength $ring_flops]}]

# eight chains: seven for clk_core and one of its own for the ring domain, which keeps every chain on one clock tree
set chain_length [expr {max(int(ceil($core_flops / 7.0)), [llength $ring_flops])}]
set_dft_config -max_length $chain_length -clock_mixing no_mix
utl::report "scan plan: $core_flops core flops and [llength $ring_flops] ring flops, chains of at most $chain_length"
scan_replace

# outline
# the core is sized from the scan-replaced cells and the macros at the target utilization, taller than wide
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {$site_width * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
  set core_height [expr {$row_height * round($core_width * $::env(CORE_ASPECT_RATIO) / $row_height)}]
  set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
  set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
  set core_right [expr {$margin_x + $core_width}]
  set core_top [expr {$margin_y + $core_height}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -core_area [list $margin_x $margin_y $core_right $core_top] \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
  source $::env(MAKE_TRACKS)
  utl::report [format "outline: %.0f um2 of cells and macros, core %.2f x %.2f um" $cell_area $core_width $core_height]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macro column
# one column against the east edge, south to north in data order; each pair faces its pins into a shared channel
# (lower MX with pins north, upper R0 with pins south), and pair backs stand 15 um apart
set column {
  {u_sym_in*u_buffer*u_macro       RM_IHPSG13_2P_512x32_c2_bm_bist MX 0}
  {u_spreader*u_state*u_macro      RM_IHPSG13_1P_64x64_c2_bm_bist  R0 200}
  {u_bin_map*u_bins*u_macro        RM_IHPSG13_2P_256x32_c2_bm_bist MX 15}
  {u_synth_filter*u_coef*u_macro   RM_IHPSG13_1P_256x48_c2_bm_bist R0 90}
  {u_history*u_bank0*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist MX 15}
  {u_history*u_bank1*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist R0 90}
  {u_history*u_bank2*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist MX 15}
  {u_history*u_bank3*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist R0 90}
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] != [llength $column]} {
  utl::error FLW 301 "found [llength $macros] macros, the column holds [llength $column]"
}

# halo in the macro's own frame (west, pin edge, east, back): the 15 um behind fills the gap between pair backs
set halo {10 10 10 15}

set next_bottom $core_bottom
set placed {}
foreach entry $column {
  lassign $entry pattern master_name orient space
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 302 "pattern $pattern matches [llength $found] macros"
  }
  set inst [$block findInst [lindex $found 0]]
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    utl::error FLW 303 "[$inst getName] is [$master getName], not $master_name"
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_left + $site_width * floor(($core_right - $width - $core_left) / $site_width)}]
  set y [expr {$core_bottom + $row_height * ceil(($next_bottom + $space - $core_bottom) / $row_height)}]
  if {$y + $height > $core_top} {
    utl::error FLW 304 "[$inst getName] ends at [expr {$y + $height}] um, above the core top at $core_top um"
  }
  # the SRAM pins sit on no common track pitch, so the macro is placed exactly on the site grid instead
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  odb::dbBox_create $inst {*}[lmap margin $halo {expr {round($margin * $dbu)}}]
  lappend placed $inst
  set next_bottom [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

# channel mouths
# soft blockages over the west end of each channel, 20 um into the strip and 30 um past the shorter macro, keep
# the placer from filling the openings through which the channel's wires reach the west strip
foreach {lower upper} $placed {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set west_outer [expr {min([$lower_box xMin], [$upper_box xMin]) / double($dbu)}]
  set west_inner [expr {max([$lower_box xMin], [$upper_box xMin]) / double($dbu)}]
  set channel_bottom [expr {[$lower_box yMax] / double($dbu) + [lindex $halo 1]}]
  set channel_top [expr {[$upper_box yMin] / double($dbu) - [lindex $halo 1]}]
  create_blockage -soft -region [list [expr {$west_outer - 20}] $channel_bottom [expr {$west_inner + 30}] $channel_top]
}
