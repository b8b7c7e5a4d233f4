#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: compare_cell_models.tcl PRIMITIVES CELLS OUTPUT"
  exit 2
}
lassign $argv primitive_file cell_file output

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc stop {message} {
  puts stderr "compare_cell_models: $message"
  exit 1
}

# sequential primitives
set sequential {}
set name ""
foreach line [split [read_text $primitive_file] "\n"] {
  if {[regexp {^\s*primitive\s+([^\s(]+)} $line -> name]} {
    continue
  }
  if {[regexp {^\s*endprimitive\M} $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s*reg\M} $line] && $name ni $sequential} {
    lappend sequential $name
  }
}
if {[llength $sequential] == 0} {
  stop "$primitive_file: no sequential primitive found"
}

# verilator fixes
# verilator drives the delayed nets of only some timing checks, so the specify blocks go and each delayed net is tied
# to its pin, as a simulator does with timing checks off. without it a flop with a reset never leaves it.
# verilator also updates a sequential primitive at once and ignores its instance delay, so each such output reaches
# its cell 10 ps late. without it a chain of flops on one clock shifts through in one edge.
set lines {}
set in_specify 0
set blocks 0
set ties 0
set delays 0
set number 0
foreach line [split [read_text $cell_file] "\n"] {
  incr number
  if {$in_specify} {
    if {[regexp {^\s*endspecify\s*$} $line]} {
      set in_specify 0
    }
    continue
  }
  if {[regexp {^\s*specify\s*$} $line]} {
    set in_specify 1
    incr blocks
    continue
  }
  if {[regexp {\mendspecify\M} $line]} {
    stop "$cell_file:$number: endspecify outside a specify block"
  }

  if {[regexp {^\s*wire\s+(delayed_\w+(\s*,\s*delayed_\w+)*)\s*;\s*$} $line -> names]} {
    lappend lines $line
    foreach name [split [string map {" " "" "\t" ""} $names] ","] {
      lappend lines "  assign $name = [string range $name 8 end];"
      incr ties
    }
    continue
  }
  if {[regexp {^\s*wire\M.*\mdelayed_} $line]} {
    stop "$cell_file:$number: delayed net declaration not understood: $line"
  }

  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] in $sequential} {
    if {![regexp {^(\s*\S+\s+[^(]*)\(\s*(\w+)(\s*,.*)$} $line -> head net tail]} {
      stop "$cell_file:$number: sequential primitive instance not understood: $line"
    }
    lappend lines "  wire ${net}_state;"
    lappend lines "$head\(${net}_state$tail"
    lappend lines "  assign #0.01 $net = ${net}_state;"
    incr delays
    continue
  }
  lappend lines $line
}
if {$in_specify} {
  stop "$cell_file: specify block without endspecify"
}
if {$delays == 0} {
  stop "$cell_file: no instance of a sequential primitive found"
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "compare_cell_models: $blocks specify blocks removed, $ties delayed nets tied, $delays sequential outputs delayed, written to $output"
