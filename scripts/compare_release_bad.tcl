#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: compare_release_bad.tcl LOG_1.3 LOG_1.2 FOLDER"
  exit 2
}
lassign $argv new_log old_log folder

set here [file dirname [info script]]
set release_check [file join $here compare_release_traces.tcl]
set same_check [file join $here compare_traces.tcl]

proc stop {message} {
  puts "compare_release_bad: $message"
  puts "FAIL: bad inputs not made"
  exit 1
}

# the sky130 macro models report every access, and those lines are left out of the damaged copies
proc read_lines {path} {
  if {[catch {open $path r} handle]} {
    stop "cannot read $path"
  }
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return [lsearch -all -inline -not -regexp $lines {^\s+\d+ (Reading|Writing) }]
}

proc write_lines {path lines} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

proc set_byte {lines cycle mask value} {
  set number [lsearch -glob $lines "trace ring $cycle *"]
  if {![regexp {^(trace ring \d+ [01] [01]) ([0-9a-f]{2})$} [lindex $lines $number] -> head data]} {
    stop "no ring trace line of cycle $cycle"
  }
  set data [expr {([scan $data %x] & ~$mask) | $value}]
  return [lreplace $lines $number $number [format "%s %02x" $head $data]]
}

proc byte_of {lines cycle} {
  return [scan [lindex [lsearch -inline -glob $lines "trace ring $cycle *"] end] %x]
}

proc run_check {script first second} {
  catch {exec [info nameofexecutable] $script $first $second 2>@1} output
  return [lsearch -all -inline -not -exact [split $output "\n"] "child process exited abnormally"]
}

set new_lines [read_lines $new_log]
set old_lines [read_lines $old_log]

# taken packets of 12 bytes, each with the ring cycle of every byte
set packets {}
set bytes {}
set cycles {}
foreach line $new_lines {
  if {[regexp {^trace ring (\d+) 1 ([01]) ([0-9a-f]{2})$} $line -> cycle first data]} {
    if {$first} {
      set bytes [list [scan $data %x]]
      set cycles [list $cycle]
    } elseif {[llength $bytes] > 0 && [llength $bytes] < 12} {
      lappend bytes [scan $data %x]
      lappend cycles $cycle
      if {[llength $bytes] == 12 && [lindex $bytes 0] == 255} {
        lappend packets [list $cycles $bytes]
      }
    }
  }
}

# a read P and the next accepted read Q, with no read accepted between, so that Q returns P's data
set pair ""
set write ""
set other ""
set candidate ""
foreach packet $packets {
  lassign $packet cycles bytes
  set command [lindex $bytes 1]
  set accepted [expr {($command >> 6) == 0}]
  set read [expr {$command & 1}]
  set clear [expr {([lindex $bytes 11] & 0x20) == 0}]
  if {!$accepted} {
    continue
  }
  if {!$read} {
    if {$clear && $write eq ""} {
      set write [lindex $cycles 11]
    }
    continue
  }
  if {$candidate ne "" && $clear && [format %02x%02x [lindex $candidate 1 2] [lindex $candidate 1 3]] ne "0001"} {
    if {$pair eq ""} {
      set pair [list [lrange [lindex $candidate 0] 2 3] [lindex $cycles 11]]
    }
    set other [lindex $cycles 11]
  }
  set candidate $packet
}
if {$pair eq "" || $write eq "" || $other eq ""} {
  stop "no read reply or write packet found to damage in $new_log"
}
lassign $pair address_cycles reply_cycle

# first core line with a sample, and the lines that end a run
set sample_line [lsearch -regexp $new_lines {^trace core \d+ 1 }]
set summary [lsearch -regexp $old_lines {^ring packets }]
set bench_line [lsearch -regexp $old_lines {^BENCH }]
if {$sample_line < 0 || $summary < 0 || $bench_line < 0} {
  stop "no sample in $new_log, or no summary or verdict line in $old_log"
}

# read P made a read of STATUS in both logs, so that the reply Q may carry out_saturated
set status_new $new_lines
set status_old $old_lines
foreach cycle $address_cycles value {0x00 0x01} {
  set status_new [set_byte $status_new $cycle 0xff $value]
  set status_old [set_byte $status_old $cycle 0xff $value]
}

