Queue manager
=============

The queue manager keeps the cell lists of one egress traffic-manager slice. The slice serves four
400G ports with 128 queues each, so 512 queues share 16,384 cells of 256 bytes. The cells are held
in the neighbouring buffer block, and this block holds only the linked lists, the free cells and
the per-queue state. It hands out buffer write addresses for arriving cells and descriptors for
departing ones. The block is implemented flat in ASAP7 at 900 MHz, with 19 SRAM macros placed
around its bank crossbar. What is seen at its ports and registers is specified in *Interface*.

Three ideas come from the per-flow queue manager of "Design and Implementation of a Per-Flow Queue
Manager for an ATM Switch using FPGA technology". Every sub-list keeps a pre-allocated tail cell
(section 7.3.8), so an enqueue writes a single word. Freed cells return straight to enqueue through
a bypass FIFO (section 7.3.7). Congestion is marked with a high watermark and a lower clearing
level (section 7.2.5), here applied on dequeue, with the low level set as an offset below the high
one.

Function
--------

Each queue is four interleaved sub-lists, and sub-list j takes cells of bank j only. Enqueues
append to the sub-lists in turn and dequeues pop them in the same turn, so the k-th cell of a
queue always lands in the sub-list that its k-th dequeue pops and queue order is kept. Two
dequeues of one queue in consecutive cycles read different banks, which lets the dequeue loop
take four cycles at one dequeue a cycle.

A sub-list is empty when its head equals its tail. The tail is a cell that the sub-list already
owns. An enqueue writes the cell's descriptor into the tail's word, with the next pointer set to a
newly allocated cell of the same bank, returns the old tail as the buffer write address and makes
the new cell the tail. A dequeue reads the head's word, returns the head with the descriptor, and
moves the head to the next pointer. The 2,048 pre-allocated tails are never free.

The block takes one enqueue and one dequeue a cycle, 900 M cells/s each way against the 781 M
that the four ports need. The specification's figure is at least 855 M cells/s each way with
traffic spread over all queues and with all traffic on one queue.

Data formats
------------

Each next-pointer word has 39 bits, a 32-bit descriptor ``d`` under a 7-bit Hsiao (39,32) check
with odd-weight columns, stored as {check, ``d``}. An all-zero descriptor has an all-zero check.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 40 20 40

   * - field
     - bits
     - note
   * - next pointer
     - 13:0
     - full cell address
   * - end of packet
     - 14
     -
   * - valid bytes
     - 22:15
     -
   * - tag
     - 31:23
     - passed through
   * - free-list word
     - 13:0
     - next free cell of the same macro, other fields 0

Queue state sits in 64-bit words of the 128x64 macros. The record of queue ``q`` is word
``q[6:0]`` of macro ``q[8:7]``, and its count lane is lane ``q[1:0]`` of word ``q[8:2]``.

.. list-table:: Queue state words
   :header-rows: 1
   :widths: 22 78

   * - word
     - layout
   * - head record
     - head of sub-list j at [14j+13:14j], dequeue turn [57:56], other bits 0
   * - tail record
     - tail of sub-list j at [14j+13:14j], enqueue turn [57:56], packet state [59:58], other bits 0
   * - count word
     - lane l at [16l+15:16l], a 15-bit count in [16l+14:16l] and a spare bit [16l+15]
   * - packet state
     - 00 IDLE, 01 OPEN, 11 TRUNC, 10 REJECT

The dequeued count's spare bit is the queue's mark state, and the other spare bits stay 0.
Occupancy is the enqueued count less the dequeued count, modulo 2^15, and the largest queue holds
14,336 cells.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - macro
     - count
     - use
   * - ``fakeram7_2048x39``, 20.33 x 166.6 um, single port
     - 8
     - next-pointer banks 0 to 3, two macros each (cell bit 11)
   * - ``fakeregfile_128x64``, 8.36 x 33.6 um, one read and one write port, bit mask
     - 4
     - head records
   * - ``fakeregfile_128x64``
     - 4
     - tail records
   * - ``fakeregfile_128x64``
     - 3
     - enqueued count, dequeued count, and the dequeue side's copy of the enqueued count

Every macro sits behind a wrapper (``qm_sram_2048x39``, ``qm_regfile_128x64``). Record and count
writes use the bit mask, so a write-back changes only the fields it moved. The kit does not say
what a two-port macro returns when a word is read and written at the same edge. The wrapper
therefore compares the addresses and merges the written data into the read data, and the
project's simulation model of the macro returns X for an unmerged read. The merge works per field.
The low ``FIELDS`` x ``FIELD_W`` bits are fields that are always written whole, and with one value
when a write can meet a read, so the wrapper keeps one mask bit a field and one field of data, and
the bits above them are merged bit by bit. The record macros have four 14-bit fields, and a head
or tail write puts its new pointer into all four and masks one. The count macros have four 16-bit
lanes. Assertions check both conditions. Read data of the 2048x39 is defined only in the cycle
after the read and is captured there. The enqueue pipeline writes the enqueued count and its copy
with the same value in the same cycle, so the dequeue pipeline has a read port of its own.

Initialisation writes every word of every macro, so no read ever meets an unwritten word. Sub-list
j of queue ``q`` gets cell {j, ``q[0]``, 000, ``q[8:1]``}, in words 0 to 255 of both macros of each
bank. The other 3,584 cells of a bank are words 256 to 2,047 of both macros. The first
``BYPASS_DEPTH`` of them, taken alternately from the two macros in increasing word order, fill the
bank's bypass FIFO, and the rest form one free list per macro, linked in increasing word order.
Words 0 to 255 are written with an all-zero word, and every word from 256 up with a link to the
next word of its macro, which the FIFO cells ignore and the last cell of each list never uses.

Enqueue pipeline
----------------

