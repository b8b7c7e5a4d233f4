foreach name {ODB CORNER LIBERTY_FILES SDC_FILE IHP_PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_tree: $name is not set" }
}
foreach file [concat $::env(ODB) $::env(LIBERTY_FILES) $::env(SDC_FILE)] {
  if {![file readable $file]} { error "clock_tree: cannot read $file" }
}
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set clock_name clk_core
set insertion_limit 2.7
set limit_corner slow

# one corner only
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# parasitics
if {$spef eq ""} {
  source $::env(IHP_PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {![file readable $spef]} { error "clock_tree: cannot read $spef" }
  # signoff writes the divider as | when flat names hold a slash, so the file's own divider is set while it is read
  set channel [open $spef]
  set header [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
    error "clock_tree: $spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  utl::teeStringBegin
  set failed [catch {read_spef $spef} message]
  set log [utl::teeStringEnd]
  sta::set_path_divider /
  if {$failed} { error "clock_tree: read_spef $spef: $message" }
  set warnings [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $log]
  if {[llength $warnings]} {
    error "clock_tree: read_spef $spef gave [llength $warnings] warnings, first: [string trim [lindex $warnings 0]]"
  }
  set parasitics $spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} { error "clock_tree: $::env(SDC_FILE) creates no clock $clock_name" }
if {![$clock is_propagated]} { error "clock_tree: $clock_name is not propagated after the SDC" }

# clock nets without parasitics
# dummy loads of the tree drive no net, so only a driver with a net in the clock network counts
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report]} { error "clock_tree: no annotation report" }
set unannotated {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { error "clock_tree: annotation report names $name, which is no pin" }
  if {[$pin net] ne "NULL" && [sta::is_clock $pin]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "clock_tree: [llength $unannotated] clock net drivers have no parasitics, first [lindex $unannotated 0]"
}

# late arrival of the clock's edge, from the edge at its source
# only the rising edge at the pin is read, since the kit's flops and the memories sample on it
# arrivals carry the late derate of the SDC, so the figure is up to 5% above the nominal tree
proc late_arrival {pin clock_name} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
    if {$name ne $clock_name} continue
    if {$kind ne "prop"} { error "clock_tree: $clock_name is ideal at [sta::get_full_name $pin]" }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $name] time $edge]) * 1e9}]
    if {$worst eq "" || $time > $worst} { set worst $time }
  }
  $paths finish
  return $worst
}

# the path iterators see arrivals only after a full timing update
sta::worst_slack_cmd max
set sources [get_property $clock sources]
if {[llength $sources] != 1} { error "clock_tree: $clock_name has [llength $sources] sources, not one port" }
set port_arrival [late_arrival [lindex $sources 0] $clock_name]
if {$port_arrival eq ""} { error "clock_tree: $clock_name has no arrival at its source [get_full_name [lindex $sources 0]]" }

# register and macro clock pins
set latencies {registers {} macros {}}
set unreached {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set arrival [late_arrival $pin $clock_name]
  if {$arrival eq ""} {
    lappend unreached [sta::get_full_name $pin]
    continue
  }
  set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "registers"}]
  dict lappend latencies $group [list [expr {$arrival - $port_arrival}] [sta::get_full_name $pin]]
}
if {[llength $unreached]} {
  error "clock_tree: [llength $unreached] clock pins of $clock_name have no arrival, first [lindex $unreached 0]"
}
if {![llength [dict get $latencies registers]]} { error "clock_tree: no register clock pins on $clock_name" }
dict set latencies all [concat [dict get $latencies registers] [dict get $latencies macros]]

# table
puts "$clock_name insertion delay from its port at $corner, parasitics $parasitics"
puts [format "%-10s %6s %7s %7s %7s %7s" sinks pins max min mean skew]
set figures {}
foreach group {registers macros all} {
  set entries [lsort -real -index 0 [dict get $latencies $group]]
  if {![llength $entries]} {
    puts [format "%-10s %6d" $group 0]
    continue
  }
  set values [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set min [lindex $values 0]
  set max [lindex $values end]
  dict set figures $group [list $max $min $mean [lindex $entries end 1] [lindex $entries 0 1]]
  puts [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $max $min $mean [expr {$max - $min}]]
}
lassign [dict get $figures all] max min mean latest earliest
puts "latest sink $latest"
puts "earliest sink $earliest"
if {[dict exists $figures macros]} {
  puts [format "macros lead the registers by %.3f ns on average" [expr {[lindex [dict get $figures registers] 2] - [lindex [dict get $figures macros] 2]}]]
}

if {$corner ne $limit_corner} {
  puts [format "clock_tree: %.3f ns at %s, for the record (the %.1f ns limit applies at %s)" $max $corner $insertion_limit $limit_corner]
} elseif {$max > $insertion_limit} {
  puts [format "FAIL: insertion delay %.3f ns is over %.1f ns at %s" $max $insertion_limit $corner]
  exit 1
} else {
  puts [format "clock_tree: %.3f ns at %s, within %.1f ns" $max $corner $insertion_limit]
}
