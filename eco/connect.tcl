foreach name {SATURATION_BASE_ODB SPARE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "connect: $name is not set" }
}
if {![file readable $::env(SATURATION_BASE_ODB)]} { error "connect: cannot read $::env(SATURATION_BASE_ODB)" }
set work $::env(SPARE_WORK)

read_db $::env(SATURATION_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc in_um {point} {
  global dbu
  format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

proc um {length} {
  global dbu
  format %.0f [expr {$length / double($dbu)}]
}

proc input_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

proc must_find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "connect: no net $name in the base" }
  return $net
}

# nets of the release 1.2 netlist that carry the change's inputs
# found by simulating the netlist's cells against the rtl's expressions (scripts/probes/net_match.py), and
# proved by equivalence of the patched database with the patched rtl; each is checked here by its driver
set found {
  clamp_i_n       u_synth_filter/_1676_   sg13g2_and2_2    X
  clamp_q_a       u_synth_filter/_0966_   sg13g2_a21oi_2   Y
  clamp_q_b       u_synth_filter/_0970_   sg13g2_nand2b_2  Y
  output_load     u_synth_filter/_0270_   sg13g2_nor2b_1   Y
  status_write_n  u_cfg_regs/_2404_       sg13g2_nand2_2   Y
  write_bit5      {coef_wdata\[5\]}       sg13g2_sdfrbpq_1 Q
  status_select   u_cfg_regs/select_status_q sg13g2_sdfrbpq_1 Q
  read_wait       u_cfg_regs/read_wait_q  sg13g2_sdfrbpq_1 Q
  command_read    u_cfg_regs/command_read_q sg13g2_sdfrbpq_1 Q
  reply_bit5      {u_cfg_regs/reply_rdata\[5\]} sg13g2_a21oi_1 Y
}
set nets {}
foreach {role name master pin} $found {
  set net [must_find_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master || [[$driver getMTerm] getName] ne $pin} {
    error "connect: $name is not driven by a $master $pin pin as in release 1.2"
  }
  dict set nets $role $net
}
set reply_flop [$block findInst {u_cfg_regs/core_rdata\[5\]$_DFF_P_}]
if {$reply_flop eq "NULL" || [[$reply_flop findITerm D] getNet] ne [dict get $nets reply_bit5]} {
  error "connect: u_cfg_regs/reply_rdata\[5\] does not feed the D pin of core_rdata\[5\]"
}

# spare clusters
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(inv|nand|nor|aoi|oai|xor|mux|buf|flop|tie)([0-9]+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {![dict size $clusters]} { error "connect: no spare cell (spare_<column>_<row>_<kind><n>) in the base" }

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# pin access
# the routes of the base run over the spares, whose pins were tied or open, and a held Metal2 wire over a pin
# can leave the router no via onto it; a spare is taken only if each of its signal pins keeps a Via1 landing
# on a Metal2 track that clears every held Metal2 shape by its spacing, and if it is not among the spares on
# which a trial route of the change still shorted to a held wire (eco/avoid_spares.txt)
set avoid {}
if {[info exists ::env(SATURATION_AVOID)]} {
  set channel [open $::env(SATURATION_AVOID)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend avoid [lindex $line 0]
  }
  close $channel
}
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set metal2_tracks [[$block findTrackGrid $metal2] getGridX]
set net_boxes {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [string match spare_*_low* [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} continue
  lappend net_boxes [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc held_shapes {x0 y0 x1 y1} {
  global net_boxes metal2 dbu
  set reach [expr {30 * $dbu}]
  set shapes {}
  foreach entry $net_boxes {
    lassign $entry net a0 b0 a1 b1
    if {$a0 - $reach > $x1 || $a1 + $reach < $x0 || $b0 - $reach > $y1 || $b1 + $reach < $y0} continue
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via ne "NULL" && ([$via getBottomLayer] eq $metal2 || [$via getTopLayer] eq $metal2)} {
            lappend shapes [list Metal2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } elseif {[$shape getTechLayer] eq $metal2} {
          lappend shapes [list Metal2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  return $shapes
}

# pin shapes on Metal1 in the block's coordinates
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { error "connect: [$inst getName] has orientation $orient" }
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $a1}] [expr {$width - $a0}]] a0 a1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $b1}] [expr {$height - $b0}]] b0 b1 }
      lappend rects [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
    }
  }
  return $rects
}

