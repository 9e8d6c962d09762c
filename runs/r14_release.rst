r14: release 1.1
================

The release run of release 1.1. The checkout of 97ced22 was cloned afresh beside the project's
checkout and built with ``make release RUN=r14`` at 8 threads in 98 minutes. That rebuilt
release 1.0 from the RTL to GDS and ran its sign-off with the release bars and its six own
checks. It then made the change of release 1.1 on that routed database, with the patched
synthesis, the change stage and the equivalence check, and ran the sign-off of
``signoff/queue_manager_eco1.toml`` with the release bars and the six own checks on the changed
database. Last, ``make handoff`` built and checked the views of release 1.1. Under
``--release`` the record checks compare each run with its figures in ``runs/signoff.csv``,
r10's for release 1.0 and r12's for release 1.1.

Both sign-offs ended in SIGNOFF PASS with nothing open. Release 1.0 passed 29 checks, with
frozen not applicable, since its configuration freezes nothing. Release 1.1 passed 30, frozen
among them. Every own check passed on both databases, and the manifest names release 1.1, run
r14 and commit 97ced22.

Lines from the log::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    PASS  frozen       7 of 7 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  bench        16 of 16 items passed, 349 s
    PASS  coverage     3 of 3 items passed, 757 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2394 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    hand-off: 16 views checked
    hand-off: manifest of 17 files, release 1.1, run r14, commit 97ced22

Release 1.0 is unchanged
------------------------

A clone of 83be553, the commit of r10, was built to its final stage at 8 threads in this session.
Its routed DEF and final DEF are byte for byte those of r14 (SHA-256 7f30180c... for the final
DEF), so release 1.0 still rebuilds to r10's layout. The GDS of release 1.0 in r14 (SHA-256
2b40a27f...) is the file that every rebuild since the GDS dates were fixed has written, and its
LEF abstract equals r11's (2665aa48...). When the dates were fixed (c137790), the rebuilt GDS
was compared with r11's record by record by ``scripts/gds_compare.py``: all 15,689,659 records
were equal apart from the 275 dates. r11's GDS was not kept, so that comparison was not
repeated in this run.

Release 1.1
-----------

The changed database is the one of r12. Its DEF and GDS have the same SHA-256 as r12's
(07a64b6a... and 9f1477a0...), so every figure of the change in ``r12_eco1.rst`` holds for r14:
14 cells added, 31 nets routed again, none moved, removed or resized, setup +123.7 ps at SS
and hold +12.3 ps at FF. The bench of 97ced22 has four more cases than r12's (README, Release
1.1). With it the sign-off's coverage is 99.704% of lines and 98.884% of branches, and the
mutants 26 of 30 and 18 of 20, with the same six survivors as before.

The views of release 1.1 against those of release 1.0:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against release 1.0
   * - ``queue_manager.lef``, ``pin_order.txt``
     - equal (2665aa48..., 9e201644...)
   * - ``queue_manager_func.sdc``, ``queue_manager_shift.sdc``
     - equal
   * - timing models
     - port paths at the generated top within 1.7 ps: ``axi_rdata`` up to 1.7 ps later at SS
       and 1.0 ps at FF, every other port within 0.6 ps
   * - GDS, netlist, SPEF
     - new, with the change

The models against the sign-off's port paths of release 1.1 (``model_check.txt``), each with
538 port paths:

.. list-table::
   :header-rows: 1

   * - model
     - within 1 ps (worst)
     - hidden by the sign-off's table
     - timer
     - reset bound
     - model writer
   * - func SS
     - 456 (0.97 ps)
     - 77
     - 2
     - 2
     - 1
   * - func TT
     - 453 (0.78 ps)
     - 79
     - 3
     - 2
     - 1
   * - func FF
     - 446 (0.97 ps)
     - 87
     - 2
     - 2
     - 1
   * - shift SS
     - 456 (0.97 ps)
     - 77
     - 2
     - 2
     - 1
   * - shift FF
     - 446 (0.96 ps)
     - 87
     - 2
     - 2
     - 1

Manifest head::

    design: queue_manager
    release: 1.1
    run: r14
    commit: 97ced22c4d36cc163b157314240d3642c970e343
    sign-off: PASS, report.json dfb0b2a8c0e516aeff44beee5dc7d9121bce1300611fb375eb5c22aea953cc4f
    9f1477a01fc125ab16b1c9096e9ad244248da48c8db46b1861dfd32c3858648c  queue_manager.gds
    2665aa48b29d1da2c35f54d8ab40f8f5d0738b4c266bd641190f2168531d234c  queue_manager.lef

An earlier release run, r13, on 2a99ae9 (the bench of r12), took 93 minutes and ended the same
way: both sign-offs passed, release 1.1 with frozen applicable and its record check against r12's
figures passing, all own checks passed on both databases, and 16 views were checked. Its
changed database and views have the same SHA-256 as r14's, except the SPEF files, whose date
line differs and nothing else. It was followed by r14 because the
bench gained the four cases of 97ced22.

Not run: a timing simulation with SDF, ATPG, and a read of the views at a real chip top.
