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

![routed design](runs/pass_18.png)

The picture is the database of run pass_18, release 1.4, with north up and fill cells left out.
The symbol bus enters the west edge at the south and the composite bus leaves it at the north.
The macro column stands against the east edge, with the memories' wrappers in the channels
between the pairs; shading is cell density, orange outlines are the soft blockages at the channel
mouths, and the magenta marks are the 48 spare clusters.
runs/pass_18_route.png shows the routed signal wire of the same database against track capacity.

## Status

Release 1.4 (commit 62d009a, run pass_18) is signed off: `make signoff` in a clean clone gave
SIGNOFF PASS (32 passed; frozen and levels not applicable) with every own check passing, and
`signoff run --release` on its database gave SIGNOFF PASS (runs/pass_18.rst).
The clone built the flow at commit 8f33c96 and ran sign-off at 62d009a, which adds the views and the
sign-off record that it compares and changes no flow input; sign-off's rebuilt check found the
committed views equal to the ones that the run built.

Release 1.4 carries the current RTL: against release 1.2 the FIFO-full decision of the symbol input
takes the enable bit of the frequency word in force (interface, Symbol input).
It is laid out anew on release 1.2's outline, pins, floorplan and spare-cluster grid; its pin table
and spare map equal release 1.2's, its abstract differs only in the extent of its routing
obstruction, and its timing models are new (integration notes, Releases).
Tree buffers that the tree builder left across a memory from all of their loads now move among them
(design plan, Clock tree; runs/trials_18.rst), and the clk_core insertion delay is 2.584 ns at slow,
0.116 ns within its 2.7 ns limit, against 2.675 ns in release 1.2 and 2.997 ns in pass_17, the first
layout of this RTL.
Against release 1.2, setup at slow fell from +0.293 to +0.223 ns (signoff/pending, setup-margin),
the static IR drop fell from 0.32% to 0.22%, and the clock-pin slew at typical rose from 56.1 to
100.6 ps (limit 150 ps).
The tool fault of the ECO's router stands in signoff/pending under a 'tool:' reason, as in 1.2, and
so does Magic's stop with HOME unset, for which the Makefile sets HOME.
The RTL was frozen at commit 53e6695 with the outline below (design plan, RTL freeze); the RTL change
of release 1.4 came after the freeze, from failing tests of the symbol input.
The metal-only change was rehearsed on release 1.2's database (runs/spare_dry_run.rst); on release
1.4's, the same rehearsal (`make spare-dry-run`) left 3 Metal2 violations after its detailed route at
the cluster that it chose (signoff/pending, spare-dry-run-1.4).
The saturation flag change of release 1.3 was not made and has left the build (eco/README.rst).

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 1a1d80d (records 4b61657) | pass_5, `make signoff` in a clean clone | SIGNOFF FAIL, 28 passed: hold -0.064 ns at fast, 2 slew pins, insertion 2.717 ns | first full flow with the ECO stage |
| 1.1 | 0f8caff (flow of f33c38a) | pass_9, `make signoff` in a clean clone of f33c38a, started again at 0f8caff | SIGNOFF PASS, 31 passed, every own check passing; `--release` PASS | ECO routes only the nets it changes, electrical round, scan chains ordered by clock leaf |
| 1.2 | cd2fdd9 (flow of 035cf0a; views and record of pass_14) | pass_15, `make signoff` in a clean clone of cd2fdd9 | SIGNOFF PASS, 32 passed, every own check passing; `--release` PASS | spare cells, clock gates left on their trunks, tree buffers copied in place of split levels, function-mode hold round on the final wires, abstract with TopMetal1 pins, committed views |
| 1.4 | 62d009a (flow of 8f33c96; views and record of pass_18) | pass_18, `make signoff` in a clean clone of 8f33c96, started again at 62d009a | SIGNOFF PASS, 32 passed, every own check passing; `--release` PASS | FIFO-full decision on the enable in force (RTL), tree buffers moved among their loads across the memories, complete global route after each incremental one, ECO rounds for slew at the macro inputs and for hold at the fast corner alone |

Releases are named by commit; a tag may stand beside a commit but is not the record.

## Targets

