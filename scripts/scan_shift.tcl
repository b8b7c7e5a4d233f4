foreach lef $::env(NETSIM_LEFS) {
  read_lef $lef
}
foreach lib $::env(NETSIM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fwdmod

set block [ord::get_db_block]
set chains 8
set errors 0

proc fail {message} {
  global errors
  incr errors
  puts "ERROR: $message"
}

# cell kinds
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} continue
  set cell [get_lib_cells -quiet $name]
  if {[$master isBlock]} {
    dict set kinds $name macro
  } elseif {$cell eq ""} {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    dict set kinds $name [expr {[llength $signals] ? "unknown" : "physical"}]
  } elseif {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set kinds $name scan
  } elseif {[$cell is_buffer]} {
    dict set kinds $name buffer
  } elseif {[$cell is_inverter]} {
    dict set kinds $name inverter
  } else {
    dict set kinds $name other
  }
}
dict for {name kind} $kinds {
  if {$kind eq "unknown"} {
    fail "cell $name has no Liberty model"
  }
}

# registers
# a spare flop, whose clock and reset sit on tie cells, can never load and is counted apart
proc tied_low {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
  expr {$drivers eq "sg13g2_tielo"}
}
# a plain flop is on a chain when a mux2 in front of its D pin selects its A1 input by scan enable, as a flop
# that a metal-only change takes from the spares is stitched
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc scan_mux {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} { return "" }
  set driver [[$d getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set mux [$driver getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || [llength [[$d getNet] getITerms]] != 2} { return "" }
  if {![from_scan_enable [[$mux findITerm S] getNet]]} { return "" }
  return $mux
}

set scan_flops {}
set muxed_flops {}
set plain_flops {}
set spare_flops 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict get $kinds [[$inst getMaster] getName]] eq "scan"} {
    dict set scan_flops [$inst getName] 1
  } elseif {[scan_mux $inst] ne ""} {
    dict set scan_flops [$inst getName] 1
    dict set muxed_flops [[scan_mux $inst] getName] [$inst getName]
  } elseif {[regexp {^spare_\d+_\d+_flop\d+$} [$inst getName]] && [tied_low $inst CLK] && [tied_low $inst RESET_B]} {
    incr spare_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
utl::report "[dict size $scan_flops] scan flops ([dict size $muxed_flops] of them through a scan mux), [llength $plain_flops] flops without scan, $spare_flops spare flops with clock and reset tied low"
if {[dict size $scan_flops] == 0} {
  fail "no scan flops in $::env(NETLIST)"
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

# scan successors of a net
# buffers and inverters are followed, so that a hold or repair buffer between Q and SCD stays on the chain, and
# so is the gate that passes each chain to its scan_out while scan_en is high.
# every other load, and every output port but scan_out, is functional and ends the search
proc successors {net polarity} {
  global kinds muxed_flops
  set found {}
  set pending [list $net $polarity 0]
  while {[llength $pending]} {
    set pending [lassign $pending net polarity depth]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $polarity $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set kind [dict get $kinds [[$inst getMaster] getName]]
      if {$kind eq "scan"} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop [$inst getName] $polarity $depth]
        }
      } elseif {[dict exists $muxed_flops [$inst getName]]} {
        if {[[$iterm getMTerm] getName] eq "A1"} {
          lappend found [list flop [dict get $muxed_flops [$inst getName]] $polarity $depth]
        }
      } elseif {$kind eq "buffer" || $kind eq "inverter" || [string match scan_out_gate_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$kind eq "inverter" ? !$polarity : $polarity}] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return $found
}

# chain trace
set owner {}
set arguments {}
for {set i 0} {$i < $chains} {incr i} {
  set in_port [$block findBTerm "scan_in\[$i\]"]
  set out_port [$block findBTerm "scan_out\[$i\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $i: port scan_in\[$i\] or scan_out\[$i\] missing"
    continue
  }
  if {[$in_port getNet] eq "NULL" || [llength [[$in_port getNet] getITerms]] == 0} {
    fail "chain $i: scan_in\[$i\] is unconnected"
    continue
  }
  if {[$out_port getNet] eq "NULL" || [llength [[$out_port getNet] getITerms]] == 0} {
    fail "chain $i: scan_out\[$i\] is unconnected"
    continue
  }

  set nets [list [$in_port getNet] 0]
  set length 0
  set cells 0
  set last "scan_in\[$i\]"
  set ended 0
  while {!$ended} {
    set found {}
    foreach {net polarity} $nets {
      lappend found {*}[successors $net $polarity]
    }
    if {[llength $found] == 0} {
      fail "chain $i: broken after $last, $length flops traced"
      break
    }
    if {[llength $found] > 1} {
      fail "chain $i: $last reaches [llength $found] scan inputs or ports: [lmap entry [lrange $found 0 3] {lindex $entry 1}]"
      break
    }
    lassign [lindex $found 0] kind name polarity depth
    incr cells $depth
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$i\]"} {
        fail "chain $i: $last reaches port $name"
      } else {
        set ended 1
      }
      break
    }
    if {[dict exists $owner $name]} {
      fail "chain $i: $name is already on chain [dict get $owner $name]"
      break
    }
    dict set owner $name $i
    incr length
    set last $name
    set flop [$block findInst $name]
    set nets {}
    foreach output [$flop getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      set inverted [expr {[[$output getMTerm] getName] eq "Q_N"}]
      lappend nets [$output getNet] [expr {$inverted ? !$polarity : $polarity}]
    }
  }
  if {$ended} {
    utl::report "chain $i: $length flops, $cells buffers and inverters, [expr {$polarity ? "inverted" : "not inverted"}],\
      last flop $last"
    lappend arguments "+length$i=$length" "+invert$i=$polarity"
  }
}

# flops on no chain
set orphans {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $owner $name]} {
    lappend orphans $name
  }
}
if {[llength $orphans]} {
  fail "[llength $orphans] scan flops on no chain, first [lindex $orphans 0]"
}

if {$errors} {
  utl::report "SCAN TRACE FAIL: $errors errors"
  exit 1
}
set file [open $::env(SCAN_CHAINS) w]
puts $file [join $arguments "\n"]
close $file
utl::report "SCAN TRACE PASS: $chains chains, [dict size $owner] flops"
