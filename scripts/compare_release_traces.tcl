#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: compare_release_traces.tcl LOG_1.3 LOG_1.2"
  exit 2
}

set failures 0
set status_address 0001

proc fail {message} {
  global failures
  puts "compare_release_traces: $message"
  incr failures
}

proc label {path} {
  return [file join [file tail [file dirname $path]] [file tail $path]]
}

# trace lines and end of one run
# the release 1.2 part may fail the bench's own out_saturated checks, so its verdict is not judged, but its run
# must reach the end of the test
proc read_run {path need_pass} {
  global core ring
  set name [label $path]
  set core($path) {}
  set ring($path) {}
  if {[catch {open $path r} handle]} {
    fail "$name: cannot read $path"
    return
  }
  set verdict ""
  set summary 0
  set errors {}
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string match "trace *" $line]} {
      if {[regexp {^trace core (\d+) ([0-9a-f]) ([0-9a-f]{4}) ([0-9a-f]{4}) ([0-9a-f])$} $line -> cycle valid i q ready]} {
        lappend core($path) [list $cycle "out_valid $valid out_i $i out_q $q sym_ready $ready"]
      } elseif {[regexp {^trace ring (\d+) ([01]) ([01]) ([0-9a-f]{2})$} $line -> cycle valid first data]} {
        lappend ring($path) [list $cycle $valid $first [scan $data %x]]
      } else {
        fail "$name:$number: trace line not understood or not known: $line"
      }
    } elseif {[regexp {^BENCH (PASS|FAIL)$} $line -> verdict]} {
      if {!$summary} {
        fail "$name:$number: run ended before the end of its test"
      }
    } elseif {[string match "ring packets *" $line]} {
      set summary 1
    } elseif {[regexp {^(%Error|ERROR .*watchdog)} $line] || [string match "*WARNING: Writing and reading*" $line]} {
      fail "$name:$number: $line"
    } elseif {[string match "ERROR *" $line]} {
      lappend errors $line
    }
  }
  close $handle
  if {$verdict eq ""} {
    fail "$name: no BENCH PASS or BENCH FAIL line, the run did not finish"
  } elseif {$need_pass && $verdict ne "PASS"} {
    fail "$name: BENCH $verdict"
  }
  if {$need_pass} {
    foreach line $errors {
      fail "$name: $line"
    }
  } elseif {[llength $errors] > 0} {
    puts "compare_release_traces: $name: BENCH $verdict with [llength $errors] bench errors, not judged here:"
    foreach line $errors {
      puts "  $line"
    }
  }
  if {[llength $core($path)] == 0 || [llength $ring($path)] == 0} {
    fail "$name: no core or no ring trace lines, was the run started with +trace?"
  }
}

lassign $argv new old
read_run $new 1
read_run $old 0
if {$failures > 0} {
  puts "FAIL: $failures findings"
  exit 1
}

# core trace cycle for cycle
set count [expr {max([llength $core($new)], [llength $core($old)])}]
set equal 1
for {set k 0} {$k < $count} {incr k} {
  set a [lindex $core($new) $k]
  set b [lindex $core($old) $k]
  if {$a ne $b} {
    set a [expr {$a eq "" ? "no line" : "cycle [lindex $a 0]: [lindex $a 1]"}]
    set b [expr {$b eq "" ? "no line" : "cycle [lindex $b 0]: [lindex $b 1]"}]
    fail "first core difference at line [expr {$k + 1}]\n  [label $new] $a\n  [label $old] $b"
    set equal 0
    break
  }
}
if {$equal} {
  puts "compare_release_traces: core cycles [lindex $core($new) 0 0] to [lindex $core($new) end 0] equal ($count lines)"
}

# ring bytes cycle for cycle
# each difference is kept for the reply check below, and any difference but bit 5 fails here
set count [expr {max([llength $ring($new)], [llength $ring($old)])}]
set differences [dict create]
for {set k 0} {$k < $count} {incr k} {
  set a [lindex $ring($new) $k]
  set b [lindex $ring($old) $k]
  if {$a eq "" || $b eq "" || [lrange $a 0 2] ne [lrange $b 0 2] || ([lindex $a 3] ^ [lindex $b 3]) & ~0x20} {
    set a [expr {$a eq "" ? "no line" : "cycle [lindex $a 0]: valid [lindex $a 1] first [lindex $a 2] data [format %02x [lindex $a 3]]"}]
    set b [expr {$b eq "" ? "no line" : "cycle [lindex $b 0]: valid [lindex $b 1] first [lindex $b 2] data [format %02x [lindex $b 3]]"}]
    fail "ring difference other than STATUS bit 5 at line [expr {$k + 1}]\n  [label $new] $a\n  [label $old] $b"
    break
  }
  if {[lindex $a 3] != [lindex $b 3]} {
    dict set differences $k [expr {([lindex $a 3] >> 5) & 1}]
  }
}
if {$failures > 0} {
  puts "FAIL: $failures findings"
  exit 1
}

