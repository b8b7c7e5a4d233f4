sat_t1 to sat_t9: routing the release 1.3 change with every other wire held
==========================================================================

The change connects 30 spare cells into the routed release 1.2 database and routes only the nets
whose pins it moves, with every other net held as special wires (design plan, Release 1.3 change).
The spare dry run had routed 10 such nets near u_cfg_regs without a violation, but the first routes
of this change stopped with violations that the router could not clear.
Each trial below is ``eco/connect.tcl`` as it stood, then ``scripts/spare_eco/route.tcl`` in a
process of its own on the connected DEF, on the database that make rebuilds for release 1.2 (equal
to pass_15's), at 5 to 12 threads; the count is the router's violations where the trial ended.

========= ============================================================== ======= ===================
Trial     Spares and routing                                             Nets    Violations
========= ============================================================== ======= ===================
sat_t1    one cluster a group (spare_1_11, spare_2_4), the tree's        42      21, not converging,
          double-spacing rule on every changed net                               stopped
sat_t2    as sat_t1 without the rule                                     42      9 or 10 from
                                                                                 iteration 3 to 53,
                                                                                 stopped
sat_t3    spares whose pins no held Metal2 wire comes near, one          53      43 at iteration 9,
          cluster a group, rule and spacing blockages beside spaced              stopped
          clock wires
sat_t4    as sat_t3, each spare the nearest to its own pins              50      87, stopped
sat_t5    sat_t2 and sat_t4 with Metal1 open to the router               42, 50  7, and 8 to 14
sat_t6    a free landing on each pin, five spares of sat_t2's and        50      31 to 55
          sat_t4's shorts avoided, nearest spare per pin
sat_t7    one cluster a group again, flag logic as a21oi (no o21ai),     46      55
          flag group pulled to spare_1_12
sat_t8    the repeater picked apart, flag group back in spare_1_11,      47      50
          read term in spare_2_2
sat_t9    read term in spare_2_4 (a21oi with B1 on its tie as the        47      0 at iteration 17
          second NAND), status bit in spare_2_3
========= ============================================================== ======= ===================

Two causes showed in the router's reports.

Spare pins under held wires.
In sat_t2 every one of the 9 remaining violations lay on a spare's output (spare_1_11_oai0 Y and
spare_1_11_flop0 Q under u_synth_filter/u_lane0/x_q[8], spare_2_4_oai0 Y under u_ring_node/net2750,
spare_2_4_nand0 Y under u_cfg_regs/net4111) or at the driver of u_cfg_regs/_2004_.
The base routed its Metal2 wires across the spares while their pins were tied or open, and the router
takes its access points from the cell alone, so a pin whose access points lie under a held wire can
only be reached through a short.
A free Via1 landing elsewhere on the same pin did not help (sat_t6), and Metal1 routing did not either
(sat_t5).
The connection script now takes a spare only if each of its signal pins keeps a landing clear of the
held Metal2 shapes, and ``eco/avoid_spares.txt`` lists the five spares on which a trial still shorted.

Long branches through u_cfg_regs.
Where the gates were spread over several clusters (sat_t3, sat_t4, sat_t6), or the read term stood in
spare_2_2 at y = 451 um (sat_t7, sat_t8), the violations gathered on the rerouted nets of u_cfg_regs
(select_status_q, read_wait_q, command_read_q, _2404_) beside held wires at y = 450 to 490 um, where
every track is taken.
With the read term beside its flops in spare_2_4 and the status bit in spare_2_3, sat_t9 routed
clean with the double-spacing rule on every changed net and the spacing blockages in place.

sat_t9's connection and route, rebuilt by ``make build/eco/netlist/patched.odb`` in a fresh clone,
gave the same patched database to the byte (md5 3fc05a79), and it is the database of run sat_1.
