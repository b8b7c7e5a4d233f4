Trials before pass_6: clock tree and ECO route
==============================================

Each trial started from a stage of pass_5 (the release run, a clean clone of 1a1d80d) and changed
one script; figures are the flow's, from a script that routes the stored global-route database
again and reads arrivals and slack with global-route parasitics at slow (the same script for
pass_5's own database, so that the rows compare).

Cause in pass_5
---------------

Sign-off's parasitics at slow put the latest register, ``u_history/slot_written[16]``, at 2.717 ns
(at most 2.7).
Its leaf buffer takes 0.559 ns, because its input slews 0.608 ns: the level-6 tree buffer that
drives it stands 650 um south of its four leaf buffers, on the far side of the macro column::

  clkbuf_6_60_0_clk_core_regs at (1091.5, 1134.0)
    clkbuf_leaf_109_clk_core_regs/A  at (1157.3, 1761.5) arrival 2.414 slew 0.609
    clkbuf_leaf_108_clk_core_regs/A  at (1129.9, 1769.0) arrival 2.414 slew 0.608
    clkbuf_split_17/A                at (1097.3, 1130.2) arrival 2.099 slew 0.078

Eleven more tree nets drive loads 400 to 860 um away, with input slews of 0.17 to 0.50 ns.
The register whose clock pin slewed 243 ps at typical hangs on such a net (clknet_6_56_0).
The tree builder delays the register tree's root by seven delay buffers (0.76 ns) to meet the
gated trees; the latest gated registers (``u_cfg_regs`` reply and seed gates) lay at 2.61 ns.

Runs
----

========== ============================================= ======== ======= ========= ======== ======== ========
run        change (from pass_5's stage)                  latest   mean    max clock setup    setup    hold
                                                         ns       ns      slew ns   WNS ns   TNS ns   WNS ns
========== ============================================= ======== ======= ========= ======== ======== ========
pass_5     none (its own global-route database)          2.916    2.358   0.235     -0.576   -6.906   -0.455
trial_6a   a buffer every 800 um on every clock load     3.126    2.359   0.102     -0.429   -4.079   -0.227
           more than 400 um from its driver
trial_6b   the same for sinks only (no tree buffer),     2.833    2.321   0.101     -0.409   -0.409   -0.224
           and one delay buffer off the register root
========== ============================================= ======== ======= ========= ======== ======== ========

trial_6a fixed the slews, but its buffers on the tree's own legs added insertion delay: the wires
that they drive detour round the macro column, so that one buffer drove 0.261 pF::

     2    0.226    0.103    0.210   10.758 ^ clkbuf_6_57_0_clk_core_regs/X (sg13g2_buf_16)
     1    0.261    0.212    0.313   11.070 ^ clkbuf_repeat_10_1/X (sg13g2_buf_8)
     3    0.060    0.074    0.313   11.384 ^ clkbuf_repeat_10_2/X (sg13g2_buf_8)

An earlier form, with a buffer every 250 um from 250 um on, read 3.308 ns at the placement
estimate (pass_5's tree 2.703 ns there), with up to eight added buffers on one path, and was not
routed.
trial_6b buffered two sink groups (705 and 586 um away) and removed one delay buffer; the latest
registers are now ``u_bin_map/written_q``.
It is the flow of 0c82a93.

ECO route of the changed nets (trial_6c)
----------------------------------------

The ECO stage on pass_5's routed database, with the wires of only the changed nets destroyed, an
incremental global route and a detailed route that keeps the other wires.
The shift round added 29 hold buffers.
The detailed route then stopped three times on wires that it could not read back, at macro and
port pins off the track grid, each time on other nets (144 in all, every one on a macro or port
pin)::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1627.5) end=(7.2, 1627.08), layer Metal3 on net out_q[13]

With the wires of every net on a macro or port pin destroyed as well (1,222 nets changed, 1,006
wires destroyed), the router's first iteration read the kept wires as violations::

  [INFO DRT-0199]   Number of violations = 498850.
  Short                0  14038      1 136191  63549  89555

and the trial was stopped in its second iteration.
The ECO stage keeps its full route, and its repairs work to wider margins instead (0.15 ns of hold,
50% of slew), since the full route of pass_5 moved hold by up to 0.114 ns and lengthened one
repaired net until its slew was 7% over the limit.