# packets on the ring output, from the release 1.3 trace
# a packet is taken by this node when its hop count leaves as 255, and only a taken packet of 12 bytes counts
set packets {}
set bytes {}
set lines {}
set previous ""
foreach entry $ring($new) {
  lassign $entry cycle valid first data
  if {$previous ne "" && $cycle != $previous + 1} {
    if {[llength $bytes] > 0} {
      lappend packets [list $lines $bytes]
    }
    lappend packets ring_reset
    set bytes {}
    set lines {}
  }
  set previous $cycle
  if {$valid} {
    if {$first} {
      if {[llength $bytes] > 0} {
        lappend packets [list $lines $bytes]
      }
      set bytes [list $data]
      set lines [list $cycle]
    } elseif {[llength $bytes] > 0 && [llength $bytes] < 12} {
      lappend bytes $data
      lappend lines $cycle
    }
  }
}
if {[llength $bytes] > 0} {
  lappend packets [list $lines $bytes]
}

# line index of each ring cycle
set index [dict create]
set k 0
foreach entry $ring($new) {
  dict set index [lindex $entry 0] $k
  incr k
}

# source of the read data in each read reply
# a read reply carries the data of the last completed read. a read still outstanding when byte 1 passed
# may have completed or not, so such a reply has two possible sources, and it is given the one whose data
# it carries in both traces, taken from replies that have that source alone
set settled [list zero]
set pending ""
set replies {}
set known [dict create zero [list 0000000000000000 0000000000000000]]
foreach packet $packets {
  if {$packet eq "ring_reset"} {
    set settled [list zero]
    set pending ""
    continue
  }
  lassign $packet cycles bytes
  if {[llength $bytes] < 12 || [lindex $bytes 0] != 255} {
    continue
  }
  set command [lindex $bytes 1]
  set code [expr {$command >> 6}]
  set result [expr {($command >> 4) & 3}]
  set last_read [expr {($command >> 3) & 1}]
  set read [expr {$command & 1}]
  set address [format %02x%02x [lindex $bytes 2] [lindex $bytes 3]]

  if {$pending ne "" && $code == 0} {
    if {[lindex $pending 0] != $last_read} {
      set settled [list unknown]
    } elseif {$last_read && $result != 3} {
      set settled [list $pending]
    }
    set pending ""
  }
  set sources $settled
  if {$pending ne "" && [lindex $pending 0]} {
    lappend sources $pending
  }

  set line [dict get $index [lindex $cycles 11]]
  set data_new [format [string repeat %02x 8] {*}[lrange $bytes 4 11]]
  set data_old $data_new
  if {[dict exists $differences $line]} {
    set data_old [format %s%02x [string range $data_new 0 13] [expr {[lindex $bytes 11] ^ 0x20}]]
  }
  if {$read} {
    lappend replies [list [lindex $cycles 11] $line $sources $data_new $data_old]
    if {[llength $sources] == 1 && ![dict exists $known [lindex $sources 0]]} {
      dict set known [lindex $sources 0] [list $data_new $data_old]
    }
  } elseif {[dict exists $differences $line]} {
    fail "bit 5 differs at ring cycle [lindex $cycles 11], byte 11 of a write packet"
    dict unset differences $line
  }

  if {$code == 0} {
    set pending [list $read $address [lindex $cycles 0]]
  }
}

proc describe {source} {
  if {[llength $source] != 3} {
    return "$source data"
  }
  return "read of 0x[lindex $source 1] at ring cycle [lindex $source 2]"
}

# a bit 5 difference is allowed only in byte 11 of a read reply that carries STATUS read data
set expected {}
set status_replies 0
foreach reply $replies {
  lassign $reply cycle line sources data_new data_old
  set carried $sources
  if {[llength $sources] > 1} {
    set carried {}
    foreach source $sources {
      if {[dict exists $known $source] && [dict get $known $source] eq [list $data_new $data_old]} {
        lappend carried $source
      }
    }
  }
  set foreign ""
  foreach source $carried {
    if {[llength $source] != 3 || [lindex $source 1] ne $status_address} {
      set foreign [describe $source]
    }
  }
  if {[llength $carried] > 0 && $foreign eq ""} {
    incr status_replies
  }

  if {![dict exists $differences $line]} {
    continue
  }
  set reason ""
  if {[dict get $differences $line] != 1} {
    set reason "bit 5 set in the release 1.2 reply and clear in the release 1.3 reply"
  } elseif {[llength $carried] == 0} {
    set reason "read data of neither possible source ([join [lmap source $sources {describe $source}] {, }])"
  } elseif {$foreign ne ""} {
    set reason "read data not from a STATUS read (possible source: $foreign)"
  }
  if {$reason ne ""} {
    fail "bit 5 differs at ring cycle $cycle, $reason"
  } else {
    lappend expected $cycle
  }
  dict unset differences $line
}
dict for {line bit} $differences {
  fail "bit 5 differs at ring cycle [lindex $ring($new) $line 0], outside byte 11 of a taken packet"
}

if {$failures == 0} {
  set range "ring cycles [lindex $ring($new) 0 0] to [lindex $ring($new) end 0]"
  if {[llength $expected] == 0} {
    puts "compare_release_traces: $range equal ($count lines), with $status_replies STATUS read replies"
    puts "PASS: traces equal, no STATUS read reply differs in out_saturated"
    exit 0
  }
  set replies [expr {[llength $expected] == 1 ? "1 STATUS read reply" : "[llength $expected] STATUS read replies"}]
  puts "compare_release_traces: $range equal ($count lines) but for $replies of $status_replies, each differing only in\
    bit 5 (out_saturated, release 1.3), in byte 11 at ring cycles [join $expected {, }]"
  puts "PASS: traces equal but for out_saturated in $replies"
  exit 0
}
puts "FAIL: $failures findings"
exit 1
