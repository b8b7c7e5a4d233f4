Forward-link modulator: interface
=================================

This is what is seen at the ports and registers of ``fwdmod``.
Frame, slot and epoch timing, word layouts and arithmetic are given in the design plan.

Ports
-----

================== ===== ====== ========= ================================================
Port               Dir   Width  Clock     Function
================== ===== ====== ========= ================================================
clk_core           in    1                core clock, 115.2 MHz
rst_core_n         in    1                core reset, active low, asynchronous
sym_data           in    32     clk_core  symbol word (16 QPSK symbols)
sym_user           in    5      clk_core  user of the word
sym_valid          in    1      clk_core  word offered
sym_ready          out   1      clk_core  word taken at an edge with sym_valid
out_i, out_q       out   16     clk_core  composite sample, two's complement
out_valid          out   1      clk_core  sample presented
epoch_strobe       in    1      clk_core  epoch from the timing unit
clk_ring           in    1                ring clock, 40 MHz, asynchronous
rst_ring_n         in    1                ring reset, active low, asynchronous
ring_in_data       in    8      clk_ring  ring byte
ring_in_first      in    1      clk_ring  first byte of a packet
ring_in_valid      in    1      clk_ring  byte present
ring_out_data      out   8      clk_ring  forwarded byte
ring_out_first     out   1      clk_ring  forwarded first flag
ring_out_valid     out   1      clk_ring  forwarded byte present
scan_in            in    8      clk_core  scan chain inputs
scan_out           out   8      clk_core  scan chain outputs (low until scan insertion)
scan_en            in    1                scan shift enable
test_mode          in    1                test mode, static
================== ===== ====== ========= ================================================

Every input is sampled by a register at its pin and every output comes from a register.
No path runs from an input port to an output port.

============== ============================== ===================================
Interface      Budget outside the block       Edge
============== ============================== ===================================
sym_*          3.9 ns in and out              west
out_*          3.5 ns                         west
epoch_strobe   4.7 ns                         north
ring_*         11 ns in and out, clk_ring     north
scan_*         a quarter of the period        south
============== ============================== ===================================

The west edge runs south to north in the framer's order: sym_data[0] to [31], sym_user[0] to [4],
sym_valid, sym_ready, clk_core, rst_core_n, out_i[0] to [15], out_q[0] to [15], out_valid.

Symbol input
------------

A word is taken at every rising edge of clk_core at which ``sym_valid`` and ``sym_ready`` are both
high.
Words are stored in the order taken, into a 16-word FIFO for each user.
``sym_ready`` is low only while a taken word waits for room in the FIFO of an active, enabled user,
and during reset.
When the word that must wait is taken at edge *T*, ``sym_ready`` falls at edge *T* + 1, so one more
word is taken at that edge and waits too.
After the pop that makes room, in cycle 3\ *u* + 1 of the user's slot, ``sym_ready`` rises at edge
3\ *u* + 3, and the next word is taken at edge 3\ *u* + 4.
If a second word still waits after that pop, ``sym_ready`` falls again at edge 3\ *u* + 4, and the
word taken at that edge waits with it.

====================================== ==================================================
Case                                   Outcome
====================================== ==================================================
FIFO of the word's user has room       word stored
FIFO full, user active and enabled     word waits, ``sym_ready`` falls, ``fifo_stall`` set;
                                       the word is stored once the user pops
FIFO full, user inactive or disabled   word discarded, the user's ``overflow`` bit set
FIFO empty at a word start             zero sample, the user's ``underrun`` bit set
====================================== ==================================================

So one user that is stopped never blocks the bus for the others.
Activity of a user is that of the frame in progress.
Enabled means that bit 14 (enable) of the user's frequency word in force is 1.
A written enable bit counts for this decision from the edge at which the state memory takes the
write: at once while the bank is stopped, and while it runs in the frequency read of the user's slot
in the frame that applies the write, cycle 3\ *u* - 2 for user *u* >= 1 and cycle 94 for user 0
(design plan, Frame and slot schedule, Configuration while running).

Output
------

