Runs
====

Each row is one flow run of the IHP build, from synthesis to the stage named.
Slack is setup at the slow corner (1.08 V, 125 C) with 5% OCV and 260 ps uncertainty, from the
flow's report of that stage (ideal clocks before the tree).
Hold is not judged before the clock tree.
Area is the standard-cell area, and utilization counts macros over the core area.

========= ============ ============ ========== ========== ======== ===== ============ ========= ======= ===========
Run       RTL          Stage        WNS (ns)   TNS (ns)   Hold     Over- DRC          Area      Placed  Utilization
                                                                   flow  count        (mm2)     cells
========= ============ ============ ========== ========== ======== ===== ============ ========= ======= ===========
place_1   6f6b4c7      placement    -3.82      -577       not run  --    not routed   0.854     54,031  54%
place_2   2fa548b+     placement    -1.33      -23.7      not run  --    not routed   0.890     53,808  54%
place_3   670aa14      placement    -0.41      -1.56      not run  --    not routed   0.892     54,674  54%
place_4   53e6695      placement    -0.31      -2.22      not run  --    not routed   0.892     54,683  54%
grt_4     53e6695      global route --         --         not run  2482  not routed   0.892     54,683  54%
========= ============ ============ ========== ========== ======== ===== ============ ========= ======= ===========

2fa548b+ is a working copy between 2fa548b and 670aa14, with the first fixes of place_1.

Records: place_1.rst, place_2.rst, place_3.rst, place_4.rst, grt_trial_4.rst (a trial global route of
place_4 before the clock tree); the own checks' failing inputs are in
checks.rst.