An enqueue accepted in cycle c passes four stages and commits in E3. The pipeline never stalls
after acceptance, because the response FIFO and the event FIFO reserve room when a request is
accepted. The response FIFO keeps its head in a register, so a response is valid in c+4.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - cycle
     - work
   * - E0
     - c
     - request registered
   * - E1
     - c+1
     - tail record and enqueued count read, admission compares of every bank, one-hot record and
       lane selects registered
   * - E2
     - c+2
     - enqueue turn (forwarded from E3 of the same queue) picks sub-list j, packet state
       (forwarded) and bank j's compare results decide admission, and the new cell N is taken
       from bank j's allocation window
   * - E3
     - c+3
     - masked write of tail j = N, turn + 1 and state (state alone on a drop), enqueued count + 1
       into the count and its copy, descriptor {N, eop, bytes, tag} posted to old tail T, response
       {T, 0} or {0, 1} pushed, commit reported to the dequeue pipeline and the status unit

Turn, count and packet state are forwarded from E3 to E2 for back-to-back enqueues of one queue.
An enqueue two cycles behind reads the record in the cycle of the write, which the wrapper merge
covers. The tail loop is three cycles and contains no bank access. P, the number of open packets,
is a register of the enqueue unit. Each bank's tail is taken from its own field of the record, and
the turn only picks among the four.

The admission compares are made in E1, for every bank, so that E2 only picks a result by the
turn. E1 compares each bank's F, less the take decided in the previous cycle, against R and R + 1
and against P + k for the few values of k that the enqueue then in E2 can cause. In E2 the take
and the open-packet change of that enqueue are registers, and they select the result that applies.
The enqueued count is incremented in E3, off the admission path. The allocation window shows the
two oldest entries of each bank's bypass FIFO, so an enqueue can take a cell in the cycle after
another enqueue took one from the same bank, before the take has reached the free-cell manager.

Dequeue pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - cycle
     - work
   * - D0
     - d
     - request registered
   * - D1
     - d+1
     - head record, dequeued count and enqueued-count copy read, active-bit lookup, one-hot
       macro and lane selects registered
   * - D2
     - d+2
     - every bank is sent head j of the record, the dequeue turn (forwarded from non-empty
       dequeues of the queue in D3 and D4) raises one bank's read flag, emptiness test gates
       the chip enable
   * - D3
     - d+3
     - word returns through the crossbar (from the posted-write buffer on a hit), word and
       syndrome registered, occupancy compared with the watermarks
   * - D4
     - d+4
     - correction of the next pointer and pointer check, masked write of head j = next,
       turn + 1, dequeued count + 1 and mark state, full-occupancy test, answer pushed

The head of sub-list j is read in D1 and written back in D4. The next dequeue of that sub-list can
be four dequeues later, so the loop from the head read through the bank, the crossbar and the
correction back to the head write is exactly four cycles. No stage can be added, and the bank read
never waits. Because the write-back is masked and the wrapper merges same-edge reads, only the
turn, the dequeued count and the mark state are forwarded between dequeues of one queue, never the
58-bit record.

The emptiness test in D2 uses the occupancy read in D1, copy less dequeued count, which includes
every enqueue committed up to cycle d+1, less the non-empty dequeues of the queue still in D3 and
D4. Enqueues that commit in d+2 or later are not counted. Their descriptor writes may not yet be
posted when the bank is read, so counting them would return a stale word. An empty dequeue
enables no macro and writes nothing.

The forwarded count can hold pops that never happen, those of the dequeue that finds a fatal
word in D4 and of every dequeue behind it, which the stop answers empty. A dequeue whose test
finds its queue empty only on such pops is answered empty because of the error and must not
count in ``EMPTY_DEQ_COUNT``. From release 2.2 a flag goes with the forwarded count. The
dequeue in D4 sets it when its own pop does not happen (a fatal word, or a non-empty dequeue
after the stop) or when its count already holds such a pop, and passes it to the dequeue of the
same queue in D3 directly and to the one in D2 through a register one stage later, as the mark
state goes. ``EMPTY_DEQ_COUNT`` counts a dequeue that found its queue empty only with the flag
clear. Releases 1.0 to 2.1 have no flag and count such dequeues.

The emptiness result settles too late in D2 to steer a macro, so the read flag is raised on a
prediction made in D1. The dequeue looks up its queue's bit in the active map, which shows the
commits up to d-1 at that point, and adds the commits of cycles d and d+1 (``maybe_nonempty``).
Only a dequeue with the prediction set raises its bank's read flag, which gives the macro's
address and its port to the dequeue for that cycle, and the emptiness result then gates the
chip enable. A clear bit means that the last empty report counted every commit up to its own
cycle and that none has come since, so a dequeue that finds a cell always has the prediction
set, which an assertion checks. A scheduler that polls an empty queue therefore leaves the
posted writes of its bank alone once the queue's empty event has been produced. Only the few
dequeues within five cycles after the queue's last non-empty one can still hold a macro for a
cycle.

For the active map the pipeline counts the commits on its queue during D2 to D4 and reports the
queue empty in d+5 only when that full occupancy is zero. The status unit drops the report when
an enqueue of the same queue commits in d+5, and that enqueue then finds the queue active. The
empty event therefore counts every enqueue accepted up to d+2.

D4 corrects only the 14 next-pointer bits, which the head write and the pointer check need. The
answer FIFO stores the raw eop, bytes and tag with the word's syndrome, and the full correction is
made between the FIFO's head and the output register. Without back-pressure the answer is valid
in d+6.

The answer FIFO records, with each answer, how many enqueue responses had been pushed, and shows
the answer only once that many responses have been taken. A cell is therefore never sent east
before its write address has left on the west. The counters are 8 bits wide, more than twice the
response FIFO's depth, so their comparison modulo 256 is exact.

Bank crossbar
-------------

The crossbar connects the enqueue pipeline, the dequeue pipeline and the free-cell manager to the
eight macros. Each macro takes one access a cycle, with dequeue reads first, then the
initialisation writes, then posted writes (enqueue descriptors and free-list pushes), then refill
reads. A refill read is issued only while the macro's posted-write buffer is empty. Writes enter
the crossbar through a request register, which also applies an armed error injection.

Each macro has a posted-write buffer of 12 entries. An entry holds the word address, the 32-bit
descriptor and the two injected flips, and the check bits are made at the buffer's head on the
way to the macro. The code is linear, so the flips add their own columns back and the macro
receives the correct check over the flipped data. A read that matches a posted write is answered
from the newest match, among the buffer's entries, the request registers and the writes entering
them in the cycle of the read, with the syndrome of its flips. The match vector is registered in
D2. The syndrome of a macro word is computed beside the macro in D3, in parallel with that search.

