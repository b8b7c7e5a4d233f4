foreach name {SPARE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "splice: $name is not set" }
}
set work $::env(SPARE_WORK)
foreach file [list $work/connected.odb $work/routed_wires.tcl $work/changed_nets.txt] {
  if {![file readable $file]} { error "splice: cannot read $file" }
}
source [file dirname [file normalize [info script]]]/wires.tcl

read_db $work/connected.odb
set block [ord::get_db_block]

# wires of the changed nets from the route process
set channel [open $work/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $work/routed_wires.tcl]
set routed {}
while {[gets $channel line] >= 0} {
  lassign $line name steps
  dict set routed $name $steps
}
close $channel
if {[lsort [dict keys $routed]] ne [lsort $changed]} { error "splice: the routed wires are not those of the changed nets" }

set spliced 0
dict for {name steps} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "splice: no net $name in the connected database" }
  if {[$net getWire] ne "NULL"} { error "splice: $name still has its old wire" }
  if {![llength $steps]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "splice: $name has no routed wire" }
    continue
  }
  build_wire $net $steps
  incr spliced
}
puts "splice: wires of $spliced changed nets written into the database"

set violations [check_antennas -report_file $work/antennas.log]
puts "splice: antenna check, $violations nets over the rule"
write_db $work/patched.odb
