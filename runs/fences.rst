fences: channel fences against the congestion of grt_4
=======================================================

Runs place_5 to place_8 and pass_1 changed only the floorplan and the stitching around the congestion that
grt_4 found in channels B and C, on the RTL of commit 53e6695 (8 threads each).
Each was judged at global placement or global route, after the clock tree.

place_5 put the wrappers of channels B to D into exclusive regions, with no group.
Global placement ignored them, the rotator again filled the channels, and global route after the
tree did not converge.
Its congestion report after 25 extra iterations::

  Counter({'V': 11114, 'H': 1394})
  1407 net:u_history/net#
  1202 net:clknet_#_#_#_u_rotator\/stage_clk[*]
   946 net:u_rotator/g_iteration[*].g_inner.x_q[*]

Most of the vertical overflow lay over the macros at x = 800 to 1,400 um, where no vertical layer
is free, so the nets of cells placed in the channels had to cross a macro.
The route was stopped.

place_6 gave each region a group, which global placement honours, and diverged::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
  to minimum,and the HPWL has significantly worsened.

The small region of channel C reached an overflow of 0.22 at iteration 160 and then rose while
the main region was still spreading.
place_7 widened channels B to D from 90 um to 110 um and lowered MAX_PLACE_STEP_COEF to 1.02.
Global placement then converged (channel C after 3,733 iterations), but detailed placement
failed::

  [INFO DPL-0034] Detailed placement failed on the following 59 instances:
  [INFO DPL-0035]  u_history/u_bank1/fanout7343

These were crossbar cells that global placement had left inside a fence, and repair buffers that
repair_design put there, none of them members, which could not leave the fence within the
displacement limit.
From place_8 on, the fences are removed right after global placement.

place_8 then routed globally after the tree with about 500 overflow, at x = 900 to 1,400 um and
y = 400 to 650 um, the rotator's gated clock nets and the bin buffer's nets crossing the pair A
macros, since channel A was not fenced and held rotator cells.
pass_1 fences channel A too, with both wrappers and the spreader, and routes globally with no
overflow (record pass_1.rst).

========================================= ========= ========= ========= ========= =========
Figure                                    place_5   place_6   place_7   place_8   pass_1
========================================= ========= ========= ========= ========= =========
channels fenced                           B to D    B to D    B to D    B to D    A to D
fence groups                              no        yes       yes       yes       yes
channels B to D (um)                      90        90        110       110       110
global placement                          done      diverged  done      done      done
detailed placement                        done      not run   failed    done      done
global route overflow after the tree      12,508    not run   not run   about 500 0
========================================= ========= ========= ========= ========= =========

place_5's global route was stopped after 25 extra iterations and place_8's after 18, both still
overflowing.