A registered signal, ``wbuf_ok``, is low while any buffer is short of room, and ``enq_ready`` and
``free_ready`` follow it a cycle later, so the ports accept for two more cycles after the count
that lowers it. Eight of the writes that can then still come have no macro yet: the enqueues in
E0 to E2, two more enqueue accepts and three free accepts. The request registers, the E3 write
and the push of the cycle are counted against their macro. The buffer therefore lowers
``wbuf_ok`` once its entries and those routed writes exceed 12 - 8 = 4. Depth 12 is the least
that this reserve needs, and it leaves four entries of room. An assertion checks that a full
buffer is never written. Every read is checked, and error injection flips codeword bits on the
next chosen write.

Free-cell manager
-----------------

Each bank has a bypass FIFO of ``BYPASS_DEPTH`` 12-bit entries (the macro bit and the word) and one
free list per macro, kept as a head and a count. The FIFO's two oldest entries are registers that
form the allocation window, and the other ``BYPASS_DEPTH`` - 2 are storage. A freed cell enters its
bank's FIFO, or is pushed onto its macro's list with one posted write when the FIFO is full. While
the FIFO and the pops in flight hold fewer than ``BYPASS_DEPTH``/2 entries, a refill engine pops
the lists alternately with one low-priority read each, and the popped word's pointer becomes the
list's new head. A popped word that is uncorrectable or points outside its macro is fatal.

The refill request is a register. The crossbar grants it in the same cycle when the macro is free
and its posted-write buffer is empty, never in the cycle after a grant, and returns the corrected
pointer three cycles after the grant. A list stays busy until its pointer returns, so each list
pops at most once every four cycles, and a bank refills at most 0.5 cells a cycle with both lists
in turn.

The free count F of a bank is its FIFO, its lists and its refills in flight, registered. A free
accepted in cycle f is held in the free register in f+1 and is part of F from f+2. The enqueue
unit reads F in E1, so the free counts for every enqueue accepted in f+1 or later.

``enq_ready`` is held low while a bank's FIFO holds fewer cells than the enqueues that can still
reach E2 and that bank still has cells on its lists or in refill. A bank with no free cell at all
does not lower it, so the drop rule applies instead of a stall.

``BYPASS_DEPTH`` is allowed from 32 to 96 and set to 32, the bound nearest the planned size,
because synthesis costs about 200 cells an entry (run record *r02*). Throughput holds over that
range because each bank's FIFO only has to cover the refill latency while takes and frees of the
bank balance, which the initial turns arrange for traffic spread over queues.

Control and status
------------------

The control unit runs initialisation after every core reset and on the init command, which is an
``axi_clk`` pulse detected by its rising edge in the core. The command closes ``enq_`` and
``deq_``, waits until both pipelines, the crossbar buffers and the three output FIFOs are empty,
keeps ``free_`` open until the outstanding count is zero, and closes it. Frees taken during that
wait can still push free-list words and start refill reads, so the rebuild waits once more until
the crossbar buffers are empty and no refill read is in flight (a counterexample of the message
model, see *Protocol models*). All macros are written in parallel in about 2,100 cycles. The
status unit then sends an empty event for every active queue and clears the map, and the ports
open. The outstanding count is the non-empty
answers taken less the cells accepted on ``free_``, 15 bits, reset by the core reset.

The statistics clear (``CONTROL.CLEAR``, revision 2) is a second ``axi_clk`` pulse from the
register unit, launched at the edge that raises the write response. The control unit detects its
rising edge in the core as it does the init command's, and the one-cycle result joins the
synchronous clear that initialisation gives the statistics counters and ``ECC_LAST``, so a clear
wins over an increment in the same cycle. The fatal status, which initialisation clears through
the same term, does not take it. The change adds two flops, one in each domain, and a few gates.

A fatal error is sticky until initialisation. It closes all three core ports, lets the work in
flight finish, turns the dequeues still in the pipeline into empty answers, and records the cell
and the cause. The status unit keeps the 512-bit active map. It is set by a committed enqueue that
finds its queue inactive and cleared by the full-occupancy report of a dequeue, and each change is
an event. The register unit captures every core value in an ``axi_clk`` register before it reaches
the read data, and settings and command pulses leave from ``axi_clk`` registers, so no ``axi_``
pin meets a core register.

Hazards and ordering
--------------------

The pipelines share state in four places, and each has one rule.

* The word of a cell that is enqueued and soon dequeued. The dequeue counts only enqueues committed
  by d+1, whose writes are posted before its bank read, and the crossbar answers a read from the
  newest posted write.
* The counts. The dequeue pipeline reads its own copy, written in the same cycle as the count, and
  forwards its own dequeued count. An enqueue and a dequeue of one queue never write the same word
  of the same macro.
* The active map. Only a full-occupancy report can clear it, and a dequeue-side event and an
  enqueue-side event in one cycle are always for different queues. The dequeue pipeline reads it
  only for the prediction of D1, which can err only towards a read flag that is not needed.
* The free cells. The buffer frees a cell only after its answer, once, and the cell is handed out
  again from its bank's FIFO or free lists. Initialisation waits for every outstanding cell, so no
  cell ever has two owners.

Two further rules order the edges: every answer waits for the responses pushed before it, and a
fatal error answers the dequeues behind it empty. The protocol between the two pipelines, the
crossbar and the free-cell manager is model-checked at its smallest colliding size, with the
messages in one model and the pipelines cycle by cycle in another, as described in *Protocol
models*.

Clocks, resets and test
-----------------------

``clk`` runs at 1.111 ns. ``axi_clk`` is ``clk`` divided by two outside the block, 2.222 ns, and
the constraints define it as a generated clock of ``clk`` at its own port. The clocks are
synchronous, so transfers between them are timed paths without synchronizers, and the two trees are
balanced at the registers that cross. In scan shift the divider passes ``clk``, and both run at
10 ns.

