Forward-link modulator: design plan
===================================

``fwdmod`` spreads, rotates and channelizes 32 users into one composite baseband stream.
Each user owns one bin of a 32-bin synthesis bank that is oversampled by two, so one bank frame
carries one chip of every user and gives 16 composite samples.
The block is a second source on IHP SG13G2 of a sky130 part that stays in production.
The same RTL builds for both kits, and only the memory and clock-cell wrappers differ.

The clock is clk_core at 115.2 MHz.
A frame is 96 cycles, which is 384 filter taps over four MAC lanes.
A user slot is three cycles, and one output sample leaves every six cycles, so the output rate is
19.2 Msps and every user runs at 1.2 Mchip/s.
Configuration arrives on a byte-wide register ring on its own clock, clk_ring at 40 MHz.

Units
-----

The units are listed in data-flow order.

============== ====================================================================== ==========================
Module         Function                                                               Memory
============== ====================================================================== ==========================
sym_in         pin registers and skid register of the symbol bus, 32 FIFO pointer      input buffer 512x32 2P
               pairs (16 words a user), writes and reads the input buffer
frame_seq      epoch register, frame and slot counters, restart sequence
spreader       state-memory port schedule, long codes, NCO, symbol position, chip      user state 64x64 1P
               mapping and gain, write-back
rotator        16-stage CORDIC, angle from NCO phase and bin phase ramp
bin_map        user-to-bin table, bin writes, written-bin masks                       bin buffer 256x32 2P
ifft32         32-point radix-2 streaming IFFT of the finished half
history        written-slot mask, bank-to-lane crossbar                               4 banks 256x32 2P
mac_lane       complex-by-real multiply-accumulate (four instances)
synth_filter   lane and coefficient schedule, lane sum, rounding, saturation,         coefficients 256x48 1P
               output registers
ring_node      ring byte parser and forwarder on clk_ring, ring end of the handshake
cfg_regs       core end of the handshake, registers, seeds, status
============== ====================================================================== ==========================

The wrappers are ``mem_2p``, ``mem_1p``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
``reset_sync``, one module each and one file per kit (``rtl/ihp``, ``rtl/sky130``).
The build variable ``KIT`` (``ihp`` or ``sky130``) picks the files.
No other file names a kit cell.

Lane count
~~~~~~~~~~

The parameter ``LANES`` of ``fwdmod`` sets the MAC lanes and history banks.
Only 4 is built, and an elaboration check rejects any other value.
At 3 lanes a frame takes 128 cycles (14.4 Msps, below the target), and the three banks hold exactly
the 24 frames that one output reads, so the frame being written has no free slot.
At 6 lanes a frame takes 64 cycles, so a user slot would be two cycles, and the single-port state
memory needs three accesses for each user.
A 48-bit coefficient word also holds only four 12-bit taps.

Frame and slot schedule
-----------------------

Cycles are counted in clk_core.
Cycle *n* is the cycle that begins at rising edge *n*.
A memory access "in cycle *c*" means that the macro samples its inputs at edge *c*, so the request
is driven during cycle *c* - 1, and the wrapper's read register is loaded at edge *c* + 1.

The frame counter runs 0 to 95.
Slot *u* (user *u*) takes cycles 3\ *u* to 3\ *u* + 2.
The state memory port is busy in every cycle of a running frame:

========= ======================================= ==============================================
Cycle     Port access                             Result
========= ======================================= ==============================================
3u        read state(u)                           state register valid in cycle 3u+1
3u+1      read frequency((u+1) mod 32)            frequency register valid from cycle 3u+3
3u+2      write state(u)                          data computed in cycle 3u+1
========= ======================================= ==============================================

The write-back data is computed in cycle 3\ *u* + 1 from the state register and the frequency
word of user *u*, which was read in slot *u* - 1, and goes straight to the macro's data input.
This update is the one path that cannot be pipelined.
The frequency field of the frequency word lies in the same bits as the phase field of the state
word, so both adder operands leave the same data pins.
Before slot 0 of the first frame after every start, one lead-in cycle reads frequency(0).

The input buffer head word of user *u* is read in cycle 3\ *u* and used in cycle 3\ *u* + 1
beside the state register.

Memory word layouts
~~~~~~~~~~~~~~~~~~~

State word, at address *u*:

======= ============ ==================================================
Bits    Field        Meaning
======= ============ ==================================================
63:40   phase        NCO phase, unsigned, 2\ :sup:`-24` turn
39:36   symbol       symbol index in the current data word (0 to 15)
35:29   chip         chip count in the current symbol
28:14   code_i       I long-code register (15 bits)
13:0    code_q       Q long-code register (14 bits)
======= ============ ==================================================

Frequency word, at address 32 + *u*:

