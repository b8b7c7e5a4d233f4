pass_17: first layout of the current RTL
========================================

pass_17 is the first layout of the RTL of commit 04f71b9, whose spreader takes the enable of the
frequency word in force for the FIFO-full decision (interface, Symbol input).
It is ``make eco sky130`` (8 threads) in the working checkout with an empty build folder, then
``signoff run signoff/fwdmod.toml --record`` and the own checks one by one.
Its first try, at 04f71b9, stopped at global route; the flow of 2675be4 then ran the route stage and
every stage after it, with the stages up to the clock tree kept, since their inputs had not changed.
trial_17a ran the ECO stage's three final rounds of a559f2c on pass_17's routed database in a copy of
its build folder, and was signed off the same way.
Neither is a release run.

Global route
------------

=============================================== =============== ===========================
Step                                            Overflow        Wire
=============================================== =============== ===========================
first route of the placed tree                  0               4,535,517 um
incremental route after repair_design (224      1 on Metal3,    (GRT-0116, the stage stops)
buffers, 140 cells resized)                     1 on Metal4
complete route of the same placement            0               4,532,320 um
=============================================== =============== ===========================

The complete route was tried on a database written after the incremental one (congestion allowed),
and 2675be4 makes a complete route follow each incremental route of the stage.
The stage then ended with 0 overflow and setup at -0.886 ns on the global-route estimate.
A clean clone of c23b077 (the same flow inputs) started beside the working build gave the same tree
database and the same detailed route (``4_cts.odb`` and ``5_2_route.odb`` equal byte for byte); its
``5_1_grt.odb`` differed in its bytes with equal logs and an equal DEF.
That clone was stopped in its ECO stage once the final rounds were written.

ECO
---

==================== ============ ================ ======================================================
ECO round            hold cells   nets changed     after the route, on the flow's extraction
==================== ============ ================ ======================================================
shift                100          920 (2 clock)    hold +0.030 ns (shift)
function             37, and 45   473 (19 clock)   hold -0.071 ns (u_cfg_regs/word_wdata[48] to
                     buffers                       u_spreader/frequency_q[8])
electrical           0            13               4 drivers resized
function, final      4            10               hold +0.050 ns
shift, final wires   0            0                hold +0.052 ns (shift)
electrical, final    0            5                2 SRAM enable drivers nor2b_1 to nor2b_2 (trial_17a)
function, fast alone 5            10               hold +0.052 ns at fast (trial_17a)
shift, fast alone    0            0                hold +0.052 ns at fast (trial_17a)
==================== ============ ================ ======================================================

The function rounds print a worst setup of -1.9 to -2.7 ns on a path group of the flow's own
constraints: scan_en, which those constraints leave free, reaches the SCE pins of the ring registers
under the one-period bound between clk_core and clk_ring.
Sign-off holds scan_en at 0 in function mode and times it at the 40 ns shift period, so the path is
not judged there; the electrical round gave its 1.6 mm nets stronger drivers.

Sign-off
--------

pass_17: ``SIGNOFF FAIL fwdmod (not signed off): 27 passed; failed: lvs, slack, electrical,
rebuilt; not applicable: frozen, levels, record``.

- slack: hold at fast and typical in both modes, three scan inputs into gated seed registers:
  scan_in[4] to u_cfg_regs/g_seed[18].seed_q[11] -0.063 ns (function, fast), scan_in[5] -0.048 ns,
  scan_in[3] -0.034 ns.
  Sign-off's port budget counts from u_rotator/g_iteration[0].g_inner.z_q[11], whose clock arrives
  at 0.893 ns at fast; the capture register's clock arrives at 1.091 ns.
  The flow had met the same paths with 0.05 ns in hand: with both corners loaded and before the
  parasitics were read, its reference register sat about 0.11 ns later at fast.
- electrical: u_history/u_bank0 A_MEN and A_WEN, 0.5972 ns of slew at slow against 0.5952 ns, on
  one net of 51 um driven by a nor2b_1; the flow's extraction read them just inside the limit.
- rebuilt: the committed views are release 1.2's; the abstract, the pin table and the spare map that
  this run built are equal to them byte for byte, and the four timing models differ.
- lvs: Magic stopped with a segmentation fault at the start of the layout extraction, because the
  run was started with HOME unset; with HOME set the same extraction script runs (signoff/pending,
  lvs-home), and the Makefile now sets HOME when the caller gives none.
- record: the figures were written with ``--record`` and not compared; they were not committed.

