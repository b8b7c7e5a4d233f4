Forward-link modulator: chip integration
========================================

``fwdmod`` is handed to the chip as one flat hard block on IHP SG13G2, with its eight SRAM macros
inside, and sits beside the framing block, one instance per chip.
It is the second source of a sky130 part that stays in production.
Both parts are built from the same RTL, and only the memory and clock-cell wrappers differ, chosen
by the build variable ``KIT`` (``rtl/ihp`` or ``rtl/sky130``).
Release 1.4 is signed off (Releases), and every measured figure below names the run that made it
(the table of runs).

Kit mapping
-----------

Memories
~~~~~~~~

Every memory sits behind ``mem_2p`` or ``mem_1p``, one file per kit.
On sky130 the 64- and 48-bit words take two 32-bit macros side by side, on their read-write
port, and the 48-bit pair leaves the upper 16 bits of its second macro unused.

===================== ========================= ================ ===================================== =================================
Role                  Instance                  Wrapper          sky130 macro                          IHP SG13G2 macro
===================== ========================= ================ ===================================== =================================
input buffer          u_sym_in/u_buffer         mem_2p           sky130_sram_2kbyte_1rw1r_32x512_8     RM_IHPSG13_2P_512x32_c2_bm_bist
user state            u_spreader/u_state        mem_1p           2 x sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_1P_64x64_c2_bm_bist
bin buffer            u_bin_map/u_bins          mem_2p           sky130_sram_1kbyte_1rw1r_32x256_8     RM_IHPSG13_2P_256x32_c2_bm_bist
history banks (4)     u_history/u_bank0 to 3    mem_2p           sky130_sram_1kbyte_1rw1r_32x256_8     RM_IHPSG13_2P_256x32_c2_bm_bist
coefficients          u_synth_filter/u_coef     mem_1p           2 x sky130_sram_1kbyte_1rw1r_32x256_8 RM_IHPSG13_1P_256x48_c2_bm_bist
===================== ========================= ================ ===================================== =================================

The two kits read differently.
The sky130 macros launch read data from the falling clock edge (a half-cycle read), and their
model drives unknown data after every rising edge.
The IHP macros launch it from the rising edge that samples the address (a registered read) and
hold it until the next read.
Both wrappers therefore load their read register (``rd_data_q``) only at the edge after a read,
so at the wrapper boundary the address is sampled at edge *k* and ``rd_data`` comes from a flop
from edge *k* + 1 in either kit.
The clock-to-output delays in the Liberty of each macro are:

===================================== =================== ============== ============================
Macro                                 Launching edge      Clock to DOUT  Liberty corner
===================================== =================== ============== ============================
RM_IHPSG13_2P_512x32_c2_bm_bist       rising (B_CLK)      6.62 ns        slow_1p08V_125C
RM_IHPSG13_2P_256x32_c2_bm_bist       rising (B_CLK)      5.32 ns        slow_1p08V_125C
RM_IHPSG13_1P_64x64_c2_bm_bist        rising (A_CLK)      5.22 ns        slow_1p08V_125C
RM_IHPSG13_1P_256x48_c2_bm_bist       rising (A_CLK)      5.32 ns        slow_1p08V_125C
sky130_sram_2kbyte_1rw1r_32x512_8     falling (clk1)      0.43 ns        TT_1p8V_25C
sky130_sram_1kbyte_1rw1r_32x256_8     falling (clk0/1)    0.39 ns        TT_1p8V_25C
===================================== =================== ============== ============================

The IHP figures are the slower of rise and fall at a clock slew of 0.107 ns and a load of 10 fF.
The sky130 macros come with a typical corner only, so their figures are estimates, and the
sky130 build is synthesized but never timed.
Its RTL, with the macros' models from the kit, passes every run of the top-level bench
(``make sky130-bench``, part of the test command), and its netlist gives the IHP netlist's output
on the sustained workload (``make sky130-compare``).
On IHP the 512x32 leaves about 2 ns of the 8.68 ns cycle for wire, setup and uncertainty, which
is why the macro clocks are taken from an earlier tap of the tree (0.403 ns ahead of the registers
on average at slow, run pass_18).

The pins differ as follows.
None of them reaches a port of the block, so the chip has no access to the macros' BIST.

