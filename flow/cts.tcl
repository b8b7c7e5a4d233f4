source [file join [file dirname [info script]] ring_domain.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing after the tree
# the stock repair after the tree is skipped, because the port budgets must first count from the registers'
# mean clock arrival, which the constraints set only once they are read again with the tree built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# register arrival
set ring {}
foreach inst [ring_domain_flops] { dict set ring $inst 1 }
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $ring $inst]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# early macro taps
# each SRAM takes its clock from the ungated tree through a buffer of its own, from the tap nearest its clock pin
# whose arrival lies 0.5 to 0.65 ns before the registers' mean, which leaves the plan's 0.4 ns lead once the
# buffer and its wire are added
set tap_window {0.5 0.65}
set output_pins {}
foreach pin [get_pins -hierarchical */X] { dict set output_pins [sta::sta_to_db_pin $pin] $pin }
set taps {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} continue
    lappend pending [$output getNet]
    lappend taps [list $output [get_property [dict get $output_pins $output] arrival_max_rise]]
  }
}

set tap_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set macro_pins {}
foreach iterm $::macro_clock_pins { dict lappend macro_pins [$iterm getInst] $iterm }
set index 0
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap output arrival
    set lead [expr {$register_mean - $arrival}]
    if {$lead < [lindex $tap_window 0] || $lead > [lindex $tap_window 1]} continue
    if {[llength [[$output getNet] getITerms]] > 8} continue
    lassign [$output getAvgXY] found tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 340 "no clock tap for [$macro getName] in the window"
  }

  # the buffer stands just outside the keep-out in front of the clock pin
  set buffer [odb::dbInst_create $block $tap_buffer "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  set box [$macro getBBox]
  set front [expr {[$macro getOrient] eq "MX" ? [$box yMax] + round(12 * $dbu) : [$box yMin] - round(16 * $dbu)}]
  $buffer setLocation $pin_x $front
  $buffer setPlacementStatus PLACED
  utl::report [format "[$macro getName]: clock from [[$best getInst] getName], %.0f um away" [expr {$best_distance / double($dbu)}]]
  incr index
}
estimate_parasitics -placement
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
  utl::report [format "[get_full_name $pin]: %.3f ns ahead of the registers' mean" [expr {$register_mean - [get_property $pin arrival_max_rise]}]]
}

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
