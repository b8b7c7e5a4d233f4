pass_1: first full pass to GDS and the whole sign-off
=====================================================

The RTL of commit 53e6695 was taken through the flow of commit 1ed2b94 to GDS (8 threads):
scan replacement at the floorplan, channel fences for global placement, eight chains stitched
after global placement, the clock tree with the SRAM clocks on early taps, repair after the tree,
global and detailed routing on Metal2 to Metal5 with antenna repair, fill cells and the GDS.
The whole sign-off then ran in both modes at the slow, typical and fast corners
(``signoff run signoff/fwdmod.toml --record``, variant base).
Pictures: pass_1.png (placed cells, fill left out) and pass_1_route.png (routed signal wire per
5 um square, white to blue at half the tracks, red when full).

Flow
----

======================================== ==================================================
Stage                                    Result
======================================== ==================================================
placement                                58,764 instances, 54.2% of a 1470.72 x 2060.10 um
                                         core (cells and macros)
clock tree and repair                    342 hold buffers; slack 0.005 ns setup, 0.050 ns
                                         hold (placement parasitics, flow constraints)
global route                             no overflow, 4.35 m of wire, 154 antenna
                                         violations repaired to none
detailed route                           no violation after the final iteration, no
                                         antenna violation
after fill                               61,670 cells and 8 macros, 57% utilization
======================================== ==================================================

The flow's own report at global route read::

  worst slack max -1.589
  worst slack min -0.674

Sign-off
--------

The verdict was SIGNOFF FAIL: 26 checks passed, and slack, clocks, electrical and faults failed.
These checks passed: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, constrained, exceptions, sdc, goals.
Power on the sustained workload is 68.3 mW (23.8 mW of it in the clock network), the static IR
drop 0.27% (3.3 mV), and the routed wire 3.26 m.
The faults check failed only because the same-address patch no longer applied to sym_in; the
patch now follows sym_in, and faults passed on its own afterwards.
The failures by class::

  FAIL  electrical   1 of 19 items passed
    fail slew/func/slow_1p08V_125C: 293 pins over; worst u_bin_map/write_q$_DFF_PN0_/D 5.319 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 91 pins over; worst fanout5466/X 523.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_cfg_regs/reply_clk/X 16 (at most 8)
    fail slew/func/fast_1p32V_m40C: 10 pins over; worst u_history/u_bank0/g_macro.u_macro/B_ADDR[7] 1.08 ns (at most 0.38)
  FAIL  slack        32 of 42 items passed
    fail setup/func/slow_1p08V_125C: -4.0289 ns, u_history/data_written[0]$_DFF_PN0_/Q to
         u_synth_filter/u_lane1/x_q[14]$_DFF_PN0_/D; 206 of 13544 endpoints miss, by 264.1 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11692 ns, u_ifft32/hist_wr_index[3]$_DFF_PN0_/Q to
         u_synth_filter/hist_rd_frame[0]$_DFF_PN0_/SCD; 56 of 13420 endpoints miss, by 2.004 ns in all
    fail hold/func/slow_1p08V_125C: -0.094952 ns, the same path; 3 endpoints miss
    fail removal/shift/slow_1p08V_125C: -1.7842 ns, rst_ring_n to u_ring_reset/stage2_q$_DFF_PN0_/RESET_B
    fail hold/shift/slow_1p08V_125C: -1.7774 ns, ring_in_data[2] to u_ring_node/in_data_q[2]$_DFF_PN0_/D;
         80 of 13090 endpoints miss
  FAIL  clocks       9 of 13 items passed
    fail slew/func/typ_1p20V_25C: 204.69 ps (at most 150), u_history/u_bank2/read_pending_q$_DFF_P_/CLK; 4 of 6523 pins over
    fail port_skew/shift/slow_1p08V_125C/clk_scan: 2.073 ns (at most 1.2), u_ring_node/ring_out_valid$_DFF_PN0_/CLK
         at 4.295, mean 2.222; 104 of 6066 port registers over

The worst setup path runs from the history's written-slot mask through a chain of fanout buffers
to the lanes::

     8  481.8907    3.0414    2.0741    5.4050 ^ fanout7324/X (sg13g2_buf_1)
     5  174.3382    1.1003    1.7274    7.1324 ^ u_history/fanout7323/X (sg13g2_buf_1)
     2  278.0118    2.5818    2.2443   10.8741 v u_history/_0910_/Y (sg13g2_nand2_1)
     1  168.5475    2.1515    1.6516   13.5826 ^ u_history/_0914_/Y (sg13g2_a21oi_1)

The slew and capacitance failures and the setup failure have one cause.
repair_design ran only before the clock tree, on placement estimates, and this flow skipped the
stock repair at global route, so no buffer was sized or added for the routed wires.
The next run repairs the design after the tree and keeps the stock repair at global route.
The flow's own estimate at global route had shown the setup miss, and a standalone estimate from
the global-route database, which showed +1.32 ns, was wrong; only the flow's figure is taken
from now on.

The shift failures have another cause.
The tree builder took the clk_core input of ``u_ring_clock_mux`` for a plain sink and balanced it
with the registers, so in shift the ring tree behind the mux comes on top (2.07 ns after the
mean).
The next run feeds that input from an early tap of the clk_core tree, earlier by the ring tree's
latency (0.94 ns), as the SRAM clocks are.
The fanout misses are the root buffers of seven gated trees (16 loads); they are the tree
builder's and are not yet understood.

Own checks
----------

On the final netlist of this pass (6_final.v) and its layout:

================== ==========================================================================
Check              Result
================== ==========================================================================
scan-shift         pass: 8 chains (905 to 906 flops, ring 184), every bit back after its chain
                   length
reset-state        RTL pass; netlist FAIL: scan_out[6] unknown from 8.84 us, since chain 6
                   ends on a flop that loads memory data. The next run drives each scan_out
                   through an AND gate with scan_en, so it is low in functional mode as the RTL
                   ties it
clock-tree         FAIL at slow: insertion 2.988 ns (at most 2.7), mean 2.273 ns, skew 1.083
                   ns; macros 0.260 ns ahead of the registers on average; fast 1.453 ns
                   (sign-off's parasitics)
utilization        54.2% after placement (888,486 um2 of cells, 753,322 um2 of macros)
current-density    pass: 0.340 of the kit's DC limit at most, on a VDD Metal1 rail (sign-off's
                   IR currents)
================== ==========================================================================

Hold repair on the routed database
----------------------------------

The flow variant eco (``make eco``) repaired hold on the routed database with extracted
parasitics: 170 endpoints, 153 cells added and 306 nets routed again.
It does not touch setup.

What failed or went unchecked
-----------------------------

- Setup, slew and capacitance, from the missing repair after routing (above).
- Shift-mode hold and removal at the ring domain, and the shift port skew.
- clk_core insertion delay over 2.7 ns, and clock-pin slew over 150 ps at typical on 4 pins.
- The four-state reset run on the netlist, through scan_out.
- The sky130 comparisons ran apart from this pass (the design plan, Size).
- The stricter antenna deck for the macros' pins was not run.
