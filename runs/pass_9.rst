pass_9: the ECO of the changed nets, the scan order by clock leaf, and release 1.1
==================================================================================

pass_9 is ``make signoff`` (8 threads) in a clean clone of f33c38a, run from synthesis through the
ECO stage, stopped there by a script, and started again at 0f8caff in the same clone.
0f8caff differs from f33c38a only in records, the README, runs/signoff.csv (written by
``signoff run --record`` on pass_9's own database) and signoff/pending (the electrical row goes,
since nothing fails under it there); no input of the flow changed, so make's content hashes left
every stage as it was and the second start ran the sky130 reference, sign-off and the own checks.
The flow differs from pass_8's in the scan order after the tree (flow/scan_order.tcl) and in the ECO
stage (flow/eco.tcl): four rounds, each extracting in an OpenROAD process of its own and routing
only the nets that it changed, with the tree's non-default rule taken off, a hold margin of
0.05 ns, and a round that sizes or buffers drivers from their nets' routed length.
The trials that led to it are in trials_9.rst.

Tree and route
--------------

The scan order by clock leaf left 1,655 links across leaves and 851 across clock gates (pass_8:
4,711 and 1,880).
The repair after the tree inserted 199 hold buffers for 252 endpoints (pass_8: 266 for 322).
The global route read setup at -0.041 ns (TNS -0.127 ns) before the detailed route, as trial_9d
did; the detailed route ended with no violation after 12 iterations and one antenna round.

ECO stage
---------

Each round's figures as its processes printed them: slack at the start (the round's mode, worst of
slow and fast, extracted as sign-off extracts), as repaired (the repair's own view: extracted wires
for the kept nets, placement estimates for the changed ones) and once routed (extracted again after
the database was written).

=========== =============================== =========== =========== ========== ======= ===============
round       repair                          start       as repaired once       nets    kept nets that
                                            (ns)        (ns)        routed     changed the router
                                                                    (ns)       (clock) rerouted (clock)
=========== =============================== =========== =========== ========== ======= ===============
shift       109 hold endpoints, 4 hold      hold -0.088 +0.051      +0.042     245 (0) 39 (5)
            buffers reported
function    117 slew, 10 capacitance pins:  setup       setup       setup      325     203 (10)
            60 resized, 38 buffers;         +0.282,     +0.394,     +0.419,    (10)
            34 hold endpoints, 21 hold      hold -0.241 hold +0.050 hold
            buffers reported                                        +0.018
electrical  1 capacitance pin: driver       hold +0.018 --          hold       6 (0)   5 (0)
            sized (buf_1 to buf_2, 1,661 um                         +0.026
            routed); 2 fanout pins: 7 and
            2 loads moved to a buffer
shift_final 3 hold endpoints, 2 hold        hold +0.026 +0.051      +0.028     4 (0)   3 (0)
            buffers
=========== =============================== =========== =========== ========== ======= ===============

The detailed routes read 252, 2,535, 89 and 12 violations in their first iterations and ended with
none; antenna diodes took one more route in the shift round and two in the function round (21 and
2 nets).
No repair changed a clock net's pins except in the function round, where cells on ten clock nets were
resized and those nets routed again; beside the changed nets the router moved 5 clock nets in the
shift round and 10 in the function round, among them ``clknet_0_clk_core_regs``, and none in the
other two rounds (holding those wires was not tried).
The route of the changed nets moved hold by 0.009 ns in shift and 0.032 ns in function mode at
the worst endpoint, against up to 0.114 ns for pass_8's full route, so the margin of 0.05 ns left
+0.018 ns and more.

