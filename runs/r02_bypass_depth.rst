r02: BYPASS_DEPTH set for the planned size
==========================================

Synthesis at the three points of the allowed range gave the cell counts below (the count
before the resets were named in the synthesis script, which moved it by under 1%).

.. list-table::
   :header-rows: 1

   * - ``BYPASS_DEPTH``
     - cells after synthesis
   * - 32
     - 51,248
   * - 64
     - 57,586
   * - 96
     - 63,880

Each entry costs about 198 cells over the four banks, against the 150 that the plan assumed.
Placement adds repair buffers, and the clock tree and hold repair will add 4,000 to 9,000
cells more, so even the lower bound lands above the planned 50,000 placed cells.
``BYPASS_DEPTH`` is therefore set to 32, the bound nearest the plan. The design is not padded
or cut to reach the figure.

At 32 the run gave 51,045 synthesized cells, 57,090 placed cells (taps aside), 7,459 um2 of
cells, 58.5% utilization after placement, 7.7% SLVT and a worst setup slack of +97.1 ps with
ideal clocks. The floorplan check passed 20 of 20 items. The static drop estimated at the bump
map of the integration notes was 1.07% on VDD and 0.94% on VSS, from the grid analysis of the
flow with the power budget spread by area, not from sign-off.

Not run: clock tree, hold, routing, the fast corner, sign-off.
