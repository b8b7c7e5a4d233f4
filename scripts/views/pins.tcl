foreach name {ODB LEF PIN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "pins: $name is not set" }
}
foreach file [list $::env(ODB) $::env(LEF)] {
  if {![file readable $file]} { error "pins: cannot read $file" }
}

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# required pin order
# west edge south to north in the framer's order, the other edges by set
set west_order [concat [bus_bits sym_data 32] [bus_bits sym_user 5] sym_valid sym_ready clk_core rst_core_n \
  [bus_bits out_i 16] [bus_bits out_q 16] out_valid]
set north_pins [concat [bus_bits ring_in_data 8] ring_in_first ring_in_valid clk_ring rst_ring_n \
  [bus_bits ring_out_data 8] ring_out_first ring_out_valid epoch_strobe]
set south_pins [concat [bus_bits scan_in 8] [bus_bits scan_out 8] scan_en test_mode]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pins of the database
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$bterm getSigType] [lsort $shapes]]
    continue
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes in the database, not 1"
    continue
  }
  lassign [lindex $shapes 0] layer x_min y_min x_max y_max
  if {$x_min == [$die xMin]} {
    set edge west
  } elseif {$x_max == [$die xMax]} {
    set edge east
  } elseif {$y_max == [$die yMax]} {
    set edge north
  } elseif {$y_min == [$die yMin]} {
    set edge south
  } else {
    fail "pin $name is not on the die edge"
    set edge none
  }
  set x [expr {(($x_min + $x_max) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(($y_min + $y_max) / 2.0 - [$die yMin]) / $dbu}]
  dict set pins $name [dict create edge $edge layer $layer x $x y $y shape [lindex $shapes 0]]
}

# pin table
# west and east edges south to north, north and south edges west to east
set rows {}
foreach {name pin} $pins {
  set along [expr {[dict get $pin edge] in {west east} ? [dict get $pin y] : [dict get $pin x]}]
  lappend rows [list [lsearch {west north east south none} [dict get $pin edge]] $along $name]
}
set table [open $::env(PIN_TABLE) w]
puts $table "name,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  set name [lindex $row 2]
  dict with pins $name {
    puts $table [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
  }
}
close $table
puts "pins: [dict size $pins] signal pins written to $::env(PIN_TABLE)"

# abstract pins
# every line of the macro must be one that is understood, so that a pin cannot hide in an unread statement
set channel [open $::env(LEF)]
set lines [split [read $channel] "\n"]
close $channel
set lef_pins {}
set lef_size {}
set origin {0 0}
set macro ""
set section ""
set pin_name ""
set layer ""
set line_number 0
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
  if {![llength $words]} continue
  set keyword [lindex $words 0]
  if {$macro eq ""} {
    if {$keyword eq "MACRO"} {
      set macro [lindex $words 1]
    } elseif {$keyword ni {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE END}} {
      fail "$::env(LEF) line $line_number is not understood: $line"
    }
    continue
  }
  switch -- $keyword {
    FOREIGN - CLASS - SYMMETRY - SITE - DIRECTION - SHAPE - PORT {}
    ORIGIN { set origin [lrange $words 1 2] }
    SIZE { set lef_size [list [lindex $words 1] [lindex $words 3]] }
    PIN {
      set section pin
      set pin_name [lindex $words 1]
      dict set lef_pins $pin_name [dict create use SIGNAL shapes {}]
    }
    USE { dict set lef_pins $pin_name use [lindex $words 1] }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$section eq "pin"} {
        set shape [list $layer]
        foreach value [lrange $words 1 4] offset [concat $origin $origin] {
          lappend shape [expr {round(($value + $offset) * $dbu)}]
        }
        dict set lef_pins $pin_name shapes [concat [dict get $lef_pins $pin_name shapes] [list $shape]]
      }
    }
    END {
      if {[lindex $words 1] eq $macro} { set macro_end 1; break }
      if {$section eq "pin" && [lindex $words 1] eq $pin_name} { set section "" }
      if {$section eq "obs" && [llength $words] == 1} { set section "" }
    }
    default { fail "$::env(LEF) line $line_number is not understood: $line" }
  }
}
if {$macro ne [$block getName]} { fail "$::env(LEF) has no macro [$block getName]" }
if {![info exists macro_end]} { fail "$::env(LEF) ends inside its macro" }
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {[llength $lef_size] != 2 || abs([lindex $lef_size 0] - [lindex $die_size 0]) > 0.0005
    || abs([lindex $lef_size 1] - [lindex $die_size 1]) > 0.0005} {
  fail "abstract size $lef_size differs from the die $die_size"
}

