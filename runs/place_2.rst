place_2: placement after the RTL timing fixes
=============================================

The RTL with the fixes of place_1 was synthesized and placed on the same floorplan settings
(8 threads). Synthesis gave 54,499 cells and 6,518 flops with 56 clock gates; placement holds
53,808 instances at 54% utilization (picture: place_2.png).

The flow's report of detailed placement read::

  tns max -23.68
  wns max -1.33
  clk_core period_min = 10.01 fmax = 99.91

The remaining paths (slack in ns, placement parasitics)::

   -1.52 u_frame_seq/reload -> u_spreader/samp_q_q
   -1.03 u_frame_seq/reload -> u_spreader/samp_i_q
   -0.91 u_ifft32/g_stage.g_general.real_low_bottom_q -> u_ifft32/g_stage.result_re_q
   -0.87 u_ifft32/g_stage.g_general.imag_low_bottom_q -> u_ifft32/g_stage.result_im_q
   -0.36 u_frame_seq/reload -> u_sym_in/read_ptr_q
   -0.12 u_frame_seq/strobe_q -> u_spreader/samp_phase

========================== ========= =========
Figure                     place_1   place_2
========================== ========= =========
WNS (ns)                   -3.82     -1.33
TNS (ns)                   -577      -23.7
endpoints below -0.43 ns   hundreds  about 10
placed instances           54,031    53,808
========================== ========= =========

The reload flag still reaches the chip sample's sign through the seed multiplexer in one cycle,
and the IFFT's final adder of the two-cycle product is one carry chain too long.
Both are fixed in the RTL for the next run.
Not checked: hold, the clock tree, global routing and congestion.
