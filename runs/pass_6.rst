pass_6: clock tree fixes and wider ECO margins
==============================================

pass_6 is ``make signoff`` in a clean clone of commit 0c82a93 (8 threads); the clone was moved to
1a74b12 during its route, which changes only records, the plan and signoff/pending (three rows taken
out, for this run to judge), none of which the flow reads.
Its flow differs from pass_5's in the clock-tree hook (a buffer for sinks more than 400 um from their
driver, one delay buffer off the register tree's root; trials_6.rst) and in the ECO's margins (hold
0.15 ns, slew 50%).

Stages
------

The tree and global route repeated trial_6b exactly (two far sink groups buffered, one delay buffer
removed; global route -0.409 ns setup on one endpoint).
Detailed route ended with no violation.
The ECO stage::

  shift, before:    worst slack min -0.104    [INFO RSZ-0046] Found 1093 endpoints with hold violations.
  function, before: worst slack max 0.005     worst slack min -0.224
  [INFO RSZ-0034] Found 112 slew violations.  [INFO RSZ-0036] Found 11 capacitance violations.
  [INFO RSZ-0038] Inserted 44 buffers in 74 nets.   [INFO RSZ-0046] Found 215 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 173 hold buffers.
  antennas: 91 diodes at global route, 5 after detailed route, then none
  function, after:  worst slack max 0.271     worst slack min 0.056

The shift round's margin of 0.15 ns took in 1,093 scan endpoints; the layout ended with 1,515 hold
delay cells (pass_5: 329), most of them in the south logic (x 400 to 800 um, y 0 to 800 um).

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 29 passed; failed: electrical, record``.
Slack passed in both modes at every corner, and clocks passed.
record failed because runs/signoff.csv held pass_5's figures (setup +0.065 ns, cell area 995,380
um2); it was written anew from this run (``signoff run --record``).
Electrical::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cfg_regs/_9383_/B 5.168 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_cfg_regs/_9382_/Y 402.1 fF (at most 300),
       u_synth_filter/wire10419/X 341.2 fF (at most 300)

``u_cfg_regs/_9382_`` (sg13g2_a22oi_1 at 767.5, 396.9 um) drives one load 128 um away, in the
crowded south logic, and the ECO's full route took that net to 402 fF; ``wire10419`` is a sg13g2_buf_1
that the ECO's repair put on an 840 um net, whose route came out longer than the repair estimated.

========================================= ================ ================ ================
Figure (sign-off)                         pass_4           pass_5           pass_6
========================================= ================ ================ ================
setup WNS at slow (ns)                    -0.089           +0.065           +0.271
hold, function mode, worst (ns)           +0.022 (fast)    -0.064 (fast)    +0.056 (fast)
hold, shift, worst (ns)                   +0.022 (fast)    -0.050 (fast)    +0.056 (fast)
pins over slew at slow                    66               2                2 (one net)
pins over capacitance at slow             1                0                11
clock-pin slew (ps)                       60.5             243              68.0
clk_core mean register arrival, slow (ns) 2.143            2.154            2.128
DRC, LVS, routing, antennas               pass             pass             pass
IR drop                                   0.30%            0.28%            0.29% (3.45 mV)
power on the workload (mW)                68.7             68.7             69.0
placed cells                              62,264           62,112           63,411
utilization                               56.5%            56.4%            57.1%
========================================= ================ ================ ================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains, 6,523 flops, 1,035 shifts at 40 ns
reset-state        PASS, RTL and final netlist
clock-tree         PASS, 2.643 ns at slow (mean 2.234, skew 0.715), macros 0.358 ns ahead;
                   1.252 ns at fast
utilization        57.1%
current-density    PASS, 0.582 of the kit's DC limit
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, traces equal over 39,131 core and 13,581 ring cycles
================== ==========================================================================

``make signoff`` ended with ``signoff: SIGNOFF FAIL; own checks failed: none``.
