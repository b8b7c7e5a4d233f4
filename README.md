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

![routed design](runs/pass_9.png)

The picture is the database of run pass_9, the last run and release 1.1, with north up and fill cells
left out.
The symbol bus enters the west edge at the south and the composite bus leaves it at the north.
The macro column stands against the east edge, with the memories' wrappers in the channels
between the pairs; shading is cell density, and orange outlines are the soft blockages at the
channel mouths.
runs/pass_9_route.png shows the routed signal wire of the same database against track capacity.

## Status

The design is **signed off**: run pass_9 ended in `SIGNOFF PASS fwdmod: 31 passed; not applicable:
frozen, rebuilt, levels`, every own check passed, and `signoff run --release` on its database gave
the same verdict.
pass_9 is `make signoff` in a clean clone of commit f33c38a, run through the ECO stage and started
again at 0f8caff in the same clone, which adds only records and runs/signoff.csv from pass_9's own
database and takes the electrical row off signoff/pending; make's content hashes left every stage
of the flow as built (runs/pass_9.rst).
Release 1.1 is tag fwdmod-1.1 at 0f8caff, with the views of `make views` from pass_9's database
(doc/integration.rst).
The ECO stage now routes only the nets that it changed and keeps the others' wires, the clock
tree's among them, bar a few that the router moves beside the changed nets (15 clock nets in
pass_9), and works to a hold margin of 0.05 ns: the layout holds 345 hold delay cells
against pass_8's 1,513, and no net is over a slew, capacitance or fanout limit.
One tool fault stands in signoff/pending under a 'tool:' reason: the detailed router misreads wires
that the extractor has rewritten (DRT-1010), so the ECO extracts in an OpenROAD process of its own.
The clk_core insertion delay is 2.694 ns at slow against at most 2.7 ns, 6 ps in hand.
The RTL is frozen at commit 53e6695 with the outline below (design plan, RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at slow, 5% OCV, 260 ps | 0 or more | +0.419 ns | pass_9 (sign-off) |
| hold at slow, typical and fast, both modes | 0 or more | +0.028 ns (fast, both modes) | pass_9 (sign-off) |
| clk_ring and clk_scan setup | 0 or more | met | pass_9 (sign-off) |
| slew, capacitance, fanout | Liberty's, fanout 8 | no pin over; worst 288 fF of 300 at slow | pass_9 (sign-off) |
| clock-pin slew at typical | 150 ps | 90.4 ps at most | pass_9 (sign-off) |
| throughput | 6 cycles a sample at most | 6 cycles a sample | bench, test=workload |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines, 99.3% of branches; 96.7% of mutants, 90% in control | pass_9 (sign-off) |
| planned size | about 31,000 placed cells | 62,189 cells after routing, fill left out (the plan's size corrected to about 55,000 synthesized) | pass_9 (sign-off) |
| utilization | 53% at the start | 56.5% after routing | pass_9 (sign-off) |
| outline | 1.4:1, long edge west, fixed at RTL freeze | core 1487.52 x 2082.78 um, die 1507.68 x 2105.46 um | pass_9 |
| routing | Metal1 to Metal5, no overflow, no violation | no overflow, no DRC, antenna or LVS error | pass_9 (sign-off) |
| clk_core insertion delay | 2.7 ns at most | 2.694 ns at slow (mean 2.236 ns, skew 0.744 ns), 1.232 ns at fast | pass_9, make clock-tree |
| macros ahead of the registers | about 0.4 ns | 0.348 ns on average at slow | pass_9, make clock-tree |
| static IR drop | 3% a rail | 0.27% (3.28 mV) on the workload's power | pass_9 (sign-off) |
| DC current density of the grid | the kit's limits | 0.535 of the limit at most | pass_9, make current-density |
| power on the sustained workload | | 68.8 mW | pass_9 (sign-off) |
| scan shift through every chain | all chains | 8 chains pass (6,523 flops, 1,035 shifts) | pass_9, make scan-shift |
| no control output unknown after reset | none | RTL and final netlist pass | pass_9, make reset-state |
| bit-identical output with the sky130 netlist | cycle for cycle | equal over 39,131 core and 13,581 ring cycles of the workload | pass_9, make sky130-compare |
| equal flop and clock-gate counts before scan | equal | 6,523 flops and 56 clock gates in both | pass_9, make sky130-counts |

Figures come from the runs named, recorded in runs/runs.rst.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the RTL, one module a file; rtl/ihp and rtl/sky130 hold the kit wrappers |
| tb/ | the self-checking top-level testbench (twelve runs) |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | generated cases (commands and expected output), with their generator in model/ |
| tests/faults/ | fault patches that a check must catch |
| tests/formal/ | the proofs of the surviving mutants (SymbiYosys), with the script that writes the mutated copies |
| constraints/ | SDC by mode: func.sdc and shift.sdc, sharing environment.sdc |
| flow/ | the OpenROAD-flow-scripts configuration and hooks (floorplan, pins, grid, scan, placement, clock tree, wire parasitics, the ECO stage, the views), the sky130 reference synthesis |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | the plan (the specification with its floorplan and clocking), the interface, the integration notes (views, pins, kit mapping, power, clocks and port budgets) and the design review |
| runs/ | the table of runs, their records and pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 and
sky130 kits in `$PDK_ROOT`, Yosys with read_slang, OpenROAD, KLayout, Verilator 5, Icarus Verilog,
Tcl, Python 3 with NumPy, SymbiYosys with Yices and Z3 (for `make formal`), and GNU make.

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
It takes about three hours on eight threads (pass_9: 1 h 53 min to the end of the ECO stage, then about an hour for sign-off and the own checks).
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
repair on the routed database with parasitics extracted as sign-off extracts them, as the flow
variant eco, which sign-off and the own checks read.
It runs four rounds (hold in shift; slew, capacitance, setup and hold in function mode; drivers sized
or buffered from their nets' routed length; hold in shift on the final wires), and each round routes
only the nets that it changed, with antenna rounds, and keeps the other wires, the clock tree's
among them, bar a few that the router moves beside the changed nets.
Each round extracts in an OpenROAD process of its own, since the detailed router misreads wires that
the extractor has rewritten (DRT-1010); that tool fault is listed in signoff/pending.

Other targets:

| Target | Result |
|---|---|
| `make views` | the hand-off views in build/views (doc/integration.rst) |
| `make pictures` | pictures of the final layout's cells and routed wire |
| `make rc-fit` | per-layer wire resistance and capacitance fitted to sign-off's extraction |
| `make rc-correlation` | the flow's global-route estimate against sign-off on the worst 20 endpoints |
| `make formal` | proofs that the three surviving mutants change no compared output (sby, about 26 minutes) |
| `make formal-bad` | the same checks on mutants that outputs do show, each of which must end in a counterexample |
| `make current-density-bad` | current-density run on three damaged copies of sign-off's currents, each of which must fail |
