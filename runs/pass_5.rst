pass_5: the release run
=======================

pass_5 is ``make signoff`` in a clean clone of the repository (8 threads), followed by
``signoff run signoff/fwdmod.toml --release`` and ``make views-files`` on its final database.
The clone was taken at commit 58ec9a5 and moved to 1a1d80d during its detailed route; that move
changes only the own checks' choice of database, the sign-off record and two pending rows, none of
which the flow reads, so the run is that of 1a1d80d.
The release run and the views were started separately once the ECO stage had ended, beside the
sign-off of ``make signoff``; release 1.0 is this state.
Its flow differs from pass_4's in three fixes: the test_mode net is repaired after the tree with its
case analysis lifted, each scan output has a port buffer, and the ECO keeps 0.3 ns of setup in
hand.

Stages
------

Global placement took 6.7 minutes, global route with its repair 6.3 minutes (178 slew and 130
capacitance misses, 213 buffers; 53 setup endpoints) and detailed route 25 minutes, with no
violation.
The ECO stage took 39 minutes::

  shift, before:    worst slack min -0.079    [INFO RSZ-0046] Found 109 endpoints with hold violations.
  function, before: worst slack max 0.192     worst slack min -0.291
  [INFO RSZ-0034] Found 15 slew violations.  [INFO RSZ-0036] Found 15 capacitance violations.
  [INFO RSZ-0032] Inserted 29 hold buffers.
  antennas: 92 at global route, 30 after jumpers (34 diodes); after detailed route 6 (6 diodes), then 0
  function, after:  worst slack max 0.065     worst slack min -0.064

Sign-off
--------

``make signoff``: ``SIGNOFF FAIL`` with 28 checks passed; slack and electrical open (their pending
rows were pass_4's), and clocks failed.
``--release``: ``SIGNOFF FAIL fwdmod (not signed off): 28 passed; failed: slack, clocks,
electrical``; a release allows no open item, and DRC there ran without the kit's extra rules
(over 10,000 cells).

========================================= ================ ================ ================
Figure (sign-off)                         pass_2           pass_4           pass_5
========================================= ================ ================ ================
setup WNS at slow (ns)                    -3.473           -0.089           +0.065
endpoints missing setup                   171              1                0
hold, function mode, worst (ns)           -0.163 (slow)    +0.022 (fast)    -0.064 (fast, 13)
hold, shift, worst (ns)                   -0.143 (fast)    +0.022 (fast)    -0.050 (fast, 12)
pins over slew at slow                    379              66               2
pins over capacitance at slow             115              1                0
pins over fanout                          8                0                0
ports without a port buffer               --               8                0
clock-pin slew at typical (ps)            408              60.5             243 (one pin)
clk_core mean register arrival, slow (ns) --               2.143            2.154
nets breaking antenna rules               0                0                0
DRC, LVS, routing                         pass             pass             pass
IR drop                                   0.32%            0.30%            0.28% (3.30 mV)
power on the workload (mW)                68.2             68.7             68.7
placed cells                              61,556           62,264           62,112
utilization                               56.0%            56.5%            56.4%
coverage, lines and branches              100%, 99.3%     100%, 99.3%      100%, 99.3%
mutants, all and control                  96.7%, 90%       96.7%, 90%       96.7%, 90%
========================================= ================ ================ ================

Setup now meets at every corner, and the test_mode net and the scan outputs pass.
What is left came after the ECO's repair, in its full reroute:

- Hold at fast misses by up to 0.064 ns on 13 endpoints in function mode, mostly address and data
  pins of the history banks (u_ifft32/hist_wr_frame[4] to u_history/u_bank2 A_ADDR[7]), whose
  clocks lead the registers by about 0.4 ns, and by up to 0.050 ns on 12 scan paths in shift.
  The repair had left them 0.05 ns above zero on the wires before the reroute.
- Two pins exceed the slew limit at slow on one net, u_cfg_regs/_6481_/Y (2.69 ns against 2.51).
- One register, u_history/u_bank3/rd_data[23], hangs on a trunk net of the clock tree whose
  driver stands 550 um from its loads, and its clock pin sees 243 ps of slew at typical (limit
  150 ps).
  The leaf split after the tree judges the spread of the loads alone (166 um here), not the
  distance to the driver.

Each needs a repair that sees the final wires: a second round on the rerouted database, routing only
the changed nets, and a leaf split that counts the driver's position.
Neither has run yet.
The worst path of each mode and corner is in pass_5_paths.rst.

Own checks
----------

``make signoff`` ended with ``signoff: SIGNOFF FAIL; own checks failed: clock-tree``, on the ECO's
database:

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains, 6,523 flops, 1,035 shifts at 40 ns
reset-state        PASS, RTL and final netlist
clock-tree         FAIL, 2.717 ns at slow to u_history/slot_written[16] (mean 2.261, skew
                   0.757), macros 0.383 ns ahead; 1.306 ns at fast
utilization        56.4%
current-density    PASS, 0.522 of the kit's DC limit (a cell's supply pin on Metal1)
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, traces equal over 39,131 core and 13,581 ring cycles
================== ==========================================================================

pass_4 met the insertion delay with 2.658 ns; the history's written-slot registers stand at the end
of the deepest branch, behind the eight delay buffers that the tree builder puts ahead of the
register tree to balance it with the gated trees.

Views
-----

``make views-files`` wrote every view (GDS, abstract, netlists, SPEF at three corners, Liberty in
both modes at slow and fast, SDC) in 6.5 minutes, and the pin table matched the abstract and the
required order (``pins: PASS``).
Its figures are in the integration notes.

Pictures: pass_5.png (cells) and pass_5_route.png (routed signal wire against track capacity).
