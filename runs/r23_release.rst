r23: release 2.2, with releases 1.0 to 2.1 rebuilt
==================================================

Run r23 is ``make release RUN=r23`` at 8 threads in a fresh clone of 1ed7876 beside the
project's checkout, with its build folder empty at the start. It rebuilt the five releases from
the committed files, ran each sign-off under the release bars with every own check, and built
and checked the views of releases 1.1, 2.0, 2.1 and 2.2 with the views check whose timer
allowance is one-sided. It took about 170 minutes (CI ran beside it for 13 of them) and ended
with exit status 0.

Lines from the log::

    SIGNOFF PASS queue_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS queue_manager_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS queue_manager_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS queue_manager_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS queue_manager_empty_count: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  axi_clk window of release 2.2: lead 63.8 ps and lag 96.5 ps measured; the integration notes give the top 60 and 80
    checks: 6 passed, 0 failed          (each of the five releases)
    off the chains: 2 flops that a change took from the spares (build/empty_count/change/taken_spares.tsv), invisible to scan tests
    spare list: 1012 cells in 51 groups of 20 with 8 taken by a change, the final DEF's new cells with their placement, each input on its group's tie net and no output connected
    hand-off: manifest of 17 files, release 1.1, run r23, commit 1ed7876
    hand-off: manifest of 17 files, release 2.0, run r23, commit 1ed7876
    hand-off: manifest of 18 files, release 2.1, run r23, commit 1ed7876
    hand-off: manifest of 19 files, release 2.2, run r23, commit 1ed7876

Each record check passed 17 of 17 against its recorded run (r10, r12, r17, r19 and r22).
Release 2.2's bench ran all 15 new cases of ``test=ecc`` (BENCH PASS), coverage was 99.705% of
lines and 98.884% of branches, mutants 26 of 30 and 18 of 20, and the rtl check proved 9,972 of
9,972 registers. Its setup and hold (+7.5 ps, +2.5 ps) and power (129.767 mW) are r22's.

The views check ran on the views of all five releases (release 1.0's in its own checks). Every
port path that it classed as a timer difference has the model tighter than the sign-off
(14, 11, 16, 17 and 14 such paths for releases 1.0, 1.1, 2.0, 2.1 and 2.2, none with the model
looser), so no model was found optimistic.

.. list-table:: Files against the earlier runs (SHA-256, first eight digits)
   :header-rows: 1

   * - file
     - r23
     - earlier
   * - release 1.0 routed DEF, final DEF, GDS
     - bb627d5e, 7f30180c, 2b40a27f
     - the same in r14, r18 and r20
   * - release 1.1 DEF, GDS
     - 07a64b6a, 9f1477a0
     - the same in r14, r18 and r20
   * - release 2.0 final DEF, GDS
     - f0f4736c, 354c4a09
     - the same in r17, r18 and r20
   * - release 2.1 final DEF, GDS, spare list
     - 00de589a, ed39ddce, eaeeb4ae
     - the same in r19 and r20
   * - release 2.2 final DEF, GDS, spare list, taken spares
     - 13bc8374, 3fb99b85, 5ab57e2d, f08719c2
     - the same in r22 (DEF, GDS and spare list)
   * - LEF of releases 2.0, 2.1 and 2.2
     - 2665aa48
     - release 1.1's (r18)

Not run in r23: the trial change of ``ID`` (``make spares-revision``, run r21), which is not part
of a release.

``.ci/run`` in a fresh clone of b1dea46 (the release commit with the documents after it) with an
empty HOME passed 10 of 10 steps in 791 s while r23 ran beside it, release 2.2's lock, design,
bench, coverage and mutant checks among them (424 s).
