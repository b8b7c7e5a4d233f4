source [file join [file dirname [info script]] ring_domain.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree buffers across a macro
# the tree builder leaves some branch buffers across a memory from every one of their loads, and each such net
# then reaches its loads round the end of the memory column through the crowded channel mouths (pass_17: the
# four level-6 buffers below clkbuf_4_7_0 stood in the bin-map/coefficient channel and drove leaves in the
# input-buffer/state channel; their routed nets ran 1,800 to 2,600 um, west to x = 300 um, and 0.83 ns of clock
# slew at the leaves made u_sym_in/u_buffer registers the latest of all, 2.997 ns at slow); from the deepest
# level up, a tree buffer whose loads all lie across a memory from it (both L-shaped paths to each load cross a
# memory) or more than 400 um away moves among its loads, so that only its driver's net makes the crossing, and
# a buffer whose loads have all moved follows them (trial_18d, first global route, slow: the channel's latest
# register 2.316 ns against 2.947 ns with pass_17's tree, and 2.738 ns against 2.947 ns over all registers;
# runs/trials_18.rst)
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc segment_crosses {boxes x1 y1 x2 y2} {
  set xa [expr {min($x1, $x2)}]
  set xb [expr {max($x1, $x2)}]
  set ya [expr {min($y1, $y2)}]
  set yb [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$xa < $bx2 && $xb > $bx1 && $ya < $by2 && $yb > $by1} { return 1 }
  }
  return 0
}

proc across_macro {boxes x1 y1 x2 y2} {
  expr {([segment_crosses $boxes $x1 $y1 $x2 $y1] || [segment_crosses $boxes $x2 $y1 $x2 $y2]) &&
        ([segment_crosses $boxes $x1 $y1 $x1 $y2] || [segment_crosses $boxes $x1 $y2 $x2 $y2])}
}

proc inside_macro {boxes x y} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} { return 1 }
  }
  return 0
}

set boxes [macro_boxes $block]
# depth of each tree buffer below the clock ports
set depth {}
set pending {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend pending [list $net 0] }
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net level
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[dict exists $depth $inst]} continue
    dict set depth $inst [expr {$level + 1}]
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
}
set far_distance 400000
set moved_count 0
set dummy_count 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {inst level} $depth {list $inst $level}]] {
  set inst [lindex $entry 0]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} continue
  lassign [[$inst findITerm X] getAvgXY] found x y
  # the tree builder's dummy loads (cells whose outputs drive nothing) balance the net where it stands; they are
  # removed with a move rather than judged
  set loads {}
  set dummies {}
  set all_across 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load_inst [$iterm getInst]
    set drives 0
    foreach output [$load_inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set drives 1 }
    }
    if {!$drives && ![[$load_inst getMaster] isBlock] && [$load_inst findITerm CLK] eq "NULL"} {
      lappend dummies $load_inst
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    lappend loads [list $load_x $load_y]
    if {![across_macro $boxes $x $y $load_x $load_y] && abs($load_x - $x) + abs($load_y - $y) <= $far_distance} {
      set all_across 0
      break
    }
  }
  if {!$all_across || ![llength $loads]} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  # a centre on a memory (loads on both of its sides) gives way to the load nearest to it
  if {[inside_macro $boxes $centre_x $centre_y]} {
    set nearest [lindex [lsort -integer -index 2 [lmap load $loads {list {*}$load [expr {abs([lindex $load 0] - $centre_x) + abs([lindex $load 1] - $centre_y)}]}]] 0]
    lassign $nearest centre_x centre_y
  }
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
    incr dummy_count
  }
  incr moved_count
  utl::report [format "[$inst getName]: moved from (%.0f, %.0f) to (%.0f, %.0f) um, among its [llength $loads] loads" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
utl::report "tree buffers across a macro: $moved_count moved, $dummy_count dummy loads removed"

# leaf nets
# the tree builder leaves the root of a small gated tree with 16 loads and hangs a few registers straight on
# a trunk net hundreds of microns long (pass_2: 408 ps of clock slew at typical there), so a net with more
# than eight loads, or one whose loads spread over more than 250 um, gets a buffer for each group of loads
proc split_groups {loads} {
  if {[llength $loads] <= 8 && ([llength $loads] == 1 || [spread $loads] <= 250000)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

proc spread {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
set clone_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm; continue }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    if {![regexp {^sg13g2_(buf_|s?lgcp_)} [[[$iterm getInst] getMaster] getName]]} { lappend sinks [list $iterm $x $y] }
  }
  if {$driver eq ""} continue

  # registers on a trunk keep the trunk's other loads, and only they move to local buffers; clock gates stay on
  # the trunk, since a gate's pin loads the wire little and a buffer in front of it delays a branch that the tree
  # builder has already balanced (pass_9: such buffers in front of the reply and seed gates of cfg_regs made
  # their registers the latest of all, 2.694 ns at slow)
  if {[llength $loads] > 8} {
    set groups [split_groups $loads]
    set trunk_sinks 0
  } elseif {[llength $sinks] && [spread $loads] > 250000} {
    set groups [split_groups $sinks]
    set trunk_sinks [expr {[llength $sinks] < [llength $loads]}]
  } else {
    continue
  }
  # a tree buffer fed from another tree buffer is copied instead, one copy a group on the same input net while
  # that net keeps at most eight loads, so that no level is added below a branch that the tree builder has
  # balanced (pass_11: the split buffers at the leaves of the seed gates' trees made the seed registers the
  # latest of all, 2.722 ns at slow); on a leaf net (every load a register) the first group stays on the
  # driver, which the tree builder placed among them; on a trunk every group of registers gets a copy, since
  # the registers must leave the trunk (pass_12 left the first group on the trunk: u_bin_map/u_bins/rd_data[18]
  # 380 um from its driver, 206 ps of clock slew at typical; a6b8a10 split the trunks' registers as pass_11
  # did, and the split level behind a 250 um trunk leg made u_bin_map/u_bins/read_pending_q the latest
  # register, 2.847 ns at slow on the flow's parasitics of the routed base)
  set driver_inst [$driver getInst]
  set input_net [expr {[$driver_inst findITerm A] eq "NULL" ? "NULL" : [[$driver_inst findITerm A] getNet]}]
  set upstream_buffer 0
  if {$input_net ne "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set upstream_buffer 1 }
    }
  }
  # (a net with more than eight loads keeps its first group of loads, whatever they are, on the driver)
  set copied [expr {$trunk_sinks ? $groups : [lrange $groups 1 end]}]
  if {$upstream_buffer && [llength [$input_net getITerms]] + [llength $copied] <= 9} {
    foreach group $copied {
      set name clone_[incr clone_count]
      set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_$name]
      set group_net [odb::dbNet_create $block clknet_$name]
      $group_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm X] connect $group_net
      set xs {}
      set ys {}
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $group_net
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
      }
      $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $copy setPlacementStatus PLACED
    }
    continue
  }
  foreach group $groups {
    set name split_[incr split_count]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set group_net [odb::dbNet_create $block clknet_$name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set xs {}
    set ys {}
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $group_net
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
  }
}
utl::report "leaf nets: $split_count clock buffers added, $clone_count tree buffers copied"