Each domain has a reset synchronizer (``qm_reset_sync``). Its asynchronous output asserts with the
pin and releases after two flops of its own clock, and is used only to force the port readies low.
Its synchronous output is the same signal after one more flop, and every other register of the
domain resets synchronously from it. A settings or status register therefore never changes in the
middle of a cycle of the other domain, and every functional flop stays scannable, since the kit's
scan flops have no asynchronous reset. Data registers whose valid bit is reset have no reset. The
core reset is shared with the buffer and the scheduler.

Each pipeline (enqueue, dequeue, crossbar write buffers, free-cell manager) has its own clock gate,
an ASAP7 ICG cell behind ``qm_clock_gate`` with ``scan_en`` as test enable. Valid and control
flops run on the free clock, and wide payload flops on the gated one. Macro clock pins hang on the
register tree. The flow leaves ``scan_en`` free, so shift paths behind the gates get hold repair,
and only the sign-off modes set it by case analysis.

Scan uses 16 chains shifted at 100 MHz, stitched by location after the first global placement. No
chain mixes the two clock trees, so the ``axi_clk`` registers have a chain of their own, and no
chain ends on the first stage of a synchronizer. Reset synchronizer flops stay off the chains.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized netlist of that commit, at 56% starting
utilization in a die of 1.4:1. Utilization counts macros and standard cells over the core area,
with cell areas from the LEF views, and the die adds a margin of 2.16 um on every side of the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 8 x 2048x39, 8 x 20.33 x 166.6 um
     - 27,096 um2
   * - 11 x 128x64, 11 x 8.36 x 33.6 um
     - 3,090 um2
   * - standard cells after synthesis (48,449 cells)
     - 6,996 um2
   * - sum
     - 37,182 um2
   * - core at 56% (sum / 0.56)
     - 66,396 um2
   * - core height h for a 1.4:1 die, 1.4 (h + 4.32) = 66,396 / h + 4.32
     - 217.16 um
   * - core, rounded to whole row pairs (0.54 um) and sites (0.054 um)
     - 305.856 x 217.080 um
   * - die
     - 310.176 x 221.400 um

The core holds 66,395 um2, so the starting utilization is 56.00%, and the die is 1.401:1.
The floorplan script holds these numbers, so a later netlist changes the utilization and not the
outline.
Utilization counts macros and standard cells over the core area. The next-pointer macros are
166.6 um tall, so they stand upright in one row across the middle, with a strip of 25.24 um
above and below. Macros of neighbouring columns stand back to back, so every pin edge faces a
channel or a strip.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - column
     - width
     - contents
   * - west strip
     - 21.1 um
     - enqueue pipeline, ``enq_`` pins
   * - west records
     - 8.36 um
     - one stack of the four tail macros with the enqueued-count macro in the middle, pins
       facing west
   * - bank 0, bank 1
     - 54.65 um each
     - macro A, a 14 um channel, macro B
   * - centre
     - 36.7 um
     - head macros 0 and 1 with pins facing east, a 20 um channel for the dequeue loop, head
       macros 2 and 3 with pins facing west and the dequeued-count and copy macros below them
   * - bank 2, bank 3
     - 54.65 um each
     - as banks 0 and 1
   * - east strip
     - 21.1 um
     - answer and event FIFOs, status unit, ``deq_`` pins

The two strips take what is left of the core width after the macro columns and the channels,
half on each side. In each bank, macro A (cell bit 11 = 0) stands mirrored with its pins facing
east and macro B unmirrored with its pins facing west, so both face the channel, and macro B of
one bank turns its back to macro A of the next. A 2048x39 has its read data on the lowest 67.6 um
of the pin edge, write data above it and the address and controls between 140.6 and 164.7 um.
The channel holds that bank's crossbar part (two posted-write buffers, the ECC encoders and
syndromes, address and data registers, and the hold cells of both macros' inputs). At 12 entries
its content is about three quarters of the 1,100 um2 first estimated for 16, in 2,330 um2, which
leaves room for the 2 x 78 data wires and 2 x 13 address and control wires that meet the pin
edges on M4.

The two head macros of each centre column meet at the height of the banks' address pins, with
the lower one flipped vertically. A 128x64 has its read data on the 9 um at one end of its pin
edge, so both read ports sit at the meeting line, about 143 to 162 um above the row's lower edge
and level with the address pins, and the farthest bank is about 100 um away instead of 240. The
head stacks reach from about 118 to 187 um, 20 um into the north strip. The dequeued-count and
copy macros stand below the east head column, flipped like the lower head macro, and face the
same channel, because they feed the emptiness test of D2. The tail and enqueued-count macros
stand in one column at the west with their pins towards the enqueue pipeline. The count macros
of the centre are fed from E3 over a registered path of about 150 um.

The north strip holds the register unit and the AXI4-Lite and scan pins. The south strip holds
bypass FIFO j under bank j, the free-list engines and the ``free_`` pins. Every macro has its pins
on M4 along one long edge, facing logic. The macros block M1 to M4, so horizontal buses cross the
row on M6. Signals route on M1 to M7, and M8 and M9 carry the top's power. A halo of 1 um keeps
cells off the macro edges, and each macro input needs about 50 ps of hold at every corner, two to
five delay cells placed on the register side of the address and data muxes.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 14 72

   * - edge
     - pins
     - placement
   * - west
     - 46
     - ``enq_``, on M4 and M6 beside the enqueue column
   * - east
     - 70
     - ``deq_``, on M4 and M6 beside the east column
   * - south
     - 16
     - ``free_``, on M5 and M7 near the middle
   * - north
     - 143
     - ``axi_`` (106), ``scan_`` (33), ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n`` (clocks near
       the middle), on M5 and M7

RTL freeze
~~~~~~~~~~

RTL freeze is declared on the RTL of the commit that fixed the outline, after the sign-off runs of
the first full pass. A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with that reason.

Timing budgets
--------------

The period is 1.111 ns at SS, 0.63 V and 100 C, with 30 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV. The SRAM views are typical only and carry a 10% derate, so every figure
that includes a macro is an estimate. Gate and wire figures are SS estimates for the floorplan
above.

