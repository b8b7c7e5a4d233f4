Views
-----

The chip takes the block as a GDS, an abstract LEF, Liberty timing models, netlists, parasitics and
constraints.
``make views`` writes them into ``build/views`` (``VIEWS_DIR``) from the final database of the ECO
stage, ``build/ihp/results/ihp-sg13g2/fwdmod/eco/6_final.odb`` (``VIEWS_ODB``), and takes the GDS
and the flow's SDC from beside it.
With that default the flow runs first, and with any other database it does not.
Every figure in this section comes from run eco_2, the ECO stage on pass_2's routed database,
which is not signed off.

===================================== ==================================================================
File                                  Contents
===================================== ==================================================================
fwdmod.gds                            the layout as the flow streamed it, pins on datatype 2, labels on 25
fwdmod.lef                            the abstract
fwdmod.v                              netlist for timing, without fill, decap and antenna cells
fwdmod.pg.v                           netlist with supply connections and every cell, for LVS
fwdmod.slow.spef, .typ, .fast         extracted parasitics at each corner
fwdmod.func.slow.lib, and so on       timing models of the modes func and shift at slow and fast
fwdmod.func.slow.sdc, and so on       the constraints that each model was written from, as read
fwdmod.func.slow.slack.csv, and so on worst setup and hold slack at each port in the block's own timing
constraints/                          the committed mode constraints (func.sdc, shift.sdc,
                                      environment.sdc)
fwdmod.flow.sdc                       the constraints that the flow wrote with the database
fwdmod.pins.csv                       the pin table (Pins)
figures.rst                           the figures below, printed by ``scripts/views/figures.py``
===================================== ==================================================================

Abstract
~~~~~~~~

The abstract is one macro of class BLOCK, 1507.68 um by 2105.46 um.
The signal pins are 0.2 um by 0.72 um shapes at the die edge, on Metal3 on the west edge and on
Metal2 on the north and south edges.
clk_core and clk_ring have USE CLOCK.
The database marks every port as a signal, so the abstract script changes the two clock ports in
its own session before it writes the LEF.
VDD and VSS are the TopMetal1 straps, 15 of each, 6 um wide and running from y = 11.12 um to the
top of the core.

Every layer that the block uses, Metal1 to TopMetal1, is one obstruction over the whole of its
extent, with the pins inside it, so the chip can route over the block on TopMetal2 only.
The chip's TopVia2 cuts therefore land on supply pins that lie inside the TopMetal1 obstruction.
Whether the chip's grid and router accept that has not been tried.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an openroad session of its own, with only the
Liberty of its corner loaded.
With several corners loaded, the fast model would take the slow clock-to-output, which hides hold
misses at the chip.

========= ================================== ============================================ =========
Corner    Standard cells                     Memories                                     Parasitics
========= ================================== ============================================ =========
slow      sg13g2_stdcell_slow_1p08V_125C     RM_IHPSG13_*_slow_1p08V_125C                 C x 1.12
fast      sg13g2_stdcell_fast_1p32V_m40C     RM_IHPSG13_*_fast_1p32V_m55C                 C x 0.88
========= ================================== ============================================ =========

The session reads the mode's constraints through ``scripts/views/views.sdc``, with clocks
propagated.
That wrapper sets every driving cell of the mode except those on clock sources, because
``write_timing_model`` adds a clock port's driving cell to every arc and the chip times its own
clock driver.
On eco_2 the sg13g2_buf_8 on clk_core would have added 0.121 ns to every arc at slow.
The session stops if a clock port still has a driving cell.

A model holds, for each input pin and edge, one setup and one hold value against the rising edge
of its clock pin, always the larger margin of all paths.
Each output has a clock-to-output table over the whole load of its net, and the pin's own wire is
given as its capacitance.
OpenSTA adds that capacitance to the load before the lookup, and with propagated clocks it then
gives the block's own arrival (2.853 ns on out_valid at slow with 20 fF, against 2.855 ns in the
block's session without derates).
With ideal clocks it subtracts the clock pin's insertion delay, which the model carries as its
minimum and maximum clock tree path.

The models leave out the following, which the chip must cover itself:

- OCV derates, since the model is nominal at its corner,
- the exceptions, so the bounds on rst_core_n and rst_ring_n and on the crossings are not carried,
- an early clock-to-output, since each output and edge has only its latest path,
- arcs on ports that are constant in the mode (below), and
- supply pins as such, since VDD and VSS appear as inputs of zero capacitance.

The ``area`` line has no semicolon, which OpenSTA and Yosys read without complaint.

============ ===================================================
Mode         Pins without a timing arc
============ ===================================================
func         scan_en, scan_out[0:7], test_mode
shift        clk_ring, scan_en, test_mode
============ ===================================================

The two modes differ at the ports.
In shift every port is timed against clk_core, ring ports included, scan_out has arcs, and both
resets reach the flops without their synchronizers.

Parasitics and netlists
~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are extracted once with OpenRCX and the kit's ``IHP_rcx_patterns.rules``, with the
cut resistances that sign-off uses (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm).
The three files differ only in the ``*C_UNIT`` line of the header, 1.12 pF at slow, 1 pF at typical
and 0.88 pF at fast, which scales every capacitance as sign-off does.
On eco_2 the typical file matched the flow's own ``6_final.spef`` apart from its date, although the
database carries via resistances a tenth of the kit's, so OpenRCX with these rules does not take
the cut resistances from the technology.
The netlists are written by ``write_verilog`` from the same database, and their names match the
SPEF.

