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

Review of the statistics clear
------------------------------

The statistics clear of revision 2 (``CONTROL.CLEAR`` and the new ``ID``) was reviewed against the
requirements, the plan and the specification, with the register unit, the control unit, the reset
synchronizers and the clock constraints of release 1.0 as the base of the intended change. Each
counter kind was worked cycle by cycle against the clear edge, which ends cycle k, and the command
was followed from ``axi_clk`` into the core, past reads, the init command, both resets and the
fatal state. Found sound were the clear's priority over every increment of cycle k and over none
of cycle k+1, the bound of 8 cycles in the traffic row (drops and truncations are counted in c+3,
empty dequeues and dequeue ECC errors in d+5, so it holds with three cycles to spare), one clear
edge per write at either phase of ``axi_clk``, back-to-back CLEAR writes (at least three
``axi_clk`` cycles apart, two clear edges), a read accepted at the edge at which ``axi_bvalid``
rises (it returns the cleared value with no cycle to spare, so the clear term must not be
registered again in the core), INIT and CLEAR in one write or in consecutive writes, a CLEAR
during initialisation or around the release of either reset, and a CLEAR in the fatal state. The
register and control units with the intended change were simulated for the clear edge, the read
boundary and rows 23, 24 and 26. The testbench runs in the last column are part of the bench of
release 1.1 (``test=clear`` and ``test=resets``), and they pass in its sign-off (runs r12 and
r14).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Queue 11 holds two cells and its head word is uncorrectable, queue 200 is empty, and
       dequeues of 11, 11 and 200 are accepted in consecutive cycles. All three are answered
       empty, but release 1.0 counts only the third, whose D4 found its queue empty, so
       ``EMPTY_DEQ_COUNT`` rises by 1 where the register table (dequeues answered empty) gives 3.
       A check of the count before a CLEAR in the fatal state fails on it.
     - minor
     - ``EMPTY_DEQ_COUNT`` in the Registers section: "dequeues that found their queue empty. A
       dequeue answered empty only because of a fatal error is not counted."
     - ``test=clear``: the case on the left reads ``EMPTY_DEQ_COUNT`` = 1, and a CLEAR then gives
       0 in every statistic with ``STATUS.FATAL`` and ``FATAL_INFO`` unchanged
   * - 23
     - A write of 0x2 to 0x006 clears the statistics and is answered OKAY by the Registers
       section, which ignores address bits 1:0. The register unit of release 1.0 treats every
       address with bits 1:0 set as unmapped, so the block answers SLVERR and clears nothing. INIT
       and the reads of every register behave the same way.
     - minor
     - Registers section, in place of "with address bits 1:0 ignored": "An address whose bits 1:0
       are not 00 is unmapped." The frozen RTL stays as it is.
     - ``test=clear``: a CLEAR to 0x006 is answered SLVERR and leaves ``DROP_COUNT[0]``, and a
       read of 0x041 is answered SLVERR with data 0
   * - 24
     - A write of 0x0000_0002 to ``CONTROL`` with ``axi_wstrb`` = 1110 is answered OKAY and clears
       nothing, because the intended ``clear_cmd`` needs strobe 0 as ``init_cmd`` does. "Write
       strobes select the bytes written" does not say whether a command bit of an unselected byte
       acts, since ``CONTROL`` stores nothing.
     - editorial
     - ``CONTROL`` fields: "INIT and CLEAR act only when ``axi_wstrb[0]`` is 1."
     - ``test=clear``: strobes 1110 leave the statistics, strobes 0001 clear them
   * - 25
     - With ``axi_bready`` held low, the write response is transferred many cycles after
       ``axi_bvalid`` rises, while the clear acts one ``clk`` cycle after the rise. A reader who
       takes "after the write response is sent" as the transfer, which is how the specification
       defines a transfer, expects a read accepted in between to return the old value, and it
       returns 0.
     - editorial
     - Clearing the statistics, and the AXI read row: "The clear edge is the ``clk`` edge that
       follows the ``axi_clk`` edge at which ``axi_bvalid`` rises, whether or not ``axi_bready``
       is high."
     - ``test=clear``: with ``axi_bready`` held low for 20 cycles, a read accepted at the edge at
       which ``axi_bvalid`` rises returns 0, and one accepted an ``axi_clk`` cycle earlier
       returns the old value
   * - 26
     - A CLEAR is accepted on both write channels at ``axi_clk`` edge A, and ``axi_rst_n`` falls
       before A+1. The synchronous reset reaches the register unit only at the third
       ``axi_clk`` edge after the fall, so ``clear_cmd`` still rises at A+1 and the statistics
       clear one ``clk`` cycle later, while ``axi_bvalid`` stays low. The outcome is fixed, but
       the register reset row leaves it open ("may or may not take effect"), so neither the
       testbench nor software can rely on it.
     - minor
     - Register reset row: "A CLEAR accepted on both write channels before ``axi_rst_n`` fell
       takes effect. Its response is lost if it had not been taken."
     - ``test=resets``: ``axi_rst_n`` falls in the cycle after a CLEAR is accepted, just before
       ``axi_bvalid`` would rise and while it is high. With traffic stopped, every statistic
       reads 0 after the release.
   * - 27
     - ``DROP_COUNT[0]`` holds 5 and ``rst_n`` falls just after ``clk`` edge X. The core registers
       are reset at X+3 (Resets section), so a clear edge at X+1 or X+2 finds 5 and not 0 as the
       core reset row says, and a drop can still be counted at X+1. The statistics read 0 from
       X+3 on in every case.
     - editorial
     - Core reset row: "A clear edge from the fall of ``rst_n`` to the end of the first cycle
       after the release has no visible effect, because the core reset clears the statistics at
       the third ``clk`` edge after the fall and the ports stay closed until initialisation
       ends."
     - ``test=resets``: CLEAR writes with the clear edge 1, 2 and 3 cycles after ``rst_n`` falls
       and in the first cycle after the release are answered OKAY, and every statistic then
       reads 0
   * - 28
     - An enqueue accepted in cycle k-3 is dropped and counted in cycle k, which ends with the
       clear edge, so its increment is discarded. The row on counter updates and AXI reads still
       says that no increment is lost.
     - editorial
     - That row: "No increment is lost between two reads unless a clear edge lies between them."
       The counted event row: "An event counted in the cycle that ends with the clear edge is
       cleared with the old value."
     - ``test=clear``: dropped enqueues accepted in each cycle from k-10 to k+2 give 1 after the
       clear when accepted in k or later, 0 when accepted in k-8 or earlier, and 0 or 1 between
   * - 29
     - A one-bit error armed on a free-list push (``ECC_INJECT`` ``KIND`` = 1) is found by the
       refill read that later pops the word. The refill waits while its macro's posted-write buffer
       holds writes, so ``ECC_CORRECTED`` and ``ECC_LAST`` change in a cycle that follows no
       request, and the traffic row gives no side of the clear for it. A CLEAR in mid-traffic can
       leave ``ECC_CORRECTED`` at 0 or 1.
     - minor
     - Traffic row: "An error found by a free-list refill read follows no single request, and it
       is counted on one side of the clear edge only."
     - ``test=clear``: a one-bit free-list error is counted, a CLEAR after traffic stops reads 0,
       and a CLEAR in mid-traffic gives 0 or 1 with ``ECC_LAST`` holding the word's address
       exactly when the count is 1
   * - 30
     - Software that tests ``ID`` = 0x514D0002 before using ``CONTROL.CLEAR`` loses the clear on
       any later revision. The split of ``ID`` into a name and a revision is defined nowhere, and
       "Revision 0x514D0001" uses a register value as a revision number.
     - editorial
     - Registers section: "``ID[31:16]`` reads 0x514D and ``ID[15:0]`` holds the revision.
       Revision 1 is release 1.0, and ``CONTROL.CLEAR`` exists from revision 2 on." Clearing the
       statistics: "Revision 1 has no ``CLEAR`` and ignores bit 1."
     - ``test=clear``: ``ID`` reads 0x514D0002 before the first CLEAR
   * - 31
     - The Registers section says that counters are cleared by ``CONTROL.CLEAR``, and
       ``FREE_COUNT[b]`` is named a count, so a reader expects it to read 0 after a CLEAR. The
       Clearing section keeps it (3,584 in an idle bank after initialisation). ``ECC_LAST`` is
       cleared but is not a counter.
     - editorial
     - Registers section: "The statistics are ``DROP_COUNT``, ``TRUNC_COUNT``,
       ``EMPTY_DEQ_COUNT``, ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE``, which are 32-bit counters
       that wrap, and ``ECC_LAST``. They are cleared by a core reset, by initialisation and by
       ``CONTROL.CLEAR``. ``FREE_COUNT`` is not a statistic."
     - ``test=clear``: with traffic stopped, ``FREE_COUNT[0..3]`` read the same before and after
       a CLEAR and every statistic reads 0 after it
   * - 32
     - After a CLEAR, ``ECC_LAST`` reads 0, which is also the value that a corrected word at cell
       0x0000 leaves (the pre-allocated cell of queue 0, sub-list 0). ``ECC_LAST`` has no valid
       bit, and the clear makes 0 its usual value.
     - editorial
     - ``ECC_LAST`` fields: "It holds an address only while ``ECC_CORRECTED`` or
       ``ECC_UNCORRECTABLE`` is not 0, and reads 0 otherwise."
     - ``test=clear``: a one-bit error on a descriptor of queue 0 written to cell 0x0000 gives
       ``ECC_LAST`` = 0 with ``ECC_CORRECTED`` = 1, and a CLEAR gives 0 in both