===================== ====================================== ==============================================
Pins                  sky130                                 IHP SG13G2
===================== ====================================== ==============================================
supplies              vccd1, vssd1                           VDD!, VDDARRAY!, VSS! (Metal4 stripes);
                                                             VDD! and VDDARRAY! both join VDD
enables               csb0, csb1 and web0, active low        MEN, WEN, REN on each port, active high
two-port use          port 0 writes (web0 low), port 1 reads port A writes (A_REN low, A_DOUT open),
                                                             port B reads (B_WEN low, B_BM low)
single-port use       port 0 of both macros, port 1 idle     port A
                      (csb1 high, clk1 low)
write masks           wmask0, one bit a byte, tied high      A_BM, one bit a bit, tied high
BIST                  none                                   every \*_BIST_\* input tied low, BIST_EN low
delay trim            none                                   A_DLY and B_DLY tied high, as the datasheet
                                                             requires
test mode             csb held high                          MEN held low
===================== ====================================== ==============================================

In test mode the enables are held off in both kits, so a scan shift leaves the memory contents
as they were.

Clock and synchronizer cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither kit has a clock multiplexer or a synchronizer cell.
The clock mux wrapper instantiates a data multiplexer, and ``sync_cell`` and ``reset_sync`` are
two flops in RTL that synthesis maps to the kit's flop with asynchronous reset (scan flops on IHP
after scan insertion).
Both netlists of the frozen RTL have 56 clock gates and 6,523 flops before scan
(``make sky130-counts``).

==================== =========== ================================ ============================== ================================= ====================
Function             Wrapper     Instances                        sky130 cells                   IHP SG13G2 cells                  IHP delay at slow
==================== =========== ================================ ============================== ================================= ====================
clock gate           clock_gate  56                               sky130_fd_sc_hd__sdlclkp_1     sg13g2_slgcp_1                    CLK to GCLK 0.19 ns
ring clock mux       clock_mux   u_ring_clock_mux                 sky130_fd_sc_hd__mux2_1        sg13g2_mux2_2                     A0 or A1 to X 0.24 ns
synchronizer         sync_cell   u_request_sync, u_ack_sync       2 x sky130_fd_sc_hd__dfrtp_1   2 x sg13g2_dfrbpq_1, scan         CLK to Q 0.33 ns,
                                                                                                 sg13g2_sdfrbpq_1                  0.37 ns as scan flop
reset synchronizer   reset_sync  u_core_reset, u_ring_reset,      2 x sky130_fd_sc_hd__dfrtp_1   2 x sg13g2_dfrbpq_1, scan         CLK to Q 0.33 ns,
                                 u_ring_reset_in_core,            and sky130_fd_sc_hd__mux2_1    sg13g2_sdfrbpq_1, and simple      0.37 ns as scan flop
                                 u_core_reset_in_ring             for the bypass                 gates for the bypass
==================== =========== ================================ ============================== ================================= ====================

The IHP delays are the slower of rise and fall in the Liberty of each cell at slow_1p08V_125C, at
an input slew of 0.1 ns and a load of 10 fF.
The clock gates have the same pins in both kits (``GATE``, ``SCE`` on scan_en, ``CLK``,
``GCLK``), and the mux selects clk_core with ``test_mode``.
The standard cells are supplied by VPWR, VGND, VPB and VNB on sky130 and by VDD and VSS on IHP.

Power
-----

The block has one supply, VDD and VSS, at 1.2 V nominal and 1.08 V at the slow corner.
The macro array supply is not separate, since every VDDARRAY! pin joins VDD.

============================ =========== ================ =================== ====================================
Layer                        Direction   Width            Pitch               Use
============================ =========== ================ =================== ====================================
Metal1                       east-west   0.44 um          every row           cell rails
Metal5, over logic           east-west   2 um             a VDD and VSS pair  each strap lies on a rail of its
                                                          every ten rows      own net and joins it along its length
                                                          (37.8 um)
Metal5, over macros          east-west   4 um             10 um, inside the   join the macro's Metal4 stripes
                                                          VDD! and VDDARRAY!
                                                          bands
TopMetal1                    north-south 6 um             100 um a net, VDD   the block's supply pins, over the
                                                          and VSS 50 um apart whole core height
TopMetal2                                                                     left to the chip
============================ =========== ================ =================== ====================================

