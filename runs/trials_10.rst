Trials before pass_10: the latest register of clk_core
=====================================================

Release 1.1 (pass_9) met the 2.7 ns insertion target of clk_core by 6 ps.
Its latest register is traced here on pass_9's and pass_8's sign-off layouts, and the fix is tried on
the clock tree stage, whose insertion delay is read by ``make clock-tree`` with parasitics estimated
from placement (``ODB=.../4_cts.odb``).

Trace
-----

The clock path to the latest register was read with ``report_checks -format full_clock_expanded`` at
slow on sign-off's layout and parasitics of each run.
In both runs the latest register is ``u_cfg_regs/core_rdata[39]``, one of the 66 reply registers of
cfg_regs, which sit behind the clock gate ``u_cfg_regs/u_reply_gate``:

====================================== ======== ======== ==============================================
Pin (rising clock at slow)             pass_8   pass_9   Note
====================================== ======== ======== ==============================================
clkbuf_leaf_5_clk_core/X               10.136   10.146   after the trunk and six delay buffers of the
                                                         tree builder; net 0.206 and 0.225 pF
delaybuf_0_clk_core/X                  10.282   10.312
clkbuf_split_93/X                      10.390   10.421   sg13g2_buf_8 added by flow/cts.tcl in front of
                                                         the gate, which lay over 250 um from the
                                                         other load
u_reply_gate/u_cell/GCLK               10.582   10.615   sg13g2_slgcp_1, 0.19 ns
clkbuf_0_u_cfg_regs/reply_clk/X        10.727   10.760   root of the gated tree, 16 loads as built
clkbuf_split_46/X                      10.901   10.932   sg13g2_buf_8 added by flow/cts.tcl for the 16
                                                         loads, driving 8 leaf buffers (0.17 pF)
core_rdata[39] CLK                     11.071   11.118   2.643 and 2.694 ns from the port's edge
====================================== ======== ======== ==============================================

Times are in ns from the capture edge at 8.68 ns.
The path and its cells are the same in both runs.
The 0.047 ns between them is wire: the nets of delaybuf_13, clkbuf_leaf_5 and clkbuf_split_46 carry
0.011, 0.019 and 0.005 pF more in pass_9 (+0.013 ns of wire delay into delaybuf_0 alone), after the
placement that the repairs and the new scan order left around the tree.

The cause lies in the two sg13g2_buf_8 stages, 0.10 and 0.17 ns, that the leaf split of
``flow/cts.tcl`` put on this branch after the tree builder had balanced it.
The same split put a buffer in front of the seed gates of cfg_regs, whose registers came next
(2.677 ns in pass_9).

Trials
------

Each trial rebuilt pass_9's placement and tree with the changed hook (the spare cells of the flow of
f3a9e1c in both) and read the tree stage's database.

============================================= ======== ======== ======== =========================
Tree stage, slow, placement parasitics        latest   mean     skew     latest register
============================================= ======== ======== ======== =========================
pass_9 (4_cts.odb)                            2.703    2.338    0.680    core_rdata[62], reply
trial_10a: root of a tree with over 8 loads   2.705    2.339    0.682    core_rdata[39], reply
copied, one copy a group
trial_10b: clock gates left on their trunk    2.599    2.314    0.566    core_rdata[55], reply
pass_10 (flow of 78f2509, 48 spare clusters)  2.635    2.314    0.589    g_seed[4].seed_q[28]
============================================= ======== ======== ======== =========================

trial_10a took the buf_8 level off the reply tree, but the clock gate then drove two sg13g2_buf_16
and their wire: its delay rose from 0.193 to 0.304 ns and its output slew from 0.135 to 0.297 ns, and
the copy took 0.237 ns in place of 0.143, so nothing was gained, and it was dropped.
trial_10b keeps the split for nets with more than eight loads and for registers on a trunk, but
leaves clock gates on the trunk, since a gate's pin loads the wire little.
That takes split_93 off the reply branch and the buffers in front of the seed gates, 7 buffers in
all, and moves the latest register 0.106 ns earlier at the tree stage.
It is the flow from f3a9e1c on.
The latest registers of pass_10's tree lie behind the seed gates of cfg_regs, on branches that the
tree builder balanced and no hook changed.
The routed figures are in pass_10.rst.

Routed figures and the next trial
---------------------------------

On sign-off's layout and parasitics the latest register moved behind the seed gates, and the fix did
not hold:

============================ ======== ======== ======== ============================================
Sign-off parasitics, slow    latest   mean     skew     latest register
============================ ======== ======== ======== ============================================
pass_8                       2.643    2.234    --       core_rdata[39], reply
pass_9                       2.694    2.236    0.744    core_rdata[39], reply
pass_11 (flow of eec9dab)    2.722    2.230    0.766    g_seed[3].seed_q[18]
============================ ======== ======== ======== ============================================

At fast pass_11 reads 1.234 ns (mean 0.990, skew 0.378), with the same latest register, and the
macros lead the registers by 0.326 ns at slow.
The path of pass_11's latest register runs from the port through eight delay buffers of the tree
builder (delaybuf_45 to delaybuf_52, 0.09 ns each), clkbuf_1_0_0 to clkbuf_2_0__f, delaybuf_44,
clkbuf_leaf_11, the seed gate of g_seed[3] (0.20 ns), the gated tree (clkbuf_0, clkbuf_2_3_0,
clkbuf_3_6__f) and then ``clkbuf_split_64``, an sg13g2_buf_8 (0.115 ns) that the leaf split added
because the leaf net carried more than eight registers.
The ten latest registers all hang on such split nets (clknet_split_57 to clknet_split_64).
Routing added 0.087 ns to this path against the tree stage's estimate, most of it on the nets of
delaybuf_44 (0.077 to 0.192 pF) and of the gated tree's root (0.137 to 0.185 pF).
So the cause is the same as in pass_9, a buffer level that the leaf split puts below a balanced
branch, now at the leaves of the gated trees.

trial_10c (flow of eec9dab with one change, not committed) copies a tree buffer with more than eight
loads when its input comes from another tree buffer, one copy a group on that input, as trial_10a
did, but only where no clock gate drives the input, and keeps the split elsewhere.
At the tree stage it made 33 copies and 19 split buffers in place of 90, and read 2.593 ns at slow
(mean 2.313, skew 0.553; pass_11's tree stage: 2.635, 2.314, 0.589), with the latest register back
on the reply branch (core_rdata[53]), the macros 0.395 ns ahead and the tree stage's slack +0.030 ns
(setup) and +0.050 ns (hold).
It was not routed as a trial; committed as 25da85c, it was routed and signed off as pass_12
(pass_12.rst): 2.617 ns at slow (mean 2.227, skew 0.650, latest register
u_history/data_written[2]) and 1.252 ns at fast (mean 0.991, skew 0.389), with the macros 0.328 ns
ahead at slow.
Its rule also copied the drivers of 4 trunks that carry registers among their buffers, and left the
first group of registers on each such trunk, one of them 380 um from its driver (206 ps of clock
slew at typical, over the 150 ps limit).
Commit a6b8a10 limits the copies to leaf nets, whose loads are all registers: at the tree stage 29
copies and 38 split buffers, 2.595 ns at slow, and the trunks' registers on buffers of their own as
in pass_11.
