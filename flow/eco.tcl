source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
# eight rounds in sessions of their own, since the modes' constraints differ: shift hold, function mode, slew
# and capacitance on the routed wires, function and shift hold once more on the final wires, slew in hand at
# the macro inputs, then function and shift hold with the fast corner alone
# each round extracts in one session (ECO_STEP extract) and repairs and routes in the next (ECO_STEP repair):
# extract_parasitics rewrites every wire that it reads, so that a path can turn into a point with an extension,
# and the router, when it reads such a wire in a new session, takes the turn for a diagonal and stops (DRT-1010;
# the pass_8 routed database holds no such turn as routed and 2,848 on 649 nets once extracted)
set mode $::env(ECO_MODE)
set step $::env(ECO_STEP)
switch $mode {
  shift {
    load_design 5_route.odb shift.sdc
    set result 5_4_eco_shift.odb
  }
  func {
    load_design 5_4_eco_shift.odb 5_route.sdc
    source $::env(FLOW_SDC_FILE)
    set result 5_4_eco_func.odb
  }
  electrical {
    load_design 5_4_eco_func.odb 5_route.sdc
    source $::env(FLOW_SDC_FILE)
    set result 5_4_eco_electrical.odb
  }
  func_final {
    load_design 5_4_eco_electrical.odb 5_route.sdc
    source $::env(FLOW_SDC_FILE)
    set result 5_4_eco_func_final.odb
  }
  shift_final {
    load_design 5_4_eco_func_final.odb shift.sdc
    set result 5_4_eco_shift_final.odb
  }
  electrical_final {
    load_design 5_4_eco_shift_final.odb 5_route.sdc
    source $::env(FLOW_SDC_FILE)
    set result 5_4_eco_electrical_final.odb
  }
  func_fast {
    load_design 5_4_eco_electrical_final.odb 5_route.sdc
    source $::env(FLOW_SDC_FILE)
    set result 5_4_eco_func_fast.odb
  }
  shift_fast {
    load_design 5_4_eco_func_fast.odb shift.sdc
    set result 5_route.odb
  }
  default { utl::error FLW 340 "unknown ECO_MODE $mode" }
}
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# parasitics as sign-off extracts them
# nominal extraction with sign-off's cut resistances, then capacitance scaled in the SPEF header by 1.12 at
# slow and 0.88 at fast; the stock resistances return afterwards
proc extract_as_signoff {stem} {
  global tech
  set stock {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    dict set stock $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  dict for {layer ohms} $stock { [$tech findLayer $layer] setResistance $ohms }

  set channel [open $::env(RESULTS_DIR)/$stem.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
  }
}
proc read_signoff_spef {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

proc cell_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# only new and resized cells move in legalization
proc legalize {masters_before} {
  global block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
}

# nets by their pins
# a net's signature lists each pin with its cell's master, place and orientation; a net whose signature changed
# in a round lost or gained pins or had a cell moved or resized under it, and only such nets are routed again
proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# a wire as the router stored it, to count the kept nets whose wires the router changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT} { lappend shapes [$decoder getPoint] }
    if {$op == $odb::dbWireDecoder_POINT_EXT} { lappend shapes [$decoder getPoint_ext] }
    if {$op == $odb::dbWireDecoder_TECH_VIA} { lappend shapes [[$decoder getTechVia] getName] }
    if {$op == $odb::dbWireDecoder_PATH} { lappend shapes [[$decoder getLayer] getName] }
  }
  return $shapes
}
proc wire_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set signatures [$net getName] [wire_signature $net] }
  }
  return $signatures
}

proc changed_nets {before} {
  global block
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}

proc detailed_route_eco {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}

# antennas after a route: long nets routed afresh can break the rule again, so diodes and the route repeat
proc antenna_rounds {} {
  set round 0
  while {[check_antennas] && [incr round] <= 3} {
    repair_antennas
    detailed_route_eco
  }
}

# slew and capacitance on the routed wires
# repair_design rebuffers from a Steiner estimate and cannot see a net that routed far longer than its pins
# lie apart, so each net still over a limit on the extracted wires gets a stronger driver, or a buffer beside
# its driver, chosen from its routed length with a quarter in hand, and that net alone is routed again