======= ============ ==================================================
Bits    Field        Meaning
======= ============ ==================================================
63:40   frequency    NCO step a frame, two's complement, 2\ :sup:`-24` turn
39:32   doppler      coarse Doppler step a frame, 2\ :sup:`-8` turn
31:18   gain         chip amplitude, unsigned (0 to 16383)
17:15   sf_log2      spreading factor 2\ :sup:`sf_log2` (1 to 128)
14      enable       user transmits
13:0    reserved     written as zero, ignored
======= ============ ==================================================

A seed register holds 29 bits in the positions of bits 28:0 of the state word (code_i seed in
28:14, code_q seed in 13:0).

Coefficient word *a* = 6\ *m* + *s* (*m* = 0 to 15, *s* = 0 to 5) holds the taps
h[*m* + 16(4\ *s* + *l*)] for lane *l* = 0 to 3 in bits 12\ *l* + 11 to 12\ *l*, as 12-bit
two's complement.
Words 96 to 255 are not read by the filter.

Spreader
~~~~~~~~

For each running slot of an active user the spreader computes, from the state word *S*, the
frequency word *F* and the head word *D* of the user's FIFO:

#. In the first frame after an epoch restart (the reload frame), *S* is replaced by phase 0,
   symbol 0, chip 0 and the user's seed.
#. Code chips are the top bits, ``ci = code_i[14]`` and ``cq = code_q[13]``.
   The codes step as Fibonacci registers, shifting left with the feedback entering bit 0:
   code_i with ``code_i[14] ^ code_i[13]`` (x\ :sup:`15` + x\ :sup:`14` + 1), and code_q with
   ``code_q[13] ^ code_q[12] ^ code_q[11] ^ code_q[1]`` (x\ :sup:`14` + x\ :sup:`13` +
   x\ :sup:`12` + x\ :sup:`2` + 1).
   A zero seed gives a constant code.
#. The data bits are ``di = D[2*symbol]`` and ``dq = D[2*symbol + 1]``.
   The chip sample is I = (di ^ ci) ? -gain : +gain and Q = (dq ^ cq) ? -gain : +gain.
#. The rotation angle is taken from the phase before the update.
   The new phase is phase + frequency, modulo 2\ :sup:`24`.
#. The chip count steps.
   When it reaches 2\ :sup:`sf_log2` - 1 it returns to 0 and the symbol index steps.
   A count above 2\ :sup:`sf_log2` - 1, left by a state-word write or by a smaller sf_log2, counts
   on to 127 and wraps to 0 without a symbol step.
   When symbol 15 ends, the head word is popped from the FIFO and the next word starts at symbol 0.
#. Underrun: if the FIFO is empty when the slot needs its head word, the sample is zero, symbol
   and chip return to 0, and the user's underrun bit is set.
   The codes and phase still step.
   Since a word is popped only when its last symbol ends, this happens at symbol 0, chip 0,
   unless a ring write of the state word has set another position.
#. A user whose enable bit is 0 steps its codes and phase, keeps its symbol position, pops nothing
   and writes nothing to the bin buffer.
#. An inactive user (active flag 0) is skipped.
   Its words are read but reach no control logic, it pops nothing, writes nothing to the bin buffer
   and has no write-back, so its state word is left as loaded.

The FIFO emptiness of user *u* is judged when the head read is requested, in cycle 3\ *u* - 2, so a
word taken at rising edge 3\ *u* - 2 or earlier counts for slot *u* and one taken at edge 3\ *u* - 1
does not (user 0: edge 94 of the frame before, or *T0* - 2 after a start).
The head is read only when the FIFO is not empty, so a read never meets the write of the same
address.

Rotator
~~~~~~~

The angle, in 2\ :sup:`-16` turn, is

  a = phase[23:8] + 256 * ((e * doppler) mod 256) + 32768 * (k[0] & f[0])   (mod 65536)

where *e* is the frame index since the last epoch (8 bits, wraps), *k* the user's bin and *f* the
frame number since the last start.
The last term is the bank's frame-phase correction, (-1)\ :sup:`kf` for a hop of half the bin count.

The CORDIC works on 18-bit two's complement *x*, *y* and *z*.
A first stage rotates by the quadrant ``a[15:14]``: 0 gives (I, Q), 1 gives (-Q, I), 2 gives
(-I, -Q) and 3 gives (Q, -I), with ``z = a[13:0]``.
Fifteen iterations *i* = 0 to 14 follow.
With *d* = +1 where *z* >= 0 and -1 otherwise:

  x' = x - d (y >>> i),   y' = y + d (x >>> i),   z' = z - d A[i]

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1
(round(2\ :sup:`16` atan(2\ :sup:`-i`) / 2 pi)).
The results are x >>> 1 and y >>> 1 as 16-bit I and Q.
``>>>`` is an arithmetic shift, which rounds toward minus infinity.
The CORDIC gain (1.6468) and the final shift leave the magnitudes of I and Q below 19,100 for any gain.

Bin buffer and IFFT
~~~~~~~~~~~~~~~~~~~

