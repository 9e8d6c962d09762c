r07: first whole sign-off on the frozen outline
===============================================

The RTL of fa40fde, frozen, was built from a fresh clone of f518ee6 with ``make signoff`` at 8
threads: the flow to GDS on the fixed outline (die 310.176 x 221.400 um, core 305.856 x 217.080
um), the whole sign-off with ``--record``, and the project's own checks. The flow took about 8
minutes and the sign-off about 57. Synthesis gave 48,449 cells (3.2% SLVT), placement 54,857 and
the routed block 55,786 (7.7% SLVT). The route had no violation. The flow's own estimate after
routing was setup +102.9 ps and hold +10.7 ps.

Every check of the sign-off command passed except ``record``, which failed only on its own
pending row: the row said that ``runs/signoff.csv`` had no figures yet, and this run wrote them,
so nothing was left under it. The row has been removed. The gate-level simulation, which failed
3 of 24 runs in r06, passed all 24 after the bench fix described below.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +130.2
     - +26.7
   * - func
     - TT
     - +251.2
     - +15.2
   * - func
     - FF
     - +306.9
     - +6.0
   * - shift
     - SS
     - +1,086.6
     - +21.3
   * - shift
     - FF
     - +1,100.4
     - +6.4

Lines from the log::

    PASS  gatesim      24 of 24 items passed, 2224 s
    PASS  slack        42 of 42 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 2844 s
    PASS  drc          3 of 3 items passed, 3366 s
    PASS  mutants      2 of 2 items passed, 3423 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row queue_manager:record: remove the row
    SIGNOFF FAIL queue_manager (not signed off): 27 passed; failed: record; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the fresh clone, which has no locked limits beside it. The same
configuration compared with them in the working checkout passed (``--only lock``).

Gate-level failures of r06
--------------------------

In r06 three random runs from all-ones or random start states failed on both netlists with a
queue left active after its last cell left. The same runs failed in RTL simulation from an
all-ones start, so the netlists were not the cause. A trace of queue 489 showed its empty event
in the block's event FIFO, behind ten others, while the scheduler model held ``deq_evt_ready``
low in most cycles. The event left 45 cycles after the last answer, and the bench had judged the
queues 40 cycles after the last answer. The start state only changed the timing of the random
traffic. The bench now waits until no event has been offered for 40 cycles before it judges. The
reset pins now start high and fall at once, since an asynchronous reset acts on its edge in
simulation, and the design's own assertions stay off until the first reset has been in for
twelve cycles. All 12 runs then passed in RTL from zero, all-ones and three random starts (60
runs).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - starting utilization
     - 56.00% (6,995.9 um2 of cells and 30,185.7 um2 of macros over 66,395.2 um2)
     - pass
   * - utilization after routing
     - 58.11%, outline unchanged, every cell placed
     - pass
   * - SLVT share
     - 7.7% (4,296 of 55,786)
     - pass
   * - placed cells
     - 55,786, +11.6% against 50,000
     - fail, pending
   * - latency
     - enqueue address 4 cycles, answer 6 cycles
     - pass
   * - loop slack, SS setup and FF hold
     - every next-pointer macro has its paths; worst setup +181.2 ps (bank 1 half 1, from its
       read data), worst hold +25.9 ps (bank 2 half 1)
     - pass
   * - scan shift
     - 16 chains, 9,962 flops, 240 to 649 long, no error
     - pass
   * - four-state reset
     - RTL, synthesized and final netlists, no unknown valid or ready after release
     - pass
   * - views
     - SS, TT and FF timing models, LEF abstract, pin order
     - pass

About 9,000 of the placed cells are inverters that synthesis keeps so that each register holds
its RTL polarity on flip-flops with only an inverted output, which the sign-off's register
pairing needs. That and the scan swap leave the count 786 cells above the +10% band at the
lowest bypass depth of the plan.

Power, drop and coverage
------------------------

Power on the workload run at TT was 106.2 mW, of which 86.8 mW is the macros' (an estimate,
from typical-only views and the specification's macro power). The static drop was 1.63% on VDD
and 2.07% on VSS against 3%. Coverage was 99.7% of lines and 98.9% of branches. Mutants: 26 of 30
caught and 18 of 20 in control logic. The survivors were 0 and 29 (a check-bit error read as
uncorrectable, which the register interface cannot inject), 1 (a refill that hits a posted
free-list push, which the refill rules do not let happen), 12 (the AXI reset synchronizer one
stage shorter, which the specification's upper bound on the first transfer allows), 96 (which
free-list half a bank prefers, which changes only which free cell is used next) and 100 (the
write response value computed in every cycle). After r07 the bench's AXI master checks that every
response answers a request and stays unchanged until it is taken. A hand-built mutant that also
raised BVALID without a write fails that check, but mutant 100 changes BRESP only while BVALID is
low, where the protocol leaves it undefined, because no new write address is taken while a
response waits. It stays a survivor, as the CI run on 77d9462 showed. A bound module that flipped
check bits in the macro models caught 0 and 29, but the sign-off's design check fails a bench
that reaches inside the design, so it was taken out and those two stay survivors too.

The per-macro loop-slack report of this run, as ``make loop-slack`` wrote it for SS and FF, is
kept in ``r07_loop_slack.rpt``.