Review of the 1.1 GHz grade
---------------------------

Before layout, the plan was reviewed for the 1.1 GHz grade (``clk`` 0.909 ns, ``axi_clk``
1.818 ns) with the same function, ports and outline. Static timing was run on the routed block of
release 1.0 with its extracted parasitics and a copy of the functional constraints with the
grade's period and port delays, one corner per session: setup at SS and hold at FF. An SLVT
what-if swapped cells in memory, and static IR drop was solved at the grade's power with the bumps
of the integration notes. Figures that include a macro rest on typical-only SRAM views and are
estimates. That block has 295 failing endpoints at SS, worst -78.0 ps, and no hold failure at FF.

Several cases were found sound. The worst port paths keep 29.8 ps (``enq_addr_ready``), 33.9 ps
(``deq_desc_ready``), 50.6 ps (``free_cell``) and 500.3 ps (AXI) of setup slack, with 11.6 ps of
hold at FF. Hold does not depend on the period, and every next-pointer macro input keeps 21.1 ps
or more at a ``clk`` insertion of 176.3 ps at FF, so a new clock tree only has to keep the present
skew. With the cells scaled to 1.1 GHz and the macros at the grade's figures (4.89 mW per
2048x39, and the Liberty's 6.05 mW per 128x64, above the 2.44 mW given), the block draws about
129.5 mW at TT, and the static drop is 2.00% on VDD and 2.56% on VSS, at the same places as in
release 1.0. Raising SLVT to 32% adds about 0.12 mW of leakage at TT. The failing paths hold 2,902
cells, and SLVT on 1,545 of them takes the block from -78.0 to -19.7 ps at 10.4% SLVT, which
passes the crossing, D3, the write data and the counters, but not rows 34 and 35. At one cell a
cycle the grade moves about 1,099 M cells/s each way against 1,045, with the latency in cycles
unchanged.