# far sinks
# the tree builder leaves some registers on a trunk net far from its driver (pass_5: a history register 550 um
# from its driver, with 243 ps of clock slew at typical), where the leaf split above, which judges the spread of
# the loads only, leaves them: each group of sinks more than 400 um from the driver gets a buffer at its centre
# (and one more every 800 um on the way); the tree's own buffers are left on their legs, since in a trial
# buffers there added 0.2 ns of insertion delay where the wires detour round the macro column
set repeat_distance 400000
set repeat_step 800000
set repeat_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_distance} { lappend far [list $iterm $x $y] }
  }
  if {![llength $far]} continue
  foreach group [split_groups $far] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set steps [expr {max(1, int(ceil((abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($repeat_step))))}]
    set chain [incr repeat_count]
    set upstream $net
    for {set step 1} {$step <= $steps} {incr step} {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_far_${chain}_$step]
      set repeat_net [odb::dbNet_create $block clknet_far_${chain}_$step]
      $repeat_net setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $repeat_net
      $buffer setLocation [expr {$driver_x + ($centre_x - $driver_x) * $step / $steps}] \
        [expr {$driver_y + ($centre_y - $driver_y) * $step / $steps}]
      $buffer setPlacementStatus PLACED
      set upstream $repeat_net
    }
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $upstream
    }
    utl::report [format "[$net getName]: [llength $group] sinks %.0f um away, $steps buffers" \
      [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]]
  }
}
utl::report "far sinks: $repeat_count groups buffered"

