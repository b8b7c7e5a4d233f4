Abstract supply pins in a small top
===================================

The abstract of release 1.1 obstructed every layer from Metal1 to TopMetal1 over the whole block,
so the 30 TopMetal1 supply straps (15 VDD and 15 VSS, 6 um wide) lay inside the TopMetal1
obstruction.
``scripts/views/abstract.tcl`` now replaces that obstruction with rectangles that leave the
technology's minimum TopMetal1 spacing (1.64 um, read from the database) clear around each strap.
Metal1 to Metal5 stay whole-block obstructions.
``scripts/views/abstract_top.tcl`` places the abstract in a small top, builds a TopMetal2 grid
over it with pdngen and counts the TopVia2 cuts on every supply pin shape.

Runs
----

Both scripts ran on the signed-off database of release 1.1 (``eco/6_final.odb``) with the
platform's ``sg13g2_tech.lef``, in openroad 26Q2 with two threads::

  ODB=.../eco/6_final.odb VIEWS_DIR=abs/views \
    openroad -no_splash -threads 2 -exit scripts/views/abstract.tcl
  ODB=.../eco/6_final.odb LEF=abs/views/fwdmod.lef PIN_TABLE=.../fwdmod.pins.csv \
    openroad -no_splash -exit scripts/views/pins.tcl
  ABSTRACT_LEF=abs/views/fwdmod.lef TECH_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    TOP_DIR=abs/top openroad -no_splash -threads 2 -exit scripts/views/abstract_top.tcl

The abstract script printed::

  abstract: 30 TopMetal1 straps, cleared by 1.64 um
  abstract: TopMetal1 obstruction written as 91 rectangles

The pin table check passed on the new abstract, with the supply pins equal to the database's
straps, and its pin table is identical to that of release 1.1::

  pins: supply VDD has 15 TopMetal1 straps in the abstract, as in the database
  pins: supply VSS has 15 TopMetal1 straps in the abstract, as in the database
  pins: PASS

Only the TopMetal1 line of the OBS section differs from the old abstract, and both netlists are
identical to those of release 1.1.
A separate count of the new LEF found no obstruction rectangle closer than 1.64 um to a pin, no
overlap between rectangles, and an obstruction area plus keep-out area equal to the old
rectangle (0 0 1502.545 2105.46).

Top
---

The top's die is the block with 50 um on every side, and the block is placed at (50, 50) in R0.
The chip grid has TopMetal2 straps 10 um wide at a pitch of 100 um for each net, VSS 50 um above
VDD, so 21 straps of its own net cross each pin.
A macro grid for the block holds only ``add_pdn_connect -layers {TopMetal1 TopMetal2}``.
The check fails when pdngen stops with an error, when a pin shape gets no cut, when a cut touches
a pin of the other net or lands on no pin of its own, and when a via's TopMetal1 enclosure leaves
its pin or overlaps the TopMetal1 obstruction.
It then runs ``check_power_grid`` on both nets.
On the new abstract it printed::

  abstract_top: 30 TopMetal1 supply pins, 91 obstruction rectangles
  abstract_top: VDD 15 pins, 4725 cuts, 315 to 315 a pin
  abstract_top: VSS 15 pins, 4725 cuts, 315 to 315 a pin
  abstract_top: 630 TopVia2 vias in all
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  abstract_top: PASS

Each crossing of a 6 um pin and a 10 um strap takes one via of 15 cuts.
The abstract script took 7 to 8.5 s and the top check about 1.3 s.

============================ ===================== =====================
Figure                       Old abstract (1.1)    New abstract
============================ ===================== =====================
TopMetal1 obstruction        1 rectangle, whole    91 rectangles
                             block
supply pin shapes            15 VDD, 15 VSS        15 VDD, 15 VSS
TopVia2 vias                 630                   630
cuts on VDD, on VSS          4725, 4725            4725, 4725
cuts a pin shape             315 to 315            315 to 315
vias over the obstruction    630                   0
top check                    FAIL (630 faults)     PASS
============================ ===================== =====================

Old abstract
------------

pdngen accepted the old abstract without a warning and placed the same 630 vias, every one with
its TopMetal1 enclosure inside the block's TopMetal1 obstruction.
pdngen does not test macro obstructions against the vias of a macro grid, so its acceptance
shows nothing about a router or a DRC run at the chip.
The top check failed on it with one fault a via::

  FAIL: VDD via enclosure at ... overlaps the TopMetal1 obstruction at 50.000 50.000 1552.545 2155.460
  abstract_top: FAIL, 630 faults

Bad inputs
----------

Each of these edited copies of the new abstract made the check exit with 1.

=============================== ================================================================
Input                           Result
=============================== ================================================================
old abstract of 1.1             630 faults, a via enclosure over the obstruction each
one VDD pin narrowed to 1 um    21 PDN-0110 warnings (no via inserted), 1 fault:
                                ``VDD pin at 782.080 61.120 783.080 2144.750 has no TopVia2 cut``
PIN VSS removed                 PDN-0213 (no shapes for VSS), 2 faults: no pin VSS, VSS has no
                                grid
a VDD strap repeated in VSS     630 faults, a cut on a pin of the other net each
=============================== ================================================================

``check_power_grid`` crashed (signal 11 in ``psm::IRNetwork::generateTopLayerFillerNodes``) on
the net without shapes, so the check now reports such a net and skips ``check_power_grid`` for it.
It passed on both nets of the old abstract and of the repeated strap, so it shows only that the
grid is connected.
The abstract script stopped as intended on a scratch copy of the database that had a TopMetal1
pin shape added to epoch_strobe::

  Error: abstract.tcl, 32 abstract: pin epoch_strobe (SIGNAL) has a shape on TopMetal1

Not checked
-----------

The chip's detailed router and a DRC run of the top were not tried on either abstract.
The LEF structure checks of the abstract script were not provoked, since the only input that
reaches them is the LEF that ``write_abstract_lef`` writes.
The check places the block in R0 only.
