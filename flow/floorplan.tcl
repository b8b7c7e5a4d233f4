set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# scan flops
# the flops are swapped before the grid, which makes scan_replace crash on this kit; the chains are stitched
# after global placement
source [file join [file dirname [info script]] ring_domain.tcl]
set flop_count [llength [all_registers -edge_triggered]]
set ring_flop_count [llength [ring_domain_flops]]
set core_flop_count [expr {$flop_count - $ring_flop_count}]
utl::report "scan plan: $core_flop_count core flops on seven chains, $ring_flop_count ring flops on one chain"
scan_replace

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
  {u_synth_filter*u_coef*u_macro   RM_IHPSG13_1P_256x48_c2_bm_bist R0 110}
  {u_history*u_bank0*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist MX 15}
  {u_history*u_bank1*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist R0 110}
  {u_history*u_bank2*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist MX 15}
  {u_history*u_bank3*u_macro       RM_IHPSG13_2P_256x32_c2_bm_bist R0 110}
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

# shared ties
# the stock tie repair gives every tied macro pin a cell of its own; neighbouring pins of one macro share a tie
# up to the fanout limit of 8, in their order along the macro edge
set tie_fanout 8
set tied_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set load [lindex $loads 0]
  dict lappend tied_pins [list [[$load getInst] getName] $master_name] [list [[$load getBBox] xMin] $load $inst]
}
set ties_removed 0
dict for {key pins} $tied_pins {
  set pins [lsort -integer -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set shared_net [[lindex [lindex $pins $first] 1] getNet]
    foreach pin [lrange $pins [expr {$first + 1}] [expr {$first + $tie_fanout - 1}]] {
      lassign $pin x load tie
      set old_net [$load getNet]
      $load disconnect
      $load connect $shared_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr ties_removed
    }
  }
}
utl::report "shared ties: $ties_removed tie cells removed from [dict size $tied_pins] groups of macro pins"

# channel fences
# channels B, C and D hold only their macros' wrappers (capture registers, enables and ties), and channel A the
# wrappers and the spreader's state update, so that no other logic crowds the pin access there, no net crosses a
# macro, and each channel's wires leave through its mouth to the west strip
set fences {
  {channel_a u_sym_in/u_buffer/ u_spreader/}
  {channel_b u_bin_map/u_bins/ u_synth_filter/u_coef/}
  {channel_c u_history/u_bank0/ u_history/u_bank1/}
  {channel_d u_history/u_bank2/ u_history/u_bank3/}
}
foreach fence $fences {
  set prefixes [lassign $fence name]
  set pair {}
  foreach inst $placed {
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} { lappend pair $inst }
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] lower upper
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  odb::dbBox_create $region [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}] \
    [expr {[[$lower getBBox] yMax] + round([lindex $halo 1] * $dbu)}] [$core xMax] \
    [expr {[[$upper getBBox] yMin] - round([lindex $halo 1] * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  utl::report "fence $name: $members cells"
}

# channel mouths
# soft blockages 20 um into the strip at the west end of each channel keep the placer from filling the openings
# through which the channel's wires reach the west strip
foreach {lower upper} $placed {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set west_outer [expr {min([$lower_box xMin], [$upper_box xMin]) / double($dbu)}]
  set channel_bottom [expr {[$lower_box yMax] / double($dbu) + [lindex $halo 1]}]
  set channel_top [expr {[$upper_box yMin] / double($dbu) - [lindex $halo 1]}]
  create_blockage -soft -region [list [expr {$west_outer - 20}] $channel_bottom $west_outer $channel_top]
}
