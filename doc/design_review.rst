Design review
=============

The plan was reviewed before design work against the statement of work, by working concrete cases
through it.
Each row gives the failing case, its severity, the fix taken into the plan, and the test or run
that covers it.
Runs are named as the bench's plusargs (``test=NAME``).

First review
------------

+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Covered by                       |
+=====+==========+===========================================+===========================================+==================================+
| R1  | high     | A one-way toggle from ring to core: a     | Four-phase request and acknowledge, both  | test=resets, test=transfer       |
|     |          | ring reset makes the core write zeros to  | ends cleared by either reset, each reset  | (resets swept over a transfer),  |
|     |          | address 0, a core reset replays the last  | synchronized into the other domain, busy  | test=ring (busy), the crossings  |
|     |          | write, a write during core reset is lost  | while an acknowledge is outstanding or    | check                            |
|     |          | silently.                                 | the core is in reset.                     |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R2  | high     | Power-up memory contents reach the FIFO   | Active flags set only once both words are | four-state reset simulation,     |
|     |          | pointers, sym_ready and the first 23      | loaded; written-bin and written-slot      | gate simulation from random and  |
|     |          | output frames.                            | masks; lead-in read of frequency(0).      | all-ones starts, test=late_user  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R3  | high     | Channel A (90 um) cannot hold the         | Channel A 200 um with only the macro-side | density and congestion maps of   |
|     |          | spreader, frame_seq, both memories'       | registers and the state update; the rest  | the first placed run             |
|     |          | registers, ties and hold cells.           | in the west strip.                        |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R4  | medium   | LANES = 3 leaves the written frame no     | Only LANES = 4 elaborates; other values   | CI elaboration at LANES = 3,     |
|     |          | history slot, LANES = 6 needs two-cycle   | stop elaboration with the reason.         | which must fail with the message |
|     |          | slots on a single-port memory.            |                                           |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R5  | medium   | Epoch aligned to the next frame boundary  | Restart at E + 3, fixed; on-grid strobes  | test=epoch_cut, test=epoch       |
|     |          | gives a latency that varies by 95 cycles; | change no timing; off-grid strobes cut    | (strobe in each cycle of a slot, |
|     |          | an immediate restart loses a write-back.  | with the slot in progress completed.      | strobes closer than a frame,     |
|     |          |                                           |                                           | during and after reset)          |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R6  | medium   | A ring write's landing frame depends on   | Writes while running land at the next     | test=config_change against the   |
|     |          | synchronizer phase, so netlists diverge.  | frame boundary; the run bit acts only at  | model, the sky130 comparison     |
|     |          |                                           | an epoch; the workload configures while   |                                  |
|     |          |                                           | stopped.                                  |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R7  | medium   | The sky130 model drives X after idle      | Read data is loaded only at the edge      | the sky130 comparison,           |
|     |          | edges, the IHP model holds, so netlists   | after a read, in both kits.               | test=workload                    |
|     |          | diverge after an idle cycle.              |                                           |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R8  | medium   | A same-address check in the bench cannot  | The assertion lives in ``mem_2p``.        | fault patch same_address, which  |
|     |          | see the macro ports.                      |                                           | must fail the bench              |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R9  | medium   | Metal5 straps at a generic pitch miss the | Metal5 straps placed on each macro's      | grid and macros checks, the      |
|     |          | 64x64's 19 um array band, and join the    | supply pins by query, and over logic on   | unconnected-supply check in CI   |
|     |          | Metal1 rails only where they overlap.     | rails of their own net.                   |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| R10 | medium   | The outline was sized from the pre-scan   | Outline sized from the placed, scan-      | placed-cell count and            |
|     |          | netlist, so the placed design reaches 57%.| replaced design; ties shared.             | utilization of every run         |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+

The steady-state port schedule, the conflict-free lane order, the 32 history slots for 25 frames,
the read paths at the slow corner, the 7.4 ns left for the state update, the port budgets, pins per
edge, the clock tree's 2.7 ns and the IR-drop figures were worked through and hold.

Second review
-------------

+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Covered by                       |
+=====+==========+===========================================+===========================================+==================================+
| S1  | high     | A stopped user's full FIFO holds its next | A word for a full FIFO of an inactive or  | test=fifo                        |
|     |          | word in the skid register, sym_ready      | disabled user is taken and discarded, and |                                  |
|     |          | stays low and the other 31 users underrun.| the user's overflow bit is set.           |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| S2  | high     | A ring reset clears the held address and  | Held address, data and read-data          | test=transfer (ring reset swept  |
|     |          | data while the core still sees the        | registers have no reset and load only     | over a transfer)                 |
|     |          | request, so the core writes corrupted     | while both ends of the handshake are      |                                  |
|     |          | data.                                     | idle.                                     |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| S3  | high     | An inactive user still mapped to bin 9    | Inactive and disabled users write nothing | test=bins                        |
|     |          | writes zero over the active user moved to | to the bin buffer; the written-bin mask   |                                  |
|     |          | bin 9.                                    | supplies the zero.                        |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| S4  | medium   | An off-grid epoch restarts the sequencer  | A cut clears the rotator, bin masks,      | test=epoch_cut, test=epoch       |
|     |          | while the IFFT still reads the other half,| IFFT, history mask and frame number, as a |                                  |
|     |          | and the truncated frame stays in history  | start does; out_valid stays low until the |                                  |
|     |          | for 24 output frames.                     | restart's first sample.                   |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+

