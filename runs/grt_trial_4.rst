grt_trial_4: global route of place_4 before the clock tree
==========================================================

A trial global route was run on the placed database of place_4 with the flow's layer
adjustments (flow/fastroute.tcl: Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and
``global_route -allow_congestion`` in a scratch session of OpenROAD, 4 threads.
The clock tree is not built, so clk_core (1,701 sinks) and the IFFT's gated clock (1,764) were
routed as signal nets.
It ran 50 extra iterations and did not converge::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          205049         91565           44.66%             1 /  1 / 272
  Metal3          362301        139279           38.44%             2 /  1 / 159
  Metal4          518302        107442           20.73%             1 /  2 / 1722
  Metal5          559153         71378           12.77%             3 /  1 / 329
  Total          1644805        409664           24.91%             7 /  5 / 2482
  [INFO GRT-0018] Total wirelength: 3953656 um

The 2,401 congested tiles were counted in 200 um squares.
Most lie between x = 800 and 1,400 um and y = 600 and 1,200 um, which is the mouths and channels
of pairs B and C, where the macros block Metal1 to Metal4.
The nets named there are the rotator's iteration registers, the coefficient memory's data and
the ring's held data, which cross the column instead of staying in the west strip.
Usage overall is only 25%, so the cause is placement of logic against and between the macros,
not the total demand.
Detailed routing was not started, as the plan's rule asks.
The next run should keep the rotator and the lanes' crossbar in the west strip (fences or soft
blockages over the channels' east ends) and route with the clock tree built.
