Trials after pass_17: tree buffers across a memory
==================================================

pass_17 missed the 2.7 ns insertion limit of clk_core at slow: 2.997 ns to
u_sym_in/u_buffer/rd_data[26] on sign-off's parasitics (pass_17.rst).
The four level-6 buffers below clkbuf_4_7_0_clk_core_regs (6_28_0 to 6_31_0) stood at
x = 706 to 927 um, y = 658 to 671 um, in the channel between u_bin_map/u_bins and
u_synth_filter/u_coef, and drove leaf buffers at y = 249 to 410 um, in the channel between
u_sym_in/u_buffer and u_spreader/u_state.
On pass_17's final database (wire shapes read as scripts/probes/clock_neighbours.tcl reads them),
the nets of 6_28_0, 6_29_0 and 6_30_0 held 2,387, 2,640 and 1,791 um of wire and ran west to
x = 287, 335 and 273 um before turning back east; clknet_6_31_0 (1,330 um) ran east round the end
of the memory column instead (to x = 1,498 um).
The latest leaves had 0.83 ns of clock slew at their inputs.

Method
------

Each trial runs the tree stage (``do-cts`` of the stock flow, 7 threads) on pass_17's placement
(``3_place.odb`` of the working build, flow of 2675be4) with a changed ``flow/cts.tcl``, then one
global route without the stage's repairs (scripts/probes/grt_first.tcl), and reads every register
clock pin of clk_core at slow on the global route's parasitics (scripts/probes/clock_branches.tcl with
``GRT=1``, slow Liberty files, constraints/func.sdc).
The base row is pass_17's own tree-stage database read the same way.
This reading runs high against sign-off's: pass_17's global-route database after its repairs read
3.114 ns where sign-off's parasitics of the final database read 2.997 ns, and its registers below
clkbuf_6_60_0 2.749 ns against less than 2.581 ns there.
It is noisy as well: one route of the same region differs from another by up to 0.2 ns (6_31_0's
leaves read 2.771 ns in the base and 2.839 ns in trial_18a, where that buffer did not move).

========== ========= ========= ========= =========================================================
Run        latest    mean      over 2.7  change in flow/cts.tcl
========== ========= ========= ========= =========================================================
base       2.947 ns  2.331 ns  82        pass_17's tree (flow of 2675be4)
trial_18a  2.839 ns  2.339 ns  274       a tree buffer whose loads all lie across a memory (both
                                         L-shaped paths cross one) moves to their centre, deepest
                                         level first
trial_18b  2.777 ns  2.331 ns  143       18a, or loads all over 400 um away
trial_18c  2.812 ns  2.335 ns  125       18b, and with loads on both sides the far ones go to a
                                         copy of the buffer on the same input net
trial_18d  2.738 ns  2.323 ns  10        18b, with the tree builder's dummy loads not judged and
                                         removed when their buffer moves (taken, 8f33c96)
========== ========= ========= ========= =========================================================

Latest register below each level-6 buffer, ns (a dash: not among the 300 latest leaf drivers):

========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Run        6_28   6_29   6_30   6_31   6_60   6_61   6_62   6_56   6_52   6_53
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
base       2.760  2.745  2.947  2.771  2.693  2.675  2.562  2.524  2.499  2.586
trial_18a  2.538  2.718  2.498  2.839  2.763  2.756  2.765  \-     \-     \-
trial_18b  2.645  2.777  2.633  2.566  2.503  2.497  2.506  2.480  \-     \-
trial_18d  2.316  2.316  2.316  2.316  2.687  2.680  2.689  2.637  2.480  2.479
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

(trial_18d's four channel buffers are read together: the latest register of the channel, 2.316 ns at
u_sym_in/u_buffer/rd_data[25] below 6_29_0, from the full list of 1,303 leaf drivers.)

What the trials showed
----------------------

- In trial_18a, 6_28_0, 6_30_0 and 6_31_0 did not move: each had one of the tree builder's dummy
  load cells (clkload12 to clkload14) beside it in the bin-map channel, so not all of its loads lay
  across.
  6_29_0 moved and its leaves lost their slew (0.10 ns at their inputs), but the crossing then lay
  on clkbuf_4_7_0's net (0.48 ns of slew at 6_29_0's input), and its registers gained only
  0.03 ns.
- In trial_18b the rule also took buffers whose loads were all over 400 um away, among them
  clkbuf_6_56_0 and the root chain's delaybuf_32.
- Copies (trial_18c) moved the crossings up the tree, to nets of levels 3 and 4 (clkbuf_3_7_0's copy
  at (1,030, 1,513) um fed from clkbuf_2_3_1 at (1,320, 1,100) um), and made the history bank region
  the latest (2.812 ns).
- In trial_18d all four channel buffers moved, then clkbuf_4_7_0 followed them to (1,160, 359) um,
  so the one crossing is clkbuf_3_3_0's net from the channel mouth at (703, 522) um: 0.084 ns of slew
  at 4_7_0's input, and the channel's registers at 2.316 ns against a mean of 2.323 ns.
  On the bank side 6_60_0, 6_61_0, 4_15_0, 4_14_0 and clkbuf_3_7_0 moved above and between the
  banks; the latest register is u_history/slot_written[20] below clkbuf_6_58_0, 2.738 ns, against
  2.693 ns in the base for that region.
  Macro taps moved with them (macro_0, the bin-map memory, now hangs on clkbuf_leaf_5_clk_core; its
  clock leads the registers' mean by 0.291 ns on the placement estimate, against 0.319 ns).
  Worst slack after the tree stage's repair: setup +0.005 ns, hold +0.049 ns (pass_17: +0.005 and
  +0.051 ns).

trial_18d is taken into the flow (8f33c96); its full layout is judged in the next pass.
