r15 and r16: first trials of the 1.1 GHz grade
==============================================

The grade builds release 1.1's patched sources from synthesis in ``build/1100mhz`` with the
constraints of ``constraints/1100mhz`` (``clk`` 0.909 ns) and the layout settings of
``flow/grades/1100mhz.tcl``. Both runs were made in the project's checkout at 8 threads, with
``make 1100mhz-final`` and then ``make 1100mhz-timing`` and ``make 1100mhz-clocks`` on the
flow's own extraction, which equals the sign-off's.

r15: release 1.0's settings at 0.909 ns
---------------------------------------

The first trial used the grade's constraints with every layout setting of release 1.0. Synthesis
against 0.909 ns gave 48,757 cells (5.1% SLVT; release 1.1's synthesis at 1.111 ns has 48,034), and
its own estimate met the period by 1 ps. The run then went through to GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - placement
     - +18.7
     -
     - 53,151 cells, 7.5% SLVT
   * - clock tree
     - +6.6
     - +10.1
     -
   * - global route
     - -18.4
     - -11.9
     - repaired on the global routes
   * - route
     - +31.5
     - +10.1
     - no router violation
   * - eco (extracted)
     - +27.1
     - +11.1
     - no hold repair needed

``signoff run signoff/queue_manager_1100mhz.toml --only timing`` on this layout passed all eight
timing checks at every corner and in both modes: setup +25.7 ps (``deq_evt_ready`` into the
status unit's event FIFO, a port path), hold +11.4 ps (``axi_araddr[1]``). The worst setup
endpoint of each class:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - endpoints
     - worst path
   * - ports in
     - +25.7
     - 687
     - ``deq_evt_ready`` to ``u_status.u_event_fifo`` ``entry_q[6][19]``
   * - enqueue
     - +48.1
     - 1,504
     - ``u_free_manager`` ``free_count[0]`` to ``u_enqueue.e2_reserve_q[1][0]``
   * - dequeue
     - +52.1
     - 2,399
     - count record to ``u_dequeue.d3_occupancy_q[12]``
   * - crossbar
     - +62.7
     - 10,121
     - head record 0 to ``gen_bank[1].gen_half[0]`` ``match[6]``
   * - loop D2, macro address and enables
     - +62.9
     - 104
     - count record to bank 2 half 0 ``ce_in``
   * - control (statistics)
     - +63.7
     - 930
     - ``u_enqueue.drop_q[1]`` to ``u_control.cnt_drop[95]``
   * - free manager
     - +64.9
     - 3,949
     - ``free_q_cell[13]`` to bank 0 ``free_count[8]``
   * - crossbar write data
     - +69.7
     - 312
     - bank 0 half 0 ``read_ptr[0]`` to its macro's ``wd_in[36]``
   * - crossing ``axi_clk`` to ``clk``
     - +75.4
     - 12
     - ``u_regs.wm_offset[0]`` to ``u_dequeue.d3_low_q[0]``
   * - status
     - +80.7
     - 1,442
     - ``flush_busy_q`` to the event FIFO
   * - crossing ``clk`` to ``axi_clk``
     - +287.6
     - 35
     - ``u_crossbar.inj_armed`` to ``u_regs.r_data_q[0]``

Every class that failed on release 1.0's layout at this period passes, since synthesis mapped
the syndrome, the adders and the compares for 0.909 ns. The loop check gave at least +61.8 ps on
D2 and +91.2 ps on D3 at every macro, and at least +24.1 ps of hold into the macros at FF.

The crossing window failed. ``make 1100mhz-clocks`` gave a lead of 44.7 ps and a lag of 62.7 ps,
where release 1.1 allows the top 40 ps and 78 ps. The lag is bound by the hold from ``clk`` into
the register unit at FF (62.7 ps) and by the setup from ``axi_clk`` into the core at SS
(72.0 ps), which the flow had repaired only to the constraints' 8 and 30 ps of uncertainty.

r16: the crossings repaired to the window
-----------------------------------------

Repair now meets the window as extra uncertainty on the crossing clock pairs
(``hold_crossing_window`` in ``flow/setup.tcl``, set by ``crossing_window`` in the grade's
settings). Three faults turned up on the way, each fixed at its cause before the next run:

- The clock tree stage brings ``axi_clk``'s mean arrival to ``clk``'s with BUFx4 cells at the
  root, about 22 ps each, and this tree ended 11.2 ps apart, outside the stage's 10 ps, so it
  stopped. The grade now sizes the last buffer from a list to the closest arrival: BUFx3 left
  3.4 ps.
- Held to 45 ps of lead and 85 ps of lag, hold repair at the tree stage failed 184 endpoints
  whose hold fought their setup: ``scan_en`` into the ``SE`` pins of the register unit, which the
  flow times against ``clk``. ``scan_en`` is constant in both sign-off modes, and in shift
  ``axi_clk`` is ``clk``, so its hold into ``axi_clk`` registers is left out of the flow's
  timing.
- With 45 and 85 ps the sign-off's parasitics gave a window of 67.3 and 107.8 ps, but the block
  grew to 56,524 cells (+13.0% against 50,000), above the project's band of 10%. The tree stage
  alone added 668 hold buffers for the window.

.. list-table::
   :header-rows: 1

   * - trial
     - window repaired to (ps)
     - hold buffers at tree / route
     - cells
     - window at the pins (ps)
   * - r15
     - none
     -
     -
     - 44.7 lead, 62.7 lag
   * - r16 a
     - 45 / 85
     - 668 / 631
     - 56,524 (+13.0%)
     - 67.3 lead, 107.8 lag
   * - r16 b
     - 42 / 80
     - 493 / 560
     - 55,149 (+10.3%)
     -
   * - r16 c
     - 42 / 80, route repairs missed ends only
     - 493 / 61
     - 54,685 (+9.4%)
     - 63.8 lead, 96.5 lag

In r16 b two ends missed hold at global route (-1.1 ps), and padding every end under the 10 ps
margin took 560 buffers. Hold repair on the global routes now mends only the ends that miss
(``route_hold_options``); the eco stage repairs on the extracted parasitics afterwards and added
40 buffers. In r16 c the flow's last timing (eco stage, window included) was setup +25.8 ps and
hold +1.3 ps, the latter at ``u_regs.aw_addr_q[10]/SI`` from ``scan_in``, which the window
covers in the flow but which has about 81 ps under the sign-off's constraints.

The whole sign-off of r16 c on 87f6077 (``make 1100mhz-signoff``) passed 27 checks, frozen among
them, and failed power and ir: the configuration named the workload by plusargs that match no
run, since the sign-off names a run ``test=workload,period_ns=0.909``. That run's figures
(setup +45.1 ps, hold +11.7 ps, 1,098.9 M cells/s each way) are those of r17, which was made on
the same layout after the name was fixed.
