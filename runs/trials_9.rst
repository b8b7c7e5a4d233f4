Trials before pass_9: the ECO's route, hold cells, scan order and placement density
===================================================================================

Each trial starts from a stage of pass_8 (make signoff at 7b92fb8 in a copy of pass_6's clean
clone; its stages up to routing are pass_6's) and changes one script or setting.
The scripts that read the databases are not part of the flow; their results are quoted here.

Round trip of the routed database
---------------------------------

pass_8's routed database before its ECO (``5_route.odb`` of the base flow) was loaded in a new
OpenROAD process, its fill cells removed, and run through ``global_route -start_incremental``,
``global_route -end_incremental`` and ``detailed_route`` with no change in between.
Each net's stored wire (paths, points, extensions and vias) was compared before and after.

================================= ================= ============== ===========================
trial                             first iteration   end            wires changed (of 61,703)
================================= ================= ============== ===========================
round trip as stored              253 violations    0, iteration 3 177 (see below)
round trip, non-default rule off  0 violations      0, iteration 0 0 (geometry)
================================= ================= ============== ===========================

All 253 violations were Metal Spacing (184 on Metal1, 69 on Metal2) between a clock net and a cell
pin, the VSS rail or a neighbour, for example::

  violation type: Metal Spacing
    srcs: net:clknet_0_u_rotator\/stage_clk\[6\] inst:clkbuf_split_28
    bbox = (438.3450, 841.1150) - (438.5700, 841.4050) on Layer Metal1

146 nets carry the tree's non-default rule (``CTS_NDR_*``: the default width and twice the default
spacing on Metal1 to Metal5); a round trip stopped after its first iteration changed the wires of
146 nets, every one a clock net, and the full round trip changed 177.
The first route ended with no violation, so the router had accepted those clock wires beside the
pins, and it reads them as violations of the double spacing when it reads them back.
With the rule taken off those 146 nets, the round trip reads no violation and leaves the geometry of
every wire as it was; only the rule markers drop out of the stored wires.
A fill cell is not the cause: with and without fill cells the round trip gave the same 253.
The ECO takes the rule off before its route (flow/eco.tcl).

Cause of DRT-1010
-----------------

trial_6c's route of the changed nets stopped on ``Unsupported non-orthogonal wire`` (DRT-1010),
for example ``begin=(0.48, 1627.5) end=(7.2, 1627.08), layer Metal3 on net out_q[13]``.
The stored wire of ``out_q[13]`` in pass_8's routed database is orthogonal::

  PATH Metal3  POINT_EXT 480 1627500 0   POINT 7200 1627500
  PATH Metal2  POINT 7200 1624980        POINT 7200 1627500
  PATH Metal3  POINT 7200 1624980        POINT 421440 1624980

and the round trip above, which reads every stored wire, gave no DRT-1010.
The router writes each segment as a path of its own.
OpenRCX's ``extract_parasitics`` rewrites the wires that it reads, so that a path can run on through
a turn into a point with a wire extension: a script that counts such turns found
none in the routed database as stored and 2,848 on 649 nets after ``extract_parasitics`` in the same
process.
The router's reader ends a path at a turn only where the next point has no extension, so it joins
the segment before such a turn with the one after it into a diagonal, which is what DRT-1010 reports.
The first trial of the new ECO, which extracted and routed in one process, stopped with 54 DRT-1010
in its first iteration, on nets such as ``u_history/net5571`` near the macro pins.
The wires are correct; the reader misreads them.
It stands in signoff/pending under a 'tool:' reason, and the ECO extracts in a process of its own,
writes the parasitics to SPEF, and repairs and routes in the next process, which reads the database
as the router wrote it.
With that, the trial's shift round routed its 308 changed nets with no DRT-1010 (666 violations in
the first iteration, 0 in the fourth).

trial_6c's router read, in the process of the extraction, the rewritten wires of the nets that it
kept, after the wires of 1,006 nets at macro and port pins had been destroyed as well; its 498,850
violations were not analysed further, and that trial was not repeated.
With the extraction in a process of its own, the rounds of trial_9e (below) read 666 and 2,311
violations in their first iterations and 0 at the end.

Hold endpoints by group (pass_8, shift round)
---------------------------------------------

