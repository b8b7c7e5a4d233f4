place_1: first placement of the full RTL
========================================

The whole RTL at commit 6f6b4c7 was synthesized hierarchically (ABC area script, slow corner),
scan-replaced, floored on the macro column of the plan and placed with 8 threads.
The floorplan came out at 53.0% utilization on a 1453 x 2034 um core (height over width 1.399),
with 54,031 placed instances (placed picture: place_1.png).

The flow's report of detailed placement read::

  tns max -577.08
  wns max -3.82

The worst paths, grouped by start and end register (slack in ns, from the placed database with
placement parasitics)::

   -4.20 u_ifft32/g_stage.position_q -> u_ifft32/g_stage.g_general.imag_high_q
   -3.84 u_spreader/lookup_user -> u_sym_in/u_buffer/g_macro.u_macro/B_MEN
   -3.72 u_frame_seq/running -> u_ifft32/ifft_rd_en
   -1.95 u_synth_filter/first_pipe -> u_synth_filter/u_lane3/acc_i
   -1.90 u_frame_seq/running -> u_spreader/u_state/g_macro.u_macro/A_DIN
   -1.81 u_cfg_regs/command_addr_q -> u_cfg_regs/core_rdata
   -1.47 u_sym_in/skid_valid_q -> u_sym_in/write_ptr_q

Few of these are long arithmetic.
Most are one control register or decode that fans out to hundreds of loads, which placement-time
repair buffers with chains of sg13g2_buf_1 (the IFFT's twiddle select 2.5 ns before the
multiplier even starts, the run flag into the IFFT's controls, the filter's first-tap flag into
four lanes' accumulators, the ring address decode in front of the register read-back).
The input-buffer head read went from the spreader's register through the 32:1 pointer multiplexer
and the empty test to the macro's enable pins.

Fixes in the RTL, behaviour at every port unchanged (all twelve bench runs pass):
the twiddle is looked up one cycle ahead into registers; the IFFT, the spreader and each MAC lane
keep their own registered copies of the sequencer controls; the first-tap choice moved behind
the accumulator's adder, and the tap is Booth-recoded in front of its register; the ring address
is decoded into registered one-hot selects when a command is taken, and register reads take one
more cycle; the head read address and enable are registered in sym_in so that the macro pins are
driven from flops.

Not checked in this run: hold, the clock tree, global routing and congestion.
