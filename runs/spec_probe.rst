spec_probe: cycle facts of the RTL for the interface and the design plan
========================================================================

The probe bench ``scripts/probes/spec_timing`` (Verilator, the IHP wrappers and macro models) was
run on the RTL of commit 04f71b9 to give the interface and the design plan their cycle figures.
Transfers were measured over 24 ring phases (seeds 1 to 24), 288 transfers of each kind, or 72 of
each user-specific kind.
RTL simulation has no metastability, so each of the four handshake synchronizers can add one edge of
its receiving clock in silicon; that is stated in the interface and was not simulated.

R is the clk_ring edge that samples byte 11, K1 the first clk_core edge after the request rises and
J1 the first clk_ring edge after the acknowledge rises.

==================================================== ======== ============ ========== ===============
Access                                               take to  acknowledge  complete   acknowledge
                                                     ack      rises        at         seen low
==================================================== ======== ============ ========== ===============
CTRL write, LOADED write, bad address (stopped)      1        K1 + 3       R + 5      R + 7 to R + 8
STATUS read                                          2        K1 + 4       R + 5      R + 7 to R + 8
WORD or COEF read or write (stopped)                 4        K1 + 6       R + 6      R + 8 to R + 9
WORD read, COEF read or write (running: refused)     1        K1 + 3       R + 5      R + 7 to R + 8
bad address (running)                                1        K1 + 3       R + 5      R + 7 to R + 8
==================================================== ======== ============ ========== ===============

Held accesses while running: a register write (CTRL, SEED, LOADED) taken in any cycle of frame *f*
is applied in cycle 0 of frame *f* + 1 and acknowledged at edge 1; state(*u*) is written by the
memory at edge 3\ *u* + 2 and acknowledged at edge 3\ *u* + 4; frequency(*u*), *u* >= 1, at edge
3\ *u* - 2, acknowledged at 3\ *u*; frequency(0) at edge 94.
A word write taken in cycle 95 lands one frame later than a register write.
Every completion came at J1 + 2.

::

  (6, 7, 'ack_seen_down R+7', 'b1-asd 0', 'code 0')   (6, 7, 'ack_seen_down R+8', 'b1-asd -1', 'code 1')
  BUSY ... ack_seen_up=R+4 complete_edge=R+16 ... held_blocks=11 | B byte0 edge R+3 byte1 edge R+4 byte11 edge R+14 code 1
  SHORT write R=36, short packet of 2 bytes ..., then 200 idle ring cycles: ack_seen_up=R+4 complete=none ring_req_q=1
  RDATA ... read of WORD 12 with core reset low from R-40.0 ns for 100 ns: ... byte1 00111001 (result 3, read flag 1) bytes 4-11 aaaabbbbccccdddd
  from release R-60.00 ns: ... result 0, applied 1, ... req_up R+1
  from release R-49.64 ns: first ring edge after release R-1, result 3, applied 0, old kept 1, writes 0, abort edge R+1
  HELDCTRL E=640 ... second strobe at E+3 / SEQ cycle 643 strobe with no effect (run 0 running 0 on_grid 0)
  HELDCTRL E=977 ... held write applied (local_write) in cycle E+3 ..., ack E+4 / second strobe E+4: running now 1
  HELDSTOP kind state user 20 stop strobe E=385 fc(E)=55: applied stopped_access in cycle E+3 (macro samples at edge E+4), core_ack at edge E+6
  SYMEMPTY user 5 word taken at edge of frame cycle 13 (3u-2 + 0): ... sent
  SYMEMPTY user 5 word taken at edge of frame cycle 14 (3u-2 + 1): ... underrun
  SYMFULL user 5: T=729, sym_ready first sampled low at edge T+2, words taken in all 18
  SYMFULL pop of user 5 in cycle P=2156, frame cycle 16 ... sym_ready rises at edge P+2 (fc 18), so the next word is taken at edge P+3

Findings against the documents as they stood:

- The design plan gave the head-read cycle as 3\ *u* - 1; it is 3\ *u* - 2, and a word taken at
  edge 3\ *u* - 2 still counts for slot *u*.
- A short packet for this node holds back the completion of an outstanding transfer until the next
  first byte, and every packet for this node is busy until then.
- A read that completes refused or with bad address returns zero; an aborted read leaves the data
  of the read before it, since the ring node loads its read data only on a completion.
- A core reset released at or before clk_ring edge R - 2 leaves the packet executed once; a later
  release, or a reset still low at R, aborts it at R + 1 with nothing applied.
- A core reset 58 to 100 ns after byte 11 of a WORD write reported aborted for a write that the core
  had applied (71 of 360 points), so an aborted status does not mean that nothing was applied; this
  stands in signoff/pending (aborted-after-apply).
- A register write held at a stop strobe in cycle *E* is applied in cycle *E* + 3 when the frame
  counter in *E* is 93 or less, and at the frame start before that otherwise; a held state or
  frequency word is written by the memory at edge *E* + 4.

The interface and the design plan state these figures as of commit 5d18b53.
