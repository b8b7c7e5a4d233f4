foreach name {ODB MODE CORNER LIBERTY_FILES SPEF MODE_SDC VIEWS_SDC VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "model: $name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(ODB) $::env(LIBERTY_FILES) $::env(SPEF) $::env(MODE_SDC) $::env(VIEWS_SDC)] {
  if {![file readable $file]} { error "model: cannot read $file" }
}

# one corner only
# with several corners loaded the model takes the slow clock-to-output into every view, which hides hold misses
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
# the SDC sets port loads after the parasitics were read, which the timer counts only once the SPEF is read again
read_spef $::env(SPEF)

set sdc $::env(VIEWS_DIR)/fwdmod.$mode.$corner.sdc
write_sdc -no_timestamp $sdc

# clocks propagated, no driving cell on a clock port
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { error "model: clock [get_name $clock] is not propagated" }
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set constant_ports {}
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{?([^\}]*?)\}?\]$} $line -> names]} {
    foreach name $names {
      if {$name in $clock_ports} { error "model: clock port $name has a driving cell in the constraints read" }
    }
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\}]*?)\}?\]$} $line -> names]} {
    lappend constant_ports {*}$names
  }
}
close $channel

# model
# the timer keeps each net's reduced parasitics with the port load it first saw, so the model is written before any
# timing query (it removes the port loads), and the SPEF is read once more before the port slack
write_timing_model -library_name fwdmod_${mode}_$corner -cell_name fwdmod $::env(VIEWS_DIR)/fwdmod.$mode.$corner.lib
read_spef $::env(SPEF)

# port slack
# ports held by case analysis are left out, since the timer gives them a slack of zero
set channel [open $::env(VIEWS_DIR)/fwdmod.$mode.$corner.slack.csv w]
puts $channel "port,setup_ns,hold_ns"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $constant_ports} continue
  puts $channel "$name,[get_property $port slack_max],[get_property $port slack_min]"
}
close $channel

report_clock_latency -digits 3