.. list-table:: Loop stage D2, head read data to bank pins
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - head macro clock to output (218 ps typical + 10%)
     - 240
   * - head pick of each bank from the four head macros (selects registered in D1)
     - 120
   * - crossbar address mux (dequeue over posted write), selected by the read flag
     - 40
   * - wire to the farthest bank's address pins, about 120 um with two repeaters
     - 150
   * - macro setup (50 ps typical + 10%)
     - 55
   * - setup uncertainty and 5% OCV on 550 ps
     - 58
   * - total against 1,111
     - 663

The read flag comes from the turn, which is the record's turn field or a forwarded register, and
the registered prediction, so it settles with the head. The bank's chip enable takes the
emptiness result, which is the longer branch of D2: count macro clock to output (240), count
forwarding (40), a 15-bit equality compare of the copy with the dequeued count (150), the chip
enable mux (40) and about 170 um of wire (190), then setup, uncertainty and OCV (120), about
780 ps. The occupancy itself is subtracted into a D3 register for the marking. Hold cells must
not be placed after the address mux, where two to five of them would add 70 to 175 ps to D2.

.. list-table:: Loop stage D3, bank read data to syndrome register
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - bank clock to output (218 ps typical + 10%)
     - 240
   * - SEC-DED syndrome beside the macro, four levels of XOR, beside the posted-write search
     - 180
   * - posted-write hit mux and macro pick (selects registered in D2)
     - 80
   * - wire back to the centre, about 100 um
     - 150
   * - register setup, setup uncertainty and 5% OCV
     - 95
   * - total against 1,111
     - 745

Correction of the 14 next-pointer bits, the pointer check and the masked write-back fill D4, and
the answer's other fields are corrected after the answer FIFO. E2 holds the tail macro's output,
turn forwarding, the pick of the turn's bank among the admission results made in E1, and the
allocation window select. Moving the compares of F against R and P into E1 takes them off a stage
that was first estimated at about 800 ps.

The port budgets leave about 600 ps inside the block for ``enq_`` (445 ps outside), 500 ps for
``deq_`` (555 ps), 550 ps for ``free_`` (500 ps) and 1,050 ps of ``axi_clk`` for ``axi_``
(1,100 ps). Each port meets a register placed near its pin.

Power
-----

At full rate the kit's Liberty charges each macro clock pin 2 x 1.345 pJ a cycle, about 2.42 mW,
and each macro leaks 0.13 mW. The specification's limits add 1.45 mW to each 2048x39, which brings
it from 2.55 to its specified 4 mW, and nothing to each 128x64, whose two clock pins already give
about 5 mW, above the specified 2 mW. These figures rest on typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - mW
   * - 8 x 2048x39 at 4 mW
     - 32
   * - 11 x 128x64 at 4.97 mW
     - 55
   * - standard cells and clock tree, about 50,000 cells
     - 63
   * - block, in 0.0672 mm2
     - about 150

Static IR drop is analysed at the typical corner, 0.7 V, so 3% is 21 mV per rail. The block draws
about 214 mA per rail, 3.2 uA/um2 on average, and the grid is sized for 5 uA/um2. Each 128x64
draws 7.1 mA in 281 um2, and gets local straps. The strap pitch of each layer follows from the
drop of a uniformly loaded strap fed at both ends, i r L^2 / 8, where i is the current collected
per um of strap (the density times the strap pitch), r the strap's resistance per um and L the
pitch of the layer that feeds it. Resistances come from the kit's RC table.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 14 12 14 12 22

   * - layer
     - direction
     - pitch per rail
     - width
     - r
     - drop
     - fed by
   * - M1, M2
     - rails
     - 0.54 um
     - 0.018 um
     - 27.8 ohm/um
     - 1.1 mV
     - M5 at 10.8 um
   * - M5
     - vertical
     - 10.8 um
     - 0.24 um
     - 1.93 ohm/um
     - 2.1 mV
     - M6 at 12.8 um
   * - M6
     - horizontal
     - 12.8 um
     - 0.544 um
     - 0.70 ohm/um
     - 2.1 mV
     - M7 at 19.2 um
   * - M7
     - vertical
     - 19.2 um
     - 0.544 um
     - 0.74 ohm/um
     - 1.4 mV
     - M8 at 12.5 um
   * - M8
     - horizontal
     - 12.5 um
     - 1.0 um
     -
     -
     - M9 at 50 um
   * - M9
     - vertical
     - 50 um
     - 4.0 um
     -
     -
     - bumps every 50 um

M1 to M7 then account for 6.7 mV. The kit's RC table has no figure for M8 and M9, so their share
is held to 8 mV by the grid analysis at the floorplan stage, and the remaining 6 mV covers vias and
the local peaks. Over each column of 128x64 macros, M5 straps at 2.16 um and M6 straps at 4.32 um
take the macro current to two M7 pairs of their own, which keeps that column within 1.5 mV on M7.
The straps use 4.4% of M5, 8.5% of M6 and 5.7% of M7. The supply pins are the M9 straps, and the IR
analysis feeds each rail at the bump positions of the integration notes.

Vt mix and size
---------------

Synthesis maps to LVT and RVT cells. Repair may use SLVT on failing paths, and SLVT must stay at
most 32% of cells, counted by the sign-off check. Hold delay cells are RVT.

.. list-table:: Size estimate
   :header-rows: 1
   :widths: 70 30

   * - part
     - cells
   * - bypass FIFOs, about 150 cells per entry of ``BYPASS_DEPTH`` over four banks (64)
     - 9,600
   * - posted-write buffers, 8 x 16 entries of 50 bits, match and select
     - 10,000
   * - hold cells at macro inputs
     - 4,000 to 9,000
   * - enqueue and dequeue pipelines, forwarding, marking
     - 8,000
   * - SEC-DED encoders, syndrome and correction
     - 3,000
   * - active map, events and output FIFOs
     - 5,000
   * - registers, counters and control
     - 4,000
   * - free lists, refill and allocation windows
     - 2,000
   * - clock tree
     - 1,500
   * - total
     - about 50,000

