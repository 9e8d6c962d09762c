r12: release 1.1, the statistics clear as a change to the routed block
=======================================================================

Release 1.1 adds ``CONTROL.CLEAR`` and changes ``ID`` to 0x514D0002 (*Interface*, Clearing the
statistics). The RTL and bench changes are the patch ``eco/clear_statistics.patch``, applied to a
copy under ``build/eco1/src``. The layout change is the stage ``eco/eco1.tcl`` on the routed
database of release 1.0 (``build/final``), which the flow rebuilds unchanged. Every start cell is
locked, the new cells are placed in free sites beside their loads, and only the nets that the
change touches are routed again. The stage then checks hold on its own extraction, restores
fill and supplies, and writes the database, DEF and netlist. The GDS merge follows, and the
changed netlist is proved equivalent to the synthesis of the patched RTL.

Run r12 was made in the project's checkout on a3d90d6 with ``make signoff-1.1`` at 8 threads.
That target rebuilt release 1.0 to GDS (SHA-256 2b40a27f..., the same file as every earlier
rebuild since the GDS dates were fixed), then ran the patch, the patched synthesis (48,034 cells),
the change stage, the equivalence check, and the sign-off of ``signoff/queue_manager_eco1.toml``
with ``--record``. It then ran the six own checks on the changed database and drew the pictures.
The stage took about 3 minutes and the sign-off 36. The sign-off ended in SIGNOFF PASS with 29 checks
passed. ``frozen`` was applicable and passed, and the 15 figures went to ``runs/signoff.csv``
under ``queue_manager_eco1``.

Lines from the log::

    PASS  equiv        6 of 6 items passed, 271 s
    PASS  bench        16 of 16 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  frozen       7 of 7 items passed, 441 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      24 of 24 items passed, 1195 s
    PASS  slack        42 of 42 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 2126 s
    PASS  mutants      2 of 2 items passed, 2187 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS queue_manager_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    checks: 6 passed, 0 failed

The netlist change
------------------

The patch adds a command register on ``axi_clk`` (``u_regs.clear_cmd``), set by a write of 1
to ``CONTROL`` bit 1, and an edge detector on ``clk`` (``u_control.clear_cmd_q``) whose pulse
joins the statistics' existing reset term. The stage builds the same logic by query on the
routed netlist. Each new cell's inputs are found from the registers and gates of release 1.0
that the patched synthesis connects them to, and the stage stops if a cell it looks for is not
of the expected type.

.. list-table:: Cells added (change.txt of the stage)
   :header-rows: 1

   * - cell
     - type
     - function
   * - ``eco1_clear_data_gate``
     - NOR2x1
     - write data bit 1 held off by the register reset
   * - ``eco1_clear_write_gate``
     - AND5x1
     - write of ``CONTROL`` with bit 1 set (the four terms of the ``INIT`` write, and the data)
   * - ``u_regs.clear_cmd``
     - DFFHQNx1
     - the command on ``axi_clk``
   * - ``eco1_clear_cmd_gate``
     - INVx1
     - its true output
   * - ``eco1_clear_cmd_q_gate``
     - NOR2x1
     - the detector's input held off by the core reset
   * - ``u_control.clear_cmd_q``
     - DFFHQNx1
     - the edge detector on ``clk``
   * - ``eco1_clear_start_gate``
     - AND2x2
     - ``u_control.clear_start``, the rising edge
   * - ``eco1_statistics_reset_gate``
     - OR3x4
     - the statistics' term of core reset or initialisation, with the clear added
   * - ``eco1_statistics_clear_gate``
     - OR2x2
     - the statistics' initialisation clear, with the clear added
   * - ``eco1_statistics_keep_gate``
     - NOR2x1
     - the inverse of that clear
   * - ``eco1_id_bit1_gate``
     - AND2x2
     - ``ID`` bit 1 on a read of ``ID``
   * - ``eco1_crossing_delay`` (3)
     - BUFx2
     - hold in front of the edge detector (below)

No cell of release 1.0 was moved, removed or resized. Eight load pins were moved: the six loads
of initialisation's clear nets that lead only to statistics registers went to the three new
statistics nets, and in the ``ID`` read path one input of bit 0's AND gate went to its other
input's net, so that bit 0 reads 0, and the inverter of bit 1 now reads the new AND2. A load
that led to the fatal status or to the ready flags stayed where it was, and the stage stops if
one load leads to both. The router then rewired 31 nets, which are the 14 new nets and 17 nets
of release 1.0 that gained or lost a pin. Of these 17, 11 gained a data input of a new cell (two
of them also lost a load), the clock leaves ``clknet_leaf_5_axi_clk`` and
``clknet_leaf_88_clk`` each gained the clock pin of a new flop, one gained a moved load, and
three only lost loads. This count comes from comparing the two netlists net by net. Global routing was incremental and
detailed routing had one M2 spacing violation after its first pass and none after the second.