trial_17a: ``SIGNOFF FAIL fwdmod (not signed off): 29 passed; failed: lvs, rebuilt; not applicable:
frozen, levels, record``, with electrical and slack passing (19 of 19 and 42 of 42 items): setup
+0.309 ns at slow, hold +0.052 ns (function, fast) and +0.052 ns (shift, fast).
rebuilt failed as in pass_17, and lvs stopped as in pass_17; ``signoff run --only lvs`` with HOME
set then gave ``PASS lvs 13 of 13 items passed`` (587 s).
So trial_17a's database passes every sign-off check but rebuilt, which compares the committed views of
release 1.2.

============================== ======================================== ========================================
Figure                         pass_15 (release 1.2)                    pass_17
============================== ======================================== ========================================
setup at slow                  +0.293 ns                                +0.309 ns
hold                           +0.044 ns (function, fast), +0.051 ns    -0.067 ns (shift, fast), -0.063 ns
                               (shift, fast)                            (function, fast); trial_17a: met
electrical                     0 pins over                              2 pins over by 2 ps; trial_17a: 0
clock-pin slew at typical      56.1 ps                                  89.6 ps
IR drop                        0.32% (3.86 mV)                          0.33% (3.96 mV)
power                          69.4 mW                                  69.6 mW (clock network 24.5 mW)
cells, area                    62,938, 1,007,707 um2                    63,287, 1,011,893 um2 (816 spares)
utilization                    56.8%                                    57.0%
wire                           3,411 mm                                 3,426 mm
DRC, routing, antennas         pass                                     pass
LVS                            pass                                     extraction stopped (tool)
============================== ======================================== ========================================

Own checks
----------

================== ==========================================================================
Check              pass_17
================== ==========================================================================
scan-shift         PASS, 8 chains, 1,035 shifts
reset-state        PASS, RTL and final netlist
clock-tree         FAIL: 2.997 ns at slow (mean 2.219, skew 1.080), over the 2.7 ns limit; 1.493 ns
                   at fast; latest register u_sym_in/u_buffer/rd_data[26]; macros 0.363 ns ahead
utilization        PASS, 57.0%
current-density    PASS, 0.386 of the kit's DC limit
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, equal over 39,131 core and 13,581 ring cycles of the workload
================== ==========================================================================

On trial_17a's database the own checks gave the same results: every one passed but clock-tree, at
2.997 ns (mean 2.219, skew 1.080; macros 0.366 ns ahead), and sky130-compare found the traces equal.

Insertion delay
---------------

The latest registers are the read registers of the symbol buffer's wrapper, on five leaf buffers
at (1,136 to 1,325, 251 to 410) um in the channel between u_sym_in/u_buffer and u_spreader/u_state.
Their level-6 parent, clkbuf_6_29_0_clk_core_regs, stands at (921, 665) um in the channel between
u_bin_map/u_bins and u_synth_filter/u_coef, two macros to the north, and the SRAMs block Metal1 to
Metal4 over 700 um of the east, so its net leaves one channel's mouth and enters the other's.
On the routed wires that leg takes 0.43 ns and reaches the leaf inputs with 0.83 ns of slew; on the
tree stage's placement estimate the same register read 2.609 ns.

::

  clkbuf_6_29_0_clk_core_regs/X (sg13g2_buf_16)                 arr 2.2210
    net clknet_6_29_0_clk_core_regs              fanout 5
  clkbuf_leaf_170_clk_core_regs/A                              (1265,253) arr 2.6548 slew 0.8301
  clkbuf_leaf_170_clk_core_regs/X (sg13g2_buf_16)               arr 2.9951
  u_sym_in/u_buffer/rd_data[26]$_DFFE_PP_/CLK                   arr 2.9967 slew 0.0728

Release 1.2 had the same fault above the macro column (0.58 ns for a leg of 694 um,
trials_11.rst).
It stands in signoff/pending (insertion-delay), and the release run waits for it.

Tool fault of the ECO's router
------------------------------

scripts/probes/drt1010.tcl on pass_17's routed base database (extraction, then two nets routed again
in the same process): the router stopped on its first iteration with 54 DRT-1010, such as
u_history/net5552 on Metal2, so the row eco-route of signoff/pending stands.

Layout
------

pass_17.png (cells, spare clusters in magenta) and pass_17_route.png (routed signal wire against
track capacity; 1,094 pixels over 50% at a mean usage of 12.0%), made by ``make pictures`` from
trial_17a's database.
