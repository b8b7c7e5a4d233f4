pass_13: leaf copies only, stopped in the ECO
=============================================

pass_13 is ``make signoff`` in a clean clone of commit a6b8a10 (8 threads), started at 17:36 UTC and
stopped at 18:57 during the ECO's function round, since the routed base had already missed
the insertion-delay target.
Its leaf split copied leaf buffers only (29 copies) and gave the registers on trunks buffers of their
own as pass_11 did (38 split buffers).

=================================== ================ ================ ================
Figure                              pass_11          pass_12          pass_13
=================================== ================ ================ ================
tree stage, insertion at slow       2.635 ns         2.593 ns         2.595 ns
global route, setup at slow         -0.123 ns        -0.056 ns        -0.232 ns
routed base, insertion at slow      2.669 ns         2.563 ns         2.744 ns
(the ECO's nominal SPEF)
routed base, insertion at slow      2.711 ns         2.644 ns         2.847 ns
(the ECO's slow SPEF)
ECO shift round, nets changed       250              248              680
=================================== ================ ================ ================

The global-route figures are the flow's, at the end of that stage's repair.
The routed-base figures were first read with the slow Liberty files on the nominal SPEF that the
ECO writes; the row with its slow SPEF was read later (runs/trials_11.rst), and the arrivals below
are of the nominal reading.

The latest register of pass_13's routed base is u_bin_map/u_bins/read_pending_q at 2.744 ns; the next
is 2.605 ns.
It hangs alone on clknet_split_5, a sg13g2_buf_8 that the leaf split put beside it, 250 um from the
trunk buffer clkbuf_6_30_0_clk_core_regs, in the same places as in pass_11.
Arrivals at slow on the flow's parasitics:

================================== ========== ==========
Pin                                pass_11    pass_13
================================== ========== ==========
clkbuf_6_30_0_clk_core_regs/X      2.002      2.324
clkbuf_split_5/A                   2.050      2.510
clkbuf_split_5/X and the register  2.212      2.744
================================== ========== ==========

So the whole branch above the trunk arrives 0.32 ns later than in pass_11, and the trunk leg and the
split buffer add 0.42 ns against 0.21.
In pass_12, where a copy of the trunk buffer clocked the register from the trunk's input net, the
register read 2.177 ns.
The cause of the later branch above the trunk was not traced.
Commit 035cf0a gives every group of registers on a trunk a copy of the trunk buffer, the first group
too, so that no register stays on a trunk and no level is added below it; at the tree stage it reads
2.604 ns at slow with 48 copies and 19 split buffers.