pass_8's routed database before its ECO, read in shift mode at fast with the parasitics that its ECO
extracted, grouped by a script into chain links (the scan data pin driven straight from the previous
flop's Q), links through logic, functional paths and paths from ports; launch and capture by clock
leaf (the clock net at the CLK pin) and clock gate (the first cell above the leaf that is not a
buffer).

========================== ========== ============ ============ =========
group                      under 0.15 same leaf    same gate    under 0.05
========================== ========== ============ ============ =========
chain links                801        0            110          84
links through logic        2          0            0            0
functional paths           245        0            46           40
ports                      32         --           --           0
all                        1,080      0            156          124
========================== ========== ============ ============ =========

No endpoint under the margin joined flops on one leaf; 892 of the 1,048 between flops joined flops
under different clock gates, for example a link from ``u_ifft32/step_q[4]`` on the IFFT's gated tree
(clock at 0.942 ns) to ``u_history/slot_written[15]`` on the far register leaf 109 (1.231 ns),
-0.104 ns.
Most of them missed only the margin: 124 endpoints lay under 0.05 ns and 54 under zero.
Of the 1,080 endpoints that the 0.15 ns margin, set for the full route that moved hold by up to
0.114 ns, sent to the repair, 1,026 met hold already.

Scan order after the tree
-------------------------

A script ordered each chain again after the tree and counted its links on pass_8's tree:

================================ ================== ================== =============
order                            links across       links across       link length
                                 leaves             gates              (mm)
================================ ================== ================== =============
by placement (pass_8)            4,711              1,880              198.0
by clock gate, leaf, position    1,655              166                328.4
by clock leaf, position          1,655              851                226.3
================================ ================== ================== =============

Both orders were run from pass_8's placement through the tree and the global route:

============== ===================== ============ =========== ========= ======== =========
trial          order                 tree's hold  global-     usage     setup    setup
                                     cells        route wire  (%)       WNS (ns) TNS (ns)
                                                  (mm)
============== ===================== ============ =========== ========= ======== =========
pass_8         by placement          266          4,436       27.39     +0.012   0
trial_9c       by gate, leaf         143          4,872       30.49     -3.092   -4.193
trial_9d       by leaf               199          4,539       --        -0.041   -0.127
============== ===================== ============ =========== ========= ======== =========

Ordering by gate first drew long links across each stripe, and the global route's wire grew by
10%; trial_9c was stopped in its detailed route.
The order by clock leaf is the flow's (flow/scan_order.tcl): 25% fewer hold cells at the tree, for
2.3% more global-route wire.

Placement density
-----------------

pass_8's placement (``PLACE_DENSITY`` 0.62) leaves the north-west corner of the core without cells
(runs/pass_8.png), while the global route of the south logic is the densest of the block
(runs/pass_8_route.png).
The placer packs cells to its target density where their nets pull them, and its routability mode
inflated the cells by 31.9% there; few nets lead to the north-west corner, where only the ring
node's north-edge pins and part of cfg_regs sit.
trial_9b placed pass_8's floorplan at a density of 0.52: the inflation fell to 7.9% and the cells
spread further, but the global route read the same usage (27.73% against 27.39%, Metal2 52.3%
against 48.8%), 0.6% more wire and a setup WNS of -0.030 ns against +0.012 ns.
The density stays at 0.62.
The hold delay cells are not the cause of the dense south either: pass_9, with 345 delay cells
against pass_8's 1,513, shows the same dense south logic in its route picture (runs/pass_9_route.png;
the picture script counts 1,099 pixels over half their track capacity against pass_8's 772, at a mean
usage of 12.0% against 11.8%, with 2.6% more wire from the scan order).
In both pictures the densest wire lies in the south logic west of the two south macros (the symbol
input buffer and the spreader state), where the symbol bus enters; no run has moved logic into the
north-west room, and the open finding stands as that.

The ECO on pass_8's routed database (trial_9e)
----------------------------------------------

The ECO stage of the new flow (four rounds, each extracting in a process of its own and routing only
the nets that it changed, hold margin 0.05 ns) on pass_8's routed database before its ECO, at six
threads.
Its first rounds ran scripts from before the last changes: the shift round kept the tree's
non-default rule on, and the electrical round had no fanout repair yet.
Hold is the worst of slow and fast in the round's mode; "as repaired" is the repair's own view, on
the extracted wires of the kept nets and placement estimates of the changed ones.

============ ============ ============== ============ ============== ========= ======================
round        endpoints    reported by    hold as      hold once      nets      kept nets rerouted
             repaired     the repair     repaired     routed (ns)    changed   by the router (clock)
============ ============ ============== ============ ============== ========= ======================
shift        144          71 hold        +0.050       +0.050         308       203 (114, rule on)
                          buffers
function     35 hold      20 hold        +0.050       +0.029         305       175 (11)
                          buffers, 43
                          buffers, 53
                          resized
electrical   3 cap pins   3 resized      +0.029       +0.024         6         2 (0)
shift_final  5            --             +0.051       +0.050         8         3 (1)
============ ============ ============== ============ ============== ========= ======================

The function round read setup at +0.389 ns before and +0.407 ns once routed; the shift round's
hold read +0.041 ns at the start of shift_final, after the other rounds' routes.
So the route of the changed nets moved the worst hold by 0.021 ns at most, against 0.114 ns for the
full route of earlier passes, and the ECO repairs to the flow's margin of 0.05 ns.
The router still reroutes some kept nets next to the changed ones, among them 11 clock nets in the
function round; their effect is inside the 0.021 ns. Holding those wires was not tried.
Each round's first iteration read 666, 2,311, 139 and 33 violations, and each ended with none;
antenna diodes took two more detailed routes in the function round (24 and 2 nets).
After the function round, three capacitance pins (up to 0.33 pF, on buffers that repair_design put
on nets routed 1.3 to 1.7 mm long) and one fanout pin (a flop driving 9 loads) were left; the
electrical round sized the three drivers from their routed length, and the fanout repair added
since moves the two farthest loads of such a net to a buffer (on that database, with no violator
left after it).
Delay cells (``sg13g2_dlygate*``) in the database, counted by a script: 264 before the ECO, 419
after the shift round, 439 after the function round and 443 at the end, against 1,513 at the end of
pass_8's ECO; in the shift round the repair reported 71 hold buffers, while the database gained 155
delay cells and 28 instances, so the repair also turned existing cells into delay cells.
