r05: clean route and the first whole sign-off run
=================================================

The RTL of a55aaee was taken to GDS with the flow of ae7414c at 8 threads (that flow's port-net
lock and the closing of the pin-edge track during routing were added after this run started;
both routed clean on the later RTL but have not been through sign-off). The whole build and
the sign-off run took 49 minutes.

Routing violations
------------------

r03 left 747 router violations, almost all at the pin edge of the west column of record
macros. The cause was the position of the M5 tracks, not the power straps. The record macros'
pins are 24 nm squares on M4 with open M4 between them and the macro's own supply bars. Where
an M5 track ran along the pins' inner edge, the router dropped its via there and stretched the
M4 patch onto the supply bars, which gave shorts, end-of-line and spacing errors. Where the
track fell on the outer edge the pins were clean. Two more faults showed once that was fixed:
a record macro's supply bars ended 48 nm from the next-pointer macro behind it, against a
spacing of 72 nm, and the M6 straps blocked four pins of head macro 0 from leaving on M6.

Each record macro now moves away from the macro behind it until an M5 track runs along its
pin edge, by at least 24 nm, that track is blocked during detailed routing, and the M6 straps
are offset so that one runs along the join of the head macros. The layer adjustment on M4 to
M7 went from 0.15 to 0.10.

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - router violations
   * - r03
     - 0
     - 747
   * - r05 flow before the fixes, same RTL
     - 45 congested cells
     - 2,604
   * - with the pin alignment
     - 0
     - 2, and 307 macro spacing markers
   * - with the 24 nm gap and the M6 offset
     - 0
     - 0

Sign-off
--------

The run ended SIGNOFF FAIL with 22 checks passed. Every layout and timing check passed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +100.8
     - +24.7
   * - func
     - TT
     - +222.9
     - +11.7
   * - func
     - FF
     - +280.4
     - +3.7
   * - shift
     - SS
     - +1,097
     - +11.5
   * - shift
     - FF
     - +1,105
     - +2.7

Lines from the report::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed       ir_drop_pct 1.935 (13.5 mV)
    PASS  power        4 of 4 items passed       power_mw 106.0, macro_power_mw 86.9
    PASS  drc          3 of 3 items passed       drc_violations 0
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed       router_violations 0
    PASS  clocks       16 of 16 items passed     clock_skew_ns 0.026, port_skew_ns 0.012
    FAIL  bench        15 of 16 items passed
    FAIL  gatesim      20 of 24 items passed
    FAIL  structure    5 of 6 items passed

The die is 308.7 x 221.9 um (core 304.3 x 217.6 um, 58.6% used), with 56,490 placed cells
and 9,956 registers. The SRAM views are typical only, so the macro timing and power are
estimates. DRC judged 143 of 713 windows and left 136,233 markers of rules that stock blocks
also break.

The bench and gate-level failures are the repeated-empty-dequeue fault that c014cf6 fixed in
the RTL, and, from the all-ones start only, three queues left active after their last cell
left in test=random seed 1. On the RTL of 8041cf7 all twelve runs pass from all-ones and from
random starts, but the gate-level runs have not been repeated. Coverage and mutants could not
run because the bench failed. structure failed on the two reserved write-data bits, which are
now listed. record failed because runs/signoff.csv holds no row yet.

Loop slack
----------

The flow's per-macro report (``report_loop_slack`` in flow/corners.tcl, written to
build/final/loop_slack.rpt) gives the dequeue loop through each next-pointer macro at SS,
with hold at the macro's inputs at FF. These are the flow's figures from the routed design
before extraction, not sign-off's, and rest on the typical-only SRAM views::

    macro (u_crossbar.gen_bank[b].u_channel.gen_half[h])   D2 (ps)   D3 (ps)   hold (ps)
    bank 0 half 0                                           191.1     101.4      61.5
    bank 0 half 1                                           174.2      86.1      54.8
    bank 1 half 0                                           301.9     118.7      38.2
    bank 1 half 1                                           195.5     115.0      35.3
    bank 2 half 0                                           214.0      96.6      40.6
    bank 2 half 1                                           199.0     125.7      40.7
    bank 3 half 0                                           202.2      73.8      64.4
    bank 3 half 1                                           152.0     121.0      61.3

None is negative. Note that the report counts a macro with no path as met, so it is not yet a
check of its own.

Not run on this RTL: the later RTL (c014cf6 onwards) through layout and sign-off.
