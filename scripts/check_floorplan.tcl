set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "check_floorplan: cannot read $name" }
}

# targets
set utilization_target 53.0
set utilization_tolerance 2.0
set west_order {}
foreach {name width} {sym_data 32 sym_user 5} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend west_order "$name\[$bit\]" }
}
lappend west_order sym_valid sym_ready clk_core rst_core_n
foreach {name width} {out_i 16 out_q 16} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend west_order "$name\[$bit\]" }
}
lappend west_order out_valid
set north_patterns {ring_* epoch_strobe clk_ring rst_ring_n}
set south_patterns {scan_* test_mode}
set column {
  {u_sym_in*u_buffer*u_macro       MX}
  {u_spreader*u_state*u_macro      R0}
  {u_bin_map*u_bins*u_macro        MX}
  {u_synth_filter*u_coef*u_macro   R0}
  {u_history*u_bank0*u_macro       MX}
  {u_history*u_bank1*u_macro       R0}
  {u_history*u_bank2*u_macro       MX}
  {u_history*u_bank3*u_macro       R0}
}
set scan_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}

# flow settings
set channel [open $::env(FLOW_CONFIG)]
set config [read $channel]
close $channel
foreach {name allowed} [list MIN_ROUTING_LAYER $signal_layers MAX_ROUTING_LAYER {Metal5}] {
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value]} {
    fail "$name is not set in $::env(FLOW_CONFIG)"
  } elseif {$value ni $allowed} {
    fail "$name is $value, not one of $allowed"
  }
}

# utilization at the floorplan, macros counted
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts [format "utilization at floorplan: %.1f%% (target %.0f +- %.0f)" $utilization $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is outside %.0f +- %.0f%%" $utilization $utilization_target $utilization_tolerance]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
# fixed at RTL freeze, so the core and the die must be exactly the configured ones
foreach {name box} [list CORE_AREA $core DIE_AREA $die] {
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.+)$" $config -> value] || [llength $value] != 4} {
    fail "$name is not set in $::env(FLOW_CONFIG)"
  } elseif {[lmap coordinate $value {expr {round($coordinate * $dbu)}}] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "the layout's [string tolower [string map {_AREA {}} $name]] is not the frozen $value"
  }
}
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.2f x %.2f um, height over width %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
if {abs($aspect - 1.4) > 0.01} {
  fail [format "core height over width is %.3f, not 1.4" $aspect]
}

# pins by edge
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $signal_layers} { fail "pin $name is on $layer" }
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list [$box yMin] $name]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list [$box yMin] $name]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [$box xMin] $name]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [$box xMin] $name]
  } else {
    fail "pin $name is not on the die edge"
  }
}
set west [lmap entry [lsort -integer -index 0 [expr {[dict exists $edges west] ? [dict get $edges west] : {}}]] {lindex $entry 1}]
if {$west ne $west_order} {
  set index 0
  while {[lindex $west $index] eq [lindex $west_order $index]} { incr index }
  fail "west edge, south to north, has [lindex $west $index] at position $index, where [lindex $west_order $index] belongs"
} else {
  puts "west edge: [llength $west] pins in the framer's order"
}
foreach {edge patterns} [list north $north_patterns south $south_patterns] {
  set names [lmap entry [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}] {lindex $entry 1}]
  foreach name $names {
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      fail "pin $name is on the $edge edge"
    }
  }
  puts "$edge edge: [llength $names] pins"
}
if {[dict exists $edges east]} {
  fail "pins on the east edge: [lmap entry [dict get $edges east] {lindex $entry 1}]"
}

# macro column, orientations and keep-outs
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set previous_top [$core yMin]
foreach entry $column {
  lassign $entry pattern orient
  set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    fail "pattern $pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {[$box yMin] < $previous_top} {
    fail "[$inst getName] is not above the macro before it in the column"
  }
  if {[$core xMax] - [$box xMax] > round(0.48 * $dbu)} {
    fail "[$inst getName] is not against the east edge of the core"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "[$inst getName] has no halo"
  }
  set previous_top [$box yMax]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getTransformedHalo]
    if {$halo eq "NULL"} continue
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - [$halo xMin] && [$cell xMin] < [$box xMax] + [$halo xMax] &&
        [$cell yMax] > [$box yMin] - [$halo yMin] && [$cell yMin] < [$box yMax] + [$halo yMax]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
}

