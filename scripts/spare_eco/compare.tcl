foreach name {SPARE_BASE_ODB SPARE_PATCHED_ODB SPARE_CHANGED_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "compare: $name is not set" }
  if {![file readable $::env($name)]} { error "compare: cannot read $::env($name)" }
}
source [file dirname [file normalize [info script]]]/wires.tcl

set channel [open $::env(SPARE_CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $channel]] "\n"] { dict set changed $name 1 }
close $channel

read_db $::env(SPARE_BASE_ODB)
set base [ord::get_db_block]
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(SPARE_PATCHED_ODB)
set patched [[$patched_db getChip] getBlock]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# cells, fill included
set cells {}
foreach inst [$base getInsts] {
  dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
set cells_changed 0
foreach inst [$patched getInsts] {
  set name [$inst getName]
  set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  if {![dict exists $cells $name]} {
    if {[incr cells_changed] <= 20} { fail "cell $name added ($now)" }
    continue
  }
  if {[dict get $cells $name] ne $now} {
    if {[incr cells_changed] <= 20} { fail "cell $name was [dict get $cells $name], is $now" }
  }
  dict unset cells $name
}
dict for {name was} $cells {
  if {[incr cells_changed] <= 20} { fail "cell $name removed ($was)" }
}
puts "compare: [llength [$base getInsts]] cells in the base, [llength [$patched getInsts]] patched, $cells_changed added, removed, moved, resized or turned"

# wires and vias by layer
set by_layer {}
set moved {}
set missing {}
set base_nets {}
foreach net [$base getNets] { dict set base_nets [$net getName] $net }
foreach net [$patched getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  if {![dict exists $base_nets $name]} {
    lappend missing "$name (only in the patched database)"
    continue
  }
  set before [wire_shapes [dict get $base_nets $name]]
  dict unset base_nets $name
  set after [wire_shapes $net]
  if {$before eq $after} continue
  lappend moved $name
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old ne $new} { dict incr by_layer $layer }
  }
}
dict for {name net} $base_nets {
  if {![dict exists $changed $name]} { lappend missing "$name (only in the base)" }
}
foreach name $missing { fail "net $name" }

set clocks [llength [lmap name $moved {expr {[[$patched findNet $name] getSigType] eq "CLOCK" ? $name : [continue]}}]]
puts "compare: [dict size $changed] changed nets left out; [llength $moved] other nets with a changed wire or via, $clocks of them clock nets"
foreach layer [lsort -dictionary [dict keys $by_layer]] {
  puts [format "compare:   %-18s %d nets" $layer [dict get $by_layer $layer]]
}
if {[llength $moved]} {
  fail "[llength $moved] nets outside the changed set have changed wires: [lrange $moved 0 19]"
}
if {$failures} {
  puts "compare: FAIL ($failures)"
  exit 1
}
puts "compare: PASS"
