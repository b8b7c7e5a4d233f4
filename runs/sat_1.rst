sat_1: the release 1.3 change signed off on the release 1.2 database
=====================================================================

sat_1 builds STATUS bit 5 (design plan, Release 1.3 change) on the final database of the working
build at commit 3431fc1 plus the change's files, whose md5 equals run pass_15's (c63e2baa), and signs
it off with ``signoff/fwdmod_saturation.toml``.
The connection and route are sat_t9 (trials_sat.rst), and ``make build/eco/netlist/patched.odb`` in a
fresh clone gave the same patched database to the byte.
The views under ``eco/views`` were copied from this run's ``make eco-handoff``.

Spares and nets
---------------

========== ======================= =============================================================
Cluster    Cells                   Function
========== ======================= =============================================================
spare_1_11 nand0, inv0, inv1,      ev_saturated: nand0 (_0966_, _0970_), inv0 of it, inv1 of
           aoi0, mux0, flop1       _0270_, aoi0 (A1 _1676_, A2 inv0, B1 inv1) gives the next
                                   state, mux0 (A0 aoi0, A1 last_pipe[4], S scan enable) into
                                   flop1 (leaf clknet_leaf_59_clk_core_regs, reset
                                   u_synth_filter/u_lane0/net4380)
spare_2_12 buf0                    repeater of ev_saturated towards u_cfg_regs
spare_2_3  inv0, nand0, aoi0,      saturated_q: inv0 of _2404_, nand0 (inv0, coef_wdata[5]) is
           inv1, mux0, flop0       the clear term, aoi0 (A1 saturated_q, A2 nand0, B1
                                   ev_saturated) and inv1 give the next state, mux0 (A1
                                   frequency_loaded_q[11]) into flop0 (leaf
                                   clknet_leaf_226_clk_core_regs, reset u_cfg_regs/net3773)
spare_2_4  nand1, aoi0, nor0,      read term: nand1 (read_wait_q, command_read_q), aoi0 with B1
           nor1, inv0              on its tie as the NAND of select_status_q and saturated_q,
                                   nor0 of both, nor1 with reply_rdata[5] and inv0 into the D
                                   pin of core_rdata[5]
========== ======================= =============================================================

The flag flop takes chain 3 after last_pipe[4] (907 flops, was 906) and the status flop chain 5
after frequency_loaded_q[11] (906, was 905).
The change touches 47 nets: 18 new ones, 18 existing nets that gain or lose a pin, and 11 tie nets
of the spares.
Every joined net keeps at most 8 loads (the most: 7 on command_read_q); on wires estimated from
placement the flag flop alone would have driven 0.30 pF, its Liberty limit, which the repeater
avoids.

Sign-off
--------

The full run gave 30 checks passing with ``rebuilt`` and ``record`` failing, since ``eco/views``
and the record rows did not exist yet; ``--only rebuilt`` then passed 7 of 7 against the copied
views, and ``--record`` on the checks that give the record's figures wrote the 14 rows of
fwdmod_saturation into ``runs/signoff.csv``.

::

    PASS  frozen       4 of 4 items passed, 203 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  drc          3 of 3 items passed, 1447 s
    PASS  lvs          13 of 13 items passed, 658 s
    PASS  slack        42 of 42 items passed, 98 s

``signoff run signoff/fwdmod_saturation.toml --release`` on the same database, with the views and
record committed, then gave ``SIGNOFF PASS fwdmod_saturation: 32 passed; not applicable: levels,
faults``.

Frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47
(goal at most 47).
``scripts/spare_eco/compare.tcl`` on the same pair: 180,295 cells in both, none added, removed,
moved, resized or turned, and 0 other nets with a changed wire or via, clock nets among them.

Timing of the change
--------------------

``scripts/probes/change_paths.tcl`` on sign-off's layout and parasitics, one mode and corner a
session, through every output of the connected spares, the moved D and SCD pins and the drivers of
the joined nets (slack in ns, setup / hold):

============================ ============== ============== ============== ==============
Endpoint                     func slow      func fast      shift slow     shift fast
============================ ============== ============== ============== ==============
flag flop D (spare_1_11)     1.670 / 1.048  5.753 / 0.364  38.89 / 0.600  39.41 / 0.206
status flop D (spare_2_3)    3.351 / 0.700  6.596 / 0.197  38.95 / 0.553  39.42 / 0.195
core_rdata[5] D              1.015 / 0.448  5.839 / 0.130  32.34 / 0.448  37.16 / 0.130
last_q_n SCD (chain 3)       7.338 / 0.804  8.036 / 0.254  38.66 / 0.804  39.36 / 0.254
frequency_loaded_q[13] SCD   7.593 / 0.606  8.105 / 0.201  38.91 / 0.606  39.43 / 0.201
============================ ============== ============== ============== ==============

