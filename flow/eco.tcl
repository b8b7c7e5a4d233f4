source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  load_design 5_route.odb 5_route.sdc
  source $::env(FLOW_SDC_FILE)
} else {
  load_design 5_4_eco_func.odb shift.sdc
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
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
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

extract_as_signoff 5_4_eco_${mode}_before
report_slack

remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

if {$mode eq "func"} {
  # function mode: slew, capacitance, setup and hold, unrouted
  repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  legalize $masters_before
  write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
  exit
}

# shift hold, then routing again
# in shift the ring registers run on clk_core, so the ring-to-core paths that function mode leaves to the
# handshake get a hold check; this round comes last, so that no later repair changes the scan paths that it
# counted (pass_5, shift first: 12 scan paths -0.050 ns at fast); its margin is narrower than function mode's,
# since its paths are short and only the route moves them; in pass_6 a margin of 0.15 ns took in 1,093
# endpoints, the layout ended with 1,515 hold delay cells (pass_5: 329), most in the congested south logic, and
# the route detoured a net there to 402 fF
set shift_hold_margin 0.08
repair_timing -hold -hold_margin $shift_hold_margin -verbose
legalize $masters_before

# the incremental route of only the changed nets stopped with DRT-1010 on wires that it made to pins off the
# track grid (macro and port pins); with those nets routed again as well, the router read the kept wires of
# pass_5's database as 498,850 shorts, spacing and area violations in its first iteration; so every signal
# wire is routed again from a fresh global route, and the repair margins above allow for what that changes
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "eco: $rerouted nets routed again"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
repair_antennas
check_placement -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1

# antennas after the detailed route
# long nets routed afresh can break the antenna rule again, so diodes and the route repeat until none is left
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
# 5_route.sdc stays the function-mode constraints that the stage started from

# timing after the round
extract_as_signoff 5_4_eco_after
report_slack
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
