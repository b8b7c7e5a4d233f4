source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
  load_design 5_route.odb shift.sdc
} else {
  load_design 5_4_eco_shift.odb 5_route.sdc
  source $::env(FLOW_SDC_FILE)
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

if {$mode eq "shift"} {
  # shift hold
  # in shift the ring registers run on clk_core, so the ring-to-core paths that function mode leaves to the
  # handshake get a hold check; only hold is repaired here, unrouted, before the function-mode round
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  legalize $masters_before
  write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
  exit
}

# function mode, then routing again
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -match_cell_footprint
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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

# slew and capacitance on the routed wires
# the full route detours some nets round the hold cells (pass_6: a net of 128 um routed to 402 fF, 5.2 ns of
# slew, and 11 capacitance pins over 300 fF), so the round ends with a repair on the wires as extracted, within
# 10% of the limits, and an incremental route of the nets that it changed, in this session, where the router
# keeps the wires that it made, as it does for the antenna rounds; should that route fail, every signal wire is
# routed again
extract_as_signoff 5_4_eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10 -match_cell_footprint
legalize $masters_before
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_electrical.rpt
if {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
} message]} {
  utl::warn FLW 343 "eco: incremental route after the electrical repair failed ($message); all signal wires routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_electrical_full.rpt -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}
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
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# timing after the round
extract_as_signoff 5_4_eco_after
report_slack
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