# signal pins against the database
proc from_die_origin {shape die} {
  lassign $shape layer x_min y_min x_max y_max
  list $layer [expr {$x_min - [$die xMin]}] [expr {$y_min - [$die yMin]}] [expr {$x_max - [$die xMin]}] \
    [expr {$y_max - [$die yMin]}]
}
foreach {name lef_pin} $lef_pins {
  if {[dict get $lef_pin use] in {POWER GROUND}} continue
  if {![dict exists $pins $name]} {
    fail "abstract pin $name is not a signal pin of the database"
    continue
  }
  set shapes [dict get $lef_pin shapes]
  set expected [from_die_origin [dict get $pins $name shape] $die]
  if {[llength $shapes] != 1} {
    fail "abstract pin $name has [llength $shapes] shapes, not 1"
  } elseif {[lindex $shapes 0 0] ne [lindex $expected 0]} {
    fail "abstract pin $name is on [lindex $shapes 0 0], the database has it on [lindex $expected 0]"
  } elseif {[lindex $shapes 0] ne $expected} {
    fail "abstract pin $name at [lrange [lindex $shapes 0] 1 4] differs from the database at\
      [lrange $expected 1 4] (dbu)"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $lef_pins $name]} { fail "pin $name is missing from the abstract" }
}

# supply pins
foreach {name supply} $supplies {
  lassign $supply use shapes
  if {![dict exists $lef_pins $name]} {
    fail "supply pin $name is missing from the abstract"
    continue
  }
  if {[dict get $lef_pins $name use] ne $use} {
    fail "abstract pin $name has USE [dict get $lef_pins $name use], not $use"
  }
  set lef_shapes [lsort [dict get $lef_pins $name shapes]]
  set off_layer [lmap shape $lef_shapes {expr {[lindex $shape 0] eq $supply_layer ? [continue] : [lindex $shape 0]}}]
  if {![llength $lef_shapes]} {
    fail "abstract supply pin $name has no shape"
  } elseif {[llength $off_layer]} {
    fail "abstract supply pin $name has shapes on [lsort -unique $off_layer], not only $supply_layer"
  } elseif {$lef_shapes ne [lsort [lmap shape $shapes {from_die_origin $shape $die}]]} {
    fail "abstract supply pin $name: [llength $lef_shapes] shapes differ from the database's [llength $shapes]"
  } else {
    puts "pins: supply $name has [llength $lef_shapes] $supply_layer straps in the abstract, as in the database"
  }
}
foreach use {POWER GROUND} {
  if {![llength [lmap supply [dict values $supplies] {expr {[lindex $supply 0] eq $use ? 1 : [continue]}}]]} {
    fail "the database has no $use pin"
  }
}

# order and edges
set by_edge {}
foreach {name pin} $pins {
  if {[dict get $pin layer] ni $signal_layers} { fail "pin $name is on [dict get $pin layer]" }
  set along [expr {[dict get $pin edge] in {west east} ? [dict get $pin y] : [dict get $pin x]}]
  dict lappend by_edge [dict get $pin edge] [list $along $name]
}
proc edge_names {by_edge edge} {
  if {![dict exists $by_edge $edge]} { return {} }
  lmap entry [lsort -real -index 0 [dict get $by_edge $edge]] {lindex $entry 1}
}
set west [edge_names $by_edge west]
if {$west ne $west_order} {
  set index 0
  while {[lindex $west $index] eq [lindex $west_order $index]} { incr index }
  set found [expr {$index < [llength $west] ? [lindex $west $index] : "no pin"}]
  fail "west edge, south to north, has $found at position $index, where [lindex $west_order $index] belongs"
} else {
  puts "pins: west edge has [llength $west] pins in the framer's order"
}
foreach {edge required} [list north $north_pins south $south_pins east {}] {
  set names [edge_names $by_edge $edge]
  foreach name $names {
    if {$name ni $required} { fail "pin $name is on the $edge edge" }
  }
  foreach name $required {
    if {$name ni $names} { fail "pin $name is not on the $edge edge" }
  }
  puts "pins: $edge edge has [llength $names] pins"
}

if {[llength $failures]} {
  puts "pins: FAIL, [llength $failures] mismatches"
  exit 1
}
puts "pins: PASS"