proc open_landings {iterm shapes} {
  global metal2_tracks
  set count 0
  foreach rect [pin_rects $iterm] {
    lassign $rect x0 y0 x1 y1
    foreach x $metal2_tracks {
      if {$x < $x0 || $x > $x1} continue
      for {set y $y0} {$y <= $y1} {incr y 50} {
        set clear 1
        foreach shape $shapes {
          lassign $shape layer a0 b0 a1 b1
          # Via1 landing on Metal2 (0.2 x 0.29 um) grown by the Metal2 spacing of 0.21 um
          if {$a0 < $x + 310 && $a1 > $x - 310 && $b0 < $y + 355 && $b1 > $y - 355} {
            set clear 0
            break
          }
        }
        if {$clear} { incr count }
      }
    }
  }
  return $count
}

set cluster_shapes {}
proc spare_reachable {inst} {
  global cluster_shapes avoid
  if {[$inst getName] in $avoid} { return 0 }
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
  if {![dict exists $cluster_shapes $cluster]} {
    set box [$inst getBBox]
    dict set cluster_shapes $cluster [held_shapes [expr {[$box xMin] - 40000}] [expr {[$box yMin] - 10000}] \
      [expr {[$box xMax] + 40000}] [expr {[$box yMax] + 10000}]]
  }
  set shapes [dict get $cluster_shapes $cluster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {![open_landings $iterm $shapes]} { return 0 }
  }
  return 1
}

# spares of each group from one cluster, the nearest to the pins that the group joins with every cell it needs
# free and reachable; cells are named by slot in the order of the group's kinds
proc net_points {net} {
  lmap iterm [$net getITerms] {centre [$iterm getInst]}
}

set spares {}
set taken {}
proc pick_group {group points slots} {
  global clusters taken spares
  set middle [mean $points]
  set best {}
  dict for {cluster members} $clusters {
    set chosen {}
    set used {}
    foreach {slot kind} $slots {
      set cell ""
      foreach member [lsort -index 1 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
        lassign $member member_kind inst
        if {$member_kind ne $kind || [$inst getName] in $taken || [$inst getName] in $used || ![spare_free $inst]} continue
        if {![spare_reachable $inst]} continue
        set cell $inst
        break
      }
      if {$cell eq ""} { set chosen {}; break }
      dict set chosen $slot $cell
      lappend used [$cell getName]
    }
    if {![dict size $chosen]} continue
    set gap [distance [mean [lmap member $members {centre [lindex $member 1]}]] $middle]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $cluster $gap $chosen] }
  }
  if {![llength $best]} { error "connect: no cluster holds the reachable cells of the $group group" }
  lassign $best cluster gap chosen
  dict for {slot cell} $chosen {
    dict set spares $slot $cell
    lappend taken [$cell getName]
  }
  puts "connect: $group group in $cluster, [um $gap] um from the centre [in_um $middle] of its pins:\
    [join [lmap {slot cell} $chosen {string cat $slot = [$cell getName]}] {, }]"
}
proc spare {slot} { global spares; dict get $spares $slot }

pick_group flag [concat {*}[lmap role {clamp_i_n clamp_q_a clamp_q_b output_load} {net_points [dict get $nets $role]}]] \
  {flag_nand nand flag_inv_t inv flag_inv_e inv flag_aoi aoi flag_mux mux flag_flop flop}
pick_group drive [list [centre [spare flag_flop]]] {flag_buf buf}
pick_group read [concat {*}[lmap role {status_select read_wait command_read reply_bit5} {net_points [dict get $nets $role]}]] \
  {read_nand_c nand read_aoi_t aoi read_nor_x nor read_nor_o nor read_inv inv}
pick_group status [concat {*}[lmap role {status_write_n write_bit5} {net_points [dict get $nets $role]}]] \
  {status_inv_w inv status_nand nand status_aoi aoi status_inv_d inv status_mux mux status_flop flop}
set flag_flop [spare flag_flop]
set status_flop [spare status_flop]

# clock leaf, reset and scan enable of each flop
# a leaf of the clk_core register tree that reaches the port through buffers alone (a gated leaf clocks only
# on its gate's enable), with a scan flop on it whose Q feeds the next link of its chain; a core-reset
# branch and a scan-enable branch; each with room for one more load under Liberty's fanout limit of 8
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] 0] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [list gated 1]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_mux2* $master]} {
      # the test-mode clock mux, whose functional input is A0
      set net [[$inst findITerm A0] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# scan flops on the leaf whose Q drives the scan input of another scan flop directly, those whose Q net spans
# the least first, since that net is routed again
proc chain_link {clock} {
  set links {}
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm SCD] eq "NULL"} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [input_loads $q] > 7 || [llength [$q getBTerms]]} continue
    foreach load [$q getITerms] {
      if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
        lappend links [list $inst [$load getInst] [pin_span $q]]
      }
    }
  }
  set links [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $links]
  return [lsort -integer -index 2 $links]
}

