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
