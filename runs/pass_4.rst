pass_4: parasitics fitted to sign-off, repair at global route, the ECO stage in both modes
=========================================================================================

pass_4 ran the flow of commit 4a30744 from synthesis on the frozen RTL and outline (8 threads), and
the ECO stage on its routed database, and then the whole sign-off and the own checks
(``make signoff``, in the working build folder).
The changes since pass_2 answer the findings of that pass:

- wire parasitics fitted to sign-off's extraction (record rc_fit.rst), so that the flow's
  estimates at placement and global route see the long nets that sign-off sees;
- slew, capacitance and setup repaired at global route (SKIP_INCREMENTAL_REPAIR = 0), with hold
  left to the routed database;
- after the tree, a buffer for each group of at most eight loads on a clock net with more than
  eight, or with registers spread over more than 250 um;
- make eco reads parasitics extracted as sign-off extracts them at slow and fast, repairs hold in
  shift first (ring-to-core paths are timed only there), then slew, capacitance, setup and hold in
  function mode, routes every signal net again and repeats antenna repair and detailed route until
  no net breaks the rule; sign-off judges its database.

Timing-driven placement was tried first and stopped both times in global placement, once keeping its
repair (pass_4a) and once weighting nets only (pass_4b, GPL_KEEP_OVERFLOW = 0)::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 28682.035 um^2 (+3.38%)
  [INFO GPL-0109] Timing-driven: repair_design, gcells created: 8099, deleted: 4219
  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...

The fenced channel regions diverge while the main region still stands at an overflow of 0.8 to
1.0, so timing-driven placement stays off (GPL_TIMING_DRIVEN = 0).

Stages
------

Global placement took 4.6 minutes, the tree and its repair 1.5 minutes, global route with its
repair 6.3 minutes and detailed route 34 minutes.
After the tree, 99 clock buffers split leaf nets, and the macro clocks were hung 0.36 to 0.42 ns
ahead of the registers' mean.
At global route, repair_design found 192 slew and 121 capacitance misses (206 buffers, 145
resized) and repair_timing 46 setup endpoints; the estimate then read +0.017 ns of setup, and
global route had no overflow (4.41 m).
The ECO stage took 46 minutes::

  shift, before:   worst slack min -0.172          [INFO RSZ-0046] Found 208 endpoints with hold violations.
  shift, after:    hold +0.051 at the repair's own view
  function, before: worst slack max 0.346   worst slack min -0.233
  [INFO RSZ-0034] Found 14 slew violations.  [INFO RSZ-0036] Found 16 capacitance violations.
  [INFO RSZ-0032] Inserted 38 hold buffers.
  eco: 61372 nets routed again
  antennas: 93 at global route (54 jumpers, 46 diodes); after detailed route 17, then 1, then 0
  function, after: worst slack max -0.128   worst slack min 0.022

The flow's last setup miss is the path from scan_en to a clock gate's SCE, which the flow times
because its constraints leave scan_en free; sign-off holds scan_en low in function mode.

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 27 passed; failed: clocks, record; open: slack, electrical``.
clocks failed only because its pending row had nothing left to hold (clock-pin slew 60.5 ps at
typical, against 408 ps in pass_2), and record because runs/signoff.csv held pass_2's figures;
both rows were renewed after the run.

========================================= ================ ================ ================
Figure (sign-off)                         pass_2           eco_2            pass_4
========================================= ================ ================ ================
setup WNS at slow (ns)                    -3.473           -1.821           -0.089
endpoints missing setup                   171              101              1
hold, worst of both modes (ns)            -0.163           -0.098           +0.022 (fast)
pins over slew at slow                    379              122              66
pins over capacitance at slow             115              22               1
pins over fanout                          8                8                0
ports without a port buffer               --               --               8 (scan_out)
clock-pin slew at typical (ps)            408              529              60.5
clk_core mean register arrival, slow (ns) --               --               2.143
nets breaking antenna rules               0                17               0
DRC, LVS, routing                         pass             not run          pass
IR drop                                   0.32%            not run          0.30% (3.57 mV)
power on the workload (mW)                68.2             not run          68.7
placed cells                              61,556           --               62,264
utilization                               56.0%            --               56.5%
========================================= ================ ================ ================

The 66 slew misses all lie on the test_mode net (3.50 ns against 2.51 at slow), and 10 more at
typical on the macro enables behind it (B_MEN and B_REN, 0.544 ns against 0.476).
The flow's constraints hold test_mode at 0, so neither the port buffers nor repair_design touched
its net; it reaches the ring clock mux, the reset bypasses and every macro's enable gating.
The one setup miss (u_cfg_regs/select_underrun_q to u_cfg_regs/core_rdata[12], -0.089 ns) and the
one capacitance miss (fanout6714, 309 fF against 300) came from the ECO's full reroute: the repair
had left that path with more than its 0.1 ns margin.
port_buffers found the eight scan outputs driven straight by their AND gates.
The fixes went into commit 58ec9a5: test_mode's net is repaired after the tree with its case
analysis lifted, each scan output gets a port buffer, and the ECO keeps 0.3 ns of setup in hand.
The worst path of each mode and corner is in pass_4_paths.rst.

Own checks
----------

scan-shift passed (8 chains, 1,035 shifts), clock-tree passed at slow: insertion delay 2.658 ns at
most (mean 2.250, skew 0.708) against 2.81 ns in pass_2, macros 0.435 ns ahead; at fast 1.240 ns.
sky130-counts passed, and current-density passed at 0.435 of the kit's DC limit (a cell's supply
pin on Metal1), with every segment of sign-off's currents judged.
reset-state, utilization (56.3%) and sky130-compare (traces equal over 39,131 core and 13,581
ring cycles) passed but read the flow's base database, before the ECO, since the make rules took
it by default; the rules now read the signed-off database (commit 1a1d80d).

Pictures: pass_4.png (cells) and pass_4_route.png (routed signal wire against track capacity, in
10 um squares), both of the signed-off database.
