# scan order after the tree
# the chains were stitched by placement alone, before the tree existed, so that neighbours in a chain often hang
# on leaves under different clock gates, whose arrivals differ by up to 0.3 ns (pass_8: 691 of the 803 chain
# links that the ECO's shift round found under its hold margin joined flops under different gates); each chain
# keeps its flops and its ends and is ordered again: its leaves along the chain's old path (up the western half
# of its stripe and down the eastern half), then each leaf's flops along it; ordering by clock gate first left
# 166 links across gates but lengthened the links from 198 to 328 mm, and the global route then read 10% more
# wire and a setup miss of 3.1 ns (trial scan_gate)
proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc scan_gate {net_name} {
  # first cell above a leaf net that is not a buffer: a clock gate, the ring clock mux or none (the port)
  set net [[ord::get_db_block] findNet $net_name]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return port
}
proc scan_next {net} {
  # the scan input that a net feeds, directly or through buffers and delay cells that the repairs added
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  if {[llength $found] != 1} { utl::error FLW 337 "[$net getName] feeds [llength $found] scan inputs" }
  return [lindex $found 0]
}
proc scan_chain_units {index} {
  # the chain's flops from its input buffer to its output gate, a synchronizer's two stages as one unit
  set block [ord::get_db_block]
  set net [$block findNet "scan_in_buffered_$index"]
  set units {}
  while 1 {
    set iterm [scan_next $net]
    if {[[$iterm getMTerm] getName] ne "SCD"} break
    set next [$iterm getInst]
    if {[llength $units] && [string match */stage1_q* [[lindex $units end end] getName]] && [llength [lindex $units end]] == 1} {
      lset units end [list [lindex $units end 0] $next]
    } else {
      lappend units [list $next]
    }
    set net [[$next findITerm Q] getNet]
  }
  return $units
}
proc scan_has_reset {inst} {
  foreach iterm [[[$inst findITerm RESET_B] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { return 0 }
  }
  return 1
}
set ::scan_gates {}
proc scan_links {chains} {
  # links whose flops hang on different leaves and under different gates, and the links' length in um
  set cross_leaf 0
  set cross_gate 0
  set length 0
  global scan_gates
  foreach chain $chains {
    set flops [concat {*}$chain]
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
      set la [scan_leaf $a]
      set lb [scan_leaf $b]
      foreach leaf [list $la $lb] { if {![dict exists $scan_gates $leaf]} { dict set scan_gates $leaf [scan_gate $leaf] } }
      if {$la ne $lb} { incr cross_leaf }
      if {[dict get $scan_gates $la] ne [dict get $scan_gates $lb]} { incr cross_gate }
      lassign [$a getLocation] xa ya
      lassign [$b getLocation] xb yb
      set length [expr {$length + abs($xa - $xb) + abs($ya - $yb)}]
    }
  }
  return [list $cross_leaf $cross_gate [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc scan_path_order {items} {
  # items {x y payload}: up the western half (by the median x) and down the eastern half
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west [lmap item $items {expr {[lindex $item 0] < $middle ? $item : [continue]}}]
  set east [lmap item $items {expr {[lindex $item 0] >= $middle ? $item : [continue]}}]
  return [lmap item [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {lindex $item 2}]
}
proc scan_centroid {units} {
  set sx 0
  set sy 0
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $units]}] [expr {$sy / [llength $units]}]]
}
proc scan_order {units} {
  # leaves along the chain's path, then each leaf's flops along it
  set by_leaf {}
  foreach unit $units { dict lappend by_leaf [scan_leaf [lindex $unit 0]] $unit }
  set leaf_items {}
  dict for {leaf members} $by_leaf {
    set flop_items [lmap unit $members {concat [[lindex $unit 0] getLocation] [list $unit]}]
    lappend leaf_items [concat [scan_centroid $members] [list [scan_path_order $flop_items]]]
  }
  set ordered [concat {*}[scan_path_order $leaf_items]]
  # the last flop drives scan_out, so it must be one that reset clears
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {[scan_has_reset [lindex $ordered $last end]]} break
  }
  if {$last < 0} { utl::error FLW 335 "no flop with a reset to end a chain on" }
  return [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
}
proc scan_restitch {index units} {
  # the scan inputs join the new order directly; buffers and delay cells left without loads are removed
  set block [ord::get_db_block]
  set shift_net [$block findNet "scan_in_buffered_$index"]
  set old_nets {}
  foreach inst [concat {*}$units] {
    set pin [$inst findITerm SCD]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
  }
  set gate_pin [[$block findInst "scan_out_gate_$index"] findITerm A]
  lappend old_nets [$gate_pin getNet]
  $gate_pin disconnect
  $gate_pin connect $shift_net
  set removed 0
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    lappend old_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

set chains {}
for {set index 0} {[[ord::get_db_block] findNet "scan_in_buffered_$index"] ne "NULL"} {incr index} {
  lappend chains [scan_chain_units $index]
}
lassign [scan_links $chains] cross_leaf cross_gate length
utl::report [format "scan order before: %d chains, %d links across leaves, %d across gates, %.0f um" [llength $chains] $cross_leaf $cross_gate $length]
set ordered {}
foreach chain $chains { lappend ordered [scan_order $chain] }
foreach chain $chains new $ordered {
  if {[lsort [concat {*}$chain]] ne [lsort [concat {*}$new]]} { utl::error FLW 336 "a chain lost or gained flops in its new order" }
}
lassign [scan_links $ordered] cross_leaf cross_gate length
utl::report [format "scan order after: %d links across leaves, %d across gates, %.0f um" $cross_leaf $cross_gate $length]
if {![info exists ::env(SCAN_ORDER_DRY)]} {
  set index 0
  set removed 0
  foreach chain $ordered {
    incr removed [scan_restitch $index $chain]
    incr index
  }
  utl::report "scan order: $removed buffers and delay cells left without loads removed"
}