proc pick_net {what flop accept} {
  global block
  set here [centre $flop]
  set best {}
  foreach net [$block getNets] {
    if {[input_loads $net] > 7} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [centre [$iterm getInst]] : [continue]}}]
    if {![llength $sinks]} continue
    set gap [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $here}]]
    if {[llength $best] && $gap >= [lindex $best 1]} continue
    if {![{*}$accept $net]} continue
    set best [list $net $gap]
  }
  if {![llength $best]} { error "connect: no $what net with room near [$flop getName]" }
  return $best
}

proc is_register_leaf {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  if {[clock_root $net] ne {clk_core 0}} { return 0 }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { return 0 }
    incr flops
  }
  expr {$flops > 0 && [llength [chain_link $net]] > 0}
}

proc is_core_reset {net} {
  set pins [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getMTerm] getName] : [continue]}}]
  if {[lsort -unique $pins] ne "RESET_B"} { return 0 }
  string match "cell u_core_reset/*" [buffered_root $net]
}

proc is_scan_enable {net} {
  set pins [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getMTerm] getName] : [continue]}}]
  if {"SCE" ni $pins} { return 0 }
  expr {[buffered_root $net] eq "port scan_en"}
}

set connections {}
set new_nets {}
set report {}
foreach {group flop} [list flag $flag_flop status $status_flop] {
  lassign [pick_net "clock leaf" $flop is_register_leaf] clock gap
  lassign [lindex [chain_link $clock] 0] previous next
  lassign [pick_net "core reset" $flop is_core_reset] reset reset_gap
  lassign [pick_net "scan enable" $flop is_scan_enable] enable enable_gap
  dict set report $group [list $clock $gap $previous $next $reset $reset_gap $enable $enable_gap]
  puts "connect: $group flop [$flop getName] on leaf [$clock getName] ([input_loads $clock] loads, nearest sink [um $gap] um),\
    reset [$reset getName] ([input_loads $reset] loads, [um $reset_gap] um), scan enable [$enable getName]\
    ([input_loads $enable] loads, [um $enable_gap] um), chain link [$previous getName] -> new flop -> [$next getName]"
}

# new nets and pins
# flag: ev_saturated = output_load & ~(_1676_ & _0966_ & _0970_), as clamped_i = ~_1676_ and clamped_q =
# ~(_0966_ & _0970_); a spare buffer beside the flop drives the long net to u_cfg_regs, which alone would load
# the flop to its limit of 0.3 pF (connected trial, wires estimated from placement)
# status: saturated_q next = ev_saturated | (saturated_q & ~(status write & wdata[5]))
# read, in a cluster of its own: core_rdata[5] next = reply_rdata[5] | (read_wait_q & command_read_q &
# select_status_q & saturated_q); the a21oi keeps its B1 on the spare's tie, which makes it a nand2
proc net_of {role} { global nets; [dict get $nets $role] getName }
set flag_mux_net saturation_flag_next
set flag_net saturation_event
set status_net saturation_status
lassign [dict get $report flag] flag_clock - flag_previous flag_next flag_reset - flag_enable -
lassign [dict get $report status] status_clock - status_previous status_next status_reset - status_enable -

set nand_f [spare flag_nand]
set inv_ft [spare flag_inv_t]
set inv_fe [spare flag_inv_e]
set aoi_f [spare flag_aoi]
set mux_f [spare flag_mux]
set buf_f [spare flag_buf]
set inv_sw [spare status_inv_w]
set nand_s [spare status_nand]
set aoi_s [spare status_aoi]
set inv_sd [spare status_inv_d]
set mux_s [spare status_mux]
set nand_c [spare read_nand_c]
set aoi_t [spare read_aoi_t]
set nor_x [spare read_nor_x]
set nor_o [spare read_nor_o]
set inv_r [spare read_inv]

