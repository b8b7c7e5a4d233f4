Forward-link modulator: saturation flag change
==============================================

The saturation flag is STATUS bit 5, ``out_saturated``, made as a metal-only change on the routed
database of release 1.2 from its spare cells.
It is in no release.
It was built and signed off in run sat_1 on a database equal to that of run pass_15 (the table of
runs), but the current RTL changes the spreader and is laid out anew for release 1.4, so the change
does not fit the database that make now builds.
Its patches, netlist script, sign-off configuration ``signoff/fwdmod_saturation.toml`` and hand-off
views under ``eco/views`` are kept in the tree.
They run at commit 6aa95d2, where ``make signoff`` builds and signs off release 1.2 and then the
change (``make eco-signoff``); the current ``make`` does not read ``eco/``.
``eco/rtl.patch`` and ``eco/bench.patch`` still apply to the current sources and can serve a later
change on the current base, while the nets, spares and routes below belong to release 1.2's database.

Output saturation flag
----------------------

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

While the bank runs, a STATUS write is held and applied in the cycle in which a frame starts (interface,
Registers).
A clamped sample and a clearing write can therefore meet only where ``out_valid`` falls in the
frame-start cycle.
In the running bank that is one sample position in each frame: the last but one of the 16 samples
that the frame computes (tap group 14, whose ``out_valid`` comes exactly 96 cycles after the
previous frame start).
At every other position the write and the event fall in different cycles and both take effect in
order.
While the bank is stopped, no sample is put out, so a write and an event never meet.

The change
----------

The RTL of the change is a patch, ``eco/rtl.patch``, that is applied to a copy of the sources
(``make eco-src``), with ``eco/bench.patch`` for the testbench, its model and a clamping case.
It adds exactly two registers:

=================================== ==================================================================
Register                            Next state
=================================== ==================================================================
``u_synth_filter.ev_saturated``     ``last_pipe[4] & ~flush & (clamped_i | clamped_q)``, loaded at the
                                    edge that loads ``out_i`` and ``out_q``
``u_cfg_regs.saturated_q``          ``ev_saturated | (saturated_q & ~(local_write & select_status_q &
                                    command_wdata_q[5]))``
=================================== ==================================================================

The clamp condition is registered beside the lane sum first, because the sum and its saturation take
most of the cycle (the output registers keep +0.5 ns at slow) and u_cfg_regs is placed about 1.2 mm
away.
The read data join bit 5 after the select chain, ``reply_rdata[5] | (read_wait_q & command_read_q &
select_status_q & saturated_q)``, since the selects are one-hot and that term needs no more than the
command flags.

The nets that the change needs were found in the release 1.2 netlist by simulating the cells of the
output registers' input cones against the RTL's expressions (``scripts/probes/net_match.py``, 1,024
vectors with sums at and around the limits) and by their place in the netlist; sign-off's equivalence
check of the patched database against the patched RTL, synthesized for IHP, proves them.

======================== ============================== ===============================================
RTL signal               Net of release 1.2             How it was found
======================== ============================== ===============================================
~clamped_i               u_synth_filter/_1676_          equal over every vector
~clamped_q               u_synth_filter/_0966_ and      their AND is equal over every vector
                         u_synth_filter/_0970_
last_pipe[4] & ~flush    u_synth_filter/_0270_          drives the D pin of out_valid
~(local_write &          u_cfg_regs/_2404_              gates the clear of STATUS bits 1 to 4
select_status_q)
command_wdata_q[5]       coef_wdata[5]                  Q of u_cfg_regs/word_wdata[5]
select_status_q,         the registers' Q nets          register names
read_wait_q,
command_read_q
reply_rdata[5]           u_cfg_regs/reply_rdata[5]      drives the D pin of core_rdata[5]
======================== ============================== ===============================================

``eco/connect.tcl`` builds the change on the routed release 1.2 database, which must equal run
pass_15's to the byte (``eco/base.md5``).
Each group of gates comes from the nearest cluster that holds all of its cells free, with every signal
pin reachable: a Via1 landing on a Metal2 track over the pin must clear the held Metal2 wires, and
``eco/avoid_spares.txt`` lists five spares whose pins a trial route still could not reach.
A new flop is clocked from a leaf of the clk_core register tree that reaches the port through buffers
alone, is reset from a core-reset branch and gets a spare mux2 in front of it, whose A1 takes the Q of
the chain link before a flop on the same leaf and whose select is a scan-enable branch; the new flop's Q
then feeds the next link, so the chain grows by one.
Every net that the change joins keeps at most 8 loads, and the connected database passes the
electrical check on wires estimated from placement before it is routed.
The changed nets are routed in a process of their own, with every other wire held as a special wire
and the clock nets that the tree's rule spaced grown by one spacing as blockages; every changed net,
the two clock leaves among them, carries the tree's double-spacing rule.
Sign-off's frozen check compares the result with release 1.2.