Release 1.3 review
------------------

STATUS bit 5 (``out_saturated``) was made as a metal-only change on the routed release 1.2
database (saturation flag change), and is in no release, since the current RTL is laid out anew for
release 1.4.
The plan of the change was read against the release 1.2 records before the netlist work (C1 to
C5), and the specification, the RTL patch, the planned nets and spares, the set path's timing, reset,
scan, equivalence and the sky130 comparison were then reviewed in the same way (C6 to C10).
Five release 1.2 items are carried as open items of the plan rather than fixed by the change: the
insertion-delay margin, the seed fanout chains, the spare reach, the abstract's antenna figures and the
missing density fill.

+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Covered by                       |
+=====+==========+===========================================+===========================================+==================================+
| C1  | high     | Core reset branches and clock leaves      | Each net that the change joins keeps at   | fanout count and electrical      |
|     |          | already drive 8 loads (for example        | most 8 loads: the change picks leaves and | check of the connected database  |
|     |          | u_synth_filter/u_lane0/fanout4405), so    | reset and scan-enable branches with room, | (eco/connect.tcl); sign-off's    |
|     |          | one more pin breaks Liberty's fanout      | and fails on any joined net over 8.       | electrical check                 |
|     |          | limit of 8.                               |                                           |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C2  | high     | A spare flop is not a scan flop, so a     | A spare mux2 in front of each new flop    | make eco-scan-shift (chains      |
|     |          | stuck-at fault on its D net passes        | (A0 functional, A1 the previous link of a | traced through the mux)          |
|     |          | production test.                          | chain on the same leaf, S scan enable),   |                                  |
|     |          |                                           | stitched into that chain in metal.        |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C3  | high     | With bit 5 in the patched RTL only, 1.3   | The sky130 reference of 1.3 is the        | make eco-sky130-counts,          |
|     |          | and the 1.2 parts in the field answer a   | patched RTL synthesized for sky130, and   | make eco-sky130-compare          |
|     |          | STATUS read differently while a plain     | 1.3 is also compared with the 1.2 sky130  |                                  |
|     |          | comparison passes.                        | netlist, listing STATUS bit 5 as the one  |                                  |
|     |          |                                           | expected difference of the ring replies.  |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C4  | medium   | The frame-boundary hold on STATUS writes  | The interface gives the one sample        | test=saturation                  |
|     |          | can make clear against event unreachable, | position per frame at which a held clear  |                                  |
|     |          | and a mutant that lets the clear win then | and a clamped sample meet (tap group 14,  |                                  |
|     |          | survives.                                 | presented in the frame-start cycle), and  |                                  |
|     |          |                                           | the bench makes them meet there.          |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C5  | high     | The nearest clk_core leaf beside          | The flops are clocked only from leaves    | sign-off's equivalence check     |
|     |          | u_cfg_regs may be a gate's, which clocks  | that reach clk_core through buffers alone | and test=saturation on the 1.3   |
|     |          | the flop only on that gate's enable, so   | (eco/connect.tcl).                        | netlist (make                    |
|     |          | every clamp is lost.                      |                                           | eco-sky130-compare)              |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C6  | medium   | No case clamps a sample (the five release | A case whose gains and taps drive the sum | test=saturation, and its trace   |
|     |          | 1.2 cases have none), so a netlist with   | over and exactly onto both limits, on I   | in make eco-sky130-compare       |
|     |          | the flag stuck at 0 passes the bench and  | alone, Q alone and both, with bench       |                                  |
|     |          | the comparisons.                          | checks of every row of the interface's    |                                  |
|     |          |                                           | timing table.                             |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C7  | medium   | The project's sky130 synthesis reads the  | The sky130 reference of 1.3 is            | make eco-sky130-counts           |
|     |          | release 1.2 RTL, so its counts (6,523     | synthesized from the patched copy of the  |                                  |
|     |          | flops) differ from the patched IHP        | sources; the integration notes say that   |                                  |
|     |          | synthesis (6,525).                        | 1.3 parts and the 1.2 parts in the field  |                                  |
|     |          |                                           | differ in STATUS bit 5.                   |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C8  | medium   | Software cannot tell a 1.2 part from a    | None in the registers: an identification  | integration notes, Releases      |
|     |          | 1.3 part by its registers, since bit 5    | bit is outside this change. The           |                                  |
|     |          | reads 0 on both until a sample clamps.    | integration notes tell software to take   |                                  |
|     |          |                                           | the release from the part's marking.      |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C9  | low      | A repeater on the 1.2 mm flag net adds    | The repeater is needed (the flop alone    | sign-off's goals check           |
|     |          | nets beyond the planned count, so the     | reaches its 0.3 pF limit on the wire      |                                  |
|     |          | frozen goal on rerouted nets fails.       | estimate), and the goal is the count that |                                  |
|     |          |                                           | the connection script plans.              |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
| C10 | low      | The interface cited sections that do not  | References corrected, and the integration | reading of the documents         |
|     |          | exist (integration notes, Releases;       | notes gain a Releases section.            |                                  |
|     |          | design plan, Synthesis filter).           |                                           |                                  |
+-----+----------+-------------------------------------------+-------------------------------------------+----------------------------------+
