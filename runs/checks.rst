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
===================== =============================================== ==================================================

The channel-mouth blockages and the scan chain count are printed by check_floorplan but not yet
held to a value, since the chains are stitched after placement.