# register tree delay
# the tree builder delays the register tree's root by a chain of buffers to meet the gated trees, and the
# registers at the far end of its deepest branch then come latest of all (pass_5: 2.717 ns at slow, at most
# 2.7); the last CTS_REGISTER_DELAY_REMOVE buffers of that chain are taken out, which moves the register tree
# earlier against the gated trees, whose latest sinks lay 0.1 ns before it, and leaves the paths between them
# to the timing repairs
set register_root [$block findInst clkbuf_regs_0_clk_core]
set removed 0
while {$register_root ne "NULL" && $removed < $::env(CTS_REGISTER_DELAY_REMOVE)} {
  set root_net [[$register_root findITerm A] getNet]
  set delay_buffer ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} { set delay_buffer [$iterm getInst] }
  }
  if {$delay_buffer eq "" || [llength [$root_net getITerms]] != 2} break
  set upstream [[$delay_buffer findITerm A] getNet]
  [$register_root findITerm A] disconnect
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $root_net
  [$register_root findITerm A] connect $upstream
  incr removed
}
utl::report "register tree: $removed delay buffers removed"

# timing after the tree
# the stock repair after the tree is skipped, because the port budgets must first count from the registers'
# mean clock arrival, which the constraints set only once they are read again with the tree built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# register arrival
set ring {}
foreach inst [ring_domain_flops] { dict set ring $inst 1 }
set core_arrivals {}
set ring_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[dict exists $ring $inst]} {
    lappend ring_arrivals [get_property $pin arrival_max_rise]
  } else {
    lappend core_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]

# taps of the ungated tree
set output_pins {}
foreach pin [get_pins -hierarchical */X] { dict set output_pins [sta::sta_to_db_pin $pin] $pin }
set taps {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} continue
    lappend pending [$output getNet]
    lappend taps [list $output [get_property [dict get $output_pins $output] arrival_max_rise]]
  }
}

# a buffer of its own for each early sink, fed from the tap nearest the sink whose arrival lies within the
# window before the registers' mean and which drives at most six loads; the buffer stands beside its tap and
# drives the long wire itself, since on the tap's own net that wire made a macro clock 0.36 ns later once
# routed than the placement estimate
proc hang_on_tap {name pins window} {
  upvar 1 taps taps register_mean register_mean block block dbu dbu
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap output arrival
    set lead [expr {$register_mean - $arrival}]
    if {$lead < [lindex $window 0] || $lead > [lindex $window 1]} continue
    if {[llength [[$output getNet] getITerms]] > 7} continue
    lassign [$output getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 340 "no clock tap for $name between $window ns ahead of the registers"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_early_$name"]
  set net [odb::dbNet_create $block "clknet_early_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  $buffer setLocation {*}[[$best getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::report [format "$name: clock from [[$best getInst] getName], %.0f um away" [expr {$best_distance / double($dbu)}]]
}

# early macro clocks
# the taps lie 0.5 to 0.65 ns before the registers' mean, which leaves the plan's 0.4 ns lead once the buffer and
# its wire are added
set macro_pins {}
foreach iterm $::macro_clock_pins { dict lappend macro_pins [$iterm getInst] $iterm }
set index 0
dict for {macro pins} $macro_pins {
  hang_on_tap macro_$index $pins {0.5 0.65}
  incr index
}

# ring domain in test mode
# the clk_core input of u_ring_clock_mux is fed early by the latency of the ring tree behind the mux, so that
# in shift the ring flops are clocked with the core's; the tree builder took the mux for a plain sink
set mux_pins [get_pins -of_objects [get_cells -hierarchical u_ring_clock_mux/u_cell]]
set mux_a0 [lsearch -inline -glob [lmap pin $mux_pins {get_full_name $pin}] */A0]
set ring_latency [expr {[tcl::mathop::+ {*}$ring_arrivals] / [llength $ring_arrivals] - [get_property [get_pins $mux_a0] arrival_max_rise]}]
utl::report [format "ring tree behind the mux: %.3f ns" $ring_latency]
set mux_clock_pin [[$block findInst u_ring_clock_mux/u_cell] findITerm A1]
set net [$mux_clock_pin getNet]
$mux_clock_pin disconnect

# buffers that fed the mux alone are removed
while {![llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $upstream
}
hang_on_tap ring_mux [list $mux_clock_pin] [list [expr {$ring_latency + 0.15}] [expr {$ring_latency + 0.35}]]

# the parasitics are estimated again after the scan order, which removes buffers and their nets
source [file join [file dirname [info script]] scan_order.tcl]

estimate_parasitics -placement
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
  utl::report [format "[get_full_name $pin]: %.3f ns ahead of the registers' mean" [expr {$register_mean - [get_property $pin arrival_max_rise]}]]
}

# repair
# slew, capacitance and fanout first, since the tree and the legalization moved loads, then timing
# test_mode is constant under case analysis in the flow's constraints, so neither the port buffers nor
# repair_design would touch its net, which reaches the clock mux, the reset bypasses and every macro
# enable (pass_4: 3.5 ns of slew at slow); it is repaired with the case analysis lifted
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] spare_check.tcl]
