spare_dry: a metal-only change on the spares of pass_11 and of release 1.2
===========================================================================

The dry run rehearses a metal-only change on the spare cells of a routed, finished database: one
spare flop and two spare gates of one cluster are taken off their tie nets and connected into nets
of the design, only the changed nets are routed, every other wire is held, and the result is
compared with the base and judged by sign-off's frozen check.
It is ``scripts/spare_eco/dry_run.sh BASE_ODB`` (``make spare-dry-run`` on the checkout's final
database), which clones the checkout into a scratch folder with a build folder of its own, on 4
threads, and ships nothing.
The patched database connects spares into nets picked for the rehearsal and is no design change.

The base here is ``eco/6_final.odb`` of run pass_11 (``make signoff`` in a clean clone of eec9dab),
with 48 clusters of 17 spares.
It ran with ``SPARE_ECO_DECKS=1``, which adds the stream and sign-off's DRC and LVS.

Method
------

The change runs in four OpenROAD processes, none of which extracts, since the detailed router stops
on wires that the extractor rewrote (DRT-1010, on the pending list).

- ``connect.tcl`` takes the cluster with the most u_cfg_regs cells within 50 um of its centre and
  connects gate 1 (the cluster's first NAND) to the two logic nets whose drivers lie nearest, gate 2
  (its first NOR) to gate 1's new output and a third logic net, and the first flop to gate 2's output
  at D, the nearest ungated clock leaf of clk_core at CLK and the reset net of the nearby flops at
  RESET_B. A net qualifies when it has one driver, no port, clock, reset or enable load, and fewer
  than eight loads, so Liberty's fanout limit still holds. dont_touch is lifted around each change
  and set again. No cell is added, removed, moved or resized, and no fill is touched. The changed
  nets lose their wires, and the database is written as .odb and DEF.
- ``route.tcl`` reads the DEF in a new process, turns every other net into a special net whose wire
  paths, vias and patches become special wires, and routes the changed nets with the flow's layers
  and layer adjustments. The router takes special wires as fixed, so no other wire can move.
- ``splice.tcl`` writes the routed wires into the changed nets of the connected database, which keeps
  dont_touch, the FIRM status and the spare records, and checks antennas.
- ``compare.tcl`` compares every instance (master, place, orientation, status) and every net's wires,
  vias and patches by layer between base and patched database, and fails on any difference outside
  the changed nets.

Sign-off then runs ``--only frozen``, ``--only routing,antenna`` and ``--only drc,lvs`` on a copy of
signoff/fwdmod.toml whose database is the patched one, with this table:

.. code-block:: toml

   [frozen]
   start = "<the base odb>"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   reason = "spare cells are connected in the metal and via layers alone, so the base layers, pins and outline stay as in the base"

Connection
----------

The script chose cluster spare_2_2 at (656.9, 452.6) um, with 196 cells of u_cfg_regs within 50 um:

======================= =============== ================================== ==========================
Pin                     Was             Now                                Driver, distance
======================= =============== ================================== ==========================
spare_2_2_nand0/A       spare_2_2_low0  u_cfg_regs/frequency_loaded_q[0]   its flop, 7.1 um
spare_2_2_nand0/B       spare_2_2_low0  active[0]                          its flop, 11.0 um
spare_2_2_nor0/A        spare_2_2_low0  spare_2_2_nand0_y (new)            spare_2_2_nand0
spare_2_2_nor0/B        spare_2_2_low1  u_cfg_regs/_4305_                  u_cfg_regs/_8887_, 11.4 um
spare_2_2_flop0/D       spare_2_2_low3  spare_2_2_nor0_y (new)             spare_2_2_nor0
spare_2_2_flop0/CLK     spare_2_2_low3  clknet_leaf_242_clk_core_regs      ungated leaf of clk_core
spare_2_2_flop0/RESET_B spare_2_2_low3  u_cfg_regs/net3768                 reset of the nearby flops
======================= =============== ================================== ==========================

The flop's Q stays open.
Ten nets changed: the two new ones, the five that gained a load and the three tie nets that lost
one.

Results
-------

The route process held 62,029 nets as special wires (934,517 shapes) and routed the 10 changed nets,
with no violation at the end of the detailed route; the splice found no antenna violation::

  compare: 180279 cells in the base, 180279 patched, 0 added, removed, moved, resized or turned
  compare: 10 changed nets left out; 0 other nets with a changed wire or via, 0 of them clock nets
  PASS  frozen       4 of 4 items passed, 67 s
  PASS  antenna      1 of 1 items passed, 40 s
  PASS  routing      6 of 6 items passed, 222 s
  PASS  lvs          13 of 13 items passed, 554 s
  PASS  drc          3 of 3 items passed, 1337 s
  dry run: PASS (1983 s)

==================== ===========================
Frozen item, figure  Result
==================== ===========================
base_layers          pass, 0 changes
pins                 pass, 0 changes
pin_order            pass, 0 changes
outline              pass, 0 changes
cells_added          0
cells_removed        0
cells_resized        0
cells_moved          0
nets_rerouted        10
==================== ===========================

So the change touched no base layer, and no wire outside the changed nets moved on any layer.
The steps took 18 s (connect), 133 s (route), 14 s (splice), 30 s (compare), 69 s (frozen), 224 s
(routing and antennas), 157 s (stream) and 1,338 s (DRC and LVS), 1,983 s in all.

Release 1.2 base
----------------

The same script ran again, at commit cd2fdd9 with ``SPARE_ECO_DECKS=1`` on 4 threads, on
``eco/6_final.odb`` of pass_14, which is byte for byte the final database of pass_15, the run of
release 1.2.
It chose the same cluster, spare_2_2 at (656.9, 452.6) um, now with 187 cells of u_cfg_regs within
50 um, and made the same connections as in the table above (the same nets, drivers and distances,
the flop's clock on clknet_leaf_242_clk_core_regs).
The route process held 61,900 nets as special wires (933,073 shapes) and routed the 10 changed nets
with no violation; the splice found no antenna violation::

  compare: 180295 cells in the base, 180295 patched, 0 added, removed, moved, resized or turned
  compare: 10 changed nets left out; 0 other nets with a changed wire or via, 0 of them clock nets
  PASS  frozen       4 of 4 items passed, 70 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  routing      6 of 6 items passed, 198 s
  PASS  lvs          13 of 13 items passed, 526 s
  PASS  drc          3 of 3 items passed, 1315 s
  dry run: PASS (1877 s)

The frozen items and figures are those of the table above: base_layers, pins, pin_order and outline
pass with 0 changes; cells_added, cells_removed, cells_resized and cells_moved are 0, and
nets_rerouted is 10.
So on the release 1.2 base too the change touched no base layer, and no wire outside the changed
nets moved.

Why the wires are held
----------------------

The flow's own incremental route holds nothing: in pass_11's five ECO rounds it moved 63, 246, 1, 33 and 0
kept nets beside the changed ones (7 and 18 clock nets in the first two rounds), and on a base built for development from
release 1.1 with four clusters added, the route that laid their tie nets moved 34 other nets, 6 of
them clock nets.
The held route above changed none.
A first form of route.tcl held only the wire paths and left out their patches, which the path
iterator of odb does not return; the router then laid a new wire too close to a held patch on that
development base, and sign-off's routing check failed (Metal2 spacing between u_cfg_regs/_3171_ and
u_cfg_regs/g_seed[24].seed_q[7]), so patches are held and compared too.
``compare.tcl`` fails on release 1.1 against that development base (221 cells added, removed or
moved and 34 nets changed).

Not run
-------

Timing of the changed nets and of the clock leaf, reset net and logic nets that gained a load, the
function checks (equivalence, gatesim), power and IR drop were not run on the patched database.
On pass_10's database, whose tie nets carried their tie cells' names, the frozen check stopped in
Yosys before judging anything; eec9dab names them apart.
