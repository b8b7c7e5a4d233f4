pass_8: a repair on the routed wires at the end of the ECO
==========================================================

pass_8 is ``make signoff`` at commit 7b92fb8 (8 threads) in a copy of pass_6's clone: the copy kept
pass_6's build through the finished base database, whose inputs (RTL, constraints, flow settings and
hooks up to routing) are byte for byte those of 0c82a93, so that make's content hashes left every
stage up to routing as it was and ran the ECO stage, the sky130 reference, sign-off and the own
checks anew.
A full rebuild from synthesis was not run for this commit; pass_6 is the run from a clean clone.
The ECO differs from pass_6's in one step at its end: slew and capacitance are repaired on the
extracted wires (within 10% of the limits), and the changed nets are routed again in the same OpenROAD process.

ECO stage
---------

The shift and function rounds repeated pass_6's (1,093 and 215 endpoints under the 0.15 ns margin,
173 hold buffers in function mode, 44 buffers for slew and capacitance, 91 and then 5 antenna
diodes).
The new round saw the routed nets as sign-off does::

  max capacitance
  u_cfg_regs/_9382_/Y                     0.30    0.40   -0.10 (VIOLATED)
  u_synth_filter/wire10419/X              0.30    0.34   -0.04 (VIOLATED)
  [INFO RSZ-0034] Found 1 slew violations.  [INFO RSZ-0036] Found 25 capacitance violations.
  [INFO RSZ-0038] Inserted 6 buffers in 29 nets.

and the detailed route of the changed nets, in the process that had routed the rest, ended with no
violation (6 in its first iteration), with no antenna violation after it::

  function, after:  worst slack max 0.270     worst slack min 0.056

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 30 passed; failed: electrical``.
Every other check passed, record among them (against pass_6's figures).
Electrical, at slow (typical and fast the same pins or fewer)::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cfg_regs/_9383_/B 5.168 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_cfg_regs/_9382_/Y 402.2 fF (at most 300),
       u_synth_filter/wire10419/X 341.3 fF (at most 300)

The round fixed two of pass_6's capacitance pins, but not the two worst nets.
``u_cfg_regs/_4613_``, from ``_9382_/Y`` (767.5, 396.9 um) to ``_9383_/B`` 128 um away, is routed
1,960 um long, out to x = 197 um and back, 1,160 um of it on Metal5 and 747 um on Metal4, round the
south logic, where the hold delay cells stand (1,515 in the layout, pass_5: 329).
The repair finds the violation on the extracted wires but rebuilds the net from its placement
estimate, which is 128 um long and needs no buffer, so it leaves the net as it is.

========================================= ================ ================ ================
Figure (sign-off)                         pass_5           pass_6           pass_8
========================================= ================ ================ ================
setup WNS at slow (ns)                    +0.065           +0.271           +0.270
hold, function mode, worst (ns)           -0.064 (fast)    +0.056 (fast)    +0.056 (fast)
hold, shift, worst (ns)                   -0.050 (fast)    +0.056 (fast)    +0.056 (fast)
pins over slew at slow                    2                2 (one net)      2 (one net)
pins over capacitance at slow             0                11               9
clock-pin slew, worst (ps)                243              68.0             68.0
clock skew, sign-off (ns)                 --               0.681            0.681
DRC, LVS, routing, antennas               pass             pass             pass
IR drop                                   0.28%            0.29%            0.29% (3.45 mV)
power on the workload (mW)                68.7             69.0             69.0
placed cells                              62,112           63,411           63,417
cell area (um2)                           995,380          1,015,759        1,015,803
utilization                               56.4%            57.1%            57.1%
========================================= ================ ================ ================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains, 6,523 flops, 1,035 shifts at 40 ns
reset-state        PASS, RTL and final netlist
clock-tree         PASS, 2.643 ns at slow to the latest register (at most 2.7; mean 2.234, skew
                   0.715), macros 0.358 ns ahead; 1.252 ns at fast
utilization        57.1%
current-density    PASS, 0.582 of the kit's DC limit
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, traces equal over 39,131 core and 13,581 ring cycles
================== ==========================================================================

``make signoff`` ended with ``signoff: SIGNOFF FAIL; own checks failed: none``.
runs/signoff.csv was written anew from this run (``signoff run --record`` on its database).

Pictures: pass_8.png (cells) and pass_8_route.png (routed signal wire against track capacity).
The worst path of each mode and corner is in pass_8_paths.rst.

What is left
------------

Electrical is the one class open, after three attempts at its cause, the ECO's full route: an
incremental route of the changed nets only (trial_6c, which the router could not run), wider repair
margins before the route (pass_6), and a repair on the routed wires after it (pass_8).
The net's detour comes from the crowding of hold cells in the south logic, which the shift-mode hold
margin of 0.15 ns brought there; a narrower margin in shift (ca6ad13, trial pass_7) moved the same
cells into the function round, since function mode checks the scan inputs too.
The next steps are a repair that rebuilds a net from its routed length (a buffer at the driver's
side of a detoured net, placed by script), or a hold margin that depends on the endpoint, wide for
the macro pins whose nets the route changes most and narrow for scan inputs.
