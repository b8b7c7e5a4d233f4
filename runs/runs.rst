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
place_5   53e6695      global route --         --         not run  12508 not routed   --        --      --
place_6   53e6695      placement    --         --         not run  --    not routed   --        --      --
place_7   53e6695      placement    --         --         not run  --    not routed   --        --      --
place_8   53e6695      global route --         --         not run  ~500  not routed   --        --      --
pass_1    53e6695      sign-off     -4.03      -264       -1.78    0     0            0.984     61,670  57%
pass_2    53e6695      sign-off     -3.47      -152       -0.163   0     0            0.983     61,556  56%
eco_2     53e6695      sign-off (1) -1.82      -44.0      -0.098   0     0            --        --      --
pass_4a   53e6695      placement    --         --         not run  --    not routed   --        --      --
pass_4b   53e6695      placement    --         --         not run  --    not routed   --        --      --
pass_4    53e6695      sign-off     -0.089     -0.089     +0.022   0     0            0.997     62,264  56.5%
pass_5    53e6695      sign-off     +0.065     0          -0.064   0     0            0.995     62,112  56.4%
trial_6a  53e6695      global route -0.429     -4.08      -0.227   0     not routed   --        --      --
trial_6b  53e6695      global route -0.409     -0.409     -0.224   0     not routed   --        --      --
trial_6c  53e6695      ECO route    --         --         --       --    498,850      --        --      --
pass_6    53e6695      sign-off     +0.271     0          +0.056   0     0            1.016     63,411  57.1%
pass_7    53e6695      ECO          --         --         --       --    not routed   --        --      --
pass_8    53e6695      sign-off     +0.270     0          +0.056   0     0            1.016     63,417  57.1%
trial_9a  53e6695      ECO route    --         --         --       --    253, then 0  --        --      --
trial_9b  53e6695      global route -0.030     -0.114     -0.117   0     not routed   --        --      --
trial_9c  53e6695      global route -3.092     -4.193     -0.324   0     not routed   --        --      --
trial_9d  53e6695      global route -0.041     -0.127     -0.245   0     not routed   --        --      --
trial_9e  53e6695      ECO          +0.407     0          +0.024   0     0            --        --      --
pass_9    53e6695      sign-off     +0.419     0          +0.028   0     0            0.997     62,189  56.5%
trial_10a 53e6695      clock tree   +0.012     0          +0.050   --    not routed   --        --      --
trial_10b 53e6695      clock tree   +0.024     0          +0.049   --    not routed   --        --      --
pass_10   53e6695      sign-off     +0.312     0          -0.053   0     0            1.009     63,031  56.9%
pass_11   53e6695      sign-off     +0.307     0          +0.033   0     0            1.009     63,042  56.9%
trial_10c 53e6695      clock tree   +0.030     0          +0.050   --    not routed   --        --      --
pass_12   53e6695      sign-off     +0.010     0          +0.041   0     0            1.008     63,012  56.9%
pass_13   53e6695      ECO          --         --         --       --    --           --        --      --
pass_14   53e6695      sign-off     +0.293     0          +0.044   0     0            1.008     62,938  56.8%
trial_11a 53e6695      clock tree   +0.038     0          +0.050   --    not routed   --        --      --
trial_11b 53e6695      global route --         --         --       --    not routed   --        --      --
trial_11c 53e6695      global route -0.004     -0.007     -0.261   0     not routed   --        --      --
pass_15   53e6695      sign-off     +0.293     0          +0.044   0     0            1.008     62,938  56.8%
sat_t1    53e6695 1.3  ECO route    --         --         --       --    21 (router)  --        --      --
sat_t2    53e6695 1.3  ECO route    --         --         --       --    10 (router)  --        --      --
sat_t3    53e6695 1.3  ECO route    --         --         --       --    43 (router)  --        --      --
sat_t4    53e6695 1.3  ECO route    --         --         --       --    87 (router)  --        --      --
sat_t5    53e6695 1.3  ECO route    --         --         --       --    7 (router)   --        --      --
sat_t6    53e6695 1.3  ECO route    --         --         --       --    31 (router)  --        --      --
sat_t7    53e6695 1.3  ECO route    --         --         --       --    55 (router)  --        --      --
sat_t8    53e6695 1.3  ECO route    --         --         --       --    50 (router)  --        --      --
sat_t9    53e6695 1.3  ECO route    --         --         --       --    0 (router)   --        --      --
sat_1     53e6695 1.3  sign-off     +0.293     0          +0.044   0     0            1.008     62,938  56.8%
pass_16   53e6695      sign-off     +0.293     0          +0.044   0     0            1.008     62,938  56.8%
pass_17   04f71b9      sign-off     +0.309     0          -0.067   0     0            1.012     63,287  57.0%
trial_17a 04f71b9      sign-off     +0.309     0          +0.052   0     0            1.012     63,292  57.0%
trial_18a 04f71b9      clock tree   +0.005     0          +0.051   --    not routed   --        --      --
trial_18b 04f71b9      clock tree   +0.005     0          +0.051   --    not routed   --        --      --
trial_18c 04f71b9      clock tree   +0.005     0          +0.050   --    not routed   --        --      --
trial_18d 04f71b9      clock tree   +0.005     0          +0.049   --    not routed   --        --      --
pass_18   04f71b9      sign-off     +0.223     0          +0.050   0     0            1.010     63,134  56.9%
========= ============ ============ ========== ========== ======== ===== ============ ========= ======= ===========