# the logs as they are, whose count of differing STATUS replies the good damaged pair must raise by one
set output [run_check $release_check $new_log $old_log]
if {![string match "PASS:*" [lindex $output end]]} {
  stop "the logs as they are do not pass: [lindex $output end]"
}
set differing 0
regexp {in (\d+) STATUS read repl} [lindex $output end] -> differing
set one_more [expr {$differing + 1}]

# inputs and the line that the check must print for each
set cases {
  core_bit         {FAIL} {first core difference}
  ring_bit         {FAIL} {ring difference other than STATUS bit 5}
  other_reply      {FAIL} {read data not from a STATUS read}
  write_packet     {FAIL} {byte 11 of a write packet}
  reversed         {FAIL} {bit 5 set in the release 1.2 reply}
  unparsed         {FAIL} {trace line not understood}
  empty            {FAIL} {no core or no ring trace lines}
  unfinished       {FAIL} {run ended before the end of its test}
  stopped          {FAIL} {no BENCH PASS or BENCH FAIL line}
  missing          {FAIL} {cannot read}
  status_reply     {PASS} {but for out_saturated in $one_more STATUS read repl}
  reference_failed {PASS} {bench errors, not judged here}
}
regexp {^(trace core \d+ 1 )([0-9a-f]{4})(.*)$} [lindex $new_lines $sample_line] -> head value tail
set core_new [lreplace $new_lines $sample_line $sample_line [format "%s%04x%s" $head [expr {[scan $value %x] ^ 1}] $tail]]
set trace_lines [lsearch -all -regexp $new_lines {^trace }]
set old_trace_lines [lsearch -all -regexp $old_lines {^trace }]
set inputs(core_bit) [list $core_new $old_lines]
set inputs(ring_bit) [list [set_byte $new_lines $reply_cycle 0x10 [expr {[byte_of $new_lines $reply_cycle] & 0x10 ^ 0x10}]] $old_lines]
set inputs(other_reply) [list [set_byte $new_lines $other 0x20 0x20] $old_lines]
set inputs(write_packet) [list [set_byte $new_lines $write 0x20 0x20] $old_lines]
set inputs(reversed) [list $status_new [set_byte $status_old $reply_cycle 0x20 0x20]]
set inputs(unparsed) [list [linsert $new_lines [lindex $trace_lines 100] "trace ring 100 1 0 2g"] $old_lines]
set inputs(empty) [list [lsearch -all -inline -not -regexp $new_lines {^trace }] $old_lines]
set inputs(unfinished) [list $new_lines [lreplace $old_lines $summary $summary]]
set inputs(stopped) [list $new_lines [lrange $old_lines 0 [lindex $old_trace_lines [expr {[llength $old_trace_lines] / 2}]]]]
set inputs(missing) [list $new_lines ""]
set inputs(status_reply) [list [set_byte $status_new $reply_cycle 0x20 0x20] $status_old]
set inputs(reference_failed) [list $new_lines \
  [lreplace $old_lines $bench_line $bench_line "ERROR 0.000 ns, core cycle 0, ring cycle 0: injected reference error" "BENCH FAIL"]]

# each pair through the release comparison, and the plain comparison where a new bit differs
set failed 0
foreach {name verdict expect} $cases {
  set expect [subst -nocommands $expect]
  lassign $inputs($name) new_damaged old_damaged
  write_lines $folder/$name/ihp.log $new_damaged
  if {$name ne "missing"} {
    write_lines $folder/$name/base.log $old_damaged
  } else {
    file delete $folder/$name/base.log
  }
  set output [run_check $release_check $folder/$name/ihp.log $folder/$name/base.log]
  write_lines $folder/$name.log $output
  set last [lindex $output end]
  if {![string match "$verdict:*" $last]} {
    puts "$name: expected $verdict, got: $last"
    set failed 1
  } elseif {[set finding [lsearch -inline $output "*$expect*"]] eq ""} {
    puts "$name: $verdict without the line \"$expect\""
    set failed 1
  } else {
    puts "$name: $verdict as expected ($finding)"
  }
}
foreach name {core_bit other_reply} {
  set last [lindex [run_check $same_check $folder/$name/ihp.log $new_log] end]
  if {![string match "FAIL:*" $last]} {
    puts "$name: expected FAIL from the plain comparison, got: $last"
    set failed 1
  } else {
    puts "$name: plain comparison $last"
  }
}

if {$failed} {
  puts "FAIL: a bad input was not caught"
  exit 1
}
puts "PASS: every bad input caught, both good inputs passed"
