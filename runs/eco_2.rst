eco_2: repair of pass_2's routed database
=========================================

The ECO stage of commit a664320 (flow/eco.tcl, repairs overfixing slew and capacitance by 30%)
ran on pass_2's routed database in a build folder of its own (6 threads): extraction with the
flow's nominal OpenRCX rules, repair_design and repair_timing with only new and resized cells
free to move, then a fresh global route and detailed route of every signal net, fill, and GDS.
A first form of the stage, which routed only the changed nets, had stopped with DRT-1010 (record
pass_2.rst).

The stage's own figures (nominal RC, both corners)::

  before:  worst slack max -2.471   worst slack min -0.199   tns max -65.663
  [INFO RSZ-0034] Found 211 slew violations.
  [INFO RSZ-0036] Found 136 capacitance violations.
  [INFO RSZ-0038] Inserted 77 buffers in 230 nets.
  [INFO RSZ-0032] Inserted 110 hold buffers.
  after:   worst slack max -1.045   worst slack min -0.080   tns max -10.394

Global route had no overflow (4.43 m), detailed route ended with no violation, and 17 nets
broke an antenna rule after it, since the stage repairs antennas only after global route.

Sign-off ran on the result for the layout and timing checks only (``--only placement, antenna,
routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions``); DRC,
LVS, IR drop, power and the function checks were not run on it.

========================================= ================ ================
Figure (sign-off)                         pass_2           eco_2
========================================= ================ ================
setup WNS at slow (ns)                    -3.473           -1.821
setup TNS at slow (ns)                    -151.9           -43.95
endpoints missing setup                   171              101
hold, functional, worst (ns)              -0.163 (slow)    -0.061 (fast)
hold, shift, worst (ns)                   -0.143 (fast)    -0.098 (typical)
pins over slew at slow                    379              122
pins over capacitance at slow             115              22
pins over fanout                          8                8
clock-pin slew at typical (ps)            408              529
nets breaking antenna rules               0                17
routing                                   pass             pass
========================================= ================ ================

The worst setup path is again the history's written-slot mask to the lanes
(u_history/data_written[1] to u_synth_filter/u_lane0/x_i[5], -1.821 ns), and the worst slew
now sits on the history banks' read address pins (B_ADDR[5] of bank 3, 2.13 ns at slow).
The stage needs an antenna repair after its detailed route, and another round of repair on
sign-off's maximum-RC parasitics rather than the nominal ones.
