pass_12: leaf and trunk buffers copied in place of split levels
===============================================================

pass_12 is ``make signoff`` in a clean clone of commit 25da85c (8 threads), started at 15:25 UTC,
then ``signoff run --release`` and ``make views`` in the same clone.
Its flow differs from pass_11's in one step: the leaf split of flow/cts.tcl copies a tree buffer,
fed from another tree buffer, once for each further group of its loads, in place of a new
sg13g2_buf_8 level below it (trial_10c in trials_10.rst).
It made 33 copies and 19 split buffers, as trial_10c did at the tree stage.

ECO
---

==================== ============ =============== ================ ==========================
ECO round            hold cells   nets changed    kept nets        worst after the route
                                                  rerouted
==================== ============ =============== ================ ==========================
shift                124          248             58 (7 clock)     hold +0.050 ns (shift)
function             59           398 (2 clock)   231 (9 clock)    setup +0.013 ns, hold +0.009 ns
electrical           0            8               27 (2 clock)     setup +0.010 ns
function, final      8            34              22 (2 clock)     hold +0.041 ns
shift, final wires   2            4               1                hold +0.050 ns (shift)
==================== ============ =============== ================ ==========================

The function round began at +0.196 ns of setup, repaired 124 slew, 11 capacitance and 5 fanout
violations (62 cells resized, 44 buffers) and 9 setup endpoints, and estimated +0.382 ns before its
route; after the route of its 398 nets and the 231 nets that the router moved with them, setup read
+0.013 ns.
In pass_11 the same round went from +0.006 to +0.340 ns and kept +0.312 ns after its route.

Sign-off
--------

``SIGNOFF FAIL fwdmod (not signed off): 29 passed; failed: clocks, rebuilt, record; not applicable:
frozen, levels``.

- clocks: ``slew/func/typ_1p20V_25C: 205.63 ps (at most 150),
  u_bin_map/u_bins/rd_data[18]$_DFFE_PP_/CLK; 1 of 6523 pins over``, the same in shift.
  That register hangs on the trunk net clknet_6_53_0_clk_core_regs with three leaf buffers, 380 um
  (x plus y) below the trunk's sg13g2_buf_16.
  In pass_11 the leaf split gave it a buffer of its own.
  In pass_12 the copy rule also took trunks, where only the registers among a net's loads are
  grouped: it copies the driver for every group but the first and leaves the first group on the
  driver, so a trunk with one register group kept its register.
  No net with more than eight loads passed the rule's input-net test; of the 33 copies, 29 were on
  leaf nets whose loads, all registers, spread over more than 250 um, and 4 on trunks.
- rebuilt: the committed views are pass_11's, and 5 of 7 differ from the ones built here (the
  abstract and the four Liberty models); the pin table and the spare map are equal.
- record: ``setup_slack_ns: 0.010401, recorded as 0.30657 (within 0.174)``.
  The worst setup path runs from u_cfg_regs/user_q[13] (command clock) to
  u_cfg_regs/core_rdata[21] (reply clock) through fanout buffers of the read multiplexer; its nets
  u_cfg_regs/_0958_ and _0611_ carry 309 and 328 fF at slow, against 233 and 237 fF in pass_11 on
  the same cells, after the function round's route.

Every other check passed, DRC and LVS among them.

============================== ======================================== ========================================
Figure                         pass_11                                  pass_12
============================== ======================================== ========================================
setup at slow                  +0.307 ns                                +0.010 ns (cfg_regs read multiplexer)
hold                           +0.033 ns (shift, fast), +0.037 ns       +0.041 ns (both modes, fast)
                               (function, fast)
electrical                     0 pins over                              0 pins over
clock-pin slew at typical      109.6 ps                                 205.6 ps (one register on a trunk)
IR drop                        0.32% (3.81 mV)                          0.31% (3.74 mV)
power                          69.2 mW                                  69.0 mW
cells, area                    63,042, 1,008,903 um2                    63,012, 1,008,485 um2
utilization                    56.9%                                    56.9%
============================== ======================================== ========================================

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         PASS, 8 chains, 1,035 shifts
reset-state        PASS, RTL and final netlist
clock-tree         PASS: 2.617 ns at slow (mean 2.227, skew 0.650), latest register
                   u_history/data_written[2]; 1.252 ns at fast (latest
                   u_history/slot_written[16]); macros 0.328 ns ahead at slow
utilization        PASS, 56.9%
current-density    PASS, 0.415 of the kit's DC limit (a VDD cell pin of Metal1)
sky130-counts      PASS, 6,523 flops and 56 clock gates in both
sky130-compare     PASS, equal over 39,131 core and 13,581 ring cycles of the workload
================== ==========================================================================

``signoff run --release`` on the same database gave the same verdict (29 passed; failed: clocks,
rebuilt, record), and ``make views`` ended without an error.
The run took 2 h 40 min to the end of the own checks.

The insertion delay at slow fell from pass_11's 2.722 ns to 2.617 ns, below pass_8's 2.643 ns.
The run's database was read outside sign-off with the same script as sign-off's clock-pin slew, at
typical on its SPEF: besides the register above, the clock pins of the seed gates 10 and 11 of
cfg_regs read 176 ps (117 ps in pass_11); sign-off judges register pins only.

Next: commit a6b8a10 copies leaf buffers only (every load a register) and gives a trunk's registers
their own buffers again; at the tree stage it reads 2.595 ns at slow with 29 copies and 38 split
buffers.
