r04: RTL changes for the dequeue loop and the enqueue decision
==============================================================

The paths of r01 were fixed in the RTL. Each bank takes its own head from the record, so the
turn only picks which bank's read flag rises and no mux sits on the macro address. The E2
admission is picked from per-bank results computed in E1. D4 corrects only the next pointer
on the head-write path and the answer is corrected after the answer FIFO. The posted-write hit
vector is registered in D2. Every output leaves a flop. The record wrappers merge per field
rather than per bit, and the write buffers hold descriptors, which removed about 1,500
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - cells after synthesis
     - 51,045
     - 47,989
   * - registers
     - 11,469
     - 9,956
   * - placed cells
     - 57,090
     - 54,536
   * - worst setup slack before repair (ps)
     - -91.7
     - -107.6
   * - endpoints failing before repair
     - 406
     - 63
   * - worst setup slack after repair (ps)
     - +97.1
     - +16.8

Slack after repair varies by up to 40 ps between runs of the same logic, because repair
downsizes paths that already meet, so the count of failing endpoints before repair is the
better measure of the RTL. The worst path before repair runs from the ``deq_desc_ready``
input into the answer register's load enable, 34 loads. After repair the worst is a
``scan_en`` path (+16.8 ps), and the worst logic path is the D3 read data (+20.3 ps).
D2 to the macro address pins went from +6.0 to +65.2 ps before repair.

The placed cell count stays about 4,500 above the planned 50,000. The write buffers, at the
minimum depth of 12 that their reserve needs, and the bypass FIFOs at depth 32 are most of it.