Frame *f* writes half *f* mod 2 of the bin buffer, at word address 32(*f* mod 2) + *k*, with I in
bits 31:16 and Q in 15:0.
Each half has a 32-bit written-bin mask.
The mask of half *f* mod 2 is cleared in cycle 0 of frame *f*, and both masks are cleared at every
start.
A bin whose mask bit is clear is read as zero.
When two transmitting users are mapped to one bin, the later slot (the higher user number) wins
and the ``bin_conflict`` status bit is set.

The IFFT of frame *f* starts once the last bin write of frame *f* is done, which is before cycle
96\ *f* + 114.
It computes, as a 32-point radix-2 decimation-in-frequency transform, stage *t* = 0 to 4 with span
*h* = 16 >> *t*: for every group start *b* and *i* = 0 to *h* - 1,

  X'[b+i] = (X[b+i] + X[b+i+h]) >>> 1
  X'[b+i+h] = ((X[b+i] - X[b+i+h]) W) >>> 15

on the real and imaginary parts, where W = C + jS is entry *i* x 32 / (2\ *h*) of the twiddle
table below and the complex product is (dr C - di S) + j(dr S + di C) computed exactly.
After the last stage, position *p* holds sample x[bitrev5(*p*)].
The result is about (1/32) sum X[k] exp(+j 2 pi k n / 32).
Every intermediate value fits 16-bit two's complement.

==== ====== ====== ==== ====== ======
i    C      S      i    C      S
==== ====== ====== ==== ====== ======
0    16384  0      8    0      16384
1    16069  3196   9    -3196  16069
2    15137  6270   10   -6270  15137
3    13623  9102   11   -9102  13623
4    11585  11585  12   -11585 11585
5    9102   13623  13   -13623 9102
6    6270   15137  14   -15137 6270
7    3196   16069  15   -16069 3196
==== ====== ====== ==== ====== ======

History and synthesis filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame *f* of the IFFT is written to bank *f* mod 4, slot (*f* / 4) mod 8, at word address
32 x slot + *n*, and is complete before cycle 96\ *f* + 190.
A 32-bit written-slot mask (bit *f* mod 32) is cleared at every start and set when a frame is
written, and a slot whose bit is clear is read as zero.

Output frame *F* is computed from cycle 0 of frame *F* + 2.
Its sample *m* (0 to 15) is

  y[m] = sat16((sum over j = 0..23 of h[m + 16j] x_(F-j)[(m + 16j) mod 32] + 512) >>> 10)

on I and Q alike, with exact products and sum, where x_g is zero for a frame that has not been
written since the last start.
Over six cycles *s* = 0 to 5, lane *l* takes tap *j* = 4\ *s* + *l*, which reads bank
(*F* - *l*) mod 4 at sample index *m* + 16(*l* mod 2).
The four lanes therefore never read one bank in one cycle, across frame boundaries too, and one
coefficient word serves all four lanes.
The first 23 output frames after a start are those of a filter that starts from zero history.

Output timing
~~~~~~~~~~~~~

With *T0* the first cycle of frame 0 after a start, sample *m* of output frame *F* is presented
with ``out_valid`` = 1 in cycle *T0* + 204 + 96\ *F* + 6\ *m*.
``out_valid`` is high in no other cycle.
``out_i`` and ``out_q`` hold the last sample while ``out_valid`` is low, and are zero after reset.

Epochs, starts and cuts
~~~~~~~~~~~~~~~~~~~~~~~

The epoch strobe is registered at its pin.
A strobe is the first cycle in which the registered strobe is high after a cycle in which it was
low.
Call the cycle in which the registered strobe is first high *E*, so the pin was high at edge *E*.
Let *c* be the frame counter in cycle *E*.

==================================== ==========================================================
Case at cycle E                      Outcome
==================================== ==========================================================
stopped, run bit 0                   none
stopped, run bit 1                   start, *T0* = *E* + 3
running, run bit 0                   stop: downstream units cleared, frames stop at *E* + 3
running, run bit 1, c = 93           on grid: frame timing unchanged, the next frame (at *E* + 3)
                                     is a reload frame and the epoch frame index returns to 0
running, run bit 1, c /= 93          off grid: the frame is cut, ``epoch_cut`` is set, *T0* = *E* + 3
within two cycles after an           ignored, ``epoch_ignored`` is set
earlier strobe, ignored or not
==================================== ==========================================================

A start, a cut and a stop clear, at edge *E* + 1, every unit after the spreader: rotator contents,
bin masks, IFFT, history mask and frame number, the filter and ``out_valid``.
They leave ``out_i`` and ``out_q`` unchanged.
In a cut the slot in progress completes: user *u*'s write-back happens if its state read was in
a cycle before *E* (3\ *u* < *c*), and its sample is discarded.
Cycle *E* + 2 is the lead-in read of frequency(0), and *E* + 3 is cycle 0 of frame 0.
A stop completes the slot in progress in the same way and starts no frame.
The frame number and the epoch frame index of a frame hold their new values from its cycle 0.
After a start or a cut, frame 0 is a reload frame, the frame number and the epoch frame index
are 0, and ``out_valid`` stays low until *T0* + 204.
The input FIFOs are not touched.

