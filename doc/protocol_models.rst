Protocol models
===============

The enqueue pipeline, the dequeue pipeline, the bank crossbar and the free-cell manager share
four pieces of state: the next-pointer word of a cell that is enqueued and soon dequeued, the
active map, the counts, and the free cells. Their protocol is checked by two Murphi models in
``model/``, a model of the messages between the units and a cycle model of the two pipelines.
``make -C model model`` builds both with rumur, compiles the generated verifiers with
``cc -O2 -mcx16`` and runs them on four threads. It is not part of CI. A run fails when a
verifier reports an error or ends without reporting a complete search.

Both models carry a reference next to the design state: the order in which cells were
committed to each queue, the word each live cell must hold, and the order of each free list.
Words that no unit may read are left undefined in the model, so a read of such a word is an
error in itself and idle fields do not multiply the states.

Message model
-------------

``protocol_messages.m`` treats every unit as a process that acts on messages in any order the
others allow. The buffer block and the scheduler are the environment.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - message or step
     - between
     - in the model
   * - enqueue (decision and commit)
     - enqueue, free manager, crossbar
     - one step: takes the cell, posts the descriptor write, writes tail, turn and count,
       pushes the response, sets the active bit
   * - dequeue request and emptiness test
     - scheduler, dequeue
     - empty queues are answered at once and read no bank
   * - dequeue read and write-back
     - dequeue, crossbar
     - read answered from the newest posted write, else the macro; head, turn and count written,
       answer pushed, empty event when the occupancy after it is zero
   * - uncorrectable dequeue read
     - crossbar, dequeue
     - fatal, head unchanged, answered empty
   * - posted write to the macro
     - crossbar
     - any time, oldest first in each bank
   * - freed cell
     - buffer block, free manager
     - to the bypass FIFO, else pushed on the free list as a posted write
   * - refill pop issued and returned
     - free manager, crossbar
     - two steps; the return is read from the newest posted write, else the macro
   * - uncorrectable refill pop
     - crossbar, free manager
     - fatal, the cell stays on the list
   * - response, answer
     - enqueue to buffer block, dequeue to scheduler
     - the answer is shown once every response pushed before it was taken
   * - init command
     - registers, control
     - drain, wait for outstanding cells, quiesce, rebuild, empty events, ports open

Every unit checks what it receives. The crossbar fails on a read of a cell that holds no word,
the free manager on a cell that the buffer block did not own, the scheduler on an answer to
another queue, on a cell whose write address is still in the response FIFO, and on a
non-empty event for a queue it holds active or an empty event for one it holds inactive. The
rebuild fails when posted writes, a refill pop or outstanding cells remain.

Pipeline model
--------------

``protocol_pipeline.m`` has one rule, a clock cycle, whose parameters are the requests that the
buffer block and the scheduler present in it. Every register of E1 to E3 and D1 to D4 is
modelled, and all tables: tail records with the packet state, the enqueued count and its
copy (one table, because both are written with the same value in the same cycle), head
records, the dequeued count with the mark state, the active map, one macro and one
posted-write buffer per bank, the bypass FIFOs with the one-cycle lag of ``alloc_take``, the
free list with its refill engine, and the response, answer and event FIFOs.

The model keeps only the stalls and bypasses that the specification states:

* the wrapper merge, by reading records after the writes of the same cycle;
* forwarding of turn, count and packet state from E3 to E2, and of turn, dequeued count and
  mark state from D3 and D4 to D2;
* the emptiness rule, which counts the enqueues committed up to D1 and none later;
* the full-occupancy rule for the empty event, which counts the commits in D2, D3 and D4;
* macro priority of dequeue read over posted write over refill read, and the read hit on the
  newest posted write;
* ``enq_ready``, ``deq_ready`` and ``free_ready`` from the requests in flight, the bypass FIFO
  rule and the posted-write reserve;
* the answer held until its response was taken.

Configurations and results
--------------------------

