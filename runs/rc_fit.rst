rc_fit: the flow's wire parasitics against sign-off's extraction
================================================================

The worst path of pass_2 read -0.82 ns at the flow's global route, -2.47 ns in the ECO stage's
nominal extraction and -3.47 ns at sign-off, so no repair inside the flow could see what sign-off
measures.
Sign-off extracts the layout once with the kit's OpenRCX rules, with 22 ohm a contact, 20 ohm a
cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2, and scales capacitance in the
SPEF header by 1.12 at slow and 0.88 at fast (``*C_UNIT 1.12 PF``); resistance is not scaled.
The flow took the platform's values, with 2 ohm a cut.

Per-layer values were fitted by least squares to sign-off's nominal SPEF of pass_1 over the
19,422 routed nets longer than 20 um (``make rc-fit``, scripts/rc_fit.py on the lengths that
scripts/rc_lengths.tcl reads from the routed database).
Resistance fits to within 0.4% on nine nets in ten; capacitance has a median error of -5%
(-20% to +20% for nine nets in ten).

====== ================= ================= ================= =================
Layer  C, platform       C, fit (nominal)  R, platform       R, fit
       (fF/um)           (fF/um)           (ohm/um)          (ohm/um)
====== ================= ================= ================= =================
Metal2 0.169             0.125             2.54              0.446
Metal3 0.183             0.168             1.54              0.443
Metal4 0.166             0.150             0.63              0.435
Metal5 0.086             0.185             0.68              0.441
====== ================= ================= ================= =================

The platform puts Metal5 at half its capacitance, and the long nets that repair left with weak
drivers run there.
flow/rc.tcl sets the fitted values at slow (times 1.12) and fast (times 0.88), with sign-off's cut
resistances, as LAYER_PARASITICS_FILE.

The estimate at global route was compared with sign-off on the same netlist: pass_1's
5_1_grt.odb, routed again globally in a session of its own, against pass_1's final layout with
sign-off's slow SPEF (pass_1 had no repair after global route, so both hold the same cells).
With the fit alone (times 1.12), worst slack read -3.87 ns against -4.03 ns, but the worst 20
endpoints read on average a quarter less negative than sign-off; a further 10% on capacitance at
slow, for the lumped load that the estimate gives each guide, brings them to within 14% each and
5% on average (``make rc-correlation`` on pass_1, build/rc/correlation.txt).

========================================== ============ ============ ============
Estimate at global route (pass_1)          WNS (ns)     TNS (ns)     worst 20,
                                                                     mean (ns)
========================================== ============ ============ ============
sign-off (slow SPEF, one corner)           -4.13        -274         -3.14
platform values                            -1.19        -25          -0.60
fit, times 1.12                            -3.87        -257         -2.31
fit, times 1.232 (flow/rc.tcl)             -4.15        -406         -3.30
========================================== ============ ============ ============

The platform and plain-fit rows come from trial sessions with the same script before it was
committed, against sign-off's -4.03 ns (their sign-off session loaded the slow corner without
naming it, and read 0.10 ns less).
The estimate is now somewhat pessimistic in total slack, which errs toward repair.
A standalone session must route globally itself: read_guides gives no parasitics
(``[WARNING GRT-0008] The read_guides command does not allow parasitics estimation``).