.. list-table:: Frozen figures (sign-off, start: the routed DEF of release 1.0)
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 14
     - at most 14
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 31
     - at most 31
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes
     - 0 (the two new flops excepted from the clock tree)

The goals are the change's own size. Logic needs 11 cells: two flops, their command and edge
logic (five gates), three gates that add the clear to the statistics' three clear nets, and one
for ``ID`` bit 1. Three buffers keep the crossing window, which gives
14. The nets are the 14 outputs of those cells and the 17 nets that they read from or take loads
from, which gives 31. Cells moved, removed and resized are held at 0, so the frozen check fails
any change beyond this one.

The crossing
------------

Release 1.0 lets the top place the rising edge of ``axi_clk`` at its pin from 40.1 ps before to
79.9 ps after that of ``clk`` (integration notes, Clocks), a window set by the hold of the
crossing paths at FF. The first trial of the stage put the edge detector's input 13.5 ps of hold
after its clock, which would have narrowed the lead side to 13.5 ps. The stage therefore adds
buffers in front of that input until its hold at FF reaches 45 ps, the window of release 1.0
with a few ps to spare. Three BUFx2 gave 48.7 ps.

The new command flop also moved the other side of the window. It hangs on ``axi_clk`` leaf 5,
whose load went from 21 pins (14.2 fF) to 22 (15.3 fF). The register ``u_regs.r_data_q[0]`` on
that leaf now gets its clock 0.5 ps later, with a slower edge that adds 0.7 ps of hold time. Its
path from ``u_free_manager.gen_bank[3].free_count[0]`` on ``clk`` fell from 80.0 to 78.6 ps of
hold at FF, which makes it the worst path from ``clk`` into ``axi_clk``. ``make clocks`` on the
changed block gives a lead of 40.3 ps and a lag of 78.6 ps (release 1.0: 40.1 and 79.9), so the
lag that the top may allow is 1.3 ps smaller. The integration notes give both windows.

Timing before and after
-----------------------

.. list-table:: Sign-off slack, release 1.0 (r11) and release 1.1 (r12)
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0 (ps)
     - setup 1.1 (ps)
     - hold 1.0 (ps)
     - hold 1.1 (ps)
   * - func
     - SS
     - +124.0
     - +123.7
     - +38.9
     - +38.9
   * - func
     - TT
     - +247.9
     - +247.7
     - +23.5
     - +23.5
   * - func
     - FF
     - +298.9
     - +299.1
     - +12.3
     - +12.3
   * - shift
     - SS
     - +1,103.3
     - +1,103.3
     - +34.3
     - +34.3
   * - shift
     - TT
     - +1,107.2
     - +1,107.2
     - +19.9
     - +19.7
   * - shift
     - FF
     - +1,108.4
     - +1,108.4
     - +13.2
     - +13.2

The worst setup path of release 1.1 is still ``u_regs.admit_reserve[1]`` to
``u_enqueue.e2_reserve_q[1][1]`` at SS, 0.3 ps shorter, and no path through the new cells is
among the worst. No setup or hold repair round was needed; the stage's own extraction read
setup +113.3 ps and hold +12.0 ps on the flow's timer. The other figures moved as follows:
placed cells 54,433 to 54,447 (the 14 new cells), cell area 8,341.8 to 8,343.5 um2, power
106.27 to 106.27 mW (TT, test=workload), IR drop 1.64% (VDD) and 2.10% (VSS) unchanged, wire
length 594,665 to 594,886 um. Loop slack through the next-pointer macros (``r12_loop_slack.rpt``) is
+168.8 ps (setup) and +21.8 ps (hold) at worst, as before, and only one figure of the report
moved, by 0.1 ps.

Equivalence
-----------

The changed netlist was proved equivalent to the synthesis of the patched RTL with scan held
off, by the project's equivalence step (EQUIVALENT, every register and output) and by the
sign-off's ``equiv`` check: 117 of 117 outputs, 9,970 of 9,970 registers with their clocks and
resets, and 2,030 of 2,030 macro inputs. The patched synthesis itself is the reference of the
``rtl`` check, which passed too. Both new flops are outside the scan chains, so the scan outputs
were not compared.

Pictures
--------

.. image:: r12_change_block.png
   :width: 640

.. image:: r12_change_detail.png
   :width: 640

The change's 14 cells and their nets are drawn in yellow: the command logic in the register
unit at the north edge, the edge detector and its three buffers at the north end of the
central channel, and the clear gates beside the statistics counters further east.

Later changes and what was not run
----------------------------------

The sign-off's mutant draw holds no mutant inside the new logic. A second draw (``--seed 1``)
on this build held none either, and it caught only 24 of 30 mutants, under the bar of 85%.
Three of its survivors, and one of 22 mutants of the new logic made by hand, break rules of the
specification, so commit 97ced22 adds a case for each to the bench in the patch (README, Release
1.1). The RTL part of the patch, and so the layout and every figure above, is unchanged by it.
The release run r14 signs off the change with that bench. No timing simulation with SDF and no
ATPG were run, as for release 1.0.
