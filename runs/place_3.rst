place_3: placement within 5% of the period
==========================================

The RTL after the second round of fixes (the IFFT's split twiddle product and registered Booth
digits, the bin table's one-hot read, the spreader's slot terms and sym_in's registered head read
and full flags) was synthesized and placed with the same settings (8 threads).
Synthesis gave 55,377 cells, 6,523 flops and 56 clock gates; placement holds 54,674 instances at
54% utilization (picture: place_3.png).

The flow's report of detailed placement read::

  tns max -1.56
  wns max -0.41
  clk_core period_min = 9.09 fmax = 109.98

That is within 5% of the 8.68 ns period (-0.43 ns), with scan flops, clock gates, 5% OCV and
260 ps uncertainty in.
The only paths left below zero (slack in ns, placement parasitics)::

   -0.59 u_frame_seq/strobe_q -> u_spreader/samp_q_q
   -0.56 u_frame_seq/strobe_q -> u_spreader/samp_i_q

They run from the epoch strobe's pin register through the cut decode of frame_seq, which must act
in cycle E, into the gating of the chip sample data.
The flush now reaches only the sample's valid flag, and the data registers take the slot's own
registered terms (commit after this run).

========================== ========= ========= =========
Figure                     place_1   place_2   place_3
========================== ========= ========= =========
WNS (ns)                   -3.82     -1.33     -0.41
TNS (ns)                   -577      -23.7     -1.56
synthesized cells          54,420    54,499    55,377
placed instances           54,031    53,808    54,674
========================== ========= ========= =========

Not checked in this run: hold, the clock tree, global routing and congestion.
