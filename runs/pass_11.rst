pass_11: spares with the tie nets named apart and the function-mode hold round
=============================================================================

pass_11 is ``make signoff`` in a clean clone of commit eec9dab (8 threads), started at 12:04 UTC.
Its stages up to the function round of the ECO repeated pass_10's figures to the last printed digit
(the same 250, 444 and 246 nets in the first two rounds), since the tie nets' names changed no
placement or route.
The flow ended after about 1 h 45 min, and sign-off and the own checks followed.
The run was stopped during its last own check, sky130-compare, by a kill meant for a second
copy of that check started beside it in the same clone; sky130-compare was then run again alone in
that clone, and neither ``signoff run --release`` nor ``make views`` ran after it.

ECO
---

==================== ============ =============== ================ ==========================
ECO round            hold cells   nets changed    kept nets        worst hold after the route
                                                  rerouted
==================== ============ =============== ================ ==========================
shift                125          250             63 (7 clock)     +0.050 ns (shift)
function             71           444 (6 clock)   246 (18 clock)   -0.053 ns (function, fast)
electrical           0            2               1                -0.053 ns
function, final      6            20              33               +0.050 ns
shift, final wires   0            0               0                +0.052 ns (shift)
==================== ============ =============== ================ ==========================

The new round found 9 endpoints under the 0.05 ns margin in function mode on the final wires and
mended them with 6 delay cells::

  [INFO RSZ-0046] Found 9 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6 hold buffers.
  eco func_final: 20 nets changed (0 clock nets), 0 old wires removed

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels``.
rebuilt could not run, because eec9dab holds no committed views (``there is no file
views/fwdmod.lef``).
Every other check passed, DRC (862 rules) and LVS (180,279 instances, 63,458 nets) among them.
The record check passed against a runs/signoff.csv that a ``signoff run --record`` on the same
database, started beside sign-off in the same clone, had just written, so it compared the run with
itself; against the committed file of eec9dab (pass_9's figures) it was not run.

============================== ======================================== ========================================
Figure                         pass_9                                   pass_11
============================== ======================================== ========================================
setup at slow                  +0.419 ns                                +0.307 ns (clock-gate enable of u_ifft32)
hold                           +0.028 ns (fast, both modes)             +0.033 ns (shift, fast), +0.037 ns
                                                                        (function, fast)
electrical                     0 pins over, worst 288 fF of 300         0 pins over, worst 296 fF of 300
                                                                        (u_bin_map/wire9370)
clock-pin slew at typical      90.4 ps                                  109.6 ps (u_cfg_regs/g_seed[6])
IR drop                        0.27% (3.28 mV)                          0.32% (3.81 mV) on VDD, 0.26% on VSS
power                          68.8 mW                                  69.2 mW (clock network 24.0 mW)
cells, area                    62,189, 996,744 um2                      63,042, 1,008,903 um2 (816 spares)
utilization                    56.5%                                    56.9%
wire                           3,411 mm                                 3,410 mm
============================== ======================================== ========================================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         FAIL: 96 flops without scan, the spare flops; the trace of c95eb34, which
                   counts them apart, passes on this netlist (8 chains, 6,523 flops, 1,035
                   shifts), run from the checkout with ``NETLIST`` set to it
reset-state        PASS, RTL and final netlist
clock-tree         FAIL: 2.722 ns at slow (at most 2.7; mean 2.230, skew 0.766), 1.234 ns at fast,
                   latest register u_cfg_regs/g_seed[3].seed_q[18]; macros 0.326 ns ahead
utilization        PASS, 56.9% (63,042 cells, 1,008,903 um2, and the macros over the core)
current-density    PASS, 0.374 of the kit's DC limit
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, equal over 39,131 core and 13,581 ring cycles of the workload (run again
                   alone in the clone after the stop)
================== ==========================================================================

The insertion delay and its trace are in trials_10.rst, and the miss stands in signoff/pending.
Against pass_9, setup lost 0.11 ns, the clock-pin slew rose by 19 ps and the drop by 0.05 points,
all within their limits; none of these was traced.

Spares
------

Every stage counted 816 spares (48 sg13g2_a21oi_1, 48 sg13g2_buf_2, 96 sg13g2_dfrbpq_1, 96
sg13g2_inv_2, 48 sg13g2_mux2_1, 96 sg13g2_nand2_1, 96 sg13g2_nor2_1, 48 sg13g2_o21ai_1, 192
sg13g2_tielo, 48 sg13g2_xor2_1), none of them moved.
The spare map (views/fwdmod.spares.csv) puts the median logic cell 105 um from its nearest cluster
centre, counted as x plus y, and 5,607 of 62,081 logic cells farther than 150 um: 3,800 in the
macro channels, which hold no cluster, 590 in the bands in front of the channel mouths, 934 along
the core's edges and 283 elsewhere.
The farthest lies 858 um away, at the east end of a channel.
The metal-only rehearsal on this database is spare_dry_run.rst.
The pictures are pass_11.png (cells, spare clusters in magenta) and pass_11_route.png (routed signal
wire against track capacity; 1,102 pixels over 50%, against pass_9's 1,099).
