Trials after pass_14: the latest register of clk_core
=====================================================

pass_14 met the 2.7 ns insertion target of clk_core with 0.025 ns in hand (2.675 ns at slow), short
of pass_8's 2.643 ns.
Its latest register is traced here on pass_14's databases, and three changes of the clock tree hook
are tried on pass_14's placement (trial_11a to trial_11c), judged at the tree stage and at global
route.

Routed base against the final database
--------------------------------------

The records of pass_13 and pass_14 gave the routed base's insertion delay "at slow on the flow's
parasitics" as 2.744 and 2.540 ns.
Those figures were read with the slow Liberty files on the nominal SPEF that the ECO writes
(``5_4_eco_shift_before.spef``), not on its slow one (``..._slow.spef``, capacitance scaled by 1.12
as sign-off's slow corner is).
Read again by scripts/probes/clock_path.tcl, the register clock pins of clk_core at slow on each routed base
(``5_route.odb`` of the base variant, with the SPEFs that the ECO's first round extracted from it):

=========== ================= ================= ====================================
Run         nominal SPEF      slow SPEF         latest register
=========== ================= ================= ====================================
pass_11     2.659 ns          2.711 ns          u_cfg_regs/g_seed[3].seed_q[18]
pass_12     2.563 ns          2.644 ns          u_history/slot_written[16]
pass_13     2.744 ns          2.847 ns          u_bin_map/u_bins/read_pending_q
pass_14     2.540 ns          2.609 ns          u_history/slot_written[10]
=========== ================= ================= ====================================

(pass_13's table gave pass_11's routed base as 2.669 ns; the reading of 2.659 here is of the same
database and SPEF, and the earlier reading was not reproduced.)
On pass_14's final database, the ECO's last slow SPEF (``5_4_eco_shift_final_after_slow.spef``)
reads 2.675 ns at u_history/slot_written[10], the same register and figure as sign-off's parasitics
in ``make clock-tree``.
So the flow's extraction and sign-off's agree on the clock tree, and the 0.135 ns that the pass_14
record left untraced was the nominal reading; the ECO adds 0.067 ns to this register.

The clock path of u_history/slot_written[10] at slow (scripts/probes/clock_path.tcl), routed base
against final database, both on the ECO's slow SPEF (arrival of the rising edge from the port, ns):

===================================== ======== ======== ======= ==============================================
Pin                                   base     final    change  Note
===================================== ======== ======== ======= ==============================================
delaybuf_53_clk_core/A                0.071    0.076    +0.005  port net clk_core: 75.0 -> 85.5 fF
clkbuf_1_1_1_clk_core_regs/X          1.249    1.271    +0.022  its net, clknet_1_1_1: 34.3 -> 69.2 fF
clkbuf_2_3_0_clk_core_regs/X          1.379    1.418    +0.039  input slew 50 -> 69 ps
clkbuf_6_60_0_clk_core_regs/X         2.060    2.098    +0.038  in the macro channel at (1,099, 1,132) um
clkbuf_leaf_108_clk_core_regs/A       2.326    2.384    +0.058  705 um leg above the macro column; net
                                                                287.7 -> 295.1 fF, input slew 520 -> 556 ps
clkbuf_leaf_108_clk_core_regs/X       2.607    2.674    +0.067  0.28 to 0.29 ns in the buffer at that slew
u_history/slot_written[10] CLK        2.609    2.675    +0.067
===================================== ======== ======== ======= ==============================================

Capacitances are the SPEFs' totals (nominal).
The wires of these nets are nearly the same in the routed base (``base/5_route.odb``) and the final
database: clknet_1_1_1 is 319.9 um long in both, clk_core 621.5 um, and clknet_6_60_0 and
clknet_4_15_0 differ by 4 and 3 um.
What grew is their capacitance to the wires beside them.
scripts/probes/clock_neighbours.tcl listed the same-layer wire of other nets within 1 um of each clock
wire in both databases:

=================== ======================================== ========================================
Clock net           routed base                              final database
=================== ======================================== ========================================
clknet_1_1_1        nearest at 0.64 um (double spacing);     hist_wr_data[16] and [19] on Metal3 at
                    120 um of parallel wire within 1 um      0.22 um, 220.5 um each, on both sides;
                                                             464 um within 1 um
clk_core            nearest at 0.64 um; 385 um within 1 um   u_bin_map/net7592 (77 um) and
                                                             held_user_q[4] (65 um) at 0.22 um;
                                                             541 um within 1 um
=================== ======================================== ========================================

So the ECO's routes laid signal wires at the default spacing beside clock wires: the ECO takes the
tree's double-spacing rule off the clock nets before it routes (trials_9.rst), and the rule then no
longer keeps other wires away from them.
Those four nets make up the 0.067 ns.

The cause of the late branch itself is the leg from clkbuf_6_60_0_clk_core_regs: the tree builder
legalized that level-6 buffer into the macro channel at y = 1,132 um, and its five leaf buffers
(leaf_101, 104, 106, 107 and 108, 27 registers of u_history) lie together 694 um away, above the
macro column.
Wire and leaf buffer take 0.58 ns there, against about 0.2 ns on a short leg.
Its sibling clkbuf_6_61_0 serves three leaf buffers up there in the same way (leaf_112, 114 and 115,
2.50 ns at the leaf outputs), and the two level-6 buffers that the tree builder did place up there,
clkbuf_6_62_0 and clkbuf_6_63_0, carry that climb on their own input net (0.46 ns of slew there).
The next latest registers of the final database lie behind the reply-clock tree of cfg_regs, at
2.58 ns at the leaf outputs.

Trials on the tree stage
------------------------

Each trial rebuilt the clock tree stage from pass_14's placement with a changed flow/cts.tcl, in a
scratch copy on 4 threads, and was read by ``make clock-tree`` with parasitics estimated from
placement; trial_11b and trial_11c went on to global route (the flow's stage), and were read by an
analysis script outside the repository that loads the stage's database, routes it globally again,
estimates parasitics from that route and lists every register clock pin's arrival at slow (the
same script on pass_14's own global-route database gives the first column).
The changed hooks were not committed.

======================================= ========== ========== ========== ==========
Figure                                  pass_14    trial_11a  trial_11b  trial_11c
======================================= ========== ========== ========== ==========
tree stage, registers' latest at slow   2.604 ns   2.638 ns   2.604 ns   2.604 ns
tree stage, registers' mean at slow     2.320 ns   2.322 ns   2.321 ns   2.320 ns
global route, registers' latest         2.706 ns   --         2.822 ns   2.776 ns
global route, slot_written latest       2.698 ns   --         2.803 ns   2.763 ns
global route, registers' mean           2.313 ns   --         2.323 ns   2.325 ns
======================================= ========== ========== ========== ==========

- trial_11a moved every tree buffer whose loads are all tree buffers, lying within 200 um of their
  centre and more than 400 um from it, to that centre (four buffers).
  clkbuf_6_56_0, whose loads lay up to 171 um from their centre, landed on a macro and was
  legalized 80 um off it; its input net carried 0.50 ns of slew and made
  u_history/u_bank3/rd_data[14] the latest register, 2.638 ns at the tree stage.
- trial_11b moved only buffers whose loads lie within 100 um of their centre and whose centre is off
  the macros and their halos (clkbuf_6_57_0, clkbuf_6_60_0 and one of u_ifft32's transform clock).
  The tree stage did not change, since the placement estimate sees no detour; at global route the
  long wire, now on the level-4 net, made the slot_written registers 0.105 ns later and
  u_bin_map/written_q 0.18 ns later.
- trial_11c left the buffers in place and moved the loads of clkbuf_6_60_0 onto its two siblings
  up there, clkbuf_6_62_0 and clkbuf_6_63_0 (which drive tree buffers only), and removed the empty
  buffer.
  The climb is then paid on the level-4 net, as for those siblings, and at global route the
  slot_written registers came 0.065 ns later and the latest register 0.070 ns later.

None of the three gains at global route, and none went on to detailed routing; flow/cts.tcl is
unchanged.
The two measures not tried are to keep the clock wires' spacing in the ECO's routes, for instance with
routing blockages beside the clock wires while the changed nets are routed (0.067 ns on this
register), and to give the branch above the macro column a tap of its own on
the trunk ahead of level 4, so that the climb is paid once.