The TopMetal1 straps are the supply pins, 15 of VDD and 15 of VSS (run pass_15).
The chip joins its TopMetal2 grid to them with TopVia2, along their length, and routes nothing of
its own on TopMetal1 or below over the block.

The specification limits the static drop to 3% of the supply on each rail (statement of work,
Targets), and sign-off holds the block to that whole 3% from its TopMetal1 pins, with the supply
taken as ideal there.
The drop in the chip's grid up to those pins adds to the block's, and the chip budgets it against
the block's measured drop below.
The drop and the power are computed at the typical corner (1.2 V, 25 C) with the activity of the
sustained workload (``test=workload``).

====================================== ================ ======================================== =============
Figure                                 Limit            Measured                                 Run
====================================== ================ ======================================== =============
static drop on VDD                     3%               0.22% (2.63 mV)                          pass_18
static drop on VSS                     3%               0.19% (2.27 mV)                          pass_18
power on the sustained workload                         68.9 mW, of which 23.8 mW in the clock   pass_18
                                                        network (about 57 mA from VDD)
grid current density                   the kit's DC     0.255 of the limit at most               pass_18
                                       limits
====================================== ================ ======================================== =============

The worst current density is on a cell's supply pin on Metal1, judged on the pin's own width
(``make current-density``).

Clocks, modes and resets
------------------------

The block has two clock ports.
clk_core runs at 115.2 MHz in functional mode and carries the scan shift at 25 MHz (clk_scan).
clk_ring runs at 40 MHz and is asynchronous to clk_core.
Periods and uncertainties are given in the design plan (Clocks, resets and modes).

The clk_core insertion delay must be 2.7 ns at most, to balance with the framer.
Run pass_18 (release 1.4) measured 2.584 ns at slow to the latest register (mean 2.211 ns) and
1.154 ns at fast (``make clock-tree``), 0.116 ns within the limit; release 1.2 (pass_15) measured
2.675 ns and release 1.1 (pass_9) 2.694 ns.

Modes
~~~~~

===================== ============ ========= ====================== ========================= ========================
Mode                  test_mode    scan_en   clk_core               clk_ring                  rst_core_n, rst_ring_n
===================== ============ ========= ====================== ========================= ========================
func                  0            0         115.2 MHz              40 MHz                    as below
shift                 1            1         25 MHz at most         not used                  held high
===================== ============ ========= ====================== ========================= ========================

In functional mode the chip must hold test_mode and scan_en low.
With scan_en high every clock gate would be held open and every scan flop would take its scan
input.
scan_out is gated by scan_en and stays low in functional mode.

In shift mode ``u_ring_clock_mux`` puts the ring domain on clk_core and the reset synchronizers
are bypassed, so both reset pins reach the flops directly and must be held high for the whole
shift.
Chain *n* runs from scan_in[*n*] to scan_out[*n*].
Chains 0 to 6 hold 905 to 907 clk_core flops each, and chain 7 the ring domain's 184 flops
(run pass_11, ``make scan-shift``).
Only shift is timed.
Capture, with test_mode high and scan_en low, is not constrained.

test_mode is static within a mode.
The chip should change it only while both resets are low, because the clock mux is an ordinary
multiplexer and can pass a short pulse to the ring domain while its select changes.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously and released at the second
rising edge of its own clock after the pin rises.
Each reset also enters the other domain through a synchronizer of that domain, so it asserts there
at once.
Either reset may be applied alone, while the other domain runs.

============= ================== ============================================= ==============================================
Reset         Minimum length     During the reset                              After the release
============= ================== ============================================= ==============================================
rst_core_n    75 ns              sym_ready, out_valid, out_i and out_q low;    sym_ready rises at the third rising edge of
                                 ring packets forwarded with core in reset     clk_core, so a word can be taken from the
                                 and not executed; memory contents kept        fourth; the bank is stopped until the ring
                                 but not trusted                               configures it and an epoch strobe starts it
rst_ring_n    75 ns              nothing forwarded, ring_out_valid low; the    bytes sampled before the third rising edge
                                 core keeps running with its configuration     of clk_ring are dropped
============= ================== ============================================= ==============================================

The minimum length is three clk_ring periods or eight clk_core periods, counted with both clocks
running, so that each domain sees the other's reset for at least two edges of its own clock.
At power-up both resets are held low until both clocks run, and for at least 75 ns after that.
The outcomes of ring packets and transfers across a reset are given in the interface (Resets,
Where requests meet).

