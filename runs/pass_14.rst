pass_14: every register group of a trunk on a copy of the trunk buffer
======================================================================

pass_14 is ``make signoff`` of commit 035cf0a (8 threads) in the working checkout, started at 18:57
UTC.
Its synthesis, floorplan and placement stages were those of an earlier run in the same build folder
whose inputs had the same hash (flow/flow.mk), so that make ran them no further; its clock tree
(``make cts`` of the same files) and every stage after it ran afresh.
The leaf split copied the trunk buffer for every group of registers on a trunk and the leaf buffer
for every further group on a leaf net, 48 copies in all, and kept 19 split buffers.
The views and runs/signoff.csv were renewed from this run's database after sign-off had judged
them, and the committed ones compared were pass_11's.
make signoff ended after 2 h 8 min with SIGNOFF FAIL and no own check failing.

Before the ECO
--------------

================================= ================ ================ ================
Figure                            pass_12          pass_13          pass_14
================================= ================ ================ ================
tree stage, insertion at slow     2.593 ns         2.595 ns         2.604 ns
global route, setup at slow       -0.056 ns        -0.232 ns        -0.776 ns
routed base, insertion at slow    2.563 ns         2.744 ns         2.540 ns
(the ECO's nominal SPEF)
routed base, insertion at slow    2.644 ns         2.847 ns         2.609 ns
(the ECO's slow SPEF)
================================= ================ ================ ================

pass_14's global-route figure is a recovery check from u_core_reset/stage2_q into the reset pins
of u_ifft32, read after the antenna repair of that stage (69 jumpers and 100 diodes); its setup
repair had ended at -0.015 ns before it, and the ECO's rounds on the routed wires closed it.

ECO
---

==================== ============ =============== ==========================
ECO round            hold cells   nets changed    worst after the route
==================== ============ =============== ==========================
shift                53           105             hold +0.049 ns (shift)
function             44           417 (11 clock)  setup +0.288 ns, hold +0.044 ns
electrical           0            2               setup +0.288 ns
function, final      5            10              setup +0.293 ns, hold +0.044 ns
shift, final wires   3            6               hold +0.051 ns (shift)
==================== ============ =============== ==========================

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 31 passed; failed: rebuilt; not applicable: frozen,
levels``.
rebuilt compared the committed views of pass_11 with the ones built here: the pin table and the
spare map were equal, the abstract and the four Liberty models differed.
The record check passed against pass_11's runs/signoff.csv.

============================== ======================================== ========================================
Figure                         pass_9 (release 1.1)                     pass_14
============================== ======================================== ========================================
setup at slow                  +0.419 ns                                +0.293 ns (u_spreader/seed_user[1] into
                                                                        the state memory of u_spreader)
hold                           +0.028 ns (fast, both modes)             +0.044 ns (function, fast), +0.051 ns
                                                                        (shift, fast)
electrical                     0 pins over, worst 288 fF of 300         0 pins over; worst 58.2 fF of 64 at an
                                                                        SRAM output (u_synth_filter/u_coef)
clock-pin slew at typical      90.4 ps                                  56.1 ps (u_sym_in/read_ptr_q[8])
IR drop                        0.27% (3.28 mV)                          0.32% (3.86 mV) on VDD, 0.28% on VSS
power                          68.8 mW                                  69.4 mW (clock network 24.3 mW)
cells, area                    62,189, 996,744 um2                      62,938, 1,007,707 um2 (816 spares)
utilization                    56.5%                                    56.8%
wire                           3,411 mm                                 3,411 mm
============================== ======================================== ========================================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains, 1,035 shifts
reset-state        PASS, RTL and final netlist
clock-tree         PASS: 2.675 ns at slow (mean 2.255, skew 0.686), 1.294 ns at fast (mean 1.004,
                   skew 0.431), latest register u_history/slot_written[10] at both; macros
                   0.335 ns ahead at slow
utilization        PASS, 56.8%
current-density    PASS, 0.420 of the kit's DC limit
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, equal over 39,131 core and 13,581 ring cycles of the workload
================== ==========================================================================

The insertion delay at slow meets the 2.7 ns limit with 0.025 ns in hand; pass_8's 2.643 ns is not
regained.
On the routed base before the ECO the flow's parasitics were first read as 2.540 ns, which is the
nominal SPEF with the slow Liberty files; the slow SPEF reads 2.609 ns there, and on the final
database it reads 2.675 ns, as sign-off's parasitics do (runs/trials_11.rst, where the 0.067 ns
that the ECO adds is traced; the second row of the table above comes from there).

The worst paths of each mode and corner are in pass_14_paths.rst; the pictures are pass_14.png
(cells, spare clusters in magenta) and pass_14_route.png (routed signal wire against track capacity;
1,056 pixels over 50%, against pass_11's 1,102).
