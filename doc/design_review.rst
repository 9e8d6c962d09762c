Design review
=============

The plan was worked through case by case against the requirements, and its budgets were
recomputed. The table keeps every fault that was shown, with its failing case, and the fix that
the specification now carries. Rows 1 to 15 come from the review of the plan, and rows 16 to 21
from a second review of the fixed plan. For rows 16 to 21 the last column gives the status of the
design as built. Testbench runs are named by their ``test=`` argument, and ``make model`` runs the
protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Every turn starts at 0, so round-robin traffic over 512 queues sends a whole round to one
       bank, which must refill 448 cells from its free list against 512 writes. Throughput falls
       to about 630 M cells/s.
     - serious
     - Both turns of queue q start at (q[1:0] + q[8:7]) mod 4, and pre-allocated and free cells
       alternate between the bank's two macros.
     - ``test=workload`` (round-robin over 512 queues with one and then two cells a queue,
       ``BYPASS_DEPTH`` 32, over 20,000 cycles), ``test=directed`` (turn and cell spreading after
       init), reference model
   * - 2
     - Dequeues reading one macro every cycle fill its posted-write buffer, and the three enqueues
       already in E0 to E2 then write into a full buffer. Refill reads were not checked against
       the buffer.
     - serious
     - The buffer keeps a reserve for every write still in flight, ``enq_ready`` and
       ``free_ready`` drop while it is short, and refill reads match the buffer too.
     - ``test=directed`` (dequeue reads on bank 0 macro A every cycle while enqueues post to it,
       with the RTL's assertion that a full buffer is never written), ``make model`` (buffer
       depth 2)
   * - 3
     - One cell in queue 5, then dequeue, dequeue, enqueue, dequeue. The empty dequeue moved the
       turn, so the last one reads a pre-allocated tail and strands the new cell.
     - serious
     - The dequeue turn advances only on an answer with a cell, and the enqueue turn only on an
       admitted enqueue.
     - ``test=directed``, ``make model``, reference model
   * - 4
     - Back-to-back dequeues of one queue read the head word in the cycle that an earlier
       dequeue writes it, and the macro's result for that case is undefined.
     - serious
     - Each two-port wrapper merges the written bits into the read data, and the macro model
       returns X for an unmerged read.
     - ``test=onequeue`` and ``test=onequeue_rate`` with that macro model, ``make model``
   * - 5
     - An init command in mid-traffic links a cell free that the buffer still holds, and its
       later free gives it two owners. Responses in the output FIFOs are lost.
     - serious
     - Init drains the pipelines, buffers and output FIFOs, keeps ``free_`` open until no cell is
       outstanding, and sends an empty event for every active queue. The core reset is shared
       with the buffer and the scheduler.
     - ``test=resets`` (init command and core reset in mid-traffic, ownership scoreboard),
       ``make model``
   * - 6
     - A two-bit error turns a next pointer into another queue's cell, which is then sent twice.
       Unwritten words often decode as good.
     - serious
     - An uncorrectable word or a pointer outside the bank is never followed. The block stops
       accepting and reports the address, and init writes every word and recovers.
     - ``test=ecc`` (two-bit injection on a queued word and on a free-list word), ``make model``
   * - 7
     - Dequeues of 5, 5 and 200 with one cell in each queue return two descriptors, and the
       scheduler pairs the second with the wrong request.
     - serious
     - Every accepted dequeue is answered in order, an empty one with ``deq_desc_empty`` set.
     - ``test=directed``, ``test=random`` (scoreboard keyed on requests), reference model
   * - 8
     - A bank runs dry inside a packet, and the dropped middle cell leaves the packet short or
       joined to the next.
     - serious
     - Early packet discard, with the packet state in the tail record and drops and truncations
       counted per bank.
     - ``test=random`` with a full buffer and multi-cell packets, reference model
   * - 9
     - The grid was sized for 54 mW of macros in a 100 mW block, but the sign-off adds the limits'
       macro power to Liberty power, which already charges about 2.4 mW per macro clock pin. The
       drop then scales to 3.7 to 4.7%.
     - serious
     - The limits add 1.45 mW to each 2048x39 and nothing to each 128x64, and the grid is sized
       for about 150 mW with local straps over the 128x64 columns and IR fed at the bumps.
     - power of the synthesized netlist and a grid analysis at the floorplan stage, sign-off
       power and IR on the routed block, with ``test=workload`` activity
   * - 10
     - A core register launched at 1,111 ps drives an AXI output due at 2,222 less 1,100 ps,
       which leaves 11 ps for clock to output and wire.
     - serious
     - Every ``axi_`` pin meets only ``axi_clk`` registers.
     - timing report between core registers and ``axi_`` ports finds no path, ``test=resets``
       (core reset during an AXI read of a free count)
   * - 11
     - High watermark 100 and offset 200 give a low watermark of 32,668, so the mark clears at
       once.
     - minor
     - The low watermark saturates at 0.
     - ``test=marking``, reference model
   * - 12
     - A dequeue of a fresh queue read the never-written pre-allocated word and counted ECC errors.
     - minor
     - Init writes every word, and an empty dequeue reads nothing and counts no error.
     - ``test=ecc`` (empty dequeues after init leave the counters at 0)
   * - 13
     - With the divider running in shift, ``axi_clk`` would be 20 ns and its chain the longest.
     - minor
     - The divider passes ``clk`` in shift, and the shift constraints put ``axi_clk`` at 10 ns.
     - scan shift simulation through every chain, sign-off shift mode
   * - 14
     - A scan enable held at 1 in the flow hides shift hold on the 3,000 bypass FIFO flops behind
       the clock gates.
     - minor
     - The flow leaves ``scan_en`` free, and only the sign-off modes set it.
     - no unclocked register in the flow's shift session, sign-off shift hold
   * - 15
     - Hold cells after the address mux add 70 to 175 ps to D2, and the lowest head macro was
       240 um from bank 3.
     - minor
     - Hold cells are counted in the size and placed before the muxes, the head macros sit level
       with the banks' address pins, and macro clocks hang on the register tree.
     - per-macro loop-slack report after clock-tree synthesis, macro-pin hold at FF
   * - 16
     - The emptiness test counted an enqueue committing while the dequeue was in flight, whose
       descriptor write the bank read was too early to see. A dequeue could also report a queue
       empty just after an enqueue found it still active.
     - serious
     - Emptiness counts only enqueues committed by d+1 (accepted by d-2). The empty event uses the
       full occupancy, with every enqueue accepted up to d+2.
     - Fixed as built. ``test=directed`` (a dequeue racing an enqueue at offsets -4 to 4) and
       ``test=nearempty`` (two dequeues around an enqueue) pass, ``make model``, reference model
       (empty event at every offset)
   * - 17
     - A response held back by ``enq_addr_ready`` let the cell's dequeue answer leave first, so the
       buffer read a cell before writing it.
     - serious
     - An answer is shown only after every response pushed before it has been taken.
     - Fixed as built. ``test=directed`` (answer held while the write address is held) and
       ``test=latency`` (response by c+4, answer by d+7) pass, ``make model``
   * - 18
     - A packet that lost a middle cell then had its end of packet dropped too, so it never ended.
     - serious
     - Every bank keeps as many free cells as there are open packets, so an admitted packet's last
       cell is always admitted (state TRUNC).
     - Fixed as built. ``test=fullbuffer`` (truncated packets arrive with their end cell) and
       ``test=random`` pass, reference model
   * - 19
     - An asynchronously asserted register reset changed settings and status in the middle of a
       core cycle.
     - serious
     - Every register resets synchronously from the synchronizer's extra flop, and only port
       readies use the asynchronous form.
     - Fixed as built. ``test=resets`` (each reset alone in mid-traffic and an access right after
       it) passes
   * - 20
     - Repeated empty dequeues still read the bank with top priority, so a scheduler polling an
       empty queue starved the posted writes and closed ``enq_ready``.
     - serious
     - An empty dequeue issues no bank read, and only a dequeue whose queue may hold a cell steers
       a macro.
     - Fixed as built. The repeated empty dequeues of ``test=directed`` leave enqueues at full rate
       and pass, ``make model``. The few empty dequeues within five cycles after a queue's last
       cell still hold a macro for a cycle each.
   * - 21
     - Holding ``enq_ready`` low until every bank could supply a cell stalled all queues when one
       bank ran dry, so the specified drop never happened.
     - serious
     - ``enq_ready`` waits only for a bank that still has cells on its lists, and a dry bank
       drops by the admission rule.
     - Fixed as built. ``test=fullbuffer`` (banks run dry, one bank held full) and
       ``test=workload`` pass, ``make model``
