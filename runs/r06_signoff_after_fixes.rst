r06: the RTL after the empty-dequeue fix through sign-off
=========================================================

The RTL of 8041cf7 (empty dequeues kept off the macros, dequeues behind a fatal word answered
empty, the bench's mutant cases) was built from a fresh clone with ``make final`` at 6 threads
in about 7 minutes, and sign-off was run on it with ``-j 6``. Synthesis gave 48,430 cells with
2.2% SLVT, placement 55,011 cells (4.3% SLVT, 58.3% of the core), and the route had no
violation. The flow's own estimate after routing was setup +64.6 ps and hold +10.2 ps, and the
dequeue loop kept at least +110.3 ps through every next-pointer macro.

Sign-off was still running when this record was written, so the checks below are those it had
finished. Every timing check passed, and for the first time the bench and coverage passed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +90.1
     - +35.9
   * - func
     - TT
     -
     - +16.6
   * - func
     - FF
     -
     - +7.1
   * - shift
     - SS
     -
     - +29.6
   * - shift
     - FF
     -
     - +11.2

Lines from the log::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      21 of 24 items passed
            fail synth/test=random,seed=1: fails from ones: queue 489 sent 2 empty events, expected 3
            fail synth/test=random,seed=2: fails from seed2: queue 492 sent 0 empty events, expected 1
            fail final/test=random,seed=1: fails from ones: queue 489 sent 2 empty events, expected 3

The gate-level runs leave a queue active after its last cell has left, in two of the random
runs and only from some start states. The RTL passes the same runs from all-ones and random
starts in the simulator, so the cause lies between the RTL and the netlist or in a register
that the RTL leaves without reset and that the netlist starts at another value. It is not
found yet and stands in signoff/pending.

Not finished when this record was written: drc, mutants, goals, record. The placement, LVS,
grid, macro, routing and IR checks passed. The SRAM views are typical only, so the macro
timing and power are estimates.