The figures of release 1.4, run pass_18 (`make signoff` in a clean clone, sign-off at commit 62d009a):

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at slow, 5% OCV, 260 ps | 0 or more | +0.223 ns | pass_18 (sign-off) |
| hold at slow, typical and fast, both modes | 0 or more | +0.050 ns (function, fast), +0.051 ns (shift, fast) | pass_18 (sign-off) |
| clk_ring and clk_scan setup | 0 or more | met | pass_18 (sign-off) |
| slew, capacitance, fanout | Liberty's, fanout 8 | no pin over; worst 0.535 ns of 0.595 at an SRAM enable at slow | pass_18 (sign-off) |
| clock-pin slew at typical | 150 ps | 100.6 ps at most | pass_18 (sign-off) |
| throughput | 6 cycles a sample at most | 6 cycles a sample | bench, test=workload |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines, 99.3% of branches; 96.7% of mutants, 90% in control | pass_18 (sign-off) |
| planned size | about 31,000 placed cells | 63,134 cells after routing, 816 spares among them, fill left out (the plan's size corrected to about 55,000 synthesized) | pass_18 (sign-off) |
| utilization | 53% at the start | 56.9% after routing | pass_18, make utilization |
| outline | 1.4:1, long edge west, fixed at RTL freeze | core 1487.52 x 2082.78 um, die 1507.68 x 2105.46 um | pass_18 |
| routing | Metal1 to Metal5, no overflow, no violation | no overflow, no DRC, antenna or LVS error | pass_18 (sign-off) |
| clk_core insertion delay | 2.7 ns at most | 2.584 ns at slow (mean 2.211 ns, skew 0.639 ns), 1.154 ns at fast | pass_18, make clock-tree |
| macros ahead of the registers | about 0.4 ns | 0.403 ns on average at slow | pass_18, make clock-tree |
| static IR drop | 3% a rail | 0.22% (2.63 mV) on the workload's power | pass_18 (sign-off) |
| DC current density of the grid | the kit's limits | 0.255 of the limit at most | pass_18, make current-density |
| power on the sustained workload | | 68.9 mW | pass_18 (sign-off) |
| scan shift through every chain | all chains | 8 chains pass (6,523 flops, 1,035 shifts) | pass_18, make scan-shift |
| no control output unknown after reset | none | RTL and final netlist pass | pass_18, make reset-state |
| bit-identical output with the sky130 netlist | cycle for cycle | equal over 39,131 core and 13,581 ring cycles of the workload | pass_18, make sky130-compare |
| equal flop and clock-gate counts before scan | equal | 6,523 flops and 56 clock gates in both | pass_18, make sky130-counts |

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
| scripts/ | the project's own checks, the view writers, the spare dry run and the layout picture |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| views/ | the committed hand-off views (abstract, timing models, pin table, spare map), generated by make handoff-update |
| eco/ | the saturation flag change on release 1.2, which runs at commit 6aa95d2 (not in this build) |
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
checks that any LANES other than 4 stops elaboration, runs `signoff` on the lock, the design,
the bench, coverage and mutants, then runs the same bench on the sky130 build of the RTL
(`make sky130-bench`) and checks that it fails on each fault patch of that build
(`make sky130-bench-bad`).
CI (`.ci/run`) then runs the flow through placement (`make place`), the placed-design checks in both modes (`make check-placed`), the floorplan and scan
targets (`make check-floorplan`) and `signoff run --early` on the placed database (`make early`).

`make signoff` rebuilds the design from a clean checkout to GDS (`make finish`, results in
build/ihp), synthesizes the sky130 reference, runs the whole sign-off and then the project's own
checks, and passes only on SIGNOFF PASS with every own check passing.
It takes about four hours on eight threads (pass_18, in a clean clone: 2 h 41 min to the end of the ECO stage and the sky130 reference, then 1 h 9 min for sign-off and the own checks).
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

Spare cells are placed in the place stage, after global placement, and every later stage counts
them and stops if one has moved or changed.

Stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` (GDS), and `make eco`, the
repair on the routed database with parasitics extracted as sign-off extracts them, as the flow
variant eco, which sign-off and the own checks read.
It runs eight rounds (hold in shift; slew, capacitance, setup and hold in function mode; drivers sized
or buffered from their nets' routed length; hold in function mode and then in shift on the final
wires; stronger drivers for macro inputs within 5% of the slew limit; hold in function mode and in
shift with the fast corner alone), and each round routes
only the nets that it changed, with antenna rounds, and keeps the other wires, the clock tree's
among them, bar a few that the router moves beside the changed nets.
Each round extracts in an OpenROAD process of its own, since the detailed router misreads wires that
the extractor has rewritten (DRT-1010); that tool fault is listed in signoff/pending.

The saturation flag change in eco/ (saturation flag change, eco/README.rst), a metal-only change
on release 1.2's database, is not built by this make: its patches, netlist script, sign-off
configuration signoff/fwdmod_saturation.toml and views run at commit 6aa95d2 (`make eco-signoff`
there), on the database that that commit's make rebuilds.

Other targets:

| Target | Result |
|---|---|
| `make views` | the hand-off views in build/views (doc/integration.rst) |
| `make handoff` | only the views that the chip top reads, which `make signoff` builds for the rebuilt check |
| `make handoff-update` | copies those views into views/, from a release run's database |
| `make spare-dry-run` | a metal-only change on the spares of the final database, in a scratch copy under build/spare_eco, with the frozen check, DRC and LVS (runs/spare_dry_run.rst) |
| `make pictures` | pictures of the final layout's cells and routed wire |
| `make rc-fit` | per-layer wire resistance and capacitance fitted to sign-off's extraction |
| `make rc-correlation` | the flow's global-route estimate against sign-off on the worst 20 endpoints |
| `make sky130-bench` | every run of the bench on the RTL with the sky130 wrappers and the kit's macro models (Verilator, from a zero start as sign-off's bench) |
| `make sky130-bench-bad` | the sky130 bench on each patch tests/faults/sky130_*.patch, each of which must fail it |
| `make formal` | proofs that the three surviving mutants change no compared output (sby, about 26 minutes) |
| `make formal-bad` | the same checks on mutants that outputs do show, each of which must end in a counterexample |
| `make current-density-bad` | current-density run on three damaged copies of sign-off's currents, each of which must fail |
