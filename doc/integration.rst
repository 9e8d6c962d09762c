Integration notes
=================

The queue manager is one flat block with its macros inside. Its outline was fixed at RTL freeze:
the die is 310.176 x 221.400 um (1.4:1) and the core 305.856 x 217.080 um, 2.16 um inside it. It sits between the buffer block, whose
write side faces its west edge and whose read side faces its south edge, and the egress scheduler
at its east edge. Port behaviour is specified in *Interface*.

Clocks
------

``clk`` is the core clock at 1.111 ns. ``axi_clk`` is made from ``clk`` by a divide-by-two outside
the block, with its rising edges on every other rising edge of ``clk``, and the block's constraints
define it as a generated clock of ``clk`` at its own port. The block's timing model assumes both
arrive in phase at its pins, so the skew between them at the pins belongs to the top's budget. In
scan shift the divider passes ``clk`` through, and both pins see the 10 ns shift clock.

Resets
------

``rst_n`` is the core reset and must be shared with the buffer and the egress scheduler, so the
three are in reset together. ``axi_rst_n`` resets the register interface and is shared with its
AXI master. Both are active low and may be asserted and released at any time. The block
synchronizes their release in its own clock domains, and after a core reset its ports stay closed
until its initialisation ends (``STATUS.READY``).

Scan
----

The block has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``) shifted at 100 MHz while
``scan_en`` is 1. ``scan_en`` is also the test enable of the block's clock gates and must be 0 in
functional mode. The ``axi_clk`` registers are on chains of their own, and the chain order comes
with the hand-off views.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - pins
     - faces
   * - west
     - ``enq_`` (46)
     - buffer write side
   * - east
     - ``deq_`` (70)
     - egress scheduler
   * - south
     - ``free_`` (16)
     - buffer read side
   * - north
     - ``axi_`` (106), ``scan_`` (33), ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - register bus, test and clock distribution

The pin order of each edge is part of the hand-off. Signal pins are on M4 to M7. M8 and M9 belong
to the top's power, and the block's supply pins are its M9 straps.

Power and bumps
---------------

The block is analysed for at most 3% static drop per rail inside it, from the bump positions
below. The top's drop down to those positions adds to it and belongs to the top's share of the
chip's limit. Each rail has a bump every 50 um in a square grid over the block, and the two grids
are offset by half a pitch in both directions. Each bump lands on an M9 strap of its own rail,
which gives a 4 um wide landing, and the static IR analysis feeds the rail at these points.
Coordinates are in um from the lower-left corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 25 + 50i, i = 0 to 5 (25 to 275)
     - 32.5 + 50k, k = 0 to 3 (32.5 to 182.5)
     - 24
   * - VSS
     - 50 + 50i, i = 0 to 4 (50 to 250)
     - 7.5 + 50k, k = 0 to 4 (7.5 to 207.5)
     - 25

Views
-----

The block is delivered as the views below, written to ``build/final/`` by ``make final`` and
``make views`` from the routed database. The constraints are those of the repository
(``constraints/func.sdc`` and ``constraints/shift.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``queue_manager.gds``
     - routed layout, with the SRAMs as empty cells under their LEF names
   * - ``queue_manager.v``
     - routed netlist with scan stitched, without taps and fillers
   * - ``queue_manager.spef``
     - parasitics extracted from the routed layout with the platform's RC rules
   * - ``queue_manager.lef``
     - abstract with outline, signal pins, supply pins and obstructions
   * - ``queue_manager_SS.lib``, ``queue_manager_TT.lib``, ``queue_manager_FF.lib``
     - timing model of the functional mode, one for each corner
   * - ``pin_order.txt``
     - every signal pin with its edge, its position along the edge and its layer
   * - ``loop_slack.rpt``
     - dequeue loop slack through each of the eight next-pointer macros, from the flow; the
       check on the sign-off parasitics writes ``build/loop_slack/loop_slack_SS.rpt`` and
       ``loop_slack_FF.rpt``

The abstract has the die's outline. Its signal pins lie on M4 on the west and east edges and on
M5 on the south and north edges. ``VDD`` and ``VSS`` are pins made of the block's M9 straps. Every
layer from M1 to M9 is obstructed over the whole outline, so the top routes no signal or supply
across the block and connects its power on the M9 pins only. Each line of ``pin_order.txt`` gives
the edge, the centre of the pin along it in um (from the bottom on the west and east edges, from
the left on the south and north edges), the layer and the pin name, in order along each edge. The
LEF carries no antenna values.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - cells
     - use
   * - SS
     - 0.63 V, 100 C
     - setup
   * - TT
     - 0.70 V, 25 C
     - typical
   * - FF
     - 0.77 V, 0 C
     - hold

The kit's SRAM views are typical only, so the three models take the same SRAM timing under the
10% derates of the constraints, and every figure through a macro is an estimate. The kit has one
set of RC rules, and one SPEF serves every corner.

Each timing model is written in a session of its own that loads the cell libraries of its corner
alone, because a session with several corners gives the fast model slow clock-to-output delays.
The session reads the routed database, the extracted parasitics and the functional constraints
with the clock tree built and the clocks propagated. The constraints are read without their
``set_driving_cell`` line, because the drivers of the block's inputs belong to the top, and
``scan_en`` is left free as in the layout flow. The abstract and the pin order are written in the
SS session. No model of the shift mode is written.

A model contains:

- setup and hold at each data input against ``clk`` or ``axi_clk`` (``scan_en`` against both),
- setup alone at ``rst_n`` and ``axi_rst_n``, whose hold is not timed,
- no check at ``axi_wdata[15]`` and ``axi_wdata[31]``, which are not read,
- clock to output at each output, early and late, over clock slew and load,
- the minimum pulse width and the insertion delay of the block's clock tree at ``clk`` and
  ``axi_clk``, and the minimum period at ``clk``.

No path runs from an input to an output inside the block.

The setup and hold values include the block's 5% OCV derates and no clock uncertainty. The
clock-to-output delays and the insertion delay carry no derate and take the top's 5% cell derate
like any other cell, so the top must not exempt the block from its cell derates. Pessimism
removal inside the block is not carried into the model, so output paths at the top read up to
23 ps more pessimistic than in the block's own analysis (run r06).