set pins [list \
  $nand_f A [net_of clamp_q_a] \
  $nand_f B [net_of clamp_q_b] \
  $nand_f Y saturation_clamped_q \
  $inv_ft A saturation_clamped_q \
  $inv_ft Y saturation_unclamped_q \
  $inv_fe A [net_of output_load] \
  $inv_fe Y saturation_load_n \
  $aoi_f A1 [net_of clamp_i_n] \
  $aoi_f A2 saturation_unclamped_q \
  $aoi_f B1 saturation_load_n \
  $aoi_f Y saturation_flag \
  $mux_f A0 saturation_flag \
  $mux_f A1 [[[$flag_previous findITerm Q] getNet] getName] \
  $mux_f S [$flag_enable getName] \
  $mux_f X $flag_mux_net \
  $flag_flop D $flag_mux_net \
  $flag_flop CLK [$flag_clock getName] \
  $flag_flop RESET_B [$flag_reset getName] \
  $flag_flop Q $flag_net \
  $flag_next SCD $flag_net \
  $buf_f A $flag_net \
  $buf_f X saturation_event_driven \
  $inv_sw A [net_of status_write_n] \
  $inv_sw Y saturation_status_write \
  $nand_s A saturation_status_write \
  $nand_s B [net_of write_bit5] \
  $nand_s Y saturation_clear_n \
  $aoi_s A1 $status_net \
  $aoi_s A2 saturation_clear_n \
  $aoi_s B1 saturation_event_driven \
  $aoi_s Y saturation_status_d_n \
  $inv_sd A saturation_status_d_n \
  $inv_sd Y saturation_status_d \
  $mux_s A0 saturation_status_d \
  $mux_s A1 [[[$status_previous findITerm Q] getNet] getName] \
  $mux_s S [$status_enable getName] \
  $mux_s X saturation_status_next \
  $status_flop D saturation_status_next \
  $status_flop CLK [$status_clock getName] \
  $status_flop RESET_B [$status_reset getName] \
  $status_flop Q $status_net \
  $status_next SCD $status_net \
  $nand_c A [net_of read_wait] \
  $nand_c B [net_of command_read] \
  $nand_c Y saturation_read_command_n \
  $aoi_t A1 [net_of status_select] \
  $aoi_t A2 $status_net \
  $aoi_t Y saturation_read_status_n \
  $nor_x A saturation_read_command_n \
  $nor_x B saturation_read_status_n \
  $nor_x Y saturation_read \
  $nor_o A [net_of reply_bit5] \
  $nor_o B saturation_read \
  $nor_o Y saturation_reply_n \
  $inv_r A saturation_reply_n \
  $inv_r Y saturation_reply \
  $reply_flop D saturation_reply]

# net pins before the change, to list the nets whose pins changed
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [pins_of $net] }
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# dont_touch refuses any change of connection, so it is lifted around each one and set again
foreach {inst pin net_name} $pins {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "connect: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
  foreach {object flag} $held { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach {object flag} $held { $object setDoNotTouch $flag }
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  puts [format "connect: %-40s %-8s %s -> %s" [$inst getName] $pin $from $net_name]
  lappend connections [list [$inst getName] $pin $from $net_name]
}

# changed nets and their loads
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} { lappend changed $name }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    error "connect: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { error "connect: the cell count changed" }

set over {}
foreach name $changed {
  set net [$block findNet $name]
  set loads [input_loads $net]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  puts "connect: changed net $name, $drivers driver, $loads loads"
  if {$loads > 8} { lappend over "$name ($loads loads)" }
  if {$drivers != 1 && ![string match spare_*_low* $name]} { error "connect: $name has $drivers drivers" }
}
if {[llength $over]} { error "connect: over Liberty's fanout limit of 8: $over" }

# electrical check on the connected database, with wire estimates from placement
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_sdc $::env(SATURATION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set cells [lsort -unique [lmap connection $connections {lindex $connection 0}]]
set electrical 0
foreach name $cells {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts "connect: [get_full_name $pin] drives [get_full_name $net], fanout $fanout"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/electrical.rpt
set channel [open $work/electrical.rpt]
set text [read $channel]
close $channel
foreach name [concat $cells $changed] {
  if {[string first $name $text] >= 0} {
    puts "connect: $name is among the electrical violators ($work/electrical.rpt)"
    incr electrical
  }
}
if {$electrical} { error "connect: $electrical changed cells or nets break a slew, capacitance or fanout limit" }

# the tree's double-spacing rule on every changed net, so that new wires keep the clock nets' spacing from the
# held clock wires beside them, and the rerouted clock leaves keep it from their neighbours
set rule [$block findNonDefaultRule CTS_NDR_0]
if {$rule eq "NULL"} { error "connect: no CTS_NDR_0 rule in the base" }
set removed 0
foreach name $changed {
  set net [$block findNet $name]
  if {![string match spare_*_low* $name]} { $net setNonDefaultRule $rule }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "connect: [llength $changed] changed nets, $removed old wires removed, [llength $new_nets] new nets"

set channel [open $work/changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
set channel [open $work/connections.txt w]
foreach connection $connections { puts $channel $connection }
close $channel
set channel [open $work/macros.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  puts $channel $master
}
close $channel

write_db $work/connected.odb
write_def $work/connected.def
