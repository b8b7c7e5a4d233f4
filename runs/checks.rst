Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input made for it, and failed.
The bad inputs were written into a scratch build folder and are not kept.

===================== =============================================== ==================================================
Check                 Bad input                                       What it printed
===================== =============================================== ==================================================
check_placed          a history macro moved onto its neighbour        macros u_history/u_bank0/... and u_bank1/... overlap
check_placed          the VSS Metal5 straps deleted                   power grid VSS: PSM-0069
check_placed          a VDDARRAY! pin taken off its net               supply pin on no net
check_placed          func.sdc without the out_* output delays        check_setup: 33 output ports missing set_output_delay
check_placed          ``epoch_strob`` for ``epoch_strobe`` in the SDC a constraint that matches nothing
check_placed          a missing database                              cannot read the database
check_floorplan       sym_valid and sym_ready pins swapped            sym_ready at position 37, where sym_valid belongs
check_floorplan       the bin buffer placed R0                        u_bin_map/u_bins/... is R0, not MX
check_floorplan       MAX_ROUTING_LAYER = TopMetal1                   MAX_ROUTING_LAYER is TopMetal1, not one of Metal5
check_floorplan       the core shrunk                                 utilization 58.8% is outside 53 +- 2%
check_floorplan       a missing database                              cannot read PLACED_ODB
lanes-check           the elaboration run at LANES = 4                the target fails, as it does when the check is gone
cases                 one committed expected sample changed           diff -r names the changed file
check_floorplan       pass_1's placement, sized before the freeze     the layout's core is not the frozen 10.08 11.34
                                                                      1497.60 2094.12
check_floorplan       one flop's SCD pin disconnected from its chain  chain 7 forks or breaks after 183 flops; 1 scan
                                                                      flops are on no chain
scan-shift            two SCD connections swapped in a netlist copy   chain 2 ... reaches port scan_out[6]
scan-shift            one flop's SCE tied low                         chain 0: bit 3 came out as 1, 64 wrong
scan-shift            no netlist, no openroad, a 2 s time-out         a FAIL line for each, non-zero exit
reset-state           ring_node with the reset of out_valid_q removed ring_out_valid X at 34.7 ns in reset
reset-state           RESET_B of the sym_ready flop tied high         sym_ready X at release (105.001 ns), stopped
                                                                      clocks run
clock-tree            3_place.odb, which has no tree                  insertion delay 51.579 ns is over 2.7 ns at slow
clock-tree            clk_core created on ring_in_valid               no register clock pins on clk_core
clock-tree            a SPEF cut off, one without clock nets, one     read_spef STA-1670; 1578 clock net drivers have
                      with other names                                no parasitics; 4004 warnings
utilization           1_synth.odb, 2_1_floorplan.odb                  has no core area; 51783 unplaced standard cells
current-density       one Metal1 row of a current file set to 1 mA    FAIL 2.273
current-density       one Via1 row set to 1 mA                        FAIL 2.500
current-density       a column renamed, an empty field, a layer       a parse failure naming the file and line
                      renamed, an unknown net, an empty folder
current-density       largest VDD Metal1 current times ten            FAIL: current density 3.248 of the kit's DC
                      (make current-density-bad, eco_2)               limit
current-density       one VDD row cut after four fields               FAIL: 1 segment that cannot be read, with file
                                                                      and line
current-density       one VDD row moved 5 mm west                     FAIL: 1 segment on no shape of the layout
current-density       pass_2's currents on pass_1's layout            FAIL: 142186 segments on no shape of the layout
sky130-counts         the earlier flat sky130 synthesis               6,523 against 6,516, differ by 7
sky130-counts         one clock gate renamed to an unknown cell       56 against 55
sky130-compare        a trace with one out_q bit flipped              first core difference at cycle 25218
sky130-compare        a sky130 netlist with one nand2 made a nor2     the bench fails; first core difference at cycle
                      (lane 0 coefficient bit)                        13,224 (out_i fff6 against 0000)
sky130-compare        a truncated log, a log without the trace        no BENCH PASS and the first missing line; FAIL
sky130-bench          tests/faults/sky130_macro_shape.patch (the      %Error-USERFATAL: mem_2p: no sky130 two-port macro
                      256 x 32 macro chosen for BITS != 32)           has this WORDS and BITS; the bench does not build
sky130-bench          tests/faults/sky130_read_capture.patch (the     test=workload fails: sample 5 out_q 0000, expected
                      read register loaded when no read is pending)   ffff