2fa548b+ is a working copy between 2fa548b and 670aa14, with the first fixes of place_1.
place_5 to place_8 and pass_1 use the RTL of 53e6695 with the flow of commits be297aa to 1ed2b94,
and pass_2 the flow of 110d5d1;
place_6 and place_7 stopped in placement.
pass_4a and pass_4b (flow of 41a1c6d, with timing-driven placement) stopped in global placement with
GPL-0307; pass_4 is the flow of 4a30744 with its ECO stage, and its figures are of the ECO's database.
pass_5 is the release run, make signoff in a clean clone of 1a1d80d (flow of 58ec9a5).
trial_6a and trial_6b rebuild pass_5's clock tree and global route with a changed clock-tree hook
(figures from the flow's global-route parasitics, hold at slow and fast); trial_6c is the ECO stage
with a route of the changed nets only, on pass_5's routed database, stopped in its second detailed-route
iteration (the DRC count is the router's first iteration); trial_6b is the flow of 0c82a93.
pass_6 is make signoff in a clean clone of 0c82a93 (pass_6.rst).
pass_7 is the ECO stage of ca6ad13 (function mode first, shift hold last) on pass_6's routed database,
stopped in its route once its function round had taken 1,099 hold cells (function mode checks the
scan inputs too).
pass_8 is make signoff at 7b92fb8 in a copy of pass_6's clone, whose stages up to routing had the same
inputs, so that only the ECO stage, sign-off and the own checks ran (pass_8.rst).
trial_9a to trial_9e start from pass_8's stages (trials_9.rst): trial_9a is the round trip of its routed
database with no change (253 violations in the first iteration with the tree's non-default rule on,
none with it off), trial_9b its placement at a density of 0.52, trial_9c and trial_9d its tree and
global route with the scan chains ordered by clock gate and by clock leaf, and trial_9e the ECO stage of
the flow of 3b3a168 to f33c38a on its routed database, with figures from the ECO's own extraction
(function mode).
pass_9 is make signoff in a clean clone of f33c38a, stopped after its ECO stage and started again
at 0f8caff in the same clone, which changes no input of the flow (pass_9.rst); it is signed off and
is release 1.1.
trial_10a to trial_10c rebuild the placement and tree with a changed clock-tree hook (trials_10.rst,
figures of the tree stage): trial_10a copies the root of a gated tree with over eight loads,
trial_10b (the flow of f3a9e1c) leaves clock gates on their trunks, and trial_10c (eec9dab with one
uncommitted change) copies leaf buffers fed from tree buffers.
pass_10 is make eco and make signoff in a clean clone of 78f2509, the first flow with spare cells
(pass_10.rst).
pass_11 is make signoff in a clean clone of eec9dab (pass_11.rst), stopped in its last own
check, which then ran again alone.
pass_12 is make signoff in a clean clone of 25da85c, trial_10c's flow committed (pass_12.rst).
pass_13 is make signoff in a clean clone of a6b8a10, stopped in the ECO stage (pass_13.rst).
pass_14 is make signoff of 035cf0a in the working checkout, with the stages up to placement kept from
an earlier run of the same inputs (pass_14.rst with pass_14_paths.rst).
trial_11a to trial_11c rebuild pass_14's clock tree from its placement with a changed clock-tree hook
(trials_11.rst): trial_11a and trial_11b move a tree buffer to its far loads, trial_11c hands those
loads to its siblings; trial_11b's stage logs were overwritten by trial_11c's, and its figures in
trials_11.rst come from the analysis script.
pass_15 is make signoff in a clean clone of cd2fdd9, release 1.2 (pass_15.rst with pass_15_paths.rst):
SIGNOFF PASS with every own check passing, and its final database equal to pass_14's byte for byte.
sat_t1 to sat_t9 are trial routes of the release 1.3 change from the spares of a database
equal to pass_15's, with every other wire held (trials_sat.rst; the count is the router's violations
where the trial ended, and sat_t5 and sat_t6 give the best of their variants); sat_1 is sat_t9 built
on and signed off with signoff/fwdmod_saturation.toml in the working build (sat_1.rst).
pass_16 is make signoff in a clean clone of cff7d22, the first try of release 1.3: the base signed off
as in pass_15, and the change stopped in its stream (pass_16.rst); its row gives the base's figures.
pass_17 is the first layout of the current RTL, make eco sky130 with the flow of 2675be4 in the
working build and then sign-off with --record (pass_17.rst): hold missed at three scan inputs, slew at
two SRAM pins, and the insertion delay its limit (2.997 ns); trial_17a is the ECO stage's three final
rounds of a559f2c on pass_17's routed database, which met hold and slew (pass_17.rst).
trial_18a to trial_18d rebuild pass_17's clock tree from its placement with tree buffers moved among
their loads across the memories, each judged at a first global route (trials_18.rst); trial_18d is
taken (8f33c96).
pass_18 is release 1.4: make eco sky130 of 8f33c96 in a clean clone, then make signoff there at
62d009a, which adds the views and the record, beside signoff run --release (pass_18.rst with
pass_18_paths.rst): SIGNOFF PASS with every own check passing.
eco_2 is the ECO stage of a664320 on pass_2's routed database; (1) marks a sign-off of the layout and
timing checks alone.
A run of a664320 from synthesis (pass_3) stopped at global route, where repair_design inside the
stage's hook gave ``[ERROR EST-0104] inconsistent parasitics state``; 692d284 takes that repair out.
From pass_1 on, slack, hold and area are sign-off's (extracted parasitics, worst mode and corner, setup
TNS at slow); pass_1's hold is the shift mode's removal at slow, and its worst functional hold is
-0.117 ns at fast.

