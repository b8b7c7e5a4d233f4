# worst setup and hold paths through the cells that the release 1.3 change connected, one mode and corner
foreach name {ODB SPEF MODE_SDC LIBERTY_FILES CONNECTIONS CHANGED_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "change_paths: $name is not set" }
}
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# signoff writes the divider as | when flat names hold a slash
set channel [open $::env(SPEF)]
set header [read $channel 4000]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { error "change_paths: $::env(SPEF) has no *DIVIDER line" }
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# output pins of the connected spares, and D and SCD pins that moved
set pins {}
set channel [open $::env(CONNECTIONS)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line inst pin
  set cell [get_cells -quiet [string map {\\ {}} $inst]]
  if {$cell eq ""} { error "change_paths: no cell $inst" }
  if {$pin in {D SCD}} { lappend pins [get_pins -of_objects $cell -filter "name == $pin"] }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] { lappend pins $output }
}
close $channel

# drivers of the existing nets that the change loads, such as the clamp nets on the output paths
set channel [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {$net eq ""} { error "change_paths: no net $name" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend pins $driver }
}
close $channel
set pins [lsort -unique $pins]
puts "change_paths: [llength $pins] pins of the change"
foreach {kind flag} {setup max hold min} {
  set worst ""
  foreach pin $pins {
    set path [find_timing_paths -through $pin -path_delay $flag -group_path_count 1]
    if {![llength $path]} continue
    set slack [get_property [lindex $path 0] slack]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    puts [format "change_paths: %-5s %8.3f ns through %-40s to %s" $kind $slack [get_full_name $pin] $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin] $end] }
  }
  puts [format "change_paths: worst %s %.3f ns through %s to %s" $kind {*}$worst]
}
