pass_15: release 1.2
====================

pass_15 is ``make signoff`` (8 threads) in a clean clone of commit cd2fdd9, started at 21:16 UTC,
from synthesis with an empty build folder and an empty HOME.
cd2fdd9 carries the flow of 035cf0a and the views and runs/signoff.csv renewed from pass_14's
database; it changes no flow input of 035cf0a.
make signoff ended after 7,959 s (2 h 13 min) with exit 0: the routed base stood after 43 min, the
ECO stage ended after 1 h 23 min, and the sky130 reference, sign-off and the own checks took the
rest.
Then ``signoff run signoff/fwdmod.toml --release`` and ``make views`` ran on the same database.

Repeat of pass_14
-----------------

pass_14 ran the same flow inputs in the working checkout with its stages up to placement kept from
an earlier run; pass_15 built every stage anew.
The two final databases (``eco/6_final.odb``) and netlists (``eco/6_final.v``) are equal byte for
byte, the DEFs too outside their header lines, the ECO printed the same lines in every round, every
sign-off figure and own-check figure below is pass_14's to its last printed digit, and the pictures
and worst-path excerpts made from pass_15's database are equal byte for byte to pass_14's.
The two GDS files differ in their bytes; where they differ was not looked into.

Sign-off
--------

``SIGNOFF PASS fwdmod: 32 passed; not applicable: frozen, levels``.
rebuilt passed with 7 of 7 items: the committed views (pass_14's) are equal to the ones that this
run built, and record passed with 16 of 16 items against the committed runs/signoff.csv (pass_14's).

============================== ======================================== ========================================
Figure                         pass_9 (release 1.1)                     pass_15 (release 1.2)
============================== ======================================== ========================================
setup at slow                  +0.419 ns                                +0.293 ns (u_spreader/seed_user[1] into
                                                                        the state memory of u_spreader)
hold                           +0.028 ns (fast, both modes)             +0.044 ns (function, fast), +0.051 ns
                                                                        (shift, fast)
electrical                     0 pins over, worst 288 fF of 300         0 pins over; worst 58.2 fF of 64 at an
                                                                        SRAM output (u_synth_filter/u_coef)
clock-pin slew at typical      90.4 ps                                  56.1 ps
IR drop                        0.27% (3.28 mV)                          0.32% (3.86 mV) on VDD, 0.28% on VSS
power                          68.8 mW                                  69.4 mW (clock network 24.3 mW)
cells, area                    62,189, 996,744 um2                      62,938, 1,007,707 um2 (816 spares)
utilization                    56.5%                                    56.8%
wire                           3,411 mm                                 3,411 mm
DRC, LVS, routing, antennas    pass                                     pass
============================== ======================================== ========================================

Own checks
----------

``signoff: SIGNOFF PASS; own checks failed: none``.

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
regained (trials_11.rst traces the latest register; signoff/pending, insertion-margin).

Against release 1.1
--------------------

Setup at slow (+0.293 ns against +0.419) and the static IR drop (0.32% against 0.27%) did not keep
pass_9's figures; both are listed in signoff/pending (setup-margin, ir-margin).
Both worst setup paths run from ``u_spreader/seed_user[*]`` through the fanout chains of placement's
repair (design plan, Open items).
For the drop, sign-off's ``ir/VDD.voltage.csv`` of both runs was read by a one-off Python script
(not kept): the worst point of pass_15 is at (1,172.9, 1,126.4) um in the macro channel, with 16
clock buffers within 60 um in x and 30 um in y (clkbuf_3_6_0, 3_7_0, 4_15_0 and 6_61_0 of the
register tree, leaf_129, 130 and 137, three dummy loads and six of the macros' own clock buffers,
clkbuf_early_macro_0 to 4 and 7); pass_9's worst point lies in the same channel at (1,094.2,
1,134.0) um, with 10 clock buffers in the same window.

Release 1.2
-----------

``signoff run signoff/fwdmod.toml --release`` at cd2fdd9 on pass_15's database (exit 0, 8,605 s
after the start of make signoff): ``SIGNOFF PASS fwdmod: 32 passed; not applicable: frozen,
levels``.
Its DRC (608 s) left out the kit's extra rules, as sign-off notes for a release of over 10,000
cells, while the DRC of make signoff on the same database (1,315 s) ran them; sign-off notes in both
that layer density was not checked.
Release 1.2 is commit cd2fdd9, run pass_15.

``make views`` (exit 0) wrote the hand-off views from pass_15's database: the abstract, the four
timing models, the pin table and the spare map are equal byte for byte to the committed ones in
views/, so no view was committed from this run; the abstract in the small top passed with 9,450
cuts, and the pin table with 115 signal pins and 15 straps each of VDD and VSS.
doc/integration.rst takes its figures from these views.

Layout
------

pass_15.png (cells, spare clusters in magenta) and pass_15_route.png (routed signal wire against
track capacity; 1,056 pixels over 50% at a mean usage of 12.0%), made by ``make pictures`` from
pass_15's database; the worst paths of each mode and corner are in pass_15_paths.rst.
