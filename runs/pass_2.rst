pass_2: second full pass, frozen outline
=========================================

The frozen RTL (commit 53e6695) went through the flow of commit 110d5d1 to GDS (8 threads) and
through the whole sign-off (``--record``).
It differs from pass_1 in the outline fixed at RTL freeze (1487.52 x 2082.78 um core), the scan
outputs gated by scan_en, slew and capacitance repaired after the tree, the SRAM clock buffers
standing beside their taps, and the clk_core input of ``u_ring_clock_mux`` fed from an early tap.
Pictures: pass_2.png (placed cells, fill left out) and pass_2_route.png (routed signal wire per
5 um square).

Flow
----

======================================== ==================================================
Stage                                    Result
======================================== ==================================================
tree and repair                          252 hold buffers; 0.024 ns setup, 0.049 ns hold
                                         (placement parasitics); macros 0.33 to 0.43 ns
                                         ahead; ring tree behind the mux 0.94 ns
global route                             no overflow, 4.40 m of wire; flow estimate -0.817
                                         ns setup, -0.230 ns hold (pass_1: -1.589, -0.674)
detailed route                           no violation, no antenna violation
after fill                               61,556 cells and 8 macros, 56.0% utilization
======================================== ==================================================

A first try of this pass kept the stock repair at global route.
Its hold repair took 1,265 s, and the incremental route after it stopped::

  [ERROR GRT-0116] Global routing finished with congestion.

so the flow skips that repair again and leaves the routed database to the ECO stage.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 26 checks passed: lock, design, size, bench, coverage,
mutants, gatesim, equiv, rtl, structure, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, constrained, exceptions, sdc, goals and faults.
Power on the sustained workload is 68.2 mW (23.6 mW in the clock network), the static IR drop
0.32% (3.9 mV), and the routed wire 3.32 m.
The failures by class::

  FAIL  electrical   0 of 19 items passed
    fail slew/func/slow_1p08V_125C: 379 pins over; worst u_bin_map/write_q$_DFF_PN0_/D 5.781 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 115 pins over; worst u_synth_filter/hist_rd_frame[0]$_DFF_PN0_/Q 533.6 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_u_cfg_regs/reply_clk/X 16 (at most 8)
  FAIL  crossings    6 of 7 items passed
    fail other/u_ring_node.*: u_ring_node.*, scan_out: matches no crossing that an earlier entry has not taken
  FAIL  slack        35 of 42 items passed
    fail setup/func/slow_1p08V_125C: -3.4727 ns, u_cfg_regs/ctrl_run$_DFFE_PN0P_/Q to
         u_bin_map/ev_bin_conflict$_DFF_PN0_/D; 171 of 13544 endpoints miss, by 151.9 ns in all
    fail hold/func/slow_1p08V_125C: -0.16321 ns, u_ifft32/g_stage[4].result_re_q[14]$_DFF_PN0_/Q to
         u_history/u_bank3/g_macro.u_macro/A_DIN[30]; 10 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.14293 ns; 35 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.14293 ns; 79 endpoints miss
  FAIL  clocks       11 of 13 items passed
    fail slew/func/typ_1p20V_25C: 408.16 ps (at most 150), u_history/slot_written[1]$_DFFE_PN0P_/CLK; 5 of 6523 pins over

Against pass_1, the shift port skew (2.07 ns) and the shift removal misses (-1.78 ns) are gone,
shift hold went from -1.78 ns to -0.14 ns, and setup from -4.03 ns to -3.47 ns.
The crossing entry for scan_out matched nothing, because the gated scan outputs took the crossing
away; with the entry removed, crossings passes on this layout (run on its own).

The worst setup path still runs through gates that drive long routed wires::

     7  260.7055    1.3410    1.1965    5.3313 v fanout2792/X (sg13g2_buf_1)
     2  454.3640    5.7593    4.2824   10.5896 ^ u_bin_map/_2790_/Y (sg13g2_nor2_1)
     1  185.4105    2.3431    2.0291   13.2803 ^ u_bin_map/_2860_/Y (sg13g2_nor2_1)

The repair after the tree sees placement estimates only, and these nets are far longer once
routed, so the slew, capacitance and setup misses need a repair on the routed database.

Repair on the routed database
-----------------------------

``make eco`` extracted the routed database (OpenRCX, nominal), which read -2.471 ns setup and
-0.199 ns hold, and repaired it: 77 slew, 49 capacitance and 7 fanout violations (34 cells resized,
21 buffers in 129 nets), setup to -0.229 ns on one endpoint, and hold with 103 buffers.
Its detailed route of the changed nets then stopped::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1627.5) end=(0.96, 1627.08), layer Metal3 on net out_q[13]

on 54 wires of 53 nets, although the routed DEF that the stage started from holds no such
segment.
The stage is open, and pass_2's figures are those of the database before it.

Own checks
----------

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         pass: 8 chains (905 to 907 flops, ring 184)
reset-state        pass on the RTL and on the final netlist
clock-tree         FAIL at slow: insertion 2.813 ns (at most 2.7), mean 2.272 ns, skew 0.861
                   ns; macros 0.307 ns ahead on average; fast 1.326 ns (sign-off's parasitics)
utilization        56.0% after routing (clock, hold and antenna cells counted)
current-density    could not run: a VDD Metal1 segment of sign-off's currents at (12.00 to
                   15.84, 2079.00) lies on no grid shape that the script finds
sky130-compare     pass: equal over core cycles 30 to 39,160 and ring cycles 15 to 13,595
================== ==========================================================================

What failed or went unchecked
-----------------------------

- Setup, slew and capacitance on routed wires, and the ECO stage that would repair them.
- Hold at the macro inputs and shift hold, by up to 0.16 ns.
- clk_core insertion delay over 2.7 ns, and clock-pin slew over 150 ps at typical on 5 pins of
  the history's written-slot registers.
- The fanout of 16 on seven root buffers of gated trees, which the tree builder made.
- The grid's current density on this layout.