``out_valid`` is high for one cycle every six cycles while the bank runs, from *T0* + 204 on,
and low otherwise.
``out_i`` and ``out_q`` hold their last value while ``out_valid`` is low, and a start, cut or stop
leaves them unchanged.

Resets
------

Each reset input is asserted asynchronously and released at the second rising edge of its own
clock after it rises.
The minimum length of either reset is 75 ns.

========================== ======================================================================
Event                      Outcome
========================== ======================================================================
core reset                 every core register cleared: stopped, run bit 0, all users inactive,
                           both-words flags cleared, bin map k = u, seeds 0, status 0, outputs 0,
                           ``sym_ready`` low; the FIFOs are empty; memory contents are kept but
                           are not trusted; a ring transfer in progress is aborted
first cycles after it      ``sym_ready`` rises at the third rising edge after ``rst_core_n`` rises,
                           so a word can be taken from the fourth
ring reset                 ring node cleared, nothing forwarded, ``ring_out_valid`` low; the core
                           keeps running with its configuration; a transfer that the core has
                           taken completes, one it has not taken does not happen
first cycles after it      bytes sampled before the third rising edge of clk_ring after
                           ``rst_ring_n`` rises are dropped; a packet that starts at that edge
                           or later is handled normally
========================== ======================================================================

Register ring
-------------

The ring carries packets of 12 bytes, the first marked by ``ring_in_first``.
Every byte sampled with ``ring_in_valid`` high is forwarded one clk_ring cycle later, with its first
flag.
Gaps between bytes are allowed.
When ``ring_out_valid`` is low, ``ring_out_data`` and ``ring_out_first`` are low.

==== ======================================================================
Byte Content
==== ======================================================================
0    hop count
1    command: bit 0 = 1 read, 0 write; bits 7:1 are zero on input
2, 3 register address, high byte first
4-11 data, bits 63:56 first
==== ======================================================================

A node takes a packet whose hop count is 0 and forwards it with hop count 255.
A packet with hop count 255 is forwarded unchanged, and any other hop count is forwarded one less.
Bytes outside a packet (after byte 11, or before any first byte since reset) are forwarded
unchanged.
A new first byte ends a short packet, which is then not executed.

For a packet that this node takes, byte 1 is returned as:

====== ====================================================================
Bits   Meaning
====== ====================================================================
7:6    this packet: 0 accepted, 1 busy, 2 core in reset
5:4    last completed transfer: 0 done, 1 refused, 2 bad address, 3 aborted
3      last completed transfer was a read
2:1    zero
0      command bit as received
====== ====================================================================

Acceptance is judged when byte 1 passes.
A packet is busy while an earlier transfer is outstanding, from the request until its
acknowledge has dropped.
A completion that falls at the second clk_ring edge after the one that samples byte 0 of a packet
for this node, or later, is held back while that packet passes, so the packet is busy.
It then takes place at the second clk_ring edge after the one that samples byte 11 or, for a short
packet, the next first byte, unless that byte starts another packet for this node, which holds it
back in turn.
A busy or core-in-reset packet is not executed.
A short packet is never executed either, whatever its byte 1 reported, so a sender repeats a packet
that comes back short.
An accepted packet is issued to the core after byte 11.
For a read packet that this node takes, bytes 4 to 11 are replaced by the read data of the last
completed read (zero after ring reset).
A read that completed refused or with bad address gives zero data, and an aborted read leaves the
data of the read before it.
So a read returns its data with the next read packet.
The status and read data returned are those of the last transfer completed before byte 1 passed,
so that one packet never mixes two transfers.
The result and read data of a transfer are those of the core at the time it applies the access.

