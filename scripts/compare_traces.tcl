#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: compare_traces.tcl LOG LOG"
  exit 2
}

set failures 0

proc fail {message} {
  global failures
  puts "compare_traces: $message"
  incr failures
}

proc label {path} {
  return [file join [file tail [file dirname $path]] [file tail $path]]
}

# trace lines and bench verdict of one run
proc read_run {path} {
  global core ring
  set name [label $path]
  set core($path) {}
  set ring($path) {}
  if {[catch {open $path r} handle]} {
    fail "$name: cannot read $path"
    return
  }
  set passed 0
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string match "trace *" $line]} {
      if {[regexp {^trace core (\d+) ([0-9a-f]) ([0-9a-f]{4}) ([0-9a-f]{4}) ([0-9a-f])$} $line -> cycle valid i q ready]} {
        lappend core($path) [list $cycle "out_valid $valid out_i $i out_q $q sym_ready $ready"]
      } elseif {[regexp {^trace ring (\d+) ([0-9a-f]) ([0-9a-f]) ([0-9a-f]{2})$} $line -> cycle valid first data]} {
        lappend ring($path) [list $cycle "ring_out_valid $valid ring_out_first $first ring_out_data $data"]
      } else {
        fail "$name:$number: trace line not understood or not known: $line"
      }
    } elseif {$line eq "BENCH PASS"} {
      set passed 1
    } elseif {[regexp {^(BENCH FAIL|ERROR |%Error)} $line] || [string match "*WARNING: Writing and reading*" $line]} {
      fail "$name:$number: $line"
    }
  }
  close $handle
  if {!$passed} {
    fail "$name: no BENCH PASS line"
  }
  if {[llength $core($path)] == 0 || [llength $ring($path)] == 0} {
    fail "$name: no core or no ring trace lines, was the run started with +trace?"
  }
}

# cycle by cycle, from reset release to the end
proc compare {kind first second} {
  upvar #0 $kind trace
  set count [expr {max([llength $trace($first)], [llength $trace($second)])}]
  for {set k 0} {$k < $count} {incr k} {
    set a [lindex $trace($first) $k]
    set b [lindex $trace($second) $k]
    if {$a ne $b} {
      set a [expr {$a eq "" ? "no line" : "cycle [lindex $a 0]: [lindex $a 1]"}]
      set b [expr {$b eq "" ? "no line" : "cycle [lindex $b 0]: [lindex $b 1]"}]
      fail "first $kind difference at line [expr {$k + 1}]\n  [label $first] $a\n  [label $second] $b"
      return
    }
  }
  set begin [lindex $trace($first) 0 0]
  set end [lindex $trace($first) end 0]
  puts "compare_traces: $kind cycles $begin to $end equal ($count lines)"
}

lassign $argv first second
read_run $first
read_run $second
foreach kind {core ring} {
  if {[llength [set ${kind}($first)]] > 0 && [llength [set ${kind}($second)]] > 0} {
    compare $kind $first $second
  }
}

set valid 0
foreach entry $core($first) {
  if {[string match "out_valid 1 *" [lindex $entry 1]]} {
    incr valid
  }
}
puts "compare_traces: $valid cycles with out_valid in [label $first]"
if {$failures == 0} {
  puts "PASS: traces equal"
  exit 0
}
puts "FAIL: $failures findings"
exit 1
