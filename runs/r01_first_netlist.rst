r01: first full netlist through placement
=========================================

The first synthesis of the whole RTL at ``BYPASS_DEPTH`` 64 gave 57,421 cells (57,288
without buffers and ties), 13,013 registers and 8,434 um2 of cells, with 5.3% SLVT. The
synthesized netlist was proved equal to the RTL. The floorplan was then derived from this
netlist at 56% utilization and 1.4:1, which gave a core of 310.7 x 221.9 um, larger than the
specification's 300 x 215 um because the cell area is 8,434 um2 against the 6,000 that the
plan assumed.

Before repair the worst paths at SS were:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - D2 head select through the crossbar to the next-pointer macros' ``ce_in`` and ``addr_in``
     - -227
   * - D2 read into the posted-write buffer pointers and the refill grant
     - -134
   * - E2 turn, state and drop decision into the E3 registers
     - -130
   * - D4 correction into the head-record write
     - -107
   * - D3 posted-write hit compare into the read data register
     - -95

Placement with timing repair closed setup at +40.1 ps with ideal clocks, 64,680 placed cells
and 58.8% utilization. The D2 path to the macro pins kept only +82 ps after sizing, which
leaves no room for the hold cells that each macro input needs, so these paths go back to the
RTL.

By unit, the four bank channels took 26,522 cells, the free-cell manager 15,096, the status
unit 3,406, the record wrappers 3,391, the output FIFOs 3,175 and control 2,106.

Not run: clock tree, hold, routing, the fast corner.
