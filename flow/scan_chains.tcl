source [file join [file dirname [info script]] ring_domain.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set out_gate [[ord::get_db] findMaster sg13g2_and2_2]

# scan flops by clock domain
set ring {}
foreach inst [ring_domain_flops] { dict set ring $inst 1 }
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[dict exists $ring $inst]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
if {[llength $ring_flops] != [dict size $ring]} {
  utl::error FLW 330 "[dict size $ring] ring domain registers, [llength $ring_flops] of them scan flops"
}

# synchronizers
# a first stage must feed its second stage and nothing else, in shift too, so the second stage follows it
# directly in its chain and no chain ends on a first stage
set second_stage {}
foreach inst [concat $core_flops $ring_flops] {
  if {![string match */stage1_q* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    utl::error FLW 331 "[$inst getName] does not feed exactly one D pin"
  }
  dict set second_stage $inst [[lindex $loads 0] getInst]
}
set followers [dict values $second_stage]

# chain order
# a chain climbs through the western half of its stripe and returns through the eastern half, so that both ends
# lie near the scan pins on the south edge
proc chain_units {flops} {
  upvar 1 second_stage second_stage followers followers
  set units {}
  foreach inst $flops {
    if {$inst in $followers} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    lappend units [list $x $y $members]
  }
  return [lsort -integer -index 0 $units]
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { return 0 }
  }
  return 1
}

# the last flop of a chain drives scan_out in functional mode too, so it must be one that reset clears
proc chain_order {units} {
  set half [expr {[llength $units] / 2}]
  set ordered [concat [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $units $half end]]]
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {[has_reset [lindex [lindex $ordered $last] 2 end]]} break
  }
  if {$last < 0} {
    utl::error FLW 334 "no flop with a reset to end a chain on"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
  set order {}
  foreach unit $ordered { lappend order {*}[lindex $unit 2] }
  return $order
}

set units [chain_units $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $units] / $core_chains}]
  set last [expr {($chain + 1) * [llength $units] / $core_chains - 1}]
  lappend chains [chain_order [lrange $units $first $last]]
}
lappend chains [chain_order [chain_units $ring_flops]]

# scan enable
# every scan flop takes the enable after the port buffer that the clock gates already share
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [lmap iterm [$enable_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
if {[llength $enable_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set enable_buffer [[lindex $enable_loads 0] getInst]
  set enable_net [[$enable_buffer findITerm X] getNet]
}
foreach inst [concat $core_flops $ring_flops] {
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  $pin connect $enable_net
}

# stitching
# each scan input gets a port buffer at its pin; each scan output is driven through an AND gate with scan_en, so
# that it stays low in functional mode as the RTL ties it and no internal state shows at the port, which would
# otherwise be unknown after reset wherever the last flop holds memory data
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [[[ord::get_db_block] getCoreArea] yMin])}]]
}

set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 332 "no scan ports for chain $index"
  }

  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$in_port getNet]
  set shift_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $shift_net
  $buffer setLocation {*}[pin_location $in_port]
  $buffer setPlacementStatus PLACED

  foreach inst $chain {
    [$inst findITerm SCD] connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $shift_net
    }
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_tielo"} {
      utl::error FLW 333 "scan_out\[$index\] is driven by [$driver getName], not by its tie"
    }
    odb::dbInst_destroy $driver
  }
  set gate [odb::dbInst_create $block $out_gate "scan_out_gate_$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated_net
  $gate setLocation {*}[pin_location $out_port]
  $gate setPlacementStatus PLACED

  # a port buffer of its own, since the output buffers were placed before the chains existed
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[pin_location $out_port]
  $buffer setPlacementStatus PLACED

  utl::report "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