Records: place_1.rst, place_2.rst, place_3.rst, place_4.rst, grt_trial_4.rst (a trial global route of
place_4 before the clock tree), fences.rst (place_5 to place_8), pass_1.rst (the first full pass),
pass_2.rst (the second, on the frozen outline), eco_2.rst (the repair of pass_2's routed database),
rc_fit.rst (the flow's wire parasitics against sign-off), pass_4.rst with pass_4_paths.rst, pass_5.rst
(the release run) with pass_5_paths.rst, trials_6.rst (trial_6a to trial_6c), pass_6.rst, pass_8.rst with pass_8_paths.rst, trials_9.rst
(trial_9a to trial_9e), pass_9.rst (release 1.1) with pass_9_paths.rst, trials_10.rst (trial_10a to
trial_10c and the insertion-delay trace), pass_10.rst, pass_11.rst with pass_11_paths.rst,
spare_dry_run.rst (the metal-only rehearsal on pass_11), abstract_top.rst (the abstract in a
small top), pass_12.rst, pass_13.rst, pass_14.rst with pass_14_paths.rst, trials_11.rst
(trial_11a to trial_11c and the insertion-delay trace of pass_14), and pass_15.rst (release 1.2)
with pass_15_paths.rst, trials_sat.rst (sat_t1 to sat_t9) and sat_1.rst (the release 1.3 change, with
the pictures sat_1.png, its changed nets in cyan, and sat_1_route.png), pass_16.rst, pass_17.rst
(with trial_17a and the pictures pass_17.png and pass_17_route.png of trial_17a's database),
trials_18.rst (trial_18a to trial_18d), pass_18.rst (release 1.4) with pass_18_paths.rst and the
pictures pass_18.png and pass_18_route.png, and spec_probe.rst (the RTL's cycle facts for the documents);
the own checks' failing inputs are in checks.rst.