# maximum output capacitance of each cell in pF, from the slow Liberty
proc liberty_max_capacitance {} {
  set limits {}
  foreach path $::env(SLOW_LIB_FILES) {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> default
    set starts [regexp -all -inline -indices {\n\s*cell\s*\(} $text]
    set count [llength $starts]
    for {set k 0} {$k < $count} {incr k} {
      set from [lindex $starts $k 0]
      set to [expr {$k + 1 < $count ? [lindex $starts [expr {$k + 1}] 0] : [string length $text]}]
      set body [string range $text $from $to]
      if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body -> name]} continue
      if {[regexp {max_capacitance\s*:\s*([0-9.]+)} $body -> limit]} {
        dict set limits $name $limit
      } else {
        dict set limits $name $default
      }
    }
  }
  return $limits
}

# routed length of a net in um, from its stored wire
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op <= 3} {
      set previous {}
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# routed capacitance at slow: 0.2 fF/um of wire and 5 fF for each load pin (pass_8: the net of
# u_cfg_regs/_9382_, routed 1,960 um long, read 402 fF at sign-off's slow corner)
proc routed_capacitance {net} {
  set length [routed_length $net]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]
  return [list $length [expr {$length * 0.2e-3 + $loads * 0.005}]]
}

proc electrical_choice {limits master load} {
  # a stronger cell of the same function (name up to its drive suffix), else a buffer beside the driver
  set need [expr {1.25 * $load}]
  if {[regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    set sizes [lsort -integer [lmap name [dict keys $limits] {expr {[regexp "^${base}_(\[0-9\]+)\$" $name -> n] && $n > $size ? $n : [continue]}}]]
    foreach n $sizes {
      if {[dict get $limits ${base}_$n] >= $need} { return [list resize ${base}_$n] }
    }
  }
  foreach n {2 4 8 16} {
    if {[dict get $limits sg13g2_buf_$n] >= $need} { return [list buffer sg13g2_buf_$n] }
  }
  return [list buffer sg13g2_buf_16]
}

proc electrical_repair {{extra {}}} {
  global block
  set limits [liberty_max_capacitance]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 4 }
  set nets {}
  set unread 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s} $line -> pin_name]} {
      incr unread
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} {
      incr unread
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  if {$unread} { utl::error FLW 341 "eco electrical: $unread violator lines not read" }
  set nets [dict merge $nets $extra]
  set changes 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco electrical: $name has no cell driver and is left"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [routed_capacitance $net] length load
    lassign [electrical_choice $limits $master $load] how cell
    puts [format "eco electrical: %s routed %.0f um, about %.0f fF, driver %s (%s): %s %s" \
      $name $length [expr {$load * 1e3}] [$inst getName] $master $how $cell]
    if {$how eq "resize"} {
      replace_cell [$inst getName] $cell
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -net $name -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_electrical_$changes -net_name eco_electrical_net_$changes
    }
    incr changes
  }
  return $changes
}

# fanout over Liberty's limit of 8: the loads farthest from the driver, as many as are over 7, move to a
# buffer at their centre, so that the driver keeps 7 loads and the buffer
proc fanout_repair {} {
  global block
  with_output_to_variable text { report_check_types -max_fanout -violators }
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    regexp {^\s*(\S+)\s} $line -> pin_name
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} { utl::error FLW 343 "eco fanout: violator line not read" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set dbu [$block getDbUnitsPerMicron]
  set changes 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco fanout: $name has no cell driver and is left"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set excess [expr {[llength $loads] + [llength [$net getBTerms]] - 7}]
    if {$excess < 2} continue
    set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$excess - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]) / $dbu}]
    puts [format "eco fanout: %s drives %d loads; %d of them move to a buffer at (%.1f, %.1f)" $name [llength $loads] [llength $moved] $cx $cy]
    insert_buffer -net $name -load_pins [get_pins [lmap load $moved {lindex $load 3}]] -buffer_cell sg13g2_buf_2 \
      -location [list $cx $cy] -buffer_name eco_fanout_$changes -net_name eco_fanout_net_$changes
    incr changes
  }
  return $changes
}

