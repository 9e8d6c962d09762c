r11: release 1.0
================

The release run. The checkout of 9a7e530 was cloned afresh beside the project's checkout and
built with ``make release RUN=r11`` at 8 threads in 68 minutes: the block from the RTL to GDS,
the sign-off with its release bars (``--release``, without ``--record``, so that the record
check compares the run with ``runs/signoff.csv`` of r10), the project's six own checks, and the
hand-off views with their manifest. The sign-off ended in SIGNOFF PASS with nothing open, every
own check passed, and ``make handoff`` built and checked all 16 views.

The routed DEF is byte for byte the one of r10, and every figure below equals r10's.

Lines from the log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1676 s
    PASS  gatesim      24 of 24 items passed, 1709 s
    PASS  drc          3 of 3 items passed, 3089 s
    PASS  mutants      2 of 2 items passed, 3139 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS queue_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: 6 passed, 0 failed
    hand-off: 16 views checked
    hand-off: manifest of 17 files, run r11, commit 9a7e530

.. list-table:: Sign-off slack
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +124.0
     - +38.9
   * - func
     - TT
     - +247.9
     - +23.5
   * - func
     - FF
     - +298.9
     - +12.3
   * - shift
     - SS
     - +1,103.3
     - +34.3
   * - shift
     - TT
     - +1,107.2
     - +19.9
   * - shift
     - FF
     - +1,108.4
     - +13.2

The models against the sign-off's port paths (``model_check.txt``), each with 538 port paths:

.. list-table::
   :header-rows: 1

   * - model
     - within 1 ps (worst)
     - hidden by the sign-off's table
     - timer
     - reset bound
     - model writer
   * - func SS
     - 455 (0.96 ps)
     - 77
     - 3
     - 2
     - 1
   * - func TT
     - 453 (0.79 ps)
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
     - 454 (0.99 ps)
     - 77
     - 4
     - 2
     - 1
   * - shift FF
     - 446 (0.96 ps)
     - 87
     - 2
     - 2
     - 1

"Hidden" counts arcs whose worst path in the block ends at a register whose worst path, the one
the sign-off's table keeps, starts at another port; "timer" counts paths on which the two timers
read the same cells differently, by at most 10 ps; "reset bound" is ``rst_n`` and ``axi_rst_n``;
"model writer" is the hold arc of ``deq_evt_ready``, 19.2, 13.3 and 10.0 ps tighter than the
block at SS, TT and FF. tools/README.rst gives the cause of the last.

The per-macro loop-slack report is ``r11_loop_slack.rpt``: worst setup +168.8 ps (bank 1 half 0,
D3) and worst hold +21.8 ps (bank 1 half 1), on the sign-off's parasitics.

Manifest head::

    design: queue_manager
    run: r11
    commit: 9a7e53038f4aa133ff1916bfccbe17ecadf2c0f1
    sign-off: PASS, report.json 78322d40b2771d525712b789c53c9142ae90dc8865f1027c1ab4205747826b32
    180241eebb64b055bf5eec641df301a06d78b772e0a70379e1501ee43ca9f367  queue_manager.gds
    2665aa48b29d1da2c35f54d8ab40f8f5d0738b4c266bd641190f2168531d234c  queue_manager.lef

Not run: a timing simulation with SDF, ATPG, and a read of the views at a real chip top.
