r20: release 2.1, with releases 1.0, 1.1 and 2.0 rebuilt
==========================================================

Run r20 is ``make release RUN=r20`` at 8 threads in a fresh clone of 4610843 beside the
project's checkout, with its build folder empty at the start. It rebuilt the four releases from
the committed files, ran each sign-off under the release bars with every own check, and built
and checked the views of releases 1.1, 2.0 and 2.1. It took about 110 minutes and ended with exit
status 0.

Lines from the log::

    SIGNOFF PASS queue_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  axi_clk window of release 1.0: lead 40.1 ps and lag 79.9 ps measured; the integration notes give the top 40 and 79
    SIGNOFF PASS queue_manager_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  axi_clk window of release 1.1: lead 40.3 ps and lag 78.6 ps measured; the integration notes give the top 40 and 78
    SIGNOFF PASS queue_manager_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  axi_clk window of release 2.0: lead 63.8 ps and lag 96.5 ps measured; the integration notes give the top 63 and 96
    SIGNOFF PASS queue_manager_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  axi_clk window of release 2.1: lead 63.8 ps and lag 96.5 ps measured; the integration notes give the top 60 and 80
    checks: 6 passed, 0 failed          (each of the four releases)
    spare list: 1020 cells in 51 groups of 20, the final DEF's new cells with their placement, each input on its group's tie net and no output connected
    hand-off: manifest of 17 files, release 1.1, run r20, commit 4610843
    hand-off: manifest of 17 files, release 2.0, run r20, commit 4610843
    hand-off: manifest of 18 files, release 2.1, run r20, commit 4610843

Each record check passed 17 of 17 against its recorded run (r10, r12, r17 and r19).

.. list-table:: Files against the earlier runs (SHA-256, first eight digits)
   :header-rows: 1

   * - file
     - r20
     - earlier
   * - release 1.0 routed DEF, final DEF, GDS
     - bb627d5e, 7f30180c, 2b40a27f
     - the same in r14 and r18
   * - release 1.1 DEF, GDS
     - 07a64b6a, 9f1477a0
     - the same in r14 and r18
   * - release 2.0 final DEF, GDS
     - f0f4736c, 354c4a09
     - the same in r17 and r18
   * - release 2.1 final DEF, GDS, spare list
     - 00de589a, ed39ddce, eaeeb4ae
     - the same in r19 (DEF and GDS)
   * - LEF of releases 2.0 and 2.1
     - 2665aa48
     - release 1.1's (r18)

Not run in r20: the trial change of ``ID`` (``make spares-revision``, run r21), which is not part
of a release.

``.ci/run`` in a fresh clone of e41240c (the release commit with the trial change and the
documents after it) with an empty HOME passed 10 of 10 steps in 647 s, the lock and design
checks of release 2.1's configuration among them (12 s).