if {$step eq "extract"} {
  extract_as_signoff 5_4_eco_${mode}_before
  exit
}
read_signoff_spef 5_4_eco_${mode}_before
# the fast rounds run with the fast corner alone and choose the port budgets' reference register again on the
# extracted wires, as sign-off does: with both corners loaded and no parasitics yet, the reference of pass_17
# sat about 0.11 ns later at fast than sign-off's, and three scan inputs that the rounds before had met with
# 0.05 ns in hand missed hold at sign-off by up to 0.063 ns
switch $mode {
  func_fast { source $::env(FLOW_SDC_FILE) }
  shift_fast { source $::env(RESULTS_DIR)/shift.sdc }
}
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
# the tree's non-default rule (double spacing) served its first route; read back in a new session, the router
# took its own clock wires beside cell pins for spacing violations of that rule and routed the clock nets again
# (a round trip on pass_8's database with no change: 253 violations, all on clock nets, and 146 to 177 clock
# nets rerouted); with the rule taken off, the same round trip reads no violation and keeps every wire, and
# the wires keep the spacing that they were routed with
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "eco $mode: non-default rule taken off $cleared clock nets"
set pins_round [net_signatures]
set wires_round [wire_signatures]
set clock_nets {}
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 } }
# the stored global route is the base for the route of the changed nets
global_route -start_incremental
set masters_before [cell_masters]

switch $mode {
  shift - shift_final {
    # shift hold
    # in shift the ring registers run on clk_core, so the ring-to-core paths that function mode leaves to the
    # handshake get a hold check
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  func {
    repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  electrical {
    electrical_repair
    fanout_repair
  }
  electrical_final {
    # macro inputs keep 5% of the SRAM views' slew limit at slow (0.5952 ns) in hand, since sign-off read
    # 2 ps more than this extraction at the write enables of u_history/u_bank0 in pass_17; their nets get
    # the electrical round's stronger driver or buffer
    set close {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > 0.95 * 0.5952} { dict set close [$net getName] $net }
      }
    }
    puts "eco electrical_final: [dict size $close] macro input nets within 5% of the slew limit: [dict keys $close]"
    electrical_repair $close
  }
  func_fast - shift_fast {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  func_final {
    # function-mode hold on the routed wires of the rounds before, since the router moves kept clock nets
    # beside the changed ones (pass_10: after the function round's route, two macro data pins of
    # u_history/u_bank2 missed hold by up to 0.053 ns at fast)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
}
legalize $masters_before
# the repair's own view: extracted wires for the kept nets and placement estimates for the changed ones
report_slack

# route of the changed nets
# every other wire, the clock tree's among them, is kept as routed; the changed nets lose their old wires, get a
# global route among the stored guides of the rest and a detailed route that reads the kept wires as they are
set changed [changed_nets $pins_round]
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set changed_clocks [llength [lmap name $changed {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]]
puts "eco $mode: [llength $changed] nets changed ($changed_clocks clock nets), $destroyed old wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
if {[llength $changed]} {
  detailed_route_eco
  antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$mode.log

# kept wires
# the nets that kept their pins should keep their wires too; those that the router changed are counted
set rerouted {}
foreach name $changed { dict set rerouted $name 1 }
set moved {}
dict for {name shapes} $wires_round {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name]} continue
  if {[wire_signature $net] ne $shapes} { lappend moved $name }
}
set moved_clocks [lmap name $moved {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]
puts "eco $mode: [llength $moved] kept nets rerouted by the router, [llength $moved_clocks] of them clock nets: [lrange $moved_clocks 0 9]"
puts "eco $mode: kept nets rerouted: [lrange $moved 0 29]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname [info script]] spare_check.tcl]
write_db $::env(RESULTS_DIR)/$result
# the finished database carries the function mode's constraints
switch $mode {
  func { write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_func.sdc }
  shift_fast { file copy -force $::env(RESULTS_DIR)/5_4_eco_func.sdc $::env(RESULTS_DIR)/5_route.sdc }
}

# timing after the round, on wires extracted after the database was written
extract_as_signoff 5_4_eco_${mode}_after
read_signoff_spef 5_4_eco_${mode}_after
report_slack
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