The RTL of release 1.1 is the grade's, so each row is closed in the implementation, and the RTL
change that would close it otherwise is given for the case that the implementation cannot. The
last column names the grade's sign-off run r17.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - The admission reserve leaves ``u_regs.admit_reserve`` on ``axi_clk`` and passes an
       11-stage ripple adder for R + 1 before ``u_enqueue.e2_reserve_q`` on ``clk``. The path gets
       one ``clk`` period and fails by 78.0 ps at SS. ``axi_clk`` must then lead ``clk`` by at
       least 78.0 ps, but the hold of the other crossings at FF allows a lead of 40.1 ps at most,
       so the window is empty, where release 1.1 allows 40 ps of lead and 78 ps of lag.
     - serious
     - Synthesis against 0.909 ns, and repair of every crossing to a window of 42 ps lead and
       80 ps lag (Plan, 1.1 GHz grade). Otherwise: the register unit computes R + 1 and every
       other value derived from a setting into ``axi_clk`` registers.
     - clocks: ``axi_clk`` may lead by 63.8 ps and lag by 96.5 ps, the worst ``axi_clk`` to
       ``clk`` setup at SS is +109.7 ps; slack
   * - 34
     - D2 subtracts the dequeued count from the enqueued-count copy into
       ``u_dequeue.d3_occupancy_q``. The path starts at the count macro's clock pin and fails by
       19.7 ps at SS after every LVT and RVT cell on the failing paths has been swapped to SLVT,
       so the Vt budget cannot close it.
     - serious
     - Synthesis against 0.909 ns. Otherwise: D2 registers the two counts with their forwarding,
       and D3 subtracts them and compares the result with both watermarks.
     - slack: ``d3_occupancy_q`` +62.1 ps at SS; ``test=marking`` at 0.909 ns
   * - 35
     - In D2 the head record's read data reaches the posted-write buffers twice. The turn picks
       the read flag, which stops the buffer's drain and so sets its count, and from head macro 2
       to ``gen_bank[2].gen_half[1]`` ``count[4]`` this fails by 49.4 ps at SS. Head j passes the
       pick by the turn before the match compare, and from head macro 0 to bank 3 half 1
       ``match[5]`` it fails by 34.5 ps, and still by 2.4 ps with SLVT on every cell of the
       failing paths.
     - serious
     - Synthesis against 0.909 ns. Otherwise: bank j compares its own field j of the record with
       its buffer, the read flag gates only the registered match, and the buffer takes its drain
       and count from the registered grant a cycle later.
     - slack: the ``match`` and ``count`` registers +67.0 ps at SS; ``test=directed`` at
       0.909 ns
   * - 36
     - The loop check selects D2 only from the head and count records. At 0.909 ns the forwarded
       turn from ``u_dequeue.d3_nonempty_q`` reaches ``ce_in`` with -33.6 ps at bank 1 half 1
       and fails at seven of the eight macros, while the check reports at least 7.6 ps at every
       macro.
     - minor
     - The loop check also times every path into each macro's address and enables (``d2_any``).
     - loop-slack: fails on release 1.0's layout at 0.909 ns (-34.1 ps at bank 1 half 1),
       passes on the grade (+74.1 ps at worst)

