#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
  puts stderr "usage: count_cells.tcl NETLIST"
  exit 2
}
set netlist [lindex $argv 0]
if {![file isfile $netlist] || ![file readable $netlist]} {
  puts stderr "count_cells: cannot read $netlist"
  exit 1
}

# cell classes
# scan-replaced flops still count as flops, and clock buffers, scan muxes and lockup latches are never counted
set patterns {
  scan_flop  {^sg13g2_sdf[a-z]+_[0-9]+$}
  flop       {^sg13g2_df[a-z]+_[0-9]+$}
  clock_gate {^sg13g2_s?lgcp_[0-9]+$}
  scan_flop  {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$}
  flop       {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$}
  clock_gate {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}
}

proc classify {type} {
  foreach {class pattern} $::patterns {
    if {[regexp $pattern $type]} {
      return $class
    }
  }
  return ""
}

# instances per module
set handle [open $netlist r]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text

set module ""
set modules {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {\mmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
    set module $name
    lappend modules $module
    set instances($module) {}
    continue
  }
  if {$module eq ""} {
    continue
  }
  regsub {^endmodule\s*} $statement {} statement
  if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> type instance]} {
    if {$type ni {assign wire input output inout reg}} {
      lappend instances($module) $type
    }
  }
}
if {[llength $modules] == 0} {
  puts stderr "count_cells: no module in $netlist"
  exit 1
}

# flatten counts from the top module
proc module_counts {module} {
  global instances memo
  if {[info exists memo($module)]} {
    return $memo($module)
  }
  set counts [dict create]
  foreach type $instances($module) {
    if {[info exists instances($type)]} {
      dict for {cell number} [module_counts $type] {
        dict incr counts $cell $number
      }
    } elseif {[classify $type] ne ""} {
      dict incr counts $type
    }
  }
  set memo($module) $counts
  return $counts
}

set children {}
foreach module $modules {
  foreach type $instances($module) {
    if {[info exists instances($type)]} {
      lappend children $type
    }
  }
}
set tops {}
foreach module $modules {
  if {$module ni $children} {
    lappend tops $module
  }
}
if {[llength $tops] != 1} {
  puts stderr "count_cells: expected one top module in $netlist, found [llength $tops]: $tops"
  exit 1
}
set top [lindex $tops 0]
set counts [module_counts $top]

# report
set totals [dict create flop 0 scan_flop 0 clock_gate 0]
dict for {cell number} $counts {
  dict incr totals [classify $cell] $number
}
set flops [expr {[dict get $totals flop] + [dict get $totals scan_flop]}]
if {$flops + [dict get $totals clock_gate] == 0} {
  puts stderr "count_cells: no flop or clock-gate cell recognised in $netlist"
  exit 1
}

puts "top $top"
puts "flops $flops"
puts "scan_flops [dict get $totals scan_flop]"
puts "clock_gates [dict get $totals clock_gate]"
foreach cell [lsort [dict keys $counts]] {
  puts "cell $cell [dict get $counts $cell]"
}
