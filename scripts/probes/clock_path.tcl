# Clock path of one register, stage by stage from the clock port: each pin's arrival of the rising edge
# (latest) and slew, with the latest six register clock pins of clk_core first.
# Usage: LIBERTY_FILES="<one corner's .lib files>" ODB=<.odb> SPEF=<.spef, or empty to estimate from
# placement> SDC_FILE=constraints/func.sdc TARGET=<register clock pin> openroad -exit scripts/probes/clock_path.tcl
# (from the project's root, which the SDC's paths count from)
foreach name {LIBERTY_FILES ODB SPEF SDC_FILE TARGET} {
  if {![info exists ::env($name)]} { error "clock_path: $name is not set" }
}
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
read_db $::env(ODB)
if {$::env(SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  set channel [open $::env(SPEF)]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { error "clock_path: $::env(SPEF) has no *DIVIDER line" }
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend arrivals [list $arrival [get_full_name $pin]] }
}
if {![llength $arrivals]} { error "clock_path: no register clock pin of clk_core has an arrival" }
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 5] { puts "latest $entry" }

# from the register back to the port, through each driver's clock input
set pin [get_pins $::env(TARGET)]
if {$pin eq ""} { error "clock_path: no pin $::env(TARGET)" }
set rows {}
while {1} {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set place ""
  if {$iterm ne "NULL"} {
    lassign [[$iterm getInst] getLocation] x y
    set place [format "(%.0f,%.0f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  lappend rows [format "%-60s %s arr %.4f slew %.4f" $name $place [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    lappend rows "port [get_full_name [get_ports -of_objects $net]]"
    break
  }
  set inst [get_cells -of_objects $driver]
  lappend rows [format "  net %-40s fanout %d" [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction==input"]]]
  lappend rows [format "%-60s %s arr %.4f" "[get_full_name $driver] ([get_property $inst ref_name])" "" [get_property $driver arrival_max_rise]]
  set next ""
  foreach input [get_pins -of_objects $inst -filter "direction==input"] {
    if {[llength [get_property $input clocks]]} { set next $input; break }
  }
  if {$next eq ""} { error "clock_path: [get_full_name $inst] has no input that carries a clock" }
  set pin $next
}
foreach row [lreverse $rows] { puts $row }