sky130-bench          the macro models' folder missing                FAIL: no model ..._32x512_8.v
sky130-bench-bad      a comment-only patch; a patch whose context is  MISSED for the first, does not apply for the
                      not in the RTL                                  second; 2 caught, 2 missed, non-zero exit
check_placed          a spare flop clocked from a data net            unconstrained or unclocked: spare_2_6_flop0/CLK;
                      (pass_10's placement)                           86 unclocked register pins, 85 of them spare flops
check_floorplan       the same, with one spare PLACED, one moved      1 flops are not scan flops; spare spare_0_0_inv0 is
                      into a channel mouth and one removed            PLACED; spare_1_4_nand0 lies within 10 um of a
                                                                      macro or channel mouth; 730 spares placed against
                                                                      a record of 731
spare_check (flow)    the same database                               FLW-0362: 3 spare faults, first: spare_0_0_inv0 is
                                                                      PLACED
spares (views)        the same database; pass_9's database            730 spares in the database, 731 placed; holds no
                                                                      spare record
scan-shift            a netlist with one spare flop clocked from a    1 flops without scan, first spare_2_6_flop0
                      data net
abstract_top          the abstract of 1.1 (whole TopMetal1            630 faults (a via over the obstruction); no
                      obstruction), one pin narrowed to 1 um, PIN     TopVia2 cut on the pin; no pin VSS, VSS has no
                      VSS removed, a VDD strap repeated in VSS        grid; 630 cuts on a pin of the other net
===================== =============================================== ==================================================

The channel-mouth blockages are printed by check_floorplan but not held to a value.
scan-shift also passes an inverted chain and reports it as inverted, which is intended.
A sky130 netlist with one nand2 changed in the coefficient-write logic passed sky130-compare, since
the workload never exercises that gate.

Known weaknesses
----------------

- scan-shift follows only buffers, inverters and the scan output gates between chain flops, so a
  lockup latch would show as a broken chain; it shifts only, with no capture cycle, and the scan
  enable wiring is checked by the simulation alone.
- reset-state runs Icarus, which drops the RTL's concurrent assertions, and checks only the
  control outputs (sym_ready, out_valid, ring_out_valid, ring_out_first, scan_out).
- sky130-compare runs Verilator, which is two-state: the sky130 memory's unknown read data after an
  idle edge shows as random values, not as X. The cell models are derived copies with the timing
  checks removed and 10 ps on every flop and latch output, written under build/.
  Random start states fill each memory with one value in every word.
- sky130-bench runs Verilator from a zero start, as sign-off's bench does. From random starts
  (+verilator+rand+reset+2) test=ring reads nonzero ACTIVE and SEED reset values for some seeds,
  on the IHP build of the RTL as on the sky130 one: the RTL's asynchronous resets act only on an
  edge, so a reset synchronizer output that starts low never resets the flops behind a closed
  clock gate. The bench on the netlists is not affected in this way, since sign-off's gate
  simulation runs them from random starts and passes. The OpenRAM models' unknown read data is
  two-state there too.
- sky130-counts and count_cells.tcl count cells by name pattern, so a flop cell with a name that
  no pattern knows would not be counted.
- clock-tree measures rising edges only, and recognizes hold buffers by name.
- current-density takes a wire's width from the widest grid shape at each end of a segment and
  keeps the smaller, which can understate density where the shapes overlap over less than that
  width, and shares a via array's current evenly over its cuts.
  A segment into a cell's supply pin is judged on the pin's own width (0.20 to 0.26 um), although
  the rail beside it carries current too, which overstates it; on pass_2 and eco_2 such a segment
  is the worst figure.
  TopMetal1 shows no current, since sign-off feeds each net over its whole TopMetal1 pins.
  A layout that differs from the one whose currents are read is caught only where its shapes differ.
- current-density stopped on pass_2 because the make rule took the flow's base database (then
  pass_1's) instead of the layout that sign-off solved; the rule now takes sign-off's layout unless
  ODB is given.

Reset cases of the testbench
----------------------------

The runs test=resets (seeds 1 and 7) and test=transfer (seed 2) cover each reset alone in
mid-traffic, an access in the first cycle after each reset ends, the 75 ns minimum length alone,
together and staggered by 0 to 150 ns, five rounds from a random start state with the assertion
spread over 550 ns (so both clocks' phases vary), and sweeps of the core reset, the ring reset and
both in either order across every cycle of a ring-to-core transfer, stopped and running.
Each new check was seen to fire on a changed copy of the RTL in a scratch folder:

======================================================= ===============================================
Changed RTL or expectation                              Check that fired
======================================================= ===============================================
ring_node never aborts on a core reset                  LOADED bit or SEED set after a core reset;
                                                        a running transfer reported done, not aborted
cfg_regs drops a taken write on a ring reset            ring reset after the core took the write: old
                                                        value read
ring sees the core's release two clk_ring cycles late   first packet after release: core in reset
read_data_q not cleared by a ring reset                 first read after a ring reset returns data
byte-1 status ignores the core reset                    byte 1 during a core reset returned accepted
seeds of users 16 to 31 kept through a core reset       the register check after a core reset
run bit cleared by a ring reset                         configuration kept through a ring reset
sym_ready gated by the ring reset                       sym_ready low in a ring-only round
sym_ready one edge late                                 first word not at the 4th clk_core edge
FIFO write pointers kept through a reset                FIFO not emptied
======================================================= ===============================================

Weaknesses of these cases:

- The specification states no outcome for a packet accepted before a core reset whose last byte
  arrives after the release; the bench accepts it applied once with its own data, or not at all.
- The specification allows up to three clk_ring cycles after a core release, and the bench requires
  acceptance with byte 1 at the 4th edge, so a design one stage slower than the RTL would pass.
- The bound after which a write counts as taken by the core (the clk_ring edge after byte 11, then
  six clk_core periods) is derived, not stated.
- "Aborted" is checked only 2 to 30 ns after byte 11 when stopped, and before the frame boundary when
  running; in the RTL a completion in the same clk_ring cycle wins over the abort, so a core reset in
  the last ring cycle before completion can report done, and that window is not checked.
- A repeated write with the same data after a ring reset cannot be seen at the ports.
- Output values across a core reset are checked for zero output, out_valid timing and the held value,
  not against the model.
- In the CI seeds the check of byte 1 during a core reset in the random rounds is not armed (the
  fixed core-reset round covers that case), and the rule that a write must land in a ring-only round
  arms only in seed 7.

Proofs of the surviving mutants
-------------------------------

``make formal`` (tests/formal/, about 26 minutes, outside CI) proves that each of the three
surviving mutants changes no output it is compared on, and fails on any result of sby other than
a complete proof (a time-out gave exit 124, a counterexample exit 2).
On commit 4b61657 ``make formal`` passed all seven tasks in 1499 s (booth_row:proof 1 s, booth_zero:yices 1 s, booth_zero:z3 10 s, coef_enable:proof 45 s, coef_enable:proof_z3 916 s, read_enable:proof 27 s, read_enable:proof_z3 499 s).
``make formal-bad`` (about 14 minutes) passes only when each check ends in a counterexample on a
mutant that the outputs do show:

================= =============================================== ===============================================
Check             Bad input                                       What it printed
================= =============================================== ===============================================
booth_row         the same change in row 2 (select                booth_row_check.sv:58 failed at step 4
                  real_digits_q[18])
coef_enable       coef_en = reading (ring accesses never reach    coef_enable_miter.sv:257 (coef_rdata at a
                  the coefficient memory)                         completed read) failed at step 8
read_enable       read enable cleared one read early, so bin 31   read_enable_miter.sv:233 failed at step 151
                  is never read                                   (abc bmc3, 810 s)
booth_zero        the lemma stated for x_i == 1                   booth_zero_check.sv:25 failed
formal (target)   FORMAL_TIMEOUT=5; a failing task listed as a    exit 124 or 2, then FAIL: formal: ...
                  proof
================= =============================================== ===============================================

Weaknesses of these proofs:

- Two copies of a multiplier are beyond the solvers (one pair of lanes ran 14 minutes on yices), so
  the product registers are cut out of both copies and held equal where their operands were; the
  lists of operands come from reading the RTL, and no tool checks that they are complete.
- The coef_enable and read_enable miters tie test_mode and scan_en low; only booth_row leaves
  scan_en free.
- Both copies read one value a cycle from each memory, backed by a proved assertion that they
  address and write alike; the memories' same-address assertions are left out of the miters.
- The bad input of read_enable fails on an invariant of the miter at step 151, before any output
  differs; an output mismatch for it was not seen.
- EQY on mutant-0 ran 12 minutes and ended with an error, and is not used.