The worst path through the change is setup +0.504 ns at slow in function mode, from the lanes' sum
through u_synth_filter/_3236_ (the driver of _0970_, which the flag's NAND now loads) to out_q[4];
the design's worst paths, setup +0.293 ns and hold +0.044 ns, are those of release 1.2.

Clock tree
----------

``make eco-clock-tree`` (sign-off's parasitics):

=================== ================ ================
Figure              pass_15 (1.2)    sat_1 (1.3)
=================== ================ ================
slow, max           2.675 ns         2.676 ns
slow, mean / skew   2.255 / 0.686    2.255 / 0.686
fast, max           1.294 ns         1.294 ns
latest register     slot_written[10] slot_written[10]
macros lead by      0.335 ns         0.335 ns
=================== ================ ================

Both clock leaves that gained a flop, routed again with the tree's double-spacing rule, and the
clock wires held around the changed nets left the insertion delay within 1 ps of release 1.2.

Against pass_15
---------------

======================== ============================ ============================
Class                    pass_15 (release 1.2)        sat_1 (release 1.3 change)
======================== ============================ ============================
setup, slow              +0.293 ns                    +0.293 ns
hold, fast               +0.044 func, +0.051 shift    +0.044 func, +0.051 shift
electrical               no pin over                  no pin over (19 of 19)
clock-pin slew, typical  56.1 ps                      56.1 ps
insertion delay, slow    2.675 ns                     2.676 ns
IR drop, VDD             0.32% (3.86 mV)              0.32% (3.86 mV)
current density          0.420 of the limit           0.420 of the limit
power                    69.42 mW                     69.43 mW
placed cells             62,938                       62,938
utilization              56.8%                        56.8%
wire length              3,410.9 mm                   3,415.7 mm
DRC, LVS, routing,       pass                         pass
antennas
scan shift               8 chains, 1,035 shifts       8 chains, 1,035 shifts
reset state              RTL and netlist pass         RTL and netlist pass
sky130 counts            6,523 flops, 56 gates        6,525 flops, 56 gates (1.3 RTL)
sky130 compare           workload equal               workload and saturation equal
                                                      (1.3), STATUS bit 5 apart (1.2)
======================== ============================ ============================

Own checks
----------

- ``make eco-scan-shift``: 6,525 scan flops, 2 of them through a scan mux, 8 chains pass.
  ``make eco-scan-shift-bad`` ties both scan muxes to their functional input, and the check fails
  with "2 flops without scan, first spare_1_11_flop1".
- ``make eco-reset-state``: the patched RTL and the patched netlist pass.
- ``make eco-utilization``: 56.8%.
- ``make eco-current-density``: 0.420 of the limit at most (a Metal1 cell pin at (1,220, 1,133) um).
- ``make eco-sky130-counts``: 6,525 flops and 56 clock gates in the IHP and sky130 syntheses of the
  patched RTL.
- ``make eco-sky130-compare`` on the 1.3 netlist of this run, at commit 7439c70:

  ============================== ====================================================================
  Comparison                     Result
  ============================== ====================================================================
  1.3 IHP and 1.3 sky130,        traces equal over 39,131 core and 13,581 ring cycles
  workload
  1.3 IHP and 1.3 sky130,        traces equal over 62,140 core and 21,552 ring cycles
  test=saturation
  1.3 IHP and 1.2 sky130,        traces equal, with no STATUS read in the run
  workload
  1.3 IHP and 1.2 sky130,        core trace equal over 62,140 cycles; ring trace equal but for 50 of
  test=saturation                76 STATUS read replies, each differing only in bit 5 of byte 11
  ============================== ====================================================================

  ``make eco-compare-bad`` feeds the 1.3-to-1.2 comparison ten bad inputs (another bit flipped in
  the core or ring trace, bit 5 in a CTRL reply or a write packet or set on the 1.2 side only, an
  unparsed line, an empty, unfinished, stopped or missing trace), each of which fails, and two good
  ones, which pass.

Two earlier comparisons failed and were mended before the ones above.
The first ran the benches inside the patched copy, where the bench, which reads its cases beside its
own source since the change, found no commands ("no commands read from
build/eco/src/tests/cases/workload/commands.hex"); the runs now start from the project root.
The second found the 1.2 netlist's saturation trace apart from the 1.3 one from core line 52,318:
the last part of test=saturation polled STATUS until bit 5 was set, so the 1.2 part, which never sets
it, got more reads; the test now reads for all 80 frames whatever it gets (commit 7439c70).

Open and not checked
--------------------

- The bench checks the first read that sees the bit to within one clk_core edge, and the meeting of
  a clear with a clamped sample rests on the interface's rule that writes land at the frame start,
  since the case clamps only at samples 2, 6, 10 and 14 of a frame (pending rows
  saturation-read-edge and saturation-mutant-draws).
- The 1.3-to-1.2 comparison cannot tell a packet that arrives with hop count 255 from one that the
  node took, since the trace records only the ring's outputs; the workload sends none.
- The picture runs/sat_1.png marks the changed nets' wires in cyan; runs/sat_1_route.png is the
  routed signal wire against track capacity.
