pass_10: the first run with spare cells
=======================================

pass_10 is ``make eco`` and then ``make signoff`` in a clean clone of commit 78f2509 (8 threads), the
first flow with spare cells and with clock gates left on their trunks after the tree.
The flow ended after 5,517 s and ``make signoff`` after 7,629 s.
It is not signed off, and two of its faults needed flow changes (commit eec9dab).

Stages
------

The spare stage placed 48 clusters, and every later stage counted the same cells::

  spares: 48 clusters of 17 cells, 816 cells, 22 grid points without room
  spares: 816 cells, 48 sg13g2_a21oi_1, 48 sg13g2_buf_2, 96 sg13g2_dfrbpq_1, 96 sg13g2_inv_2, 48 sg13g2_mux2_1,
    96 sg13g2_nand2_1, 96 sg13g2_nor2_1, 48 sg13g2_o21ai_1, 192 sg13g2_tielo, 48 sg13g2_xor2_1

Global placement took 302 s, the tree 12 s and the hook's repairs about a minute, and the tree stage
read +0.038 ns of setup and +0.050 ns of hold.
Global route took 83 s with no overflow, and read -0.123 ns of setup on one endpoint (pass_9: -0.041),
a reply register of cfg_regs (``core_rdata[5]``), whose clock now comes about 0.1 ns earlier.
Detailed route took 1,596 s and ended with no violation.

==================== ============ =============== ============ ==========================
ECO round            hold cells   nets changed    kept nets    worst hold after the route
                                                  rerouted
==================== ============ =============== ============ ==========================
shift                125          250             63 (7 clock)  +0.051 ns (shift)
function             71           444 (6 clock)   246 (18       -0.053 ns (fast)
                                                  clock)
electrical           0            2               1            -0.053 ns (fast)
shift, final wires   0            0               0            +0.052 ns (shift)
==================== ============ =============== ============ ==========================

The electrical round gave ``u_bin_map/wire9371`` (1,680 um of routed net, about 356 fF) an
sg13g2_buf_2.
After the function round's route the data pin A_DIN[24] of ``u_history/u_bank2`` and one of
``u_history/u_bank3``, both fed from ``u_ifft32/g_stage[4].result_re_q[8]``, missed hold at fast
(-0.053 and -0.045 ns), and no later round repaired function-mode hold::

  u_ifft32/g_stage[4].result_re_q[8]$_DFF_PN0_/CLK   0.858
  u_history/wire5551/X (sg13g2_buf_4)                 1.237
  u_history/u_bank2/g_macro.u_macro/A_DIN[24]         1.239   data arrival
  u_history/u_bank2/g_macro.u_macro/A_CLK             0.910   with uncertainty, hold 0.381
                                                     -0.053   slack (VIOLATED)

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings,
power, ir, parasitics, slack, rebuilt, record; not applicable: frozen, levels``.
DRC, LVS, routing, antennas, electrical, clocks, macros and the grid passed.

- Seven checks stopped on the netlist: every spare tie net carried the name of its tie cell, which a
  Verilog module cannot hold (``ERROR: Cannot add cell `\spare_0_0_tie0' because a signal with the
  same name was already created``).
- parasitics: the same names made the SPEF reader take each tie net's nodes (``spare_2_7_tie1:12``)
  for pins of the cell, so 192 nets read no or partial parasitics.
- slack: the two hold misses above, -0.053 ns at fast and -0.047 ns at slow.
- rebuilt: no view was committed yet; record: power was not measured.

Setup was met by +0.312 ns at slow (a clock-gate enable, ``u_frame_seq/strobe_q`` to
``u_ifft32/u_gate``), cell area 1,008,800 um2 and wire 3,410 mm.
Of the own checks, scan-shift failed on the 96 spare flops, which have no scan, reset-state and
sky130-compare failed to compile the netlist, clock-tree stopped on the SPEF warnings of the tie nets
and current-density found no currents, since ir had not run; utilization (56.9%) and sky130-counts
passed.

Fixes
-----

Commit eec9dab names each tie net spare_C_R_lowN and adds a round that repairs function-mode hold on
the final wires before the last shift round; c95eb34 counts the spare flops apart in the scan trace,
where a flop named as a spare with its clock and reset on tie cells never loads.
On a scratch copy of pass_10's final database with only the tie nets renamed, sign-off passed
structure, crossings, equiv, parasitics, gatesim, power, rtl and ir, and failed slack as above, and the
scan trace, the scan shift and the reset check passed on its netlist.