Constraints
~~~~~~~~~~~

The committed constraints count port budgets from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off tool (``/opt/signoff/sdc.tcl``).
A chip without that tool can use the written constraints of each model, in which the reference
pins are already resolved.
They carry no driving cell on the clock ports and belong to one corner each.

Figures of eco_2
~~~~~~~~~~~~~~~~

Port slack in the block's own timing, with the budgets of the SDC, extracted parasitics and 5% OCV
derates, in ns:

======= ========= ============= ============= ============ ============
Ports   Direction Setup at slow Setup at slow Hold at fast Hold at fast
                  (func)        (shift)       (func)       (shift)
======= ========= ============= ============= ============ ============
sym_*   input     3.066         28.295        0.039        0.036
sym_*   output    2.852         28.063        0.477        0.481
out_*   output    3.368         28.179        0.215        0.219
epoch_* input     2.544         28.573        0.144        0.140
ring_*  input     11.974        28.132        0.110        0.205
ring_*  output    11.522        28.267        0.320        0.193
scan_*  input     3.393         28.254        0.069        0.065
scan_*  output                  27.838                     0.233
rst_*   input     5.582         21.813                     0.149
======= ========= ============= ============= ============ ============

Requirements at the block pins in the func model, the worst pin and edge of each group, in ns
(a negative setup lets the data arrive after the clock edge at the pin):

======= ======== ========== ========== ========= =========
Ports   Clock    Setup slow Setup fast Hold slow Hold fast
======= ======== ========== ========== ========= =========
sym_*   clk_core -0.843     -0.438     1.573     0.739
epoch_* clk_core -1.105     -0.574     1.266     0.633
ring_*  clk_ring 0.096      -0.079     0.427     0.250
scan_*  clk_core -0.811     -0.485     1.438     0.709
======= ======== ========== ========== ========= =========

In shift the ring inputs need -0.656 ns setup and 1.179 ns hold against clk_core at slow, and the
reset pins 5.325 ns of recovery before the clock edge at slow.

Clock to output at 20 fF with propagated clocks, in ns:

======= ======== =================== ===================
Ports   Clock    Slowest pin at slow Fastest pin at fast
======= ======== =================== ===================
sym_*   clk_core 3.631               1.484
out_*   clk_core 3.518               1.206
ring_*  clk_ring 2.680               0.861
scan_*  clk_core 3.845 (shift)       1.223 (shift)
======= ======== =================== ===================

clk_core reaches its sinks after 1.638 ns to 2.630 ns at slow and 0.730 ns to 1.287 ns at fast in
the model, which has no derates.
With the late derate of 5% the latest sink is at 2.762 ns at slow, above the 2.7 ns limit.
The earliest sinks are the macro clock pins on their early tap.
clk_ring reaches its sinks after 0.987 ns to 1.075 ns at slow.

The pin capacitance includes the block's own wire.
test_mode carries 1.075 pF at slow, and clk_core 117 fF, clk_ring 112 fF and epoch_strobe 165 fF.
The sym_* inputs carry at most 44 fF and the ring inputs 92 fF to 176 fF.
The out_* nets carry 37 fF to 192 fF of wire inside the block.

Pins
----

Every signal pin lies on the die edge, about 10 um apart on the routing tracks, and the east edge
has none.
The positions are the centres of the pin shapes from the die origin, in um, in run eco_2.

====== ============================================== ======= ===========================
Edge   Pins, in order                                 Layer   Position
====== ============================================== ======= ===========================
west   sym_data[0] to sym_data[31]                    Metal3  y = 142.80 to 452.76
west   sym_user[0] to sym_user[4]                     Metal3  y = 462.84 to 502.74
west   sym_valid, sym_ready                           Metal3  y = 512.82, 522.90
west   clk_core, rst_core_n                           Metal3  y = 1052.94, 1062.60
west   out_i[0] to out_i[15]                          Metal3  y = 1337.28 to 1487.22
west   out_q[0] to out_q[15]                          Metal3  y = 1497.30 to 1647.24
west   out_valid                                      Metal3  y = 1657.32
north  ring_in_data[0] to [7], ring_in_first,         Metal2  x = 49.92 to 140.16
       ring_in_valid
north  clk_ring, rst_ring_n                           Metal2  x = 150.24, 159.84
north  ring_out_data[0] to [7], ring_out_first,       Metal2  x = 169.92 to 260.16
       ring_out_valid
north  epoch_strobe                                   Metal2  x = 270.24
south  scan_in[n] and scan_out[n] side by side,       Metal2  x = 49.92 to 200.16
       n = 0 to 7
south  scan_en, test_mode                             Metal2  x = 210.24, 219.84
====== ============================================== ======= ===========================

``make views`` writes the pin table ``fwdmod.pins.csv`` (name, edge, layer, x_um, y_um) from the
final database with ``scripts/views/pins.tcl`` and fails on any of the following:

- a signal pin with other than one shape, off the die edge, or on a layer above Metal5,
- a pin of the abstract that differs from the database in name, layer or shape,
- a supply pin of the abstract with a shape off TopMetal1, or straps other than the database's,
- a west edge other than exactly the order in the table, south to north,
- a north or south edge with a pin missing or a pin of another group, or a pin on the east edge,
- a line of the abstract's macro that the script does not read.

On eco_2 it passed with 115 signal pins (74 west, 23 north, 18 south) and 15 straps each of VDD
and VSS.
