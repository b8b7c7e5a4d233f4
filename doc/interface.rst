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

Output
------

``out_valid`` is high for one cycle every six cycles while the bank runs, from *T0* + 204 on,
and low otherwise.
``out_i`` and ``out_q`` hold their last value while ``out_valid`` is low.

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
A busy or core-in-reset packet is not executed, and none is lost without one of these codes.
An accepted packet is issued to the core after byte 11.
For a read packet that this node takes, bytes 4 to 11 are replaced by the read data of the last
completed read (zero after ring reset).
So a read returns its data with the next read packet.
The status and read data returned are those of the last transfer completed before byte 1 passed,
so that one packet never mixes two transfers.
The result and read data of a transfer are those of the core at the time it applies the access.

Registers
---------

Register data is the low bits of the 64-bit data field.

================ ======== ====== ================================================================
Address          Name     Access Content
================ ======== ====== ================================================================
0x0000           CTRL     rw     bit 0 run, read at each epoch strobe
0x0001           STATUS   r/w1c  bit 0 running (read only), 1 epoch_cut, 2 epoch_ignored,
                                 3 bin_conflict, 4 fifo_stall, 5 out_saturated (release 1.3
                                 and later; reads 0 in parts built from release 1.2)
0x0002           ACTIVE   rw     bit u: user u active; a bit is set only if both words of the
                                 user have been written since core reset, else it stays 0
0x0003           LOADED   r      bits 31:0 state word written, bits 63:32 frequency word written
0x0004           UNDERRUN r/w1c  bit u: underrun of user u
0x0005           OVERFLOW r/w1c  bit u: word discarded for user u
0x0100 + u       BINMAP   rw     bits 4:0 bin of user u (reset value u)
0x0200 + u       SEED     rw     bits 28:0 code seed of user u
0x1000 + a       WORD     rw     64-bit state memory word a (state(u) at a = u, frequency(u) at
                                 a = 32 + u)
0x2000 + a       COEF     rw     48-bit coefficient word a (0 to 255), while stopped only
================ ======== ====== ================================================================

Any other address completes with bad address.
Writing 1 to a w1c bit clears it, and an event in the same cycle wins.
While the bank runs, writes are held until the next frame boundary, and state and frequency
words are applied at their slot in that frame (design plan, Configuration while running).
Reads of registers are immediate.
Reads of WORD and COEF and writes of COEF while running complete with refused.

Output saturation flag
----------------------

``out_saturated`` (STATUS bit 5) is added in release 1.3 as a metal-only change on the base layers
of release 1.2 (integration notes, Releases).
Parts built from release 1.2 on either kit read the bit as 0 and ignore a write to it.

The lanes' sum of an output sample is rounded and then saturated to 16 bits (design plan, History and
synthesis filter).
A sample is clamped when its rounded sum lies outside -32768 to +32767, so that ``out_i`` or
``out_q`` is forced to the nearest limit.
A sample whose rounded sum equals a limit is not clamped.

``out_saturated`` is set by every output sample (``out_valid`` high) whose I or Q half, or both, was
clamped.
Its timing in clk_core cycles is as follows, with cycle *n* the cycle in which ``out_valid`` presents
the clamped sample:

============================== ====================================================================
Cycle                          Event
============================== ====================================================================
*n*                            ``out_valid`` high with the clamped sample; the event counts in this
                               cycle (a flag loaded with ``out_i`` and ``out_q``)
edge at the end of *n*         ``out_saturated`` set
*n* + 1 and later              a STATUS read returns bit 5 = 1 if the core takes the read request
                               at the edge that ends cycle *n* or later; a read taken at an
                               earlier edge returns the old value
============================== ====================================================================

The core takes a ring request at one clk_core edge, and the read data are those of the cycle that
follows that edge.
Writing 1 to bit 5 clears the flag at the edge at which the write is applied, and an event in the
cycle of that write wins, so the flag stays set.
A write with bit 5 at 0 leaves it.
Core reset clears it, and ring reset alone leaves it.

While the bank runs, a STATUS write is held and applied in the cycle in which a frame starts (see
Registers).
A clamped sample and a clearing write can therefore meet only where ``out_valid`` falls in the
frame-start cycle.
In the running bank that is one sample position in each frame: the last but one of the 16 samples
that the frame computes (tap group 14, whose ``out_valid`` comes exactly 96 cycles after the
previous frame start).
At every other position the write and the event fall in different cycles and both take effect in
order.
While the bank is stopped, no sample is put out, so a write and an event never meet.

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
core reset during a transfer                aborted, applied at most once, never with changed data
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
clamped sample and STATUS clear of bit 5    event wins, ``out_saturated`` stays set (release 1.3)
two lanes on one history bank               cannot happen: lane l reads bank (F - l) mod 4
read and write of one two-port address      cannot happen; the wrapper asserts against it
=========================================== =========================================================
