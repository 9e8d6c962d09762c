r22: release 2.2, the empty-dequeue count mended on release 2.1's spares
=========================================================================

Cause
-----

``EMPTY_DEQ_COUNT`` counted dequeues that a fatal error had answered empty. The emptiness test in
D2 takes the dequeued count forwarded from the dequeues of the same queue in D3 and D4. That count
holds the pop of the dequeue that finds the fatal word in D4, and of every non-empty dequeue that
the stop answers empty afterwards, and none of these pops happens (``advance`` stays 0). A
dequeue one or two cycles behind them found its queue empty on those pops alone and was counted
(``empty_inc_q <= d4_valid_q & !d4_nonempty_q``), although its queue still held the cells. The
turn, the mark state and the emptiness result are forwarded the same way. After the stop they
steer only the bank reads of dequeues that are answered empty and write nothing, so the counter
is the one place where the fault shows at the ports. Releases 1.0 to 2.1 have it.

Fix
---

``eco/empty_dequeue_count.patch``, applied after the clear patch, adds a flag to the forwarded
count (``false_pop``, ``d4_false_pop_q``, ``d5_true_count_q`` in ``qm_dequeue``). The dequeue in
D4 sets it when its own pop does not happen (the fatal word, or a non-empty dequeue after the
stop) or when its count already holds such a pop, and passes it on as the mark state is passed:
to the dequeue of the queue in D3 directly and to the one in D2 through a register. The counter
counts an empty dequeue only with the flag clear. ``fatal`` enters the flag held off by the core
reset, as ``fatal_q`` takes it, since the routed block holds it only in that form.

``eco/empty_count.tcl`` makes the change on release 2.1's routed database. It finds the four
registers it reads by name, each through its inverted output, the data nets of ``fatal_q`` and
``empty_inc_q``, and the gated clock leaves of ``d4_nonempty_q`` and ``d5_mark_q``, and takes
the group whose unused spares lie nearest to those registers (g30, in the dequeue loop, 30.5 um
from the farthest). Eight spares take the logic:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
   * - ``spare_g30_oai_0``
     - OAI21x1
     - ``d4_false_pop_q | (d4_nonempty_q & stopped_q)``
   * - ``spare_g30_nor_0``
     - NOR2x1
     - ``!false_pop``, with ``fatal & srst_n``
   * - ``spare_g30_flop_1``
     - DFFHQNx1
     - ``d5_true_count_q``, on ``clknet_leaf_0__010987_``
   * - ``spare_g30_nor_1``
     - NOR2x1
     - ``d3_ahead1_q & false_pop``
   * - ``spare_g30_inv_0``
     - INVx1
     - ``d3_ahead2_q``
   * - ``spare_g30_mux_0``
     - AO22x1
     - ``d4_false_pop_q``'s next state
   * - ``spare_g30_flop_0``
     - DFFHQNx1
     - ``d4_false_pop_q``, on ``clknet_leaf_6__010987_``
   * - ``spare_g30_mux_1``
     - AO22x1
     - the counter's old term AND ``!d4_false_pop_q`` (B pins on the group's tie net)

The 17 nets whose pins changed were routed again and nothing else (0 router violations). The
stage took about 10 seconds at 8 threads and the GDS merge a further minute and a half.

Run
---

The run was made in the project's checkout on the parent of 1ed7876 (the same stage and
configuration), with ``make empty-count`` and ``signoff run
signoff/queue_manager_empty_count.toml -D build=build -j 8 --record`` (about 31 minutes), then
``make empty-count-checks`` and ``make empty-count-pictures``. Its bench held the first 12 of
the 15 new cases; the last three were added after it and run in the release run r23.

Lines from the log::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  frozen       5 of 5 items passed, 280 s
    PASS  bench        16 of 16 items passed, 717 s
    PASS  coverage     3 of 3 items passed, 773 s
    PASS  rtl          6 of 6 items passed, 850 s
    PASS  slack        42 of 42 items passed, 867 s
    PASS  gatesim      24 of 24 items passed, 1110 s
    PASS  mutants      2 of 2 items passed, 1787 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS queue_manager_empty_count: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    registers | 9972 of 9972 registers' next states proved equal to the RTL
    nets_rerouted | 17 (at most 17)
    off the chains: 2 flops that a change took from the spares (build/empty_count/change/taken_spares.tsv), invisible to scan tests
    spare list: 1012 cells in 51 groups of 20 with 8 taken by a change, the final DEF's new cells with their placement, each input on its group's tie net and no output connected
    checks: 6 passed, 0 failed

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - release 2.1 (r19)
     - release 2.2 (r22)
   * - cells added, moved, removed, resized
     - 1,020, 0, 0, 0
     - 0, 0, 0, 0 (8 spares taken)
   * - nets routed again
     - 132
     - 17
   * - logic cells placed (spares apart)
     - 54,685
     - 54,693
   * - setup at SS, hold at FF (func)
     - +7.1 ps, +2.7 ps
     - +7.5 ps, +2.5 ps, the same port path (``scan_in[6]`` into ``u_regs.aw_addr_q[10]``)
   * - the new flops, setup at SS and hold at FF
     -
     - +34.7 ps (from ``u_core_reset.srst_q[1]`` through the fatal term), +28.3 ps
   * - loop slack, setup and hold
     - +74.1 ps, +17.5 ps
     - +74.1 ps, +17.5 ps
   * - power at TT
     - 129.762 mW
     - 129.767 mW
   * - static drop
     - 2.01% VDD, 2.57% VSS
     - 2.01% VDD, 2.57% VSS
   * - coverage, lines and branches
     - 99.70%, 98.88%
     - 99.71%, 98.88%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same survivors
   * - ``axi_clk`` window measured
     - 63.8 ps lead, 96.5 ps lag
     - 63.8 ps lead, 96.5 ps lag

The hold slack of the new flops at FF was read on the sign-off's FF parasitics with the layout
tool's timer, one session per corner; the sign-off's own slack check covers them in both modes.

Bench and mutants
-----------------

The patch adds 15 directed cases to ``test=ecc``. The first 12 put the uncorrectable word at the
head of a queue of one or two cells and send one or two followers of that queue 1, 2 or 3 cycles
behind, then a dequeue of an empty queue. Two cases put the word on another queue, so that only
the stop answers the followers empty, and one sends two dequeues of an empty queue behind a
follower. Each checks the acceptance cycles, the fatal status, ``FATAL_INFO``,
``ECC_UNCORRECTABLE``, ``ECC_LAST`` and ``EMPTY_DEQ_COUNT``. On release 2.1's RTL with the new
bench, 9 cases fail in both simulators (the count 1 or 2 too high); with the mend all pass.

The sign-off's mutant draw follows the RTL and holds no mutant of the new logic, so 11 were made
by hand and run on ``test=ecc``. Ten are killed. The survivor takes ``fatal`` without
``srst_n``, which differs only in a cycle with the core reset asserted, when every stage valid is
cleared, so no later dequeue reads the value; the argument was not proved formally.

Not run or open
---------------

- The project's own equivalence run on the changed netlist gave no answer within 900 s (hints
  from the mended RTL's synthesis) and 1800 s (hints from release 2.0's synthesis). The
  sign-off's rtl check proved every register and output against the mended RTL.
- The two new flops are off the scan chains, so ATPG must treat them as non-scan flops.
- ``ID`` is not changed, so software cannot tell release 2.2 from releases 2.0 and 2.1 by it.