Port budgets
------------

The budgets are the delays outside the block, from the specification (statement of work,
Targets, and interface, Ports).
Each counts from the mean arrival of its clock at the block's registers, which was 2.11 ns for
clk_core and 1.01 ns for clk_ring at slow in run pass_18.
Every input is sampled by a register at its pin and every output comes from a register, with no
path from an input port to an output port.
Inputs are driven by sg13g2_buf_2 (the clocks by sg13g2_buf_8), and every output carries 20 fF.

================= ========================================= ========= ===== ========== ========== ================
Interface         Ports                                     Clock     Mode  Input      Output     Measured slack
================= ========================================= ========= ===== ========== ========== ================
symbol input      sym_data, sym_user, sym_valid, sym_ready  clk_core  func  3.9 ns     3.9 ns     see Views
composite output  out_i, out_q, out_valid                   clk_core  func             3.5 ns     see Views
epoch             epoch_strobe                              clk_core  func  4.7 ns                see Views
register ring     ring_in_data, ring_in_first,              clk_ring  func  11 ns      11 ns      see Views
                  ring_in_valid, ring_out_data,
                  ring_out_first, ring_out_valid
scan              scan_in, scan_en, scan_out                clk_core  func  2.17 ns    2.17 ns    see Views
every port        all but clk_core                          clk_scan  shift 10 ns      10 ns      see Views
================= ========================================= ========= ===== ========== ========== ================

The scan budgets are a quarter of the period of their clock.
rst_core_n and rst_ring_n are bounded to one period of their own clock, and their release is
timed by the synchronizers, not at the port.

Releases
--------

========= ============================================================================================
Release   Content
========= ============================================================================================
1.1       first signed-off layout (commit 0f8caff, run pass_9)
1.2       spare cells in the base layers, committed views (commit cd2fdd9, run pass_15)
1.4       FIFO-full decision on the enable in force, laid out anew (commit 62d009a, run pass_18)
========= ============================================================================================

Release 1.3 was to add STATUS bit 5, ``out_saturated``, as a metal-only change of the 1.2 database.
It was not made, and no part carries it (saturation flag change).