The smallest size at which requests collide is two queues and two banks. The message model
runs at that size. The pipeline model needs four banks, because the head loop of four cycles is
only safe when back-to-back dequeues of one queue go to four different sub-lists; with two
banks a dequeue two cycles behind another reads its head one cycle before that head is written
back. Its complete
state space at two queues could not be searched within five minutes, so it runs in three
configurations.

.. list-table::
   :header-rows: 1
   :widths: 17 43 14 12 14

   * - run
     - size
     - search
     - states
     - time (s)
   * - ``messages``
     - 2 queues, 2 banks, 7 cells; bank 0 with a bypass FIFO of 1 and a free list, bank 1 with
       one spare cell; write buffers 2, response and answer FIFOs 1; one-cell packets
     - complete
     - 11,145,320
     - 91
   * - ``pipeline-one``
     - 1 queue, 4 banks, 10 cells (bank 0 with three spare cells, FIFO 2 and list 1); up to 3
       cells a queue; packets of several cells; write buffers 6
     - complete, liveness
     - 1,213,746
     - 151
   * - ``pipeline-hold``
     - as ``pipeline-one``, the buffer block may hold its cells
     - 40 cycles
     - 2,385,059
     - 116
   * - ``pipeline-two``
     - 2 queues, 4 banks, 12 cells (one spare cell a bank); 1 cell a queue; one-cell packets
     - 40 cycles
     - 5,786,121
     - 244

Times are the verifiers' own, on four threads; ``make model`` takes about 11 minutes with the
compiles. No run found an error. The message model with its liveness property kept (``make model
MESSAGES_LIVENESS=1``) passes in 309 s, which is over the time allowed, so ``make model`` leaves
the liveness pass out and checks deadlock only.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - every cell has exactly one owner
     - invariant: each cell is counted once over tails, queued cells, bypass FIFOs not yet
       taken, free lists, pipeline registers, answers, the buffer block and the free port
   * - cells leave in enqueue order, descriptors unchanged
     - each dequeue reads the oldest committed cell of its queue and the word it was given;
       each refill pop returns the word that was pushed
   * - events leave the scheduler's view equal to the occupancy
     - the scheduler rejects repeated events; when no request is in flight and no event is
       queued, every queue is active in its view exactly when it holds a cell
   * - no buffer overflows
     - assertions on every push into the posted-write buffers, bypass FIFOs and output FIFOs
   * - open packets can finish
     - invariant: every bank keeps at least as many free cells as there are open packets
   * - no deadlock
     - the message model stops with an error in any state without a successor; the pipeline
       model in any state whose only successors are itself
   * - progress
     - liveness: from every state a state is reachable with nothing in flight and every ready
       high (complete runs only)

Left out
--------

* The message model takes enqueue decisions in one step and has one request of each kind in
  flight, so forwarding and the cycle timing are covered only by the pipeline model.
* Multi-cell packets are in the pipeline model only. With one queue, at most one packet is
  open, so the drop rules are checked for ``P`` of 0 and 1.
* The pipeline model has no init, no fatal error and no ECC. The message model has them.
* The two macros of a bank are one macro with one free list in both models.
* The scheduler takes every answer and event at once in the pipeline model, and the buffer
  block takes every response at once, so the held answer is checked in the message model only.
* In ``pipeline-one`` no posted-write buffer ever holds two writes and no refill occurs. The
  free-list push and the refill pop are reached in ``pipeline-hold`` (bounded) and in the
  message model, where a refill pop also meets its posted push and a write buffer fills.
* A core reset alone is not modelled, because it resets the buffer block and the scheduler with
  the block.

Rules the models needed
-----------------------

The models could not be written from the specification alone in the points below. Each rule
is now part of the specification.

1. ``bank_free`` lags ``alloc_take`` by a cycle. The enqueue unit subtracts its own take of the
   previous cycle from ``F_b`` in E2, as it already does for ``alloc_cell1``, and the
   ``enq_ready`` rule subtracts it from the FIFO count.
