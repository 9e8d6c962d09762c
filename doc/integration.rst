Integration notes
=================

The queue manager is one flat block with its macros inside. Its outline follows the netlist until
RTL freeze, and its core is 306.6 x 219.2 um at present. It sits between the buffer block, whose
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

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - content
   * - GDS
     - routed block, macros merged
   * - LEF abstract
     - outline, pins and obstructions
   * - Liberty timing model
     - slow (SS, 0.63 V, 100 C) and fast corners, in both modes
   * - netlist
     - routed netlist with scan stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - ``func`` and ``shift`` modes, with the port budgets of the specification
   * - pin order
     - one list per edge
   * - loop-slack report
     - dequeue loop slack through each of the eight next-pointer macros