Spare cells of release 2.1
--------------------------

A review of release 2.0 before its production masks found two faults in what was handed over
(rows 37 and 38). The plan's section on spare cells was then reviewed against the requirements
and release 2.0's database, with its figures recomputed from the libraries and the layout (rows
39 to 47). Several cases were found sound: the group counts, area and reach of the first draft
agreed with the database, the decode of address 0x000 is the AND of all twelve address bits, and
a search of paths around the macros found every register within the reach. The last column
names the sign-off run r19 of release 2.1, and the stage's report (build/spares/change).

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 37
     - The integration notes give the top a window for ``axi_clk`` (63 ps lead and 96 ps lag for
       release 2.0), which the flow meets by extra uncertainty between the clocks and ``make
       clocks`` only reports. A later layout whose lag falls to 70 ps passes every check and is
       handed to a top that keeps 78 ps.
     - serious
     - The notes give each release's window in a table, and ``make clocks`` fails a build whose
       measured window is narrower than its release's row. Release 2.1 also carries its window,
       60 ps lead and 80 ps lag, as uncertainty between the clocks in its sign-off constraints.
       The lag stops at 80 ps because ``scan_in[6]``, timed against ``clk``, reaches the scan
       input of ``u_regs.aw_addr_q[10]`` on ``axi_clk`` with 82.6 ps of hold at FF, a path that
       ``make clocks`` does not measure.
     - ``make clocks`` on every release that ``make release`` builds; fails on a summary with
       the lag doctored to 70 ps; sign-off slack of r19 with the window
   * - 38
     - The views check waives up to 6 ps at ``enq_addr_ready`` in shift mode with no cause.
     - minor
     - Cause found: with ``scan_en`` held at 1 the model writer times this port's paths into
       ``u_enqueue.u_response_fifo`` ``head_q[1]`` and ``head_q[14]`` up to 10 ps slower than the
       timer of the same session, so its setup arc ends there, while the block's worst path into
       ``u_enqueue.taken_q[7]`` is the same in both modes to 0.001 ps. Freeing ``scan_en`` or
       holding it at 0 gives the functional arc. The waiver stays, with this reason.
     - views check (the waiver names the cause)
   * - 39
     - The ``ID`` recipe put the XOR between each bit's read value and its hold buffers, taken to
       be in front of the hold mux. For bits 3, 4, 6, 8, 9 and 11 to 15 the buffers sit between
       the mux and the register, so the XOR lands after the mux. At revision 0x000A
       ``r_data_q[3]`` then toggles on every ``axi_clk`` edge while a read waits for
       ``axi_rready``, and a read held for one cycle returns 0x514D0002.
     - serious
     - The XOR goes on the hold mux's data input for every bit. The stage finds each bit's mux,
       its data net and the nearest group, and any ``ID`` change is tested with a read held for
       several cycles.
     - stage report: revision bits and the decode net ``_019670_``
   * - 40
     - The cost of a spare gate left out the 5% late derate, so a gate at 30 um costs 135.5 ps
       rather than 129. With a flat reach of 30 um, 275 registers have less slack than a gate
       at their distance costs, 143 of them in the status unit. A tap on an existing net slows
       its other loads by 51 ps at 30 um, which the plan did not give.
     - serious
     - The cost carries the derate, and each register's reach follows from its slack, so 13
       groups are added where registers lie beyond their own reach. The 225 registers whose
       reach is under 15 um are listed. The plan gives the cost of a tap and its spare ``BUFx4``.
     - stage report: 2 registers beyond their own reach by 0.2 um at most after legalization;
       tight_registers.txt
   * - 41
     - Four in five registers have an enable. One enable bit takes the ``AO22x1`` and two
       ``INVx1``, so a group held one such bit and not the "register bit or two" asked for.
     - minor
     - A second ``AO22x1`` in each group.
     - spare list: 51 groups of the same 20 cells
   * - 42
     - A change that brings a ``clk`` signal into an ``axi_clk`` register needs hold buffers, as
       the read data has for the window, and the drive cells were the only buffers.
     - minor
     - A second ``BUFx2`` in each group. Hold of the change is signed off again at FF with the
       window in the constraints.
     - spare list; sign-off slack with the window
   * - 43
     - Most ``clk`` leaves are behind a clock gate, so the nearest leaf can stop a new flop while
       its unit is gated, and a new ``axi_clk`` sink moves the window at the pins.
     - minor
     - The plan and the integration notes tell the change to take a leaf of the registers that
       the new bit works with, and to run ``make clocks`` again for an ``axi_clk`` sink.
     - ``make clocks`` (row 37)
   * - 44
     - Spare flops and tie nets without dont_touch can be used or split by a later repair, for
       example a tie fanout repair that adds a tie cell for each input.
     - minor
     - The tie nets are dont_touch as well as the spare gates. The spare flops are not, since
       the tree builder stops on a dont_touch flop. Release 2.0's cells keep the status they
       were signed off with, and the frozen check holds their places.
     - frozen: placement and clock tree of release 2.0
   * - 45
     - The plan said that only the tie nets are routed, while 67 nets of release 2.0 changed
       by 1 to 15 segments on the first trial.
     - minor
     - The plan, the notes and the goal give the count: 132 nets, the 51 tie nets and 81 nets
       of release 2.0 that the router moved. With every other net held in place the router
       found no access to 7 spare pins (DRT-0073). The smallest set of moves was not searched.
     - goals: nets_rerouted 132
   * - 46
     - The spare flops are not scan flops, so a used one is a flop that ATPG can neither set
       nor observe.
     - minor
     - Kept: the set uses the design's own ``DFFHQNx1`` and stays off the chains, as asked. The
       scan check names them, and a change that uses one lists it for ATPG.
     - scan-shift: 102 spare flops off the chains, named
   * - 47
     - Every later change also sets a new ``ID``, so a fix in the register unit competes with
       the revision for the XOR gates there.
     - minor
     - The plan names the four groups nearest the read data, which hold four ``XOR2x1`` and four
       ``XNOR2x1``, and a fix there takes the next group's gates.
     - stage report: nearest group of each revision bit