2. The posted-write reserve counts the writes that can still arrive from the requests actually
   in flight. A fixed reserve for E0 to E3, the free path and both registered readies is 6, so a
   buffer must hold at least 6 entries before two enqueues can be in flight at once. The
   pipeline model uses 6; the specification's 12 to 16 leaves room.
3. A free-list push never meets a refill pop of the same list in flight. A pop keeps one FIFO
   entry for its cell. With ``BYPASS_DEPTH`` of 32 or more this cannot happen, because refill
   starts below half and a pop completes within two cycles of its grant; the RTL asserts it.
   The models, with FIFOs of 1 and 2, enforce it directly: the message model holds
   ``free_ready`` low, the pipeline model grants no refill in a cycle that files a freed cell
   of that bank.
4. After ``free_`` closes, the init command waits again until the posted-write buffers are
   empty and no refill pop is in flight, and only then rebuilds. Cells freed during the
   outstanding wait can push free-list words, and refills continue while the pipelines drain.
5. A dequeue whose word is uncorrectable, or whose next pointer leaves bank j, is answered with
   ``deq_desc_empty`` set, so answers still pair with requests. Its head, turn and count are not
   written and it reports no event. An uncorrectable refill pop leaves the cell on its list.
   Init reclaims both.
6. Only a dequeue that returned a cell reports to the status unit. Two dequeues in flight on one
   queue would otherwise both report it empty.
7. The status unit applies a dequeue's empty report before it tests the active bit for an
   enqueue of the same cycle. With that order the full-occupancy rule may also leave the commit
   of the report's own cycle out: an empty event followed by a non-empty event in the same
   cycle leaves the scheduler right (checked by removing that commit from the rule).
8. An answer records the responses pushed up to and including its own cycle.
9. The count modulus must exceed the largest occupancy. The models use two-bit counts and hold
   a queue to three cells; the design's 15-bit counts exceed 14,336.

Counterexamples
---------------

Each rule below was broken in a copy of a model to show that the model fails on it. Each
trace is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - testbench case
     - broken rule, model
     - trace
   * - dequeue racing an enqueue on an empty queue, with the turn advanced by the empty dequeue
     - turn written by an empty dequeue, ``pipeline-one``
     - one queue, turn 0. Cycle 0: enqueue of a one-cell packet and a dequeue; the dequeue is
       answered empty because the commit comes in cycle 3, and writes turn 1 in cycle 4.
       Cycle 1: a second enqueue, to sub-list 1. Cycle 3: dequeue; D1 reads turn 1 through the
       wrapper merge and the read goes to sub-list 1, whose cell is the younger one. Fails with
       "dequeue does not read the oldest cell".
   * - two queues take the last free cell of a bank in consecutive cycles
     - ``F_b`` not corrected for the pending take, ``pipeline-two``
     - queue 0 (turn 0) and queue 1 (turn 1), one spare cell a bank. Cycle 0: enqueue to queue
       0, which moves its enqueue turn to bank 1. Cycle 2: dequeue of that cell, so the queue may
       take another. Cycle 4: enqueue to queue 1 takes bank 1's spare cell in E2 (cycle 6).
       Cycle 5: enqueue to queue 0 reaches E2 in cycle 7, when ``bank_free`` still counts that
       cell, and is admitted. Fails with "allocation from an empty bypass fifo".
   * - answer sent before its write address was taken
     - answer shown without waiting for the response, ``messages``
     - enqueue to queue 0 with the response not taken, dequeue of queue 0, the scheduler takes
       the answer. Fails with "cell sent east before its write address was taken".
   * - init command while a refill pop is in flight
     - rebuild right after the outstanding wait, ``messages``
     - enqueue to queue 0 empties bank 0's bypass FIFO, empty dequeue of queue 1, init command,
       the posted write completes, a refill pop is issued, the response and the answer are
       taken, drain complete, no cell outstanding, rebuild. Fails with "rebuild with a refill
       pop in flight".
   * - empty and non-empty event of one queue in one cycle
     - commit of the report's cycle left out of the full occupancy, ``pipeline-one``
     - no failure (rule 7); the case stays as a test of the status unit's order.
