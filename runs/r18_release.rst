r18: release 2.0, with releases 1.0 and 1.1 rebuilt
===================================================

Run r18 is ``make release RUN=r18`` at 8 threads in a fresh clone of b826283 beside the
project's checkout, with its build folder empty at the start. It rebuilt release 1.0 to GDS,
made the change of release 1.1 on it, and built the 1.1 GHz grade from synthesis, then ran the
three sign-offs with ``--release``, the six own checks on each database, and ``make handoff``
for releases 1.1 and 2.0. It took about 95 minutes and ended with exit status 0.

Lines from the log::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 232 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    hand-off: manifest of 17 files, release 1.1, run r18, commit b826283
    hand-off: manifest of 17 files, release 2.0, run r18, commit b826283

Each record check compared the run's figures with its release's recorded run in
``signoff.csv``: r10 for release 1.0, r12 for release 1.1 and r17 for release 2.0.

.. list-table:: Files of the run against earlier runs (SHA-256, first 16 digits)
   :header-rows: 1

   * - file
     - r18
     - equal to
   * - release 1.0 routed DEF, final DEF, GDS
     - bb627d5e7489ff06, 7f30180c7ce4b9ba, 2b40a27ff9f48b9e
     - r14
   * - release 1.1 changed DEF, GDS
     - 07a64b6a4504969e, 9f1477a01fc125ab
     - r14
   * - release 2.0 final DEF, GDS
     - f0f4736cfa4749ec, 354c4a090f46ff49
     - r17
   * - release 2.0 LEF abstract, pin order
     - 2665aa48b29d1da2, 9e2016444db82bb5
     - release 1.1 of r18 (and release 1.0's LEF)
   * - release 2.0 SPEF
     - 6cf898cb469d17ba
     - the hand-off of r17, made in the checkout, with the same fixed date

``.ci/run`` in a fresh clone of 90efb78 (this record's parent) with an empty HOME passed 9 of 9
steps in 12 minutes, the grade's bench at 0.909 ns (121 s) and its flow through placement (26 s)
among them.

The figures of release 2.0 are those of r17 (``r17_1100mhz.rst``), whose layout this run rebuilt
file for file. Not run: a timing simulation with SDF, ATPG, and reading the views at a real top.
