pass_16: make signoff in a clean clone of cff7d22, the first try of release 1.3
===============================================================================

pass_16 is ``make signoff`` in a clean clone of cff7d22 with an empty build folder and home, on 8
threads, followed by ``signoff run --release`` of both configurations and ``make views``.
It ran 8,485 s and ended with exit 2.

Release 1.2 base
----------------

::

    SIGNOFF PASS fwdmod: 32 passed; not applicable: frozen, levels
    signoff: SIGNOFF PASS; own checks failed: none

``signoff run --release`` of fwdmod on the same database gave ``SIGNOFF PASS fwdmod: 32 passed``.
The final database equals pass_15's to the byte (md5 c63e2baa), ``make views`` wrote the abstract,
the four timing models, the pin table and the spare map equal to ``views/``, and the clock-tree check
read 2.675 ns at slow and 1.294 ns at fast, as in pass_15.

Release 1.3 change
------------------

The change ran beside the base's sign-off.
Its connection, route and splice gave the patched database of sat_1 to the byte (md5 3fc05a79), but
its final report and stream did not finish:

::

    ERROR: RuntimeError: Unable to open file: .../saturation//6_final.def (errno=2) in Layout.read

The stock flow's ``do-6_report`` writes the DEF that ``do-gds`` reads, and the parallel make of
``make signoff`` started both at once; in sat_1 they had run under a serial make.
Nothing after them ran, so the change's sign-off and own checks were not made here, and the
``--release`` run of fwdmod_saturation that followed found no database (SIGNOFF FAIL, 6 passed).
The status file of the change also caught the change's whole output, so the final line printed no
verdict for it.

Fixes (45967db): the two steps run one after the other, and the status file takes only
the verdict.
The same clone then ran ``make -j2`` of the change's final database with the fixed rule, which
finished in 3 minutes and gave sat_1's final database to the byte.
The saturation run of this commit's bench also still polled for the flag (fixed in 7439c70), so its
comparison with the 1.2 sky130 netlist would have failed here, as it did in sat_1's first try.

Not run: the change's sign-off, own checks and release verdict in a clean clone; they are the next
release run's.