The table is the first estimate, made for ``BYPASS_DEPTH`` 64 and 16-entry write buffers.
Synthesis costs about 198 cells per bypass entry, so the allowed range of ``BYPASS_DEPTH``, 32 to
96, spans about 12,600 cells, and even 32 lands above 50,000 placed cells (run *r02*). The design
is built with ``BYPASS_DEPTH`` 32 and 12-entry write buffers of 45 bits (address, descriptor and
flips). At run *r04* it has 47,989 cells after synthesis and 54,536 placed, about 4,500 above the
estimate, most of it in the write buffers and the bypass FIFOs.

1.1 GHz grade
-------------

The grade implements the function of release 1.1 again at 1.1 GHz, from synthesis to GDS, for
the same place at the top. The RTL, the bench, the ports, the pins, their order and the outline
are those of release 1.1. The period is 0.909 ns at SS, 0.63 V and 100 C, ``axi_clk`` is ``clk``
divided by two (1.818 ns), and uncertainty and OCV are unchanged. The grade has its own
constraints (constraints/1100mhz) and layout settings (flow/grades/1100mhz.tcl), and the stage
scripts are those of release 1.0.

Each port keeps the share of the period that it has at 900 MHz. The inside figure is what is
left to the block after the outside delay and 30 ps of setup uncertainty.

.. list-table:: Port budgets at 0.909 ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - outside, ps
     - inside, ps
     - at 900 MHz, ps
   * - ``enq_*`` (west)
     - 364
     - 515
     - 445 / 636
   * - ``deq_*`` (east)
     - 454
     - 425
     - 555 / 526
   * - ``free_*`` (south)
     - 409
     - 470
     - 500 / 581
   * - ``axi_*`` (north, ``axi_clk``)
     - 900
     - 888
     - 1,100 / 1,092
   * - ``scan_*`` in functional mode
     - 455
     - 424
     - 556 / 525
   * - ``rst_n``, ``axi_rst_n`` (bound from the pin)
     - 909
     -
     - 1,111

Every port meets a register near its pin, as at 900 MHz, so the inside share holds a port
buffer, a wire of at most about 40 um and the register's setup. Release 1.0's layout timed at
0.909 ns kept at least 29.8 ps on every port path.

The dequeue loop keeps its four stages, so the period bounds D2 and D3 with the macro access
inside them. The table sets the estimates of the timing budgets above against 0.909 ns, with the
routed figures of release 1.0 timed at the grade's period beside them. The macro access is the
typical view's 218 ps with the 10% derate.

.. list-table:: Loop stages D2 and D3 at 0.909 ns, farthest cases
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - estimate, ps
     - release 1.0 routed, ps
     - grade routed, ps
   * - D2: macro clock to head read data
     - 240
     - 240
     - 240
   * - D2: head and turn pick, address mux and wire to the bank's pins
     - 310
     - 558
     - 483
   * - D2: macro setup and uncertainty, less clock reconvergence (estimate with OCV)
     - 113
     - 60
     - 63
   * - D2: slack against 909
     - +246
     - +7.6 (head), -33.6 (forwarded turn into ``ce_in``)
     - +74.1 (worst of all paths into the controls)
   * - D3: macro clock after the syndrome register's
     - 0
     - 48
     - 41
   * - D3: macro clock to read data
     - 240
     - 240
     - 240
   * - D3: syndrome
     - 180
     - 371
     - 284
   * - D3: hit mux, macro pick and wire
     - 230
     - 242
     - 192
   * - D3: setup and uncertainty, less clock reconvergence
     - 95
     - 41
     - 39
   * - D3: slack against 909
     - +164
     - -33.1
     - +77.6

The estimates leave room in both stages, but the routed block of release 1.0 spent it. Its
syndrome was mapped for 1.111 ns as chains of full adders, the macros' clock reached them later
than the syndrome registers, and the turn that D3 forwards into D2 runs through 19 levels of
logic. The grade is therefore synthesized again against 0.909 ns, which maps these cones for
the shorter period, rather than reusing release 1.0's netlist. D2 and D3 are held by the loop
check on every path into each macro's address and enables, and from its read data.

Synthesis maps to LVT, RVT and SLVT at the slow corner, and repair swaps flavours on paths that
miss. Release 1.0's failing paths at 0.909 ns held 2,902 cells, and SLVT on 1,545 of them took
that layout from -78.0 to -19.7 ps at 10.4% SLVT, so SLVT alone cannot close the grade, while a
new synthesis reaches the same share with every path met. SLVT goes to the loop's syndrome and
pick, the crossbar's write data (ECC encode into the next-pointer macros), the enqueue adders,
and the free manager's and status unit's counters, which were the failing classes. Hold delay
cells stay RVT. The grade's netlist has 5.1% SLVT after synthesis and 10.8% routed, which leaves
21 points of the 32% budget for a late repair.

The floorplan, the power grid and the placement settings are release 1.0's. The macro columns
serve the crossbar as before, and in the first trial at 0.909 ns every loop stage and the write
data kept more than 60 ps, so no macro moved. The grid was sized for 5 uA/um2, while the grade
draws about 2.8 uA/um2 at the scaled power (129.5 mW estimated from release 1.0's instance
power before layout, with 2.00% drop on VDD and 2.56% on VSS; 129.8 mW, 2.01% and 2.57% in run
r17), so it stays. The clock tree is built the same way,
with the macros' clock pins on buffers of their own beside the nearest register leaf, so the
macros are clocked with their registers. No useful skew is planned: the macro clock reaches the
next-pointer macros about 40 ps after the D3 registers, which costs D3 that much, and D2 gains
it, and with both stages above 70 ps neither needs it moved.

Two things change in the layout. The buffers that bring ``axi_clk``'s mean arrival to ``clk``'s
step by about 22 ps, and the first trial overshot to 11.2 ps apart, so the last one is sized to
the closest arrival (3.4 ps). The crossings between the two clocks bound the window in which the
top may place ``axi_clk``'s edge. Release 1.1 gives 40 ps of lead and 78 ps of lag, and the first
trial, repaired to the constraints alone, left only 62.7 ps of lag (hold from ``clk`` into the
register unit at FF). Repair therefore meets the window as extra uncertainty on the crossing
clock pairs, 42 ps of lead and 80 ps of lag, with ``scan_en`` excepted since it is constant in
every mode. Hold repair on the global routes then pads only the ends that miss, because padding
every end under 10 ps took 560 buffers and put the block 10.3% above its 50,000 cells.

