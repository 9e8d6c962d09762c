r03: first clock tree and route
===============================

The design of r02 was taken through the clock tree, global and detailed routing and the GDS
merge, at 6 threads. Stage times were 108 s for the tree, 146 s for routing (17 s global) and
180 s for the final views.

Both trees were built on LVT buffers with the 30 macro clock pins taken off the clock nets
first and hung on the register tree afterwards, each behind its own buffer. The axi_clk root
was brought to the mean arrival of clk (291 ps) with 9 buffers and ended 1.9 ps apart.

The first global route overflowed by 8 tracks where the centre meets the south strip beside
bank 2. A placement blockage there only moved the hot spot 6 um west. The cause was the wide
spacing rule on the clock trunks, which reached half-way down the tree. Limiting it to the
root nets, and reserving 0.15 instead of 0.25 of the tracks on M4 to M7, removed the overflow.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - router violations
   * - after the tree
     - +40.8
     - +10.0
     -
     -
   * - global route
     - +39.6
     - +1.5
     - 0
     -
   * - detailed route
     - +39.6
     - +1.5
     -
     - 747
   * - sign-off timing, extracted
     - +62.4
     - +1.4
     -
     -

Loop slack at SS after routing was positive through every next-pointer macro: D2 (head macro
into the bank's inputs) from +98.8 ps (bank 3 half 0) to +150.6 ps, D3 (bank read data
onward) from +49.7 ps (bank 1 half 1) to +163.5 ps. Macro-input hold at FF was at least
+26.1 ps. About 600 hold buffers were added after the tree.

Of the 747 router violations, 725 lay at x 22 to 24 um on M4, M5 and V4, at the pin edge of the
west column of record macros, and 11 at the head macros' pins. The likely cause is pin access
under the dense M5 straps of the record macros' grid, which reach about 1 um past the pin edge.
Sign-off's slack and clocks checks passed; electrical failed because 114 input ports drive
logic without a buffer.

Not run: routing, DRC and LVS sign-off, equivalence of the routed netlist.
