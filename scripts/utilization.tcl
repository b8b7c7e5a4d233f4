if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} { error "utilization: cannot read ODB" }
set utilization_target 53.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { error "utilization: $::env(ODB) has no core area" }

# placed cells by kind
# fill and decap are both CORE SPACER in the kit, and neither counts
set kinds {flops 0 clock 0 hold 0 ties 0 antenna 0 logic 0}
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set spacers 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
  set outputs [lmap term $signals {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]
  set clocked [lmap term $signals {
    set net [[$inst findITerm [$term getName]] getNet]
    expr {[$term getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" ? 1 : [continue]}
  }]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[llength $outputs] == [llength $signals]} {
    set kind ties
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    set kind flops
  } elseif {[llength $clocked]} {
    set kind clock
  } elseif {[string match hold* [$inst getName]]} {
    # the resizer marks hold buffers by name alone
    set kind hold
  } else {
    set kind logic
  }
  dict incr kinds $kind
}
if {!$cells} { error "utilization: $::env(ODB) holds no placed standard cell" }
if {$unplaced} { error "utilization: $::env(ODB) holds $unplaced unplaced standard cells, so it is not placed yet" }

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization of $::env(ODB)"
puts [format "%-28s %10s %14s" "" count "area um2"]
puts [format "%-28s %10d %14.0f" "placed standard cells" $cells $cell_area]
puts [format "%-28s %10d %14.0f" macros $macros $macro_area]
puts [format "%-28s %10s %14.0f" core "" $core_area]
puts "placed cells counted, by kind: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
puts "left out: $spacers fill and decap cells"
puts [format "utilization: %.1f%% (cells and macros over the core; floorplan target %.0f%%)" $utilization $utilization_target]