Spare cells
-----------

Release 2.1 is release 2.0 with a set of spare cells in its base, so that a fix after tape-out
can be made on the metal layers alone. The function, the RTL, ``ID``, the ports, the pins and
the place and master of every cell of release 2.0 stay as they are. A stage on release 2.0's
routed database (eco/spares.tcl) places the spares in free sites, ties their inputs and routes
the tie nets.

The changes that such a block takes late are small: a term added to a condition, a polarity
put right, a register bit to delay or hold a signal, a wrong constant, a new revision in
``ID``. The cell types follow from them.

.. list-table:: Changes and the cells they take
   :header-rows: 1
   :widths: 50 50

   * - change
     - cells
   * - invert or buffer a signal, drive a longer wire or more loads, pad a hold path
     - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
   * - gate a term into an enable or a qualifier
     - ``NAND2x1``, ``NOR2x1``, with ``INVx1``
   * - add a term to an AND-OR or OR-AND of a next state
     - ``AOI21x1``, ``OAI21x1``
   * - compare, toggle a bit, change a constant read value
     - ``XOR2x1``, ``XNOR2x1``
   * - select between two values, hold a register with an enable
     - ``AO22x1`` with ``INVx1`` on the select, since the kit has no 2:1 mux cell
   * - a register bit or two (a delayed copy, an edge detector, a sticky flag)
     - ``DFFHQNx1``, the flop that synthesis maps to before scan, with ``INVx1`` for a true
       output

All are RVT, the flavour of most of the function's cells. Four in five of the block's registers
have an enable, so the group holds two register bits with their enable muxes: two ``DFFHQNx1``
and two ``AO22x1``, with one ``INVx1`` for the shared select and one for each flop's output.
The rest serves the condition around them, and the second ``BUFx2`` pads a new crossing into
``axi_clk``, whose paths carry hold buffers for the window at the pins.

.. list-table:: The group
   :header-rows: 1
   :widths: 40 20 40

   * - cell
     - count
     - use
   * - ``DFFHQNx1``
     - 2
     - register bits
   * - ``AO22x1``
     - 2
     - enable muxes
   * - ``INVx1``
     - 3
     - the flops' outputs and the muxes' select
   * - ``BUFx2``
     - 2
     - delay and drive
   * - ``INVx4``, ``BUFx4``
     - 1 each
     - polarity and drive
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - complex terms and comparison
   * - ``TIELOx1``
     - 1
     - tie of every input in the group

A group is 19 spares and a tie cell, 20 cells in 2.29 um2. Spares are counted apart from the
function's placed cells, whose check and band stay as they are.

A spare helps only if it is close to the logic that it changes. The reach is the distance from
a function register to the middle of the nearest group, in Manhattan measure. A gate that is put
into a path at the reach adds its own delay and a wire of the reach to it and back. With the
platform's wire figures (0.173 fF/um, 32 ohm/um) and the SS Liberty, a ``NAND2x1`` between two
``DFFHQNx1`` costs the following against a direct connection: the table delay with the wire's
capacitance, plus the Elmore delay of both legs, and 5% more under the constraints' late derate.
The stage uses a fit of these figures, 1.05 (35.5 + 3.3 d - 0.004 d\ :sup:`2`) ps at d um, which
is up to 2 ps above them.

.. list-table:: Cost of a spare gate at the reach, SS
   :header-rows: 1
   :widths: 25 25 25 25

   * - reach, um
     - cost, ps
     - with derate, ps
     - of 909 ps
   * - 0
     - 35.5
     - 37.3
     - 4%
   * - 10
     - 68.1
     - 71.5
     - 8%
   * - 20
     - 99.4
     - 104.4
     - 11%
   * - 30
     - 129.0
     - 135.5
     - 15%
   * - 40
     - 159.5
     - 167.5
     - 18%

A change that taps an existing net for a spare's input slows that net's other loads as well. A
branch of 10, 20 or 30 um on the output of a ``DFFHQNx1`` adds 28.0, 39.9 and 51.3 ps to them,
so a tap on a net whose other loads have less slack than that takes its branch from a spare
``BUFx4`` beside the driver.