Delay cells (``sg13g2_dlygate*``, counted by a script on each round's database):

================================ ============== ==============
database                         pass_8         pass_9
================================ ============== ==============
routed, before the ECO           264            199
after the shift round            --             322
after the function round         --             343
final                            1,513          345
================================ ============== ==============

The shift round's repair reported 4 hold buffers and turned existing buffers into delay cells
(29 new instances named hold*, 123 more delay cells).

Sign-off
--------

``SIGNOFF PASS fwdmod: 31 passed; not applicable: frozen, rebuilt, levels``, in ``make signoff``
and again in ``signoff run signoff/fwdmod.toml --release`` on the same database (the release bars,
which allow nothing open).
Electrical, at slow (typical and fast below their own limits)::

  slew/func/slow_1p08V_125C: 0 pins over; worst u_history/u_bank2/g_macro.u_macro/B_MEN 0.5269 ns (at most 0.5952)
  capacitance/func/slow_1p08V_125C: 0 pins over; worst u_bin_map/wire9411/X 288.4 fF (at most 300)
  fanout/func/slow_1p08V_125C: 0 pins over; worst clkbuf_0_u_cfg_regs/active_clk/X 8 (at most 8)

========================================= ================ ================ ================
Figure (sign-off)                         pass_5           pass_8           pass_9
========================================= ================ ================ ================
setup WNS at slow (ns)                    +0.065           +0.270           +0.419
hold, function mode, worst (ns)           -0.064 (fast)    +0.056 (fast)    +0.028 (fast)
hold, shift, worst (ns)                   -0.050 (fast)    +0.056 (fast)    +0.028 (fast)
pins over slew at slow                    2                2 (one net)      0
pins over capacitance at slow             0                9                0
pins over fanout                          0                0                0
clock-pin slew, worst (ps)                243              68.0             90.4
clock skew, sign-off (ns)                 --               0.681            0.708
DRC, LVS, routing, antennas               pass             pass             pass
IR drop                                   0.28%            0.29%            0.27% (3.28 mV)
power on the workload (mW)                68.7             69.0             68.8
placed cells                              62,112           63,417           62,189
cell area (um2)                           995,380          1,015,803        996,744
utilization                               56.4%            57.1%            56.5%
wire length (mm)                          --               --               3,411
========================================= ================ ================ ================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains (905 to 907 flops, ring chain 184), 6,523 flops, 1,035 shifts
                   at 40 ns
reset-state        PASS, RTL and final netlist
clock-tree         PASS, 2.694 ns at slow to the latest register (at most 2.7; mean 2.236, skew
                   0.744), macros 0.348 ns ahead; 1.232 ns at fast
utilization        56.5% (62,189 cells, 996,744 um2, and the macros over the core)
current-density    PASS, 0.535 of the kit's DC limit (a cell's supply pin on Metal1)
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, equal over 39,131 core and 13,581 ring cycles of the workload
================== ==========================================================================

The insertion delay stands 6 ps under its limit (pass_8: 2.643 ns); the latest register is now
``u_cfg_regs/core_rdata[39]``.
The tree is built as in pass_8; the scan order and the repairs after the tree differ, and why the
latest register comes 0.051 ns later than pass_8's was not traced.

Worst paths
-----------

pass_9_paths.rst holds the worst setup and hold path of each mode and corner.
The worst setup path at slow (+0.419 ns) runs from ``u_spreader/seed_user[2]`` through eight
fanout buffers (sg13g2_buf_1 and buf_2, from the placement's repair) into u_cfg_regs and the
spreader, with no hold delay cell on it: pass_8's worst path had a delay cell of 0.595 ns from its
ECO on the same net's sibling ``seed_user[4]``.
That fanout chain was not rebuilt as a balanced tree of stronger buffers; it is made at placement,
and the path has 0.419 ns in hand.
The worst hold paths are 0.028 ns at fast in both modes.

Layout
------

runs/pass_9.png (cells) and runs/pass_9_route.png (routed signal wire against track capacity).
The route picture's script counts 1,099 pixels over half their track capacity at a mean usage of
12.0%, against 772 and 11.8% for pass_8: the densest routing is still the south logic west of the
two south macros, with 2.6% more wire than pass_8 from the scan order (trials_9.rst, Placement
density).

Release 1.1
-----------

``signoff run signoff/fwdmod.toml --release`` at 0f8caff on pass_9's database:
``SIGNOFF PASS fwdmod: 31 passed; not applicable: frozen, rebuilt, levels``.
``make views`` wrote the hand-off views from the same database (``make views`` exit 0; the pin
table passed with 115 signal pins and 15 straps each of VDD and VSS), and doc/integration.rst takes
its figures from them.
Release 1.1 is tag fwdmod-1.1 at 0f8caff.
The first start of ``make signoff`` ran 1 h 53 min to the end of the ECO stage; the second ran
3,316 s (the sky130 reference, sign-off and the own checks).
