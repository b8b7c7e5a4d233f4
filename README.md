# fwdmod: 32-user forward-link modulator on IHP SG13G2

`fwdmod` spreads, rotates and channelizes 32 users of a spread-spectrum forward link into one
composite baseband stream.
Each user's long codes and NCO drive a CORDIC rotation into one bin of a 32-bin polyphase synthesis
bank, oversampled by two, which is built from a 32-point IFFT, four history banks and four MAC
lanes with 24 taps per output sample.
The output is 16-bit I and Q at 19.2 Msps from clk_core at 115.2 MHz, and the block is configured
over a byte-wide register ring on clk_ring at 40 MHz.
It is the IHP SG13G2 second source of a sky130 part.
The same RTL builds for both kits, and only the memory and clock-cell wrappers differ
(`KIT=ihp` or `KIT=sky130`).

![placed design](runs/place_4.png)

The picture is the placed design of run place_4, with north up.
The symbol bus enters the west edge at the south and the composite bus leaves it at the north.
The macro column stands against the east edge, shading is cell density, and orange outlines are
the soft blockages at the channel mouths.

## Status

The design is **not signed off**.
It is placed on its designed floorplan at the real clock, and the clock tree, routing, GDS and the
whole sign-off run are the next work.
signoff/pending lists what is open.
A CI run of `.ci/run` on a clean clone of commit 6b45925 passed all eight of its steps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at slow, 5% OCV, 260 ps | 0 at sign-off; within 5% of 8.68 ns (-0.43 ns) after placement | -0.31 ns WNS, -2.22 ns TNS after placement | place_4 |
| throughput | 6 cycles a sample at most | 6 cycles a sample | bench, test=workload |
| planned size | about 31,000 placed cells | 54,683 placed instances (the plan's size corrected) | place_4 |
| utilization at the floorplan | 53% | 53.0% (54% after placement) | place_4 |
| outline | 1.4:1, long edge west | 1453 x 2034 um core (1.40) | place_4 |
| routing congestion | no overflow before detailed routing | 2,482 overflow in a trial global route before the tree | grt_4 |
| hold, clk_ring and clk_scan timing | 0 at slow and fast | not timed yet (no clock tree) | |
| clk_core insertion delay | 2.7 ns at most | not built yet | |
| static IR drop | 3% a rail | not measured yet | |
| bit-identical output with the sky130 netlist | cycle for cycle | not run yet | |
| equal flop and clock-gate counts before scan | equal | 6,523 and 56 (IHP) against 6,516 and 56 (sky130); the flat sky130 synthesis merges 7 equal flops | place_4, make sky130 |

Figures come from the runs named, recorded in runs/runs.rst, on the RTL of commit 53e6695
(place_4) unless the row names another run.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module a file; rtl/ihp and rtl/sky130 hold the kit wrappers |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated cases (commands and expected output), with their generator in model/ |
| tests/faults/ | fault patches that a check must catch |
| constraints/ | SDC by mode: func.sdc and shift.sdc, sharing environment.sdc |
| flow/ | the OpenROAD-flow-scripts configuration and hooks (floorplan, pins, grid, scan, placement), the sky130 reference synthesis |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | the plan (the specification with its floorplan and clocking), the interface and the design review |
| runs/ | the table of runs, their records and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 and
sky130 kits in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator 5, Python 3 with NumPy, and
GNU make.

## Use

The test command is

    make test

which runs the model's self-test, checks that the committed cases are what the generator writes,
checks that any LANES other than 4 stops elaboration, and runs `signoff` on the lock, the design,
the bench, coverage and mutants. CI (`.ci/run`) then runs the flow through placement
(`make place`), the placed-design checks in both modes (`make check-placed`), the floorplan and scan
targets (`make check-floorplan`) and `signoff run --early` on the placed database (`make early`).

Other targets: `make synth`, `make floorplan`, `make place` (IHP flow, results in build/ihp),
`make sky130` (the sky130 reference netlist), `make counts` (flops and clock gates of both
netlists).
