r09: placed cells inside the plan's band, signed off
====================================================

r08 was signed off with 55,786 placed cells, 11.6% over the plan's 50,000. The placement log
showed where the cells came from: the global placer's last timing-driven pass was not virtual
and kept its buffering, 470 um2 (+6.1% of the cell area), about 5,000 buffers sized on rough
placement. The placer now keeps that buffering virtual (``-keep_resize_below_overflow 0``), and
the repair after placement buffers the placed design instead.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - buffers kept by the placer
     - about 5,000
     - 0
   * - repair_design after placement (slew)
     - 169 inserted
     - 2,657 inserted
   * - repair_timing after placement
     - 561 inserted, 802 removed
     - 1,751 inserted, 511 removed
   * - placed stage, cells and WNS
     - 54,857, +28.7 ps
     - 52,757, +27.6 ps
   * - routed cells
     - 55,786 (+11.6%)
     - 54,427 (+8.9%)
   * - setup, func SS, sign-off
     - +130.2 ps
     - +124.0 ps
   * - hold, FF, sign-off (func / shift)
     - +6.0 / +6.4 ps
     - +4.5 / +4.5 ps
   * - static drop VDD / VSS
     - 1.63% / 2.07%
     - 1.64% / 2.10%

The checkout of 553f976 was cloned afresh and built with ``make signoff`` at 8 threads in 61
minutes. The route had no violation, and the sign-off ended in SIGNOFF PASS. Every own check
passed, the placed cell count included.

Lines from the log::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS queue_manager: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    checks: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +124.0
     - +28.2
   * - func
     - TT
     - +247.9
     - +13.7
   * - func
     - FF
     - +298.9
     - +4.5
   * - shift
     - SS
     - +1,103.3
     - +26.3
   * - shift
     - FF
     - +1,108.4
     - +4.5

Through the next-pointer macros the worst setup was +168.8 ps (bank 1 half 0, from its read
data) and the worst hold +21.8 ps (bank 1 half 1), in ``r09_loop_slack.rpt``. Power on the
workload at TT was 106.3 mW, 86.9 mW of it the macros' (an estimate). Coverage, mutants and
their survivors are those of r08. The hold margin at FF fell by 1.5 ps to +4.5 ps, the least
margin of the block; the cause was not traced. ``signoff.csv`` now holds r09's figures, written
by ``--record``.
