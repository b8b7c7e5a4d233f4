set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {PLACED_ODB SDC_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_placed: $name is not set" }
}
foreach file [concat $::env(PLACED_ODB) $::env(SDC_FILES)] {
  if {![file readable $file]} { error "check_placed: cannot read $file" }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow views of the cells and of every memory in the database
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $macro_masters] {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}

# constraints that match nothing
# every warning while the constraints are read counts, since OpenSTA reports an unmatched name only as a warning
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set warnings [regexp -all -inline -line {^.*WARNING.*$} [utl::teeStringEnd]]
foreach line $warnings {
  fail "constraint: [string trim $line]"
}

# unconstrained endpoints
# a scan input with no net yet (the chains are stitched after placement) is counted apart and does not fail
# a spare flop's clock sits on a tie cell of its cluster, so its clock pin is unclocked by design and is counted
# apart, as long as the tie drives it
proc spare_tied_clock {iterm} {
  set inst [$iterm getInst]
  if {[odb::dbIntProperty_find $inst spare_x] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} { return 0 }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"
        && [odb::dbIntProperty_find [$driver getInst] spare_x] ne "NULL"} { return 1 }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set unstitched 0
set spare_clocks 0
set unclocked ""
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unstitched
      continue
    }
    if {$inst ne "NULL" && $iterm ne "NULL" && [spare_tied_clock $iterm]} {
      incr spare_clocks
      continue
    }
    fail "unconstrained or unclocked: $inst_name/$pin_name"
  } elseif {[regexp {^\s+(\S+)$} $line -> port_name]} {
    fail "unconstrained or unclocked: $port_name"
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> unclocked]} {
    continue
  } elseif {[regexp {^Warning: (.*)$} $line -> message] && ![string match "*unconstrained endpoints*" $message]} {
    fail "check_setup: $message"
  }
}
if {$unclocked ne "" && $unclocked != $spare_clocks} {
  fail "check_setup: $unclocked unclocked register pins, $spare_clocks of them spare flops with a tied clock"
}
puts "unconnected scan pins (chains not stitched yet): $unstitched"
puts "spare flops with a tied clock: $spare_clocks"

# macros
set core [$block getCoreArea]
set grid [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  fail "found [llength $macros] macros, expected 8"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "power grid [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean"