# supply layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      # via stacks leave short landing pads between Metal1 and Metal5, which are no straps
      if {$layer ni $supply_layers && max([$box getDX], [$box getDY]) <= 5 * $dbu} continue
      dict set layers $layer 1
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni $supply_layers} { fail "[$net getName] has wires on $layer" }
  }
  foreach layer {Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} { fail "[$net getName] has no straps on $layer" }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "[$net getName] pin on [[$box getTechLayer] getName]" }
      }
    }
  }
}

# scan
# every flop must be a scan flop from the floorplan on, but for the spare flops, whose clock and reset are tied
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set has_clock [expr {[$inst findITerm CLK] ne "NULL"}]
  set has_scan [expr {[$inst findITerm SCD] ne "NULL"}]
  if {!$has_clock || [$inst findITerm Q] eq "NULL" || $has_scan} continue
  set tied 1
  foreach pin {CLK RESET_B} {
    set net [[$inst findITerm $pin] getNet]
    set drivers {}
    if {$net ne "NULL"} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
    }
    if {$drivers ne "sg13g2_tielo"} { set tied 0 }
  }
  if {$tied && [odb::dbIntProperty_find $inst spare_x] ne "NULL"} {
    incr spare_flops
  } else {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
puts "spare flops, clock and reset tied low: $spare_flops"

# spares
# the clusters keep off the macros with their halo and off the channel mouths
set spares 0
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} { lappend keepouts [$macro getBBox] }
}
set halo [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst spare_x] eq "NULL"} continue
  incr spares
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} { fail "spare [$inst getName] is [$inst getPlacementStatus]" }
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      fail "spare [$inst getName] lies within 10 um of a macro or channel mouth"
    }
  }
}
set record [odb::dbIntProperty_find $block spare_cells]
if {$record eq "NULL" || [$record getValue] != $spares} {
  fail "$spares spares placed against a record of [expr {$record eq "NULL" ? "none" : [$record getValue]}]"
}
puts "spares: $spares"
# chains
# each chain is traced from its scan input through port and repair buffers, scan data pin by scan data pin, to
# its scan output gate
proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend loads $bterm }
  }
  return $loads
}

proc clocked_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $flops
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match u_ring_clock_mux/* [$inst getName]]} {
    foreach inst [clocked_flops [[$inst findITerm X] getNet]] { dict set ring_flops $inst 1 }
  }
}
if {![dict size $ring_flops]} { fail "no flops behind u_ring_clock_mux" }

set chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    fail "scan ports of chain $index are missing or unconnected"
    continue
  }
  set chain {}
  set net [$in_port getNet]
  set ended 0
  while {!$ended} {
    set scan_pins {}
    set reaches_out 0
    foreach load [buffered_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {$load eq $out_port} { set reaches_out 1 }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan_pins $load
      }
    }
    if {$reaches_out && ![llength $scan_pins]} {
      set ended 1
    } elseif {[llength $scan_pins] == 1 && !$reaches_out} {
      set inst [[lindex $scan_pins 0] getInst]
      if {[dict get $scan_flops $inst]} {
        fail "chain $index meets [$inst getName] a second time"
        break
      }
      dict set scan_flops $inst [expr {$index + 1}]
      lappend chain $inst
      set net [[$inst findITerm Q] getNet]
    } else {
      fail "chain $index forks or breaks after [llength $chain] flops"
      break
    }
  }
  if {!$ended} continue
  incr chains
  set ring_members [llength [lmap inst $chain {expr {[dict exists $ring_flops $inst] ? 1 : [continue]}}]]
  if {$index == $scan_chains - 1} {
    if {$ring_members != [llength $chain] || $ring_members != [dict size $ring_flops]} {
      fail "chain $index holds $ring_members of [dict size $ring_flops] ring flops among [llength $chain] flops"
    }
  } elseif {$ring_members} {
    fail "chain $index holds $ring_members ring flops"
  }
  if {![llength $chain]} {
    fail "chain $index is empty"
    continue
  }
  # a synchronizer's first stage feeds its second stage and nothing else, so that stage must follow it
  foreach inst $chain next [lrange $chain 1 end] {
    if {![string match */stage1_q* [$inst getName]]} continue
    set second [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}
    }]
    if {$next eq ""} {
      fail "chain $index ends on the synchronizer first stage [$inst getName]"
    } elseif {$second ne [list $next]} {
      fail "chain $index follows the synchronizer first stage [$inst getName] with [$next getName]"
    }
  }
  puts "scan chain $index: [llength $chain] flops"
}
set unchained [llength [lmap {inst chain} $scan_flops {expr {$chain ? [continue] : $inst}}]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {$chains == $scan_chains} {
  puts "scan chains: $chains"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
