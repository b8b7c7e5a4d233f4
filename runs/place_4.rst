place_4: placement of the CI run on commit 53e6695
==================================================

This is the flow of a CI run (``.ci/run``) on a clean clone of commit 53e6695, whose RTL differs
from place_3 only in the spreader's sample gating.
Placement holds 54,683 instances at 54% utilization (picture: place_4.png).

The flow's report of detailed placement read::

  tns max -2.22
  wns max -0.31
  clk_core period_min = 8.99 fmax = 111.29

The paths left below zero (slack in ns, placement parasitics)::

   -0.47 u_spreader/u_state/rd_data -> u_sym_in/read_ptr_q
   -0.00 u_spreader/seed_user -> u_spreader/samp_q_q

The cut decode no longer reaches the sample registers.
The worst path is now the pop decision of the one-cycle state update, from the state word in the
wrapper's read register through the end-of-word test to the read pointer of the user's FIFO in
sym_in, whose registers sit beside the input buffer at the other end of channel A.
It is the state update that the plan says cannot be pipelined, and its placement (the read
pointers near the state memory's data pins) is the next thing to try.

The same CI run passed the model test, the case check, the bench with coverage and mutants, the
placed checks in both modes, the floorplan check and the early sign-off run.
Its lanes-check step failed, because the elaboration error was reported as a warning; that was
fixed in the Makefile (commit 2481c77).
Not checked in this run: hold, the clock tree, global routing and congestion.
