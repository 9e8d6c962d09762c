Interface
=========

The queue manager (``queue_manager``) has four traffic edges on the core clock ``clk`` and an
AXI4-Lite register interface on ``axi_clk``, which is ``clk`` divided by two outside the block,
with rising edges that coincide with every other ``clk`` edge. Every channel uses valid and ready.
A transfer takes place at a rising edge at which both are high, and the cycle that ends with that
edge is the acceptance cycle. A sender holds its valid and payload until the transfer. Cycle
numbers below count ``clk`` cycles from the acceptance cycle.

Ports
-----

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``axi_clk``
     - in
     - 1
     - register clock, ``clk`` divided by two (equal to ``clk`` in scan shift)
   * - ``axi_rst_n``
     - in
     - 1
     - register interface reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan enable and test enable of the clock gates, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: West edge, buffer write side (``clk``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - function
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1
     - enqueue request
   * - ``enq_queue``
     - in
     - 9
     - queue
   * - ``enq_eop``
     - in
     - 1
     - cell ends its packet
   * - ``enq_bytes``
     - in
     - 8
     - valid bytes of the cell
   * - ``enq_tag``
     - in
     - 9
     - tag passed through to the answer
   * - ``enq_addr_valid``, ``enq_addr_ready``
     - out, in
     - 1
     - enqueue response
   * - ``enq_addr_cell``
     - out
     - 14
     - buffer write address of the cell, 0 when dropped
   * - ``enq_addr_drop``
     - out
     - 1
     - the cell is dropped and must be discarded

.. list-table:: East edge, egress scheduler (``clk``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - function
   * - ``deq_valid``, ``deq_ready``
     - in, out
     - 1
     - dequeue request
   * - ``deq_queue``
     - in
     - 9
     - queue
   * - ``deq_desc_valid``, ``deq_desc_ready``
     - out, in
     - 1
     - dequeue answer
   * - ``deq_desc_cell``
     - out
     - 14
     - cell address
   * - ``deq_desc_eop``
     - out
     - 1
     - end of packet
   * - ``deq_desc_bytes``
     - out
     - 8
     - valid bytes
   * - ``deq_desc_tag``
     - out
     - 9
     - tag given with the enqueue
   * - ``deq_desc_mark``
     - out
     - 1
     - congestion mark
   * - ``deq_desc_empty``
     - out
     - 1
     - the queue was empty, every other field is 0
   * - ``deq_evt_valid``
     - out
     - 2
     - slot valid bits, ``deq_evt_valid[1]`` only with ``deq_evt_valid[0]``
   * - ``deq_evt_ready``
     - in
     - 1
     - takes both slots
   * - ``deq_evt_queue``
     - out
     - 18
     - queue of slot s in bits 9s+8 to 9s
   * - ``deq_evt_nonempty``
     - out
     - 2
     - 1 when the queue became non-empty, 0 when it became empty

.. list-table:: South edge, buffer read side (``clk``)
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - function
   * - ``free_valid``, ``free_ready``
     - in, out
     - 1
     - freed cell
   * - ``free_cell``
     - in
     - 14
     - cell address

.. list-table:: North edge, registers (``axi_clk``)
   :header-rows: 1
   :widths: 34 6 6 54

   * - port
     - dir
     - width
     - function
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address (byte address, no AWPROT)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address (no ARPROT)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data

Cells and queues
----------------

A cell address ``c[13:0]`` holds the bank in ``c[13:12]``, the macro within the bank in ``c[11]``
and the word in ``c[10:0]``. Queue ``q`` belongs to port ``q[8:7]``. Each queue has four sub-lists,
and sub-list j holds cells of bank j only. Admitted enqueues of a queue append to the sub-lists in
turn and non-empty dequeues pop them in the same turn, so cells leave a queue in the order in which
they were admitted.

After initialisation every queue is empty, and both turns of queue ``q`` are
(``q[1:0]`` + ``q[8:7]``) mod 4. Sub-list j of queue ``q`` then owns the pre-allocated cell
{j, ``q[0]``, 000, ``q[8:1]``}, so the first admitted enqueue of ``q`` answers with the cell of its
turn's bank from that formula. Which free cell of a bank a later enqueue receives is not specified.
Every bank holds 4,096 cells, of which 512 are pre-allocated and 3,584 free after initialisation.

Enqueue
-------

Every accepted enqueue gets exactly one response, in request order. The response carries the cell's
buffer write address and ``enq_addr_drop`` = 0 when the cell is admitted, and cell 0 with
``enq_addr_drop`` = 1 when it is dropped. Without back-pressure, and with no earlier response still
waiting, the response is valid at most 4 cycles after acceptance. A dropped enqueue takes no cell,
leaves the queue, its enqueue turn and its occupancy unchanged, and sends no event.

Drops follow early packet discard. Each queue has a packet state. F is the number of free cells
of the bank of the queue's enqueue turn, P the number of queues in OPEN or TRUNC, and R the
admission reserve (``ADMIT_RESERVE``). The rule keeps F >= P in every bank, so every admitted
packet can always enqueue its last cell.

.. list-table:: Admission
   :header-rows: 1
   :widths: 12 8 44 14 22

   * - state
     - eop
     - admitted when
     - next state
     - counted at the turn's bank
   * - IDLE
     - 1
     - F > R and F - 1 >= P
     - IDLE
     - drop if dropped
   * - IDLE
     - 0
     - F > R and F - 1 >= P + 1 and every other bank has at least P + 1 free cells
     - OPEN, else REJECT
     - drop if dropped
   * - OPEN
     - 0
     - F - 1 >= P
     - OPEN, else TRUNC
     - drop and truncation if dropped
   * - OPEN
     - 1
     - always
     - IDLE
     -
   * - TRUNC
     - 0
     - never
     - TRUNC
     - drop
   * - TRUNC
     - 1
     - always
     - IDLE
     -
   * - REJECT
     - 0
     - never
     - REJECT
     - drop
   * - REJECT
     - 1
     - never
     - IDLE
     - drop

A truncated packet thus reaches the scheduler with its first cells and its last cell, and is
counted once. F counts every cell taken by an enqueue accepted before this one, and every cell
accepted on ``free_`` at least 8 cycles before this enqueue was accepted. A free accepted later may
or may not be counted, so near the limits a cell can be dropped that a count of every free would
admit, never the reverse.

Dequeue
-------

Every accepted dequeue gets exactly one answer, in request order. An answer for a cell carries the
cell address, the end-of-packet flag, valid bytes and tag that the cell's enqueue gave, and the
mark. An answer for an empty queue has ``deq_desc_empty`` = 1 and every other field 0. Without
back-pressure, and with no earlier answer or response still waiting, the answer is valid at most 7
cycles after acceptance.

A dequeue accepted in cycle d counts the admitted enqueues of its queue that were accepted in cycle
d - 2 or earlier. An enqueue accepted in d - 1 or later is not seen by it, and the dequeue is
answered empty when no other cell is there. A dequeue answered empty changes no state, reads no
memory, marks nothing and is counted in ``EMPTY_DEQ_COUNT``. The dequeue turn advances only on an
answer that returns a cell.

Marking works on the occupancy o that the dequeue sees (its own cell included) and the port's
high watermark H and offset from ``PORT_WM``. The low watermark is L = max(H - offset, 0). A
dequeue sets the queue's mark state when o >= H, clears it when o < L, and keeps it otherwise.
The answer's mark bit is the new state. The defaults (H = 0x7FFF, offset 0) never mark, because no
queue can hold 0x7FFF cells.

Events
------

Each queue is active or inactive. An admitted enqueue that finds its queue inactive makes it
active and sends a non-empty event. A dequeue that returns a cell makes its queue inactive and
sends an empty event when no cell remains, counting every admitted enqueue of the queue accepted up
to cycle d + 2. A dequeue answered empty sends no event. Per queue, events therefore alternate
between non-empty and empty, beginning with non-empty after initialisation, and when traffic stops
the last event of each queue tells whether it holds cells.

At most one event from each pipeline is produced in a cycle. When there are two, slot 0 holds the
dequeue's and slot 1 the enqueue's, and they are for different queues. A lone event is in slot 0.
The empty events of initialisation can fill both slots of a transfer, for two different queues.
Events leave in the order they were produced. A dequeue accepted after the non-empty event of a
queue was taken finds the cell that raised it, unless an earlier dequeue took that cell.

Frees
-----

The buffer returns each cell that was sent in a non-empty answer exactly once on ``free_``, after
the answer was taken. The cell goes back to its own bank and can be handed to any later enqueue.
Freeing a cell that is not outstanding is a protocol error of the buffer. It is not detected, it
corrupts the lists and can keep a later init command waiting forever. A core reset recovers.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests that meet
     - outcome
   * - enqueue and dequeue of one queue
     - The dequeue counts enqueues accepted up to d - 2, as above. A counted cell is answered with
       exactly the descriptor its enqueue wrote.
   * - dequeues of one queue in consecutive cycles
     - Each pops the next sub-list in turn. Cells come out in admission order at one a cycle.
   * - enqueues of one queue in consecutive cycles
     - They append in acceptance order at one a cycle. A drop leaves the turn for the next one.
   * - write and read of one cell's word
     - A read (a dequeue, or a refill of a bypass FIFO) returns the newest write posted before it,
       whether it is still buffered or already in the macro.
   * - response and answer of one cell
     - The answer is not shown on ``deq_desc_valid`` until every response pushed before it,
       including the one that gave the cell's write address, was taken on ``enq_addr_``. This
       holds for every answer, so empty answers wait too.
   * - dequeue-side and enqueue-side events
     - Dequeue-side in slot 0, as above.
   * - posted writes and dequeue reads on one macro
     - Dequeue reads go first. While any posted-write buffer is short of room for the writes that
       can still arrive, ``enq_ready`` and ``free_ready`` are low. ``deq_ready`` is not affected.
   * - frees and enqueues on one bank
     - Both proceed in the same cycle. Which freed cell is reused first is free.
   * - drops
     - Queues interact only through F and P. The order of drops follows acceptance order.
   * - repeated empty dequeues
     - No memory access and no state change. A dequeue accepted six or more cycles after the one
       that took the queue's last cell does not even reserve its macro, so a stream of them never
       delays posted writes or enqueues. One accepted within those five cycles can take its
       macro's cycle from a posted write or a refill read.
   * - init command and traffic
     - See Initialisation.
   * - an error and the dequeues behind it
     - See Errors.
   * - register write and traffic
     - A request accepted after the write response was sent uses the new value. A request in
       flight at that time may use either value.
   * - AXI read and write of one register in one ``axi_clk`` cycle
     - The read returns the value before the write.
   * - counter update and AXI read
     - The read returns a value captured at most 4 ``clk`` cycles before the read data is sent.
       No increment is lost between two reads unless a clear edge lies between them. This holds
       for every core value. ``FREE_COUNT[b]`` counts a free from cycle 2 after its acceptance,
       and a cell taken by an enqueue leaves it from cycle 4 after the enqueue's acceptance.
   * - ``CONTROL.CLEAR`` and a counted event
     - The clear acts at one ``clk`` edge, the clear edge (see Clearing the statistics). An event
       counted at the clear edge itself, that is in the cycle that ends with it, is discarded with
       the old value: after the edge the counter reads 0, never 1, and ``ECC_LAST`` reads 0 even if
       an error was counted in that cycle. Events counted after the clear edge count from 0.
   * - ``CONTROL.CLEAR`` and traffic
     - No port closes or stalls. A request accepted in the cycle that ends with the clear edge, or
       later, is counted after the clear. A request accepted 8 or more cycles before the clear edge
       is counted before it and cleared. A request in between is counted on one side only. An
       error found by a free-list refill read follows no single request, and it is counted on one
       side of the clear edge only.
   * - ``CONTROL.CLEAR`` and AXI reads
     - The clear edge is the ``clk`` edge that follows the ``axi_clk`` edge at which
       ``axi_bvalid`` rises, whether or not ``axi_bready`` is high. A read whose address is
       accepted at the edge at which
       ``axi_bvalid`` rises, or later, returns counts from the clear edge on, so with no event
       counted since it reads 0. A read accepted earlier may return the value before the clear.
   * - ``CONTROL.CLEAR`` and initialisation
     - A clear edge during initialisation clears the statistics and has no other effect; the
       initialisation goes on and clears them once more when it rebuilds the lists. A write with
       ``INIT`` and ``CLEAR`` both set does both.
   * - ``CONTROL.CLEAR`` and a core reset
     - A clear edge from the fall of ``rst_n`` to the end of the first cycle after the release
       has no visible effect, because the core reset clears the statistics at the third ``clk``
       edge after the fall and the ports stay closed until initialisation ends. The write is
       answered OKAY as usual.
   * - ``CONTROL.CLEAR`` and a register reset
     - No write is accepted while ``axi_rst_n`` is low or in the cycles after its release before
       the first transfer (see Resets). A CLEAR or INIT accepted on both write channels before
       ``axi_rst_n`` fell takes effect. Its response is lost if it had not been taken. A CLEAR in
       the first write accepted after the release acts as in any other cycle.

Initialisation
--------------

Initialisation runs after every core reset and on a write of 1 to ``CONTROL.INIT``. The command
closes ``enq_`` and ``deq_``, lets every accepted request get its response or answer, and keeps
``free_`` open until every cell sent in a non-empty answer has been freed. It then closes
``free_``, rebuilds the lists (about 2,100 cycles), sends one empty event for every active queue
and opens the ports, with ``STATUS.READY`` = 1. Every queued cell is discarded, every queue and
packet state returns to its initial value, P becomes 0, the counters and the fatal status are
cleared, and the settings are kept. ``STATUS.INIT_BUSY`` is 1 from the command until the ports
open. A write of ``CONTROL.INIT`` while initialisation runs, or while the core is in reset, is
answered OKAY and has no further effect. The initialisation that follows a core reset sends no
events, because the scheduler is reset with the block.

Clearing the statistics
-----------------------

A write of 1 to ``CONTROL.CLEAR`` clears the statistics: ``DROP_COUNT[0..3]``,
``TRUNC_COUNT[0..3]``, ``EMPTY_DEQ_COUNT``, ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and
``ECC_LAST``. Nothing else changes: the lists, queues, packet states, turns, the active map,
``FREE_COUNT``, the settings, ``STATUS.FATAL`` and ``FATAL_INFO`` keep their values, and no port
closes or stalls. The write is answered OKAY, and the bit reads 0.

The clear acts at a single ``clk`` edge, the clear edge. It is the ``clk`` edge that follows the
``axi_clk`` edge at which ``axi_bvalid`` rises, whether or not ``axi_bready`` is high, so it
comes one ``clk`` cycle after the write response is raised. After the clear edge each statistic
holds only what was counted after it. The table of where requests meet gives the clear's order
against counted events, traffic, AXI reads, initialisation and both resets. Revision 1 has no
``CLEAR`` and ignores bit 1.

Errors
------

Every word read from a next-pointer macro or from a posted-write buffer is checked with SEC-DED.
A corrected word is used corrected and counted in ``ECC_CORRECTED`` and ``ECC_LAST``. A fatal
error is an uncorrectable word, or a next pointer outside the sub-list's bank, read by a
non-empty dequeue or by a free-list refill. On a fatal error the block sets ``STATUS.FATAL`` and
``FATAL_INFO`` with the address of the word read and the cause, counts an uncorrectable word in
``ECC_UNCORRECTABLE`` and ``ECC_LAST``, and lowers ``enq_ready``, ``deq_ready`` and
``free_ready`` until an init command. The dequeue that found the error and every dequeue accepted
after it are answered empty and change no state, so no cell is answered twice. Dequeues accepted
before it and every accepted enqueue complete normally. A fatal error found by a refill read turns
no dequeue empty, and every dequeue accepted before ``deq_ready`` falls completes normally. The
init command then drains and recovers as above, with ``free_`` open during its drain.

An injection armed in ``ECC_INJECT`` flips codeword bit 0 (bits 0 and 1 with ``TWO_BIT``) of the
next descriptor write (``KIND`` = 0) or free-list push (``KIND`` = 1) and then disarms. A dequeue
answered empty reads nothing, so it never counts an error.

Registers
---------

The registers are 32 bits wide at 12-bit byte addresses. An address that the table does not list, or
whose bits 1:0 are not 00, is unmapped. A mapped address answers OKAY, an unmapped one SLVERR with
read data 0. Writes to read-only registers and to reserved bits are ignored, and reserved bits read
0. Write strobes select the bytes written. The interface takes one write and one read at a time.
Settings are reset by ``axi_rst_n`` only. The statistics are ``DROP_COUNT``, ``TRUNC_COUNT``,
``EMPTY_DEQ_COUNT``, ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE``, which are 32-bit counters that
wrap, and ``ECC_LAST``. They are cleared by a core reset, by initialisation and by
``CONTROL.CLEAR``. ``FREE_COUNT`` is not a statistic. ``ID[31:16]`` reads 0x514D and ``ID[15:0]``
holds the revision. Revision 1 is release 1.0, and ``CONTROL.CLEAR`` exists from revision 2 on.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x514D0002 (revision 2)
   * - 0x004
     - CONTROL
     - WO
     - bit 0 INIT, writing 1 starts the init command; bit 1 CLEAR, writing 1 clears the
       statistics (see Clearing the statistics). Both read 0, and a write with both set does
       both. INIT and CLEAR act only when ``axi_wstrb[0]`` is 1.
   * - 0x008
     - STATUS
     - RO
     - bit 0 INIT_BUSY, bit 1 READY (ports open), bit 2 FATAL. While the core is in reset it reads
       INIT_BUSY = 1 and READY = 0. READY is 0 while FATAL is 1.
   * - 0x00C
     - FATAL_INFO
     - RO
     - [13:0] cell address, [17:16] cause (1 uncorrectable word, 2 pointer outside its bank),
       [31] valid
   * - 0x010
     - ECC_CORRECTED
     - RO
     - corrected words
   * - 0x014
     - ECC_UNCORRECTABLE
     - RO
     - uncorrectable words
   * - 0x018
     - ECC_LAST
     - RO
     - [13:0] address of the last corrected or uncorrectable word, [16] it was uncorrectable.
       It holds an address only while ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE`` is not 0, and
       reads 0 otherwise.
   * - 0x01C
     - ECC_INJECT
     - RW
     - bit 0 ARM (writing 1 arms, reads 1 while armed), bit 1 TWO_BIT, bit 2 KIND (0 descriptor
       write, 1 free-list push). TWO_BIT and KIND are taken when the write arms.
       TWO_BIT and KIND read the value last written. A core reset disarms an injection, and a
       register reset or an init command leaves an armed one armed.
   * - 0x020
     - ADMIT_RESERVE
     - RW
     - [12:0] admission reserve R, default 64
   * - 0x030 + 4p
     - PORT_WM[p]
     - RW
     - [14:0] high watermark (default 0x7FFF), [30:16] offset (default 0)
   * - 0x040 + 4b
     - DROP_COUNT[b]
     - RO
     - dropped cells whose enqueue turn pointed at bank b
   * - 0x050 + 4b
     - TRUNC_COUNT[b]
     - RO
     - truncated packets, counted at bank b
   * - 0x060
     - EMPTY_DEQ_COUNT
     - RO
     - dequeues that found their queue empty. A dequeue answered empty only because of a fatal
       error is not counted.
   * - 0x070 + 4b
     - FREE_COUNT[b]
     - RO
     - free cells F of bank b

Resets
------

No port accepts a transfer while the logic behind it is in reset. The readies of a domain's ports
go low as soon as its reset pin falls, without a clock. The core valids (``enq_addr_valid``,
``deq_desc_valid``, ``deq_evt_valid``) go low at the third rising edge of ``clk`` after the pin falls,
after the two synchronizer stages and one plain register, and the core registers are reset at that
edge too. The receivers of those valids are reset with the block, so they take nothing in those
three cycles. The AXI valids are gated by the reset itself and go low as soon as ``axi_rst_n``
falls.

A core reset alone (``rst_n``) clears the lists, the counters, the active map and the fatal
status, and runs initialisation after it is released. The core ports stay closed until
``STATUS.READY`` is 1. A request held from the first cycle after the release is accepted then. The
register interface and its settings are untouched, AXI transfers continue, and reads of core
values return their reset values during the reset.

A register reset alone (``axi_rst_n``) returns the settings to their defaults and leaves traffic
running. The settings return to their defaults at the third rising edge of ``axi_clk`` after
``axi_rst_n`` falls. Requests accepted at that edge or later use the defaults, and earlier ones may
use the value before the reset, the default, or the value of a write accepted on both write
channels before ``axi_rst_n`` fell. An AXI transfer that was not complete gets no response, since
the register master is reset with the interface, and an injection not yet armed in the core is
lost. The first AXI transfer is accepted within 8 ``axi_clk`` cycles after ``axi_rst_n`` rises.

Integration requirements
------------------------

The block relies on its surroundings for the following.

* ``rst_n`` is shared with the buffer and the egress scheduler, which are in reset whenever the
  block is.
* ``axi_clk`` comes from a divider outside the block that is synchronous to ``clk``. In scan shift
  the divider passes ``clk`` through.
* ``enq_addr_ready``, ``deq_desc_ready`` and ``deq_evt_ready`` do not wait for any other output of
  the block. An answer can wait for a response, so a buffer that held ``enq_addr_ready`` low until
  an answer arrived would stop both.
* The buffer frees only cells sent in non-empty answers, each once.
* The top feeds both supplies on M9 at the bump positions given in the integration notes, which
  the static IR analysis of the block uses as its sources.
