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

![routed design](runs/pass_2.png)

The picture is the routed design of run pass_2, with north up and fill cells left out.
The symbol bus enters the west edge at the south and the composite bus leaves it at the north.
The macro column stands against the east edge, with the memories' wrappers in the channels
between the pairs; shading is cell density, and orange outlines are the soft blockages at the
channel mouths.

## Status

The design is **not signed off**.
Two full passes took the frozen RTL through the flow to GDS and through the whole sign-off.
The latest, pass_2, passes DRC, LVS, routing, antennas, the grid, IR drop, power, gate-level
simulation, equivalence, coverage and mutants, and fails setup, hold by up to 0.16 ns, the
electrical limits and the clock-pin slew, mostly from gates that drive long routed wires.
The repair on the routed database (`make eco`, run eco_2) brought setup from -3.47 ns to
-1.82 ns and the slew misses from 379 to 122, and left 17 nets breaking an antenna rule; it
has been signed off for layout and timing only.
signoff/pending lists every open item with its figure, and runs/pass_1.rst, runs/pass_2.rst and
runs/eco_2.rst record the causes.
The RTL is frozen at commit 53e6695 with the outline below (design plan, RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at slow, 5% OCV, 260 ps | 0 or more | -3.47 ns WNS, 171 endpoints, -152 ns TNS; -1.82 ns, 101 endpoints, -44 ns after the ECO | pass_2, eco_2 (sign-off) |
| hold at slow and fast, both modes | 0 or more | -0.163 ns at slow (10 endpoints), -0.143 ns at fast (35, and 79 in shift) | pass_2 (sign-off) |
| clk_ring and clk_scan setup | 0 or more | met | pass_2 (sign-off) |
| slew, capacitance, fanout | Liberty's, fanout 8 | 379 slew, 115 capacitance and 8 fanout pins over; 122, 22 and 8 after the ECO | pass_2, eco_2 (sign-off) |
| throughput | 6 cycles a sample at most | 6 cycles a sample | bench, test=workload |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines, 99.3% of branches; 96.7% of mutants, 90% in control | pass_2 (sign-off) |
| planned size | about 31,000 placed cells | 61,556 cells after routing, fill left out (the plan's size corrected to about 54,000 synthesized) | pass_2 |
| utilization | 53% at the start | 51.4% at the floorplan, 56.0% after routing | pass_2 |
| outline | 1.4:1, long edge west, fixed at RTL freeze | core 1487.52 x 2082.78 um, die 1507.68 x 2105.46 um | pass_2 |
| routing | Metal1 to Metal5, no overflow, no violation | no overflow, no DRC, antenna or LVS error | pass_2 (sign-off) |
| clk_core insertion delay | 2.7 ns at most | 2.81 ns at slow (mean 2.27 ns, skew 0.86 ns), 1.33 ns at fast | pass_2, make clock-tree |
| macros ahead of the registers | about 0.4 ns | 0.31 ns on average at slow | pass_2, make clock-tree |
| static IR drop | 3% a rail | 0.32% (3.9 mV) on the workload's power | pass_2 (sign-off) |
| DC current density of the grid | the kit's limits | 0.34 of the limit at most (pass_1); pass_2 not measured, the script stops | pass_1, make current-density |
| power on the sustained workload | | 68.2 mW | pass_2 (sign-off) |
| scan shift through every chain | all chains | 8 chains pass | pass_2, make scan-shift |
| no control output unknown after reset | none | RTL and final netlist pass | pass_2, make reset-state |
| bit-identical output with the sky130 netlist | cycle for cycle | equal over 39,131 core and 13,581 ring cycles of the workload | pass_1 and pass_2, make sky130-compare |
| equal flop and clock-gate counts before scan | equal | 6,523 flops and 56 clock gates in both | make sky130-counts |

Figures come from the runs named, recorded in runs/runs.rst.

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
sky130 kits in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, KLayout, Verilator 5, Icarus Verilog,
Tcl, Python 3 with NumPy, and GNU make.

## Use

The test command is

    make test

which runs the model's self-test, checks that the committed cases are what the generator writes,
checks that any LANES other than 4 stops elaboration, and runs `signoff` on the lock, the design,
the bench, coverage and mutants. CI (`.ci/run`) then runs the flow through placement
(`make place`), the placed-design checks in both modes (`make check-placed`), the floorplan and scan
targets (`make check-floorplan`) and `signoff run --early` on the placed database (`make early`).

`make signoff` rebuilds the design from a clean checkout to GDS (`make finish`, results in
build/ihp), synthesizes the sky130 reference, runs the whole sign-off and then the project's own
checks, and passes only on SIGNOFF PASS with every own check passing.
It takes about two hours on eight threads.
The own checks are also targets of their own:

| Target | Check |
|---|---|
| `make scan-shift` | shifts a pattern through every chain of the final netlist (Icarus) |
| `make reset-state` | four-state run after reset, RTL and final netlist, no control output unknown (Icarus) |
| `make clock-tree` | clk_core insertion delay and skew at slow and fast, macros apart |
| `make utilization` | placed cells and macros over the core |
| `make current-density` | the grid's currents from sign-off's IR run against the kit's DC limits |
| `make sky130-counts` | flops and clock gates of both netlists before scan |
| `make sky130-compare` | the sustained workload on the final IHP and the sky130 netlists, cycle for cycle |

Stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` (GDS), and `make eco`, the
repair of slew, capacitance, setup and hold on the routed database, routed again, as the flow
variant eco (not yet clean of antenna violations; signoff/pending).