The run bit is read only at a strobe, so output timing after a start depends on clk_core inputs
alone and not on synchronizer phase.

Configuration while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the bank runs, a ring write is held by the core until cycle 0 of the next frame.
Register writes (bin map, active flags, seeds) are applied in that cycle.
A state-word write of user *u* replaces the user's write-back in that frame, so the user's sample,
pop and bin write in that frame still follow the old state and the next frame starts from the
written word.
A frequency-word write replaces that word's read in that frame, and the frequency register loads
the written word.
For user *u* >= 1 the word is first used in that frame, and for user 0 (read in cycle 94) in the
next.
A write that reaches the core within a few cycles of a frame boundary can land in either frame,
depending on synchronizer phase.
A state- or frequency-word write held for a frame that is cut before the user's slot is applied at
that slot of frame 0 after the cut, so a state word replaces the reload frame's write-back.
While stopped, every write is applied at once.
A write still held when a stop strobe comes in cycle *E* is applied at a frame start before *E* + 3
if one comes, and otherwise once the bank has stopped: a register write in cycle *E* + 3 and a state
or frequency word in cycle *E* + 4.
So with the frame counter at 93 or less in cycle *E*, a strobe in cycle *E* + 4 sees a held CTRL
write and one in cycle *E* + 3 does not.

Coefficient words are written and read only while stopped, since the filter reads the memory in
every cycle of a running frame.
A 96-bit written-word mask, cleared by core reset, makes a coefficient word that has not been
written since then read as zero by the filter, so power-up contents never reach the output.
A ring read of COEF is not masked and returns the memory word.
A coefficient access while running is refused with a status.

Clocks, resets and modes
------------------------

========= ========= ====== ============ ========================== ====================
Clock     Port      Mode   Period       Setup / hold uncertainty   Relation
========= ========= ====== ============ ========================== ====================
clk_core  clk_core  func   8.68 ns      260 / 50 ps
clk_ring  clk_ring  func   25 ns        750 / 50 ps                asynchronous
clk_scan  clk_core  shift  40 ns        260 / 50 ps
========= ========= ====== ============ ========================== ====================

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1).
In test mode a ``clock_mux`` puts the ring domain on clk_core, so that shift runs on one clock,
the reset synchronizers are bypassed and the macro enables are held off.

Each domain has its own active-low reset, asserted asynchronously and released through a
``reset_sync`` at the second rising edge of its clock after the input rises.
Every flop has an asynchronous reset except the held data registers of the ring handshake, which
must keep their contents through a reset of the other side, and the read-data registers
(``rd_data_q``) and read-pending flops (``read_pending_q``) of every ``mem_1p`` and ``mem_2p``
wrapper in both kits, which no reset reaches.
Each reset also enters the other domain through a ``reset_sync`` of that domain, so it asserts
there at once and is seen for at least two edges of that clock.
The minimum length of either reset is 75 ns (three clk_ring periods, eight clk_core periods).

The ring reaches the core through one four-phase request/acknowledge handshake:

#. The ring node loads the held address, data and read flag, only while its request and its
   synchronized acknowledge are both low, and then raises the request.
