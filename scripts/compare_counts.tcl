#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: compare_counts.tcl NETLIST NETLIST"
  exit 2
}

set counter [file join [file dirname [info script]] count_cells.tcl]
set failed 0

# counts of each netlist
foreach netlist $argv {
  if {[catch {exec [info nameofexecutable] $counter $netlist} report]} {
    puts "compare_counts: count_cells failed on $netlist: $report"
    puts "FAIL: counts not read"
    exit 1
  }
  foreach key {flops clock_gates} {
    if {![regexp -line "^$key (\\d+)\$" $report -> value]} {
      puts "compare_counts: no '$key' line in the count of $netlist"
      puts "FAIL: counts not read"
      exit 1
    }
    set count($netlist,$key) $value
  }
}

# both netlists alike
lassign $argv first second
foreach key {flops clock_gates} {
  set a $count($first,$key)
  set b $count($second,$key)
  puts [format "%-12s %8d %8d  %s" $key $a $b [expr {$a == $b ? "equal" : "differ by [expr {$a - $b}]"}]]
  if {$a != $b} {
    set failed 1
  }
}
puts "compared [file tail $first] with [file tail $second]"
if {$failed} {
  puts "FAIL: flop or clock-gate counts differ"
  exit 1
}
puts "PASS: flop and clock-gate counts equal"