Release 1.4 changes the spreader so that the FIFO-full decision of the symbol input takes the enable
bit of the frequency word in force (interface, Symbol input), and it is laid out anew on the outline,
pins, floorplan and spare-cluster grid of release 1.2.
Its pin table and spare map are equal byte for byte to those of release 1.2; its abstract differs only
in the east edge of the routing obstruction on Metal1 to Metal5 and TopMetal1 (1503.025 um against
1502.545 um from the west edge, inside the die's 1507.68 um), and the four timing models are new.
The chip therefore takes release 1.4's GDS, netlists, parasitics and timing models; its floorplan,
pin connections and supply straps stay as for release 1.2.
Parts built from release 1.2 or earlier, on either kit, take the enable of the last slot that a user ran
since core reset for the FIFO-full decision, so they differ from release 1.4 where a user's enable
was written since then and its slot has not run: an active, enabled user that has not run discards the
words for its full FIFO, and a user disabled while the bank is stopped holds ``sym_ready`` low until its
slot runs again.
The sky130 parts in production, built from release 1.2, behave the same way.
No register tells the releases apart, so software must take the release from the part's marking.

Views
-----

The chip takes the block as a GDS, an abstract LEF, Liberty timing models, netlists, parasitics and
constraints.
``make views`` writes them into ``build/views`` (``VIEWS_DIR``) from the final database of the ECO
stage, ``build/ihp/results/ihp-sg13g2/fwdmod/eco/6_final.odb`` (``VIEWS_ODB``), and takes the GDS
and the flow's SDC from beside it.
With that default the flow runs first, and with any other database it does not.
The files that the chip top reads (the abstract, the four timing models and the pin table) and the
spare map are committed under ``views/``, as ``make handoff-update`` copied them from the run named
below; ``make signoff`` builds them again and sign-off's rebuilt check compares the two.
The committed views were copied from run pass_18 (``make handoff-update`` on its final database),
and they are the views of release 1.4: commit 62d009a, run pass_18 (``make signoff`` in a clean clone,
SIGNOFF PASS), whose rebuilt check found them equal to the ones that it built (README, Releases);
every figure in this section is of those views and of pass_18's database unless it names another run.
Release 1.2 is commit cd2fdd9, run pass_15; release 1.1 is commit 0f8caff, run pass_9.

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
fwdmod.spares.csv                     the spare map, one line for each spare cell with its cluster's box,
                                      master, place and pin connections (design plan, Spare cells)
abstract_top/                         the small top of the abstract check, with its cuts per pin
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

Metal1 to Metal5 are each one obstruction over the whole of the block, with the signal pins
inside it.
On TopMetal1 the obstruction leaves every supply strap clear by the layer's minimum spacing
(1.64 um, read from the technology), as 91 rectangles between and beside the 30 straps, so the chip
can drop TopVia2 onto the pins while it routes nothing else on TopMetal1 over the block.
The abstract script stops if a TopMetal1 shape of the database is anything but a supply pin, or if
the LEF that OpenROAD writes does not have the one whole-block TopMetal1 obstruction that it
replaces.

``make views`` then places the abstract in a small top (``scripts/views/abstract_top.tcl``): a die
50 um larger than the block on every side, a TopMetal2 grid of 10 um straps at 100 um for each net
laid by pdngen across the block, and a grid for the block that holds only the connection from
TopMetal1 to TopMetal2.
The check fails if pdngen reports an error, if a supply pin shape gets no cut, if a cut lands on a pin
of the other net or on no pin, if a via's TopMetal1 enclosure overlaps the obstruction, or if
``check_power_grid`` finds a net in pieces.
On the abstracts of pass_11, pass_14 and pass_15 every pin shape took 315 cuts (21 vias of 15 cuts), 9,450 in all,
and both nets were in one piece.
On the abstract of release 1.1, whose TopMetal1 obstruction covered the whole block, pdngen laid the
same 630 vias without a warning, every one of them inside the obstruction, and the check fails there.
A chip router and a DRC run of the top were not tried.

The abstract carries no antenna figures (no ANTENNAGATEAREA or ANTENNADIFFAREA on any pin), since
OpenROAD's abstract writer writes none, so the chip's antenna check sees neither the gates behind
the input pins nor the drivers behind the outputs.
In pass_15's final database 51 of the 63 input ports reach cell inputs with no antenna diode on
the net (the block's own antenna repair put sg13g2_antennanp cells on the other 12).
The chip top therefore places an sg13g2_antennanp beside each wire that it brings to an input pin of
fwdmod, and checks antennas on the chip's GDS, which holds the block's gates, rather than on the
abstract.

The GDS carries filler cells in the rows but no density fill on any layer (the flow's fill step,
6_1_fill, copies the routed database), and sign-off's DRC of the block does not check layer density
(its note in run pass_15); density fill and the density rules are left to the chip, over the block
as over the rest of the die.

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
On the database of eco_2 the sg13g2_buf_8 on clk_core would have added 0.121 ns to every arc at slow.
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
On the database of eco_2 the typical file matched the flow's own ``6_final.spef`` apart from its date, although the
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

Figures of pass_18
~~~~~~~~~~~~~~~~~~

The views of run pass_18 as ``scripts/views/figures.py`` printed them (times in ns, capacitance in
fF).
The framer balances its clock against the insertion delays of the model; sign-off's latest register
arrival with the 5% late derate is given in the README.

Worst port slack against the SDC budgets, extracted parasitics and OCV derates (ns)

===== ======= ========= ========== ========== ========= =========
mode  ports   direction setup slow setup fast hold slow hold fast
===== ======= ========= ========== ========== ========= =========
func  epoch_* input     2.551      3.267      0.525     0.153
func  out_*   output    3.589      4.427      0.550     0.165
func  ring_*  input     11.918     12.750     0.414     0.105
func  ring_*  output    11.390     12.580     0.793     0.281
func  rst_*   input     5.810      7.453      none      none
func  scan_*  input     3.306      5.176      0.306     0.083
func  sym_*   input     3.088      3.963      0.280     0.087
func  sym_*   output    3.035      3.977      1.180     0.402
shift epoch_* input     28.581     29.291     0.517     0.149
shift out_*   output    28.399     29.243     0.559     0.169
shift ring_*  input     28.010     29.056     0.633     0.213
shift ring_*  output    28.198     29.221     0.496     0.140
shift rst_*   input     23.123     27.378     0.537     0.159
shift scan_*  input     28.121     29.116     0.297     0.079
shift scan_*  output    27.910     29.102     0.580     0.193
shift sym_*   input     28.317     29.187     0.271     0.083
shift sym_*   output    28.246     29.193     1.189     0.407
===== ======= ========= ========== ========== ========= =========

Input setup and hold at the block pins (ns, worst pin and edge of the group)

===== ======= ======== ========== ========== ========= =========
mode  group   clock    setup slow setup fast hold slow hold fast
===== ======= ======== ========== ========== ========= =========
func  epoch_* clk_core -1.042     -0.540     1.190     0.596
func  ring_*  clk_ring 0.317      0.023      0.289     0.207
func  rst_*   clk_core -0.725     -0.421     none      none
func  rst_*   clk_ring 0.272      -0.005     none      none
func  scan_*  clk_core -0.758     -0.409     1.425     0.672
func  scan_*  clk_ring 0.222      -0.032     -0.037    0.100
func  sym_*   clk_core -0.787     -0.439     1.451     0.667
shift epoch_* clk_core -1.042     -0.540     1.190     0.596
shift ring_*  clk_core -0.474     -0.305     1.081     0.536
shift rst_*   clk_core 4.169      1.287      1.174     0.588
shift scan_*  clk_core -0.569     -0.360     1.425     0.672
shift sym_*   clk_core -0.787     -0.439     1.451     0.667
===== ======= ======== ========== ========== ========= =========

Clock to output with the SDC's port load, propagated clocks (ns, slowest at slow, fastest at fast)

===== ====== ======== ========= =================== ===================
mode  group  clock    load (fF) slowest pin at slow fastest pin at fast
===== ====== ======== ========= =================== ===================
func  out_*  clk_core 20        3.251               1.120
func  ring_* clk_ring 20        2.651               0.761
func  sym_*  clk_core 20        3.400               1.372
shift out_*  clk_core 20        3.251               1.120
shift ring_* clk_core 20        3.442               1.090
shift scan_* clk_core 20        3.721               1.148
shift sym_*  clk_core 20        3.400               1.372
===== ====== ======== ========= =================== ===================

Clock insertion delay in the func model, rising edge, without OCV derates (ns)

======== =========== =========== =========== ===========
clock    min at slow max at slow min at fast max at fast
======== =========== =========== =========== ===========
clk_core 1.502       2.343       0.649       1.064
clk_ring 0.837       1.081       0.394       0.500
======== =========== =========== =========== ===========

Pin capacitance with the block's own wire, func model (fF)

========= ========= ===== ================== =================
pins      direction count at slow            at fast
========= ========= ===== ================== =================
clk_core  input     1     114.900            102.000
clk_ring  input     1     187.600            148.600
epoch_*   input     1     141.200            111.900
out_*     output    33    38.100 to 164.600  29.900 to 129.400
ring_*    input     10    5.200 to 243.400   4.900 to 192.200
ring_*    output    10    100.600 to 194.800 79.000 to 153.000
rst_*     input     2     36.900 to 186.100  30.000 to 147.200
scan_*    input     9     3.100 to 43.200    2.900 to 34.700
scan_*    output    8     1.300 to 4.900     1.100 to 3.800
sym_*     input     38    3.300 to 41.100    3.400 to 33.200
sym_*     output    1     2.000              1.600
test_mode input     1     326.400            258.600
========= ========= ===== ================== =================

Pins without a timing arc in a model

===== ====== =================================
mode  corner pins
===== ====== =================================
func  fast   scan_en, scan_out[0:7], test_mode
func  slow   scan_en, scan_out[0:7], test_mode
shift fast   clk_ring, scan_en, test_mode
shift slow   clk_ring, scan_en, test_mode
===== ====== =================================

Pins
----

Every signal pin lies on the die edge, about 10 um apart on the routing tracks, and the east edge
has none.
The positions are the centres of the pin shapes from the die origin, in um, in run pass_11 (the
pin table is the same as pass_9's).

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

On pass_11, whose pin table pass_14 and pass_15 repeat, it passed with 115 signal pins (74 west, 23 north, 18 south) and 15 straps each of VDD
and VSS.