#. The core synchronizes the request, takes the held registers into its own, applies the
   access (at once, at the next frame boundary or at the user's slot), loads the held read data
   and its status, and raises the acknowledge.
#. The ring synchronizes the acknowledge, takes the read data and status, and drops the
   request.
   The core then drops the acknowledge.

Either reset clears both ends.
A reset of the core while a request is up makes the ring drop the request and report the
transfer as aborted, so a transfer is either applied once with its own data or not at all.
The crossings are the request, the acknowledge, the held data qualified by them, the two reset
status signals and the reset synchronizers.

Scan
~~~~

Full scan with eight chains is stitched by placement and shifted at 25 MHz on clk_core.
The ring domain's flops form a chain of their own, so no chain changes clock tree, and no chain
ends on the first stage of a synchronizer.
The scan ports are declared in the RTL and ``scan_out`` is tied low until insertion.

Clock gates
~~~~~~~~~~~

``clock_gate`` (sg13g2_slgcp_1 on IHP, sky130_fd_sc_hd__sdlclkp_1 on sky130, test enable on
``scan_en``) is instantiated in the RTL where a group holds for many cycles: each seed register,
the configuration registers, the rotator stages, the IFFT, and the MAC lanes while the bank is
stopped.
Both netlists therefore have the same clock gates.

Floorplan
---------

The outline is a rectangle 1.4 times as tall as it is wide, with the long edge west, sized so that
placed cells and macros fill 53% of the core.
The first full pass (run pass_1, the table of runs) placed 888,486 um2 of cells (58,764
instances, scan flops, ties and repair buffers included) beside 753,322 um2 of macros.
At 53% that gives the outline that is fixed at RTL freeze:

=============== ====================== ======================================================
Item            Size (um)              Note
=============== ====================== ======================================================
core            1487.52 x 2082.78      3,099 sites by 551 rows, 1.400:1, 3,098,193 um2
die             1507.68 x 2105.46      core margin of 10.08 um (21 sites) and 11.34 um (3 rows)
=============== ====================== ======================================================

Until the freeze the core was sized at the floorplan from the scan-replaced cells; pass_1 ran on a
1470.72 x 2060.10 um core, at 54.2% after placement.
The fixed outline comes to 51.4% at the floorplan, before the placer's repair buffers.

Macros
~~~~~~

The eight macros stand in one column against the east edge, in face-to-face pairs that follow the
data from south to north.
The lower macro of a pair is mirrored (MX) so that its pins face north, the upper one is R0 with
its pins facing south, and the channel between them holds the logic of both.
The backs of neighbouring pairs are 15 um apart.

==== ================ ======== ===============================================================
Pair Lower (MX)       Channel  Upper (R0) and channel content
==== ================ ======== ===============================================================
A    input buffer     200 um   user state; both wrappers and the spreader
B    bin buffer       110 um   coefficients; both wrappers
C    history 0        110 um   history 1; both wrappers
D    history 2        110 um   history 3; both wrappers
==== ================ ======== ===============================================================

A wrapper holds the macro's capture registers, enables and ties.
Each channel is a fence for global placement, which keeps the rotator, the IFFT and the crossbar
in the west strip, so that no net has to cross a macro (the macros block Metal1 to Metal4, and
Metal5 runs only east to west).
The fences are removed after global placement, so that legalization and the later repairs can
place buffers in the channels.
Soft blockages 20 um into the west strip keep the channel mouths clear.
Channels B to D were widened from the planned 90 um to 110 um, since a full fence diverged in
global placement at 90 um.
Every macro has a halo of 10 um, and 15 um behind its back.

Ties of neighbouring pins of one macro are shared, up to Liberty's fanout limit of 8, in their
order along the macro edge, which removes 1,646 of the stock flow's one-per-pin ties.

Pins
~~~~

The west edge carries both buses, south to north in the framer's order (interface, Ports):
the symbol bus centred on channel A, clk_core and rst_core_n at mid-height, the composite bus
centred on channel D.
The ring, clk_ring, rst_ring_n and epoch_strobe are on the north edge over the north-west
corner, and the scan ports are on the south edge, each chain's input and output side by side.
Signal pins are on Metal2 and Metal3, 10 um apart.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, Metal5 straps east to west and TopMetal1 straps north to south, which
are the block's supply pins.
Over logic a Metal5 strap pair (2 um) repeats every ten rows, each strap centred on a rail of its
own net.
TopMetal1 straps are 6 um wide at a pitch of 100 um.
Over each macro, 4 um Metal5 straps lie on the macro's VDD! and VDDARRAY! bands as its
orientation places them, and cross its Metal4 supply stripes.
TopMetal2 is left to the chip.

Clock tree
~~~~~~~~~~

The tree of clk_core is built from its west pin with leaf clusters of at most 8 sinks within
60 um, and buffers at most 200 um apart on the trunk, within Liberty's fanout limit of 8.
The SRAM clock pins are taken off the net while the tree is built, so that the tree builder
neither balances them with the registers nor pads other branches to match them.
Each macro then gets a buffer of its own, fed from the nearest buffer of the ungated tree whose
arrival is 0.5 to 0.65 ns before the registers' mean and which drives at most six loads.
The new buffer stands beside its tap and drives the long wire to the macro.
The ring domain's tree starts behind ``u_ring_clock_mux``.
Its clk_core input is fed the same way, earlier than the registers' mean by the latency of the
ring tree behind the mux (about 0.9 ns), so that in shift the ring flops are clocked with the
core's.
Once the tree stands, a tree buffer whose loads all lie across a memory from it (both L-shaped
paths to each load cross a memory) or more than 400 um away moves to the centre of its loads, the
deepest level first, so that a buffer whose loads have all moved follows them; the tree builder's
dummy loads on its net are not judged and are removed with the move.
The tree builder leaves such buffers in one channel of the macro column driving leaves in another,
and each of their nets then runs round the end of the column through the crowded channel mouths
(run pass_17: four level-6 buffers in the bin-map channel drove the leaves of the input-buffer
channel over 1,300 to 2,600 um of wire, with 0.83 ns of clock slew at the leaves); once they move,
only the net of the buffer above them makes the crossing (runs/trials_18.rst).
Then any clock net with more than eight loads, and any net that carries
registers over more than 250 um, gets a buffer for each group of at most eight nearby loads,
since the tree builder leaves the roots of small gated trees with 16 loads and hangs a few
registers straight on long trunk nets.
Clock gates stay on their trunk net, and only the registers move to the new buffers.
Where the net's driver is itself a buffer fed from a tree buffer, and the net that feeds it keeps at
most eight loads, the driver is copied on that same input net in place of a new buffer level, one copy
at the centre of each group: on a leaf net, whose loads are all registers, for each group but the
first, which stays on the driver; on a trunk, for each group of its registers, so that none stays on
the trunk.
No level is then added below a branch that the tree builder has balanced (the latest registers of
pass_9, pass_11 and pass_13 sat below such added levels, and pass_12, which left one register on a
trunk, read 206 ps of clock slew there).
A group of sinks more than 400 um from its driver gets a buffer at its centre, with one more every
800 um on the way, since a register hung on a trunk 550 um from its driver saw 243 ps of clock slew
at typical (run pass_5); the tree's own legs are left as built, because buffers on them added
insertion delay where the wires detour round the macro column.
The tree builder delays the register tree's root by a chain of buffers to meet the gated trees;
one buffer of that chain is taken off (``CTS_REGISTER_DELAY_REMOVE``), which moves the register
tree earlier against the gated trees and keeps the latest register under the 2.7 ns insertion
target, and the paths between the trees are left to the timing repairs.
The constraints are read again once the tree is built, so that the port budgets count from the
registers' mean arrival, and slew, capacitance and timing are repaired there at both corners.

Repair and parasitics
~~~~~~~~~~~~~~~~~~~~~

The flow estimates wires with per-layer resistance and capacitance fitted to sign-off's
extraction (Metal2 to Metal5 at 0.125 to 0.185 fF/um and 0.44 ohm/um, 20 ohm a cut), with
capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast) and a further 10% at slow,
which brings the global-route estimate of the worst endpoints to within about 10% of sign-off.
Slew, capacitance and setup are repaired at global route.
Hold is repaired on the routed database, on parasitics extracted as sign-off extracts them, in four
rounds (``make eco``): shift hold, where the ring registers run on clk_core and the ring-to-core paths
get a hold check; function mode, with slew, capacitance, setup and hold; slew and capacitance once
more on the routed wires; and shift hold on the final wires.
Each round routes only the nets whose pins it changed (a net's pins, with each cell's master, place and
orientation, are compared before and after the repair): their old wires are removed, the incremental
global route lays them among the stored guides of the rest, and the detailed route keeps every other
wire as it is, the clock tree's among them; antenna diodes and the detailed route then repeat until no
net breaks the rule.
Each round extracts in an OpenROAD process of its own and repairs in the next, since the extractor
rewrites every wire that it reads so that a path can turn into a point with a wire extension, and the
router, reading such a wire in a new process, takes the turn for a diagonal and stops (DRT-1010; see
the pending list).
The tree's non-default rule (double spacing) is taken off the clock nets before the ECO's route: read
back, the router took its own clock wires beside cell pins for violations of that rule and routed
about 150 clock nets again, and without the rule a round trip of the routed database (load,
incremental global route, detailed route, no change) reads no violation and changes no wire.
Since only the changed nets move, the rounds repair hold to the flow's margin of 0.05 ns at both
corners, with 50% of slew and 30% of capacitance in hand in function mode (run pass_9: the route of
the changed nets moved hold by 0.009 ns in shift and 0.032 ns in function mode at the worst
endpoint, against up to 0.114 ns for the full route of earlier passes, and the layout holds 345
delay cells against pass_8's 1,513).
The router still moves some kept nets beside the changed ones, a few clock nets among them (ten in
pass_9's function round); holding those wires was not tried.
repair_design rebuilds a net from its placement estimate and cannot see a net that routed far longer
than its pins lie apart, so the third round gives each net still over a limit on the extracted wires a
stronger driver of the same function, or a buffer beside its driver, chosen from the net's routed
length with a quarter in hand, and a net over Liberty's fanout limit of 8 gives its farthest loads,
as many as are over 7, to a buffer at their centre.
Sign-off judges that database.

Scan chains
~~~~~~~~~~~

Eight chains are stitched after global placement, by location.
The seven chains of clk_core take equal shares of its flops in stripes from west to east, each
climbing the western half of its stripe and returning through the eastern half, so that both
ends lie near the south edge.
The ring domain's 184 flops form chain 7.
Once the clock tree is built, each chain keeps its flops and its ends and is ordered again by clock
leaf: its leaves follow the chain's path, and each leaf's flops follow one another, so that most
neighbours share a leaf and the hold of a chain link no longer depends on the skew between distant
leaves (on pass_8's tree, links across leaves fell from 4,711 to 1,655 and links across clock gates
from 1,880 to 851, for 14% more link length); ordering by clock gate first left 166 links across
gates, but lengthened the links by two thirds and cost 3.1 ns of setup at global route.
A synchronizer's second stage follows its first stage directly, so that the first stage feeds
nothing else in any mode, and every chain ends on a flop that reset clears, since the last flop
drives scan_out in functional mode too.
Each scan input has a port buffer, and each scan output is driven through an AND gate with
``scan_en``, so that it stays low in functional mode, as the RTL ties it.

Spare cells
~~~~~~~~~~~

The layout carries spare cells in its base layers, so that a late logic change can be made in the
metal and via layers alone.
They are placed after global placement, once the scan chains are stitched (``flow/spares.tcl``), in
clusters of 17 cells:

================ ===== ===========================================================
Cell             Count Typical use
================ ===== ===========================================================
sg13g2_inv_2     2     an inverted term, a small repeater
sg13g2_nand2_1   2     two-input terms
sg13g2_nor2_1    2     two-input terms
sg13g2_a21oi_1   1     the set and hold term of a sticky bit
sg13g2_o21ai_1   1     a clear term, an enable
sg13g2_xor2_1    1     a compare or parity term
sg13g2_mux2_1    1     a bit of a read multiplexer, a select
sg13g2_buf_2     1     a repeater for a longer connection
sg13g2_dfrbpq_1  2     the design's flop with asynchronous reset
sg13g2_tielo     4     ties of the cluster's inputs
================ ===== ===========================================================

A sticky status bit with its set and write-one-to-clear terms and one more bit of a read multiplexer
takes a flop, a multiplexer, an AOI or OAI gate and one or two NAND or NOR gates, so one cluster
holds it, and a one-flop fix takes a flop and a gate or two.

The clusters lie on a staggered grid of 5 columns and 14 rows over the core.
The column pitch (297 um) is twice the row pitch (149 um) and every other row is offset by half a
column pitch, so that any point of the standard-cell area lies within one row pitch of a cluster
centre, counted as x plus y, as a route runs.
The clusters keep out of each macro grown by its halo and 20 um, and out of each channel between a
macro pair together with its mouth and a band in front of it 200 um long and 40 um taller than the
mouth, where the channel's buses run to the logic.
A grid point in a keep-out moves to the nearest free place within 100 um, on a 10 um lattice, or is
dropped.
48 of the 70 points hold a cluster, 816 cells in all, about 1.3% of the placed cells.
Because the channels hold none, the wrappers and the spreader's state update inside them lie
farther from a cluster than the grid pitch gives (see the spare map's reach in the run records).

Every gate input and every flop pin D, CLK and RESET_B sits on a tie net of its cluster, seven loads
a tie, and every output is left open.
The flops hold 0, since their clock and reset are tied low, so neither the tree builder nor scan takes
them and a four-state run sees no unknown there.
Gates, ties and tie nets are dont_touch, and the flops are not, because the tree builder stops on a
dont_touch flop.
Every spare is FIRM, so no legalization moves it, and every stage after placement counts the spares by
master and stops if one has moved, changed its master, lost its dont_touch or gone
(``flow/spare_check.tcl``).
The spare map (``fwdmod.spares.csv`` among the hand-off views) gives each cluster's box and each cell
with its master, place and pin connections.

A metal-only change starts from the released database and the spare map.
The chosen spares' inputs are taken off their tie nets, whose dont_touch is cleared first, and are
connected to the design's nets; no cell is added, removed, moved or resized.
Only the changed nets are routed, the tie nets that lost a load among them, while every other wire is
held, and the result is compared with the release by sign-off's frozen check, keeping the base
layers, pins, pin order and outline.
The run records give the dry run of such a change on release 1.2, which passed, and on release
1.4, whose route left 3 Metal2 violations beside the chosen cluster (Open items).

Open items
~~~~~~~~~~

The clk_core insertion delay meets its 2.7 ns target with 0.116 ns in hand (2.584 ns at slow in run
pass_18, release 1.4, against 2.675 ns in release 1.2 and 2.997 ns in pass_17, the first layout of the
current RTL).
Its latest registers are now u_cfg_regs/active[*], behind the ACTIVE register's clock gate; the
routed base read the same 2.584 ns on the ECO's first extraction, so the ECO added nothing there.
The legs that crossed from one memory channel to another (pass_17's input-buffer channel, release
1.2's leaves above the macro column) now start from a buffer among their loads (Clock tree); the
history region, where the moved buffers put the crossing on the levels above, held the latest
registers at the first global route of the trials (2.738 ns against a mean of 2.323 ns in trial_18d,
runs/trials_18.rst).
The ECO's routes still lay signal wire at the default spacing beside clock wires once the tree's
double-spacing rule is taken off (220 um on each side of one trunk net in pass_14); clock wires whose
spacing the ECO's routes keep remain an open measure.

The fanout paths of the control registers run through chains of sg13g2_buf_1 and sg13g2_buf_2
buffers that the repairs built at placement (ten on the worst of them in pass_11, +0.370 ns at slow;
in pass_15 the worst setup path of the design, +0.293 ns, ran from ``u_spreader/seed_user[1]``
through seven of them into the spreader's state memory; in pass_18, +0.223 ns, it runs from
``u_frame_seq/lead`` through six of them, with up to 0.9 ns of slew, into the enable of the clock
gate of ``u_cfg_regs/g_seed[4]``); rebuilding them as balanced trees was not tried.

The static IR drop fell to 0.22% in pass_18 (0.32% in pass_15, 0.27% in pass_9; 3% allowed), once the
moved tree buffers left the macro channel at y = 1,126 um where 16 clock buffers stood within
120 x 60 um in pass_15; the worst point of VDD is still in that channel, at clkbuf_leaf_126 (985,
1,133) um.

The dry run of a metal-only change on release 1.4 (``make spare-dry-run`` on run pass_18) left two
Metal2 shorts between a new net and a held net and one spacing between two tie nets at cluster
spare_1_3, with every other wire held; the cause was not looked into (runs/pass_18.rst).

The abstract carries no antenna figures, and 51 of the 63 input ports reach cell inputs with no
antenna diode (pass_14): the integration notes (Abstract) ask the chip top for a diode beside each
wire that it brings to an input pin.

The spare clusters keep out of the macro channels, so about 3,800 cells of the wrappers and the
spreader's state update lie farther than 150 um from a cluster (up to 858 um in pass_11).
Some clusters stand where no logic is within their reach (north-east above the macro column, the
north-west corner).
The saturation flag change on release 1.2 (saturation flag change) found its cells 26 um (the
flag's gates and flop, spare_1_11), 35 um (the read term, spare_2_4) and 150 um (the status flop,
spare_2_3) from the centres of the pins that they join, and its repeater 283 um from the flag's flop
(spare_2_12), since the nearer buffers' pins lie under held wires; the cluster grid of release 1.4
is that of release 1.2, and the reach and the free Metal2 over spare pins are still open.

RTL freeze
----------

The RTL is frozen at commit 53e6695, the RTL of the first full pass, and the outline above is fixed
with it.
The pass called for no further RTL change: its findings were answered in the flow (the scan output
gating, the repairs after the tree) and in the sky130 synthesis (the same module boundaries as the
IHP flow).
From the freeze on, an RTL change needs a reason from a report, a review or a failing test.
One such change followed, for failing tests of the symbol input, in commit 04f71b9 (release 1.4):
the spreader's copy of each user's enable bit, which the FIFO-full decision reads, is loaded from
every frequency-word write as the memory takes it (interface, Symbol input).

Size
----

The first syntheses were far above the planned 31,000 cells, so the planned size is corrected here
to about 54,000 cells, and the design is neither padded nor cut.
The counts below are of the IHP netlist synthesized in run place_2 (the table of runs), memory
wrappers included, before buffering, scan and the clock tree.

============================== ============== =========== ==================================================
Unit                           Planned cells  Synthesized Cause of the difference
============================== ============== =========== ==================================================
ring_node, cfg_regs, seeds     3,000          6,783       928 seed flops, two 32:1 seed multiplexers, one-hot
                                                          decode, 35 clock gates
sym_in                         1,500          3,416       32 pointer pairs with their 32:1 multiplexers, the
                                                          registered head read
frame_seq, spreader            2,800          1,715
rotator                        7,000          7,182
bin_map                        700            1,996       two 32:1 table lookups, two 32-bit masks, 295 ties
ifft32                         8,000          15,687      exact 17x16 twiddle products in two cycles on
                                                          stages 0 and 1, 1,609 flops
history, crossbar              1,200          925
mac_lane x 4                   6,400          13,156      two exact 16x12 products and two 31-bit
                                                          accumulators a lane
synth_filter                   800            2,195       96-bit coefficient written-word mask, output
                                                          rounding and saturation
total                          31,400         54,499
============================== ============== =========== ==================================================

Placement of run place_2 holds 53,808 instances (scan flops and ties included) at 54% of the
1453 x 2034 um core, macros included.

The sky130 reference (``make sky130``) is synthesized from the same RTL with the sky130 wrappers,
keeping every module apart as the IHP flow does.
A flat synthesis merged equal registers across modules in that kit alone (the read-pending flags
of the history banks and four first-stage rotator bits), which cost seven flops.
Both netlists have 6,523 flops and 56 clock gates before scan (``make sky130-counts``).
On the sustained workload the final IHP netlists of pass_1 and pass_2 and the sky130 netlist give the same
output, cycle for cycle, over core cycles 30 to 39,160 (4,323 valid samples) and ring cycles 15
to 13,595 (``make sky130-compare``, Verilator, each from its own random start).