In release 2.0, 86.6% of the register data ends keep at least 130 ps of setup at SS (run r17).
The set is sized in two steps. Groups are first placed until every register lies within 30 um,
which takes 38 groups by the query below. Each register's own reach is then the distance at
which the derated cost equals its setup slack, up to 30 um, and groups are added where
registers lie beyond their own reach, each at the register that brings the most of them within
it. A register whose own reach is under 15 um (slack under 88 ps) gets no group of its own: a
change there needs a group within that distance or a faster cell, and the stage lists these 225
registers (62 of them in the status unit's event FIFO and 40 in the crossbar). This adds 13
groups.

.. list-table:: Groups for each reach, by the stage's query
   :header-rows: 1
   :widths: 50 25 25

   * - reach
     - groups
     - cells
   * - 20 um for every register
     - 65
     - 1,300
   * - 25 um for every register
     - 46
     - 920
   * - 30 um for every register
     - 38
     - 760
   * - 30 um, less where the slack is less, 15 um at least
     - 51
     - 1,020
   * - 40 um for every register
     - 29
     - 580

The set is 51 groups, 1,020 cells (969 spares and 51 ties) in 116.7 um2, which is 2.1% of the
48,757 cells of the grade's netlist and 1.9% of its 54,685 placed cells. Over the block's
36,000 um2 of standard-cell rows this is one group per 710 um2, a pitch of about 27 um. As
placed, the farthest register is 28.65 um from its group, half of the registers are within
11.2 um and nine in ten within 19.0 um. Two registers are beyond their own reach by 0.2 um at
most, where the legalizer moved their group.

The groups are placed by query along the data flow. Each place below is found by its registers,
and its first group stands at the register nearest to their median. Groups are then added at the
register farthest from any group, and each moves to the register nearest to the middle of those
it serves, taken along the diagonals, where a Manhattan ball is a square. A group is named after
the place that holds most of the registers it serves.

.. list-table:: Places of the groups
   :header-rows: 1
   :widths: 45 35 20

   * - place
     - registers
     - groups
   * - crossbar, one place per bank, in the channels and along the south edge
     - ``u_crossbar.gen_bank[j]``
     - 18, and 1 for the crossbar's shared registers
   * - enqueue pipeline beside the tail records
     - ``u_enqueue``
     - 8
   * - dequeue loop beside the head records, and its answer FIFO at the east pins
     - ``u_dequeue``
     - 4 and 4
   * - free manager, one place per bank
     - ``u_free_manager.gen_bank[j]``
     - 6
   * - register unit, at its read data near the north pins
     - ``u_regs.r_data_q``
     - 2
   * - control
     - ``u_control``
     - 2
   * - status unit and its event FIFO near the east pins
     - ``u_status``
     - 4 and 2

Release 2.0's placer put the free lists' stores in the north strip and the crossbar's posted
writes along the south edge, the other way round from the floorplan above, and the groups follow
the registers. Every cell of release 2.0 is locked while the fill is removed and the groups go to
the nearest free sites, and the fill comes back after routing. No group spans more than 5.7 um.
Macros block M1 to M4 only. A search of paths around them, made on the 38 groups of the first
step, found no register farther than 29.0 um from a group, so the Manhattan reach holds.

The router moves wires of release 2.0 to reach the spares' pins. With every other net held in
place it found no access to 7 of them (DRT-0073), and left free it moved 81 nets of release 2.0
by a few segments near the groups. The sign-off counts 132 nets routed again, the 51 tie nets
among them. No cell of release 2.0 moves.

Each group's inputs, the flops' data and clock included, sit on one net from its ``TIELOx1``,
not on the rails. A tie cell keeps gate inputs off the supply, and a change frees an input by
cutting its branch of the tie net on M1 to M3, where a rail could not be cut. With every input
low the spares do not switch and only leak. The spare gates and the tie nets are dont_touch, so
that no repair uses or splits them. The spare flops are not, since the tree builder stops on a
dont_touch flop.

The spare flops are not clocked now. Clocking them from the nearest leaf would add 102 sinks to
release 2.0's tree, change the loads and wires of its leaf nets, and move the skew and the
``axi_clk`` window that were signed off. A change that uses a spare flop connects its clock pin
to a leaf net within the reach, which adds one sink to a leaf of 19 to 32, and times that leaf
again. The leaf must belong to the clock gate of the registers that the new bit works with,
since most ``clk`` leaves are behind one of the four clock gates. A new sink on ``axi_clk`` moves
the window at the pins, so ``make clocks`` runs again and the window goes to integration. The
spare flops are off the scan chains, so ATPG treats a used one as a non-scan flop, and the
change lists it.

``ID`` is read through ``u_regs.r_data_q``, which loads each bit through a hold mux (an
``AO32x1`` whose data input is the bit's read value). Some bits carry hold buffers in front of
that input and others between the mux and the register. The decode of address 0x000 is one net
in release 2.0 (``_019670_``, the AND of the inverted outputs of all twelve bits of
``u_regs.ar_addr_q``). A new revision is set on metal with an ``XOR2x1`` (or ``XNOR2x1`` on the
inverted decode) for each bit that changes, put on the mux's data input, with the decode net on
its other input. The register must not toggle while a read waits for ``axi_rready``, which it
would if the gate went after the mux, so any ``ID`` change is tested with a read held for
several cycles. The stage reports the decode net, each bit's mux and data net, and the nearest
group, which lies within 1.3 to 23.2 um. The four groups nearest the read data (g38, g40, g41
and g42) hold four ``XOR2x1`` and four ``XNOR2x1``, so any revision up to 0x00FF, which differs
from 0x0002 in at most eight bits, fits, and further bits can use their ``NAND2x1``, ``NOR2x1``
and ``INVx1`` for an OR or an AND with the decode. A fix in the register
unit competes with the revision for these gates, and then takes the next group's. The read data
has at least 223 ps of setup at SS in release 2.0, more than a gate at 23 um costs.

A trial of this recipe on a copy of release 2.1 (``make spares-revision``, run r21) set the
revision 0x514D0003 with ``spare_g38_xor_0`` and four rerouted nets. The sign-off found the base
layers unchanged, proved the netlist against the RTL with the new constant, passed 24 gate-level
bench runs with the new value, and timed the changed path into ``u_regs.r_data_q[0]`` at
+141.7 ps of setup at SS, 76 ps less than before.

Release 2.2 is the first change made with the spares. The flag of the dequeued count (Dequeue
pipeline) takes two registers and six gates, and ``eco/empty_count.tcl`` gives them the unused
spares of the group nearest to the registers that the flag reads, g30 in the dequeue loop, whose
farthest such register lies 30.5 um away:

.. list-table:: The spares of release 2.2
   :header-rows: 1
   :widths: 30 70

   * - spare
     - function
   * - ``OAI21x1``
     - ``d4_false_pop_q | (d4_nonempty_q & stopped_q)``, from the inverted outputs of the three
       registers
   * - ``NOR2x1``
     - ``!false_pop``, with the data net of ``fatal_q`` (``fatal`` held off by the core reset)
   * - ``DFFHQNx1``
     - ``d5_true_count_q``, on the gated clock leaf of ``d5_mark_q``
   * - ``NOR2x1``, ``INVx1``, ``AO22x1``
     - the next state of ``d4_false_pop_q``
   * - ``DFFHQNx1``
     - ``d4_false_pop_q``, on the gated clock leaf of ``d4_nonempty_q``
   * - ``AO22x1``
     - the counter's old term with ``!d4_false_pop_q``, its B pins left on the tie net

Each register keeps the polarity of its RTL register, and its inverted output feeds the gate
that needs it, so no inverter is spent on the flops. The slowest new path, from the core reset
synchronizer through ``fatal_q``'s data net into ``d4_false_pop_q``, has 34.7 ps of setup at SS,
and the new flops have at least 28.3 ps of hold at FF. Group g30 keeps eleven unused spares.
