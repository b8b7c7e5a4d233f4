Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input made for it, and failed.
The bad inputs were made by hand in a scratch build folder and are not kept.

===================== =============================================== ==================================================
Check                 Bad input                                       What it printed
===================== =============================================== ==================================================
check_placed          a history macro moved onto its neighbour        macros u_history/u_bank0/... and u_bank1/... overlap
check_placed          the VSS Metal5 straps deleted                   power grid VSS: PSM-0069
check_placed          a VDDARRAY! pin taken off its net               supply pin on no net
check_placed          func.sdc without the out_* output delays        check_setup: 33 output ports missing set_output_delay
check_placed          ``epoch_strob`` for ``epoch_strobe`` in the SDC a constraint that matches nothing
check_placed          a missing database                              cannot read the database
check_floorplan       sym_valid and sym_ready pins swapped            sym_ready at position 37, where sym_valid belongs
check_floorplan       the bin buffer placed R0                        u_bin_map/u_bins/... is R0, not MX
check_floorplan       MAX_ROUTING_LAYER = TopMetal1                   MAX_ROUTING_LAYER is TopMetal1, not one of Metal5
check_floorplan       the core shrunk                                 utilization 58.8% is outside 53 +- 2%
check_floorplan       a missing database                              cannot read PLACED_ODB
lanes-check           the elaboration run at LANES = 4                the target fails, as it does when the check is gone
cases                 one committed expected sample changed           diff -r names the changed file
check_floorplan       pass_1's placement, sized before the freeze     the layout's core is not the frozen 10.08 11.34
                                                                      1497.60 2094.12
check_floorplan       one flop's SCD pin disconnected from its chain  chain 7 forks or breaks after 183 flops; 1 scan
                                                                      flops are on no chain
scan-shift            two SCD connections swapped in a netlist copy   chain 2 ... reaches port scan_out[6]
scan-shift            one flop's SCE tied low                         chain 0: bit 3 came out as 1, 64 wrong
scan-shift            no netlist, no openroad, a 2 s time-out         a FAIL line for each, non-zero exit
reset-state           ring_node with the reset of out_valid_q removed ring_out_valid X at 34.7 ns in reset
reset-state           RESET_B of the sym_ready flop tied high         sym_ready X at release (105.001 ns), stopped
                                                                      clocks run
clock-tree            3_place.odb, which has no tree                  insertion delay 51.579 ns is over 2.7 ns at slow
clock-tree            clk_core created on ring_in_valid               no register clock pins on clk_core
clock-tree            a SPEF cut off, one without clock nets, one     read_spef STA-1670; 1578 clock net drivers have
                      with other names                                no parasitics; 4004 warnings
utilization           1_synth.odb, 2_1_floorplan.odb                  has no core area; 51783 unplaced standard cells
current-density       one Metal1 row of a current file set to 1 mA    FAIL 2.273
current-density       one Via1 row set to 1 mA                        FAIL 2.500
current-density       a column renamed, an empty field, a layer       a parse failure naming the file and line
                      renamed, an unknown net, an empty folder
===================== =============================================== ==================================================

The channel-mouth blockages are printed by check_floorplan but not held to a value.
scan-shift also passes an inverted chain and reports it as inverted, which is intended.