With *R* the clk_ring edge that samples byte 11, the request rises at *R* + 1 and the core takes it
at the third clk_core edge after that.
An access that is applied at once completes at clk_ring edge *R* + 5, or *R* + 6 for WORD and COEF
accesses while stopped, and its acknowledge has dropped, so that a new packet is accepted, by edge
*R* + 8, or *R* + 9 for WORD and COEF.
These are register reads, register writes while stopped, WORD and COEF accesses while stopped, and
refused and bad-address accesses.
The core's acknowledge rises 1 clk_core edge after the edge that takes a register write, a refusal or
a bad address, 2 after one that takes a register read, and 2 after the edge at which the state or
coefficient memory takes a WORD or COEF access, which is 2 edges after the take while stopped.
While the bank runs, the acknowledge of a held register write, a write to LOADED among them, rises
at the edge that ends the frame-start cycle that applies it, and that of a state or frequency word
2 clk_core edges after the memory takes it at the user's slot.
The transfer completes at the third clk_ring edge after the acknowledge rises.
Each of the four synchronizers of the handshake can add one edge of its receiving clock to these
figures.

Registers
---------

Register data is the low bits of the 64-bit data field.

================ ======== ====== ================================================================
Address          Name     Access Content
================ ======== ====== ================================================================
0x0000           CTRL     rw     bit 0 run, read at each epoch strobe
0x0001           STATUS   r/w1c  bit 0 running (read only), 1 epoch_cut, 2 epoch_ignored,
                                 3 bin_conflict, 4 fifo_stall
0x0002           ACTIVE   rw     bit u: user u active; a bit is set only if both words of the
                                 user have been written since core reset, else it stays 0
0x0003           LOADED   r      bits 31:0 state word written, bits 63:32 frequency word written
0x0004           UNDERRUN r/w1c  bit u: underrun of user u
0x0005           OVERFLOW r/w1c  bit u: word discarded for user u
0x0100 + u       BINMAP   rw     bits 4:0 bin of user u (reset value u)
0x0200 + u       SEED     rw     bits 28:0 code seed of user u
0x1000 + a       WORD     rw     64-bit state memory word a (state(u) at a = u, frequency(u) at
                                 a = 32 + u)
0x2000 + a       COEF     rw     48-bit coefficient word a (0 to 255), while stopped only; a
                                 read returns the memory word, written since core reset or not
================ ======== ====== ================================================================

Any other address completes with bad address.
Data bits above a register's width read as zero and are ignored on write.
A write to LOADED or to STATUS bit 0 completes done and changes nothing.
Writing 1 to a w1c bit clears it, and an event in the same cycle wins.
While the bank runs, writes are held until the next frame boundary, and state and frequency
words are applied at their slot in that frame (design plan, Configuration while running).
Reads of registers are immediate.
Reads of WORD and COEF and writes of COEF while running complete with refused.

Where requests meet
-------------------

=========================================== =========================================================
Requests                                    Outcome
=========================================== =========================================================
ring write faster than the core applies it  busy, not executed; the sender repeats it
ring packet during ring reset               dropped, not forwarded
ring packet during core reset               forwarded with core in reset, not executed
ring packet just after core reset           core in reset until the ring has seen the release
                                            (up to three clk_ring cycles), then accepted
core reset during a transfer                aborted, applied at most once, never with changed data;
                                            a reset after the core has applied the access can still
                                            report aborted
core reset after byte 1 of an accepted      executed if released 75 ns or more before byte 11 is
packet, before its byte 11                  sampled, aborted if released less than 50 ns before or
                                            still low, either in between; never applied twice, and
                                            the status reports which
ring reset during a transfer                completes if the core has taken it, else not at all
coefficient write while running             refused
configuration write while running           at the next frame boundary
two users on one bin                        higher user number wins, ``bin_conflict``
inactive user on an active user's bin       inactive users write nothing, the active one wins
bin written by no user                      zero (written-bin mask)
symbol word and full FIFO                   see Symbol input
epoch on the frame grid                     timing unchanged, codes reloaded from seeds
epoch off the grid                          frame cut, restart as a start, ``epoch_cut``
strobe within two cycles of another         ignored, ``epoch_ignored``
epochs closer than a frame, otherwise       each handled as off grid
epoch during core reset                     not seen
epoch just after core reset                 no effect, since the run bit is 0
two lanes on one history bank               cannot happen: lane l reads bank (F - l) mod 4
read and write of one two-port address      cannot happen; the wrapper asserts against it
=========================================== =========================================================
