r10: hold closed on the sign-off's parasitics, flow timing that agrees with sign-off
====================================================================================

Run r09 was signed off with hold at +4.5 ps at FF in both modes, while the flow had repaired
hold to a 10 ps margin. Its worst hold endpoints were input ports: ``deq_queue[3]`` into
``u_dequeue.d1_queue_q[3]`` (+4.5 ps), ``axi_awaddr[10]`` into ``u_regs.aw_addr_q[10]`` (+8.1 ps)
and ``deq_queue[2]`` and ``[0]`` (+8.1 and +9.6 ps). The capture registers of the ``deq_queue``
paths sit on a leaf of the dequeue unit's gated clock branch, about 35 ps later at FF than the
register that the port budget counts from, so hold rests on the input buffer and one slew buffer.

The flow had seen these paths only on estimated wires. The route stage's session timed them on
global-route estimates, at the fast corner, and repairs only when hold is negative there; it
read ``d1_queue_q[3]`` at +18.1 ps, with the data path 11 ps slower (the slew buffer's net
estimated heavier) and the reference register 3 ps later than on extracted wires. The flow's
final report stayed on those estimates, and its SPEF came from the layout tool's own extractor,
which differs from the sign-off's: on the same routed block it put the gated branch's leaf of
``d1_queue_q[3]`` 7 ps early at FF (164.9 against 172.1 ps) and read the worst setup path 12 ps
short. The libraries were not the cause. The fast scene already took its delays from the fast
Liberty, although the session read both corners without naming them; with the corners separated
every slack stayed the same to 0.01 ps.

The fix is a scripted ECO stage on the routed database (``flow/eco.tcl``). The routed layout is
written as DEF and extracted by the open extractor with the platform's rules and via
resistances, which gives a SPEF equal to the sign-off's apart from its date. The constraints are
read after the parasitics, so that the port budgets count from the extracted tree. Hold is
repaired at the fast corner to 12 ps where it is missed, only the nets of added, resized or moved
cells are routed again, and the result is extracted and timed again. One round added 6 buffers
and resized 11 cells; 34 nets were routed again with no router violation. Every flow session
now holds each corner's libraries in its own scene, the view and timing sessions one corner
alone, and the flow's last timing (``make timing``) runs one corner a session on the extracted
parasitics.

The checkout of 83be553 was cloned beside the project's checkout and built with ``make signoff``
at 8 threads in 72 minutes. The sign-off ended in SIGNOFF PASS with the lock and goals checks
passing, and all six own checks passed.

.. list-table:: Hold before and after, sign-off
   :header-rows: 1

   * - mode
     - corner
     - r09 (ps)
     - r10 (ps)
   * - func
     - SS
     - +28.2
     - +38.9
   * - func
     - TT
     - +13.7
     - +23.5
   * - func
     - FF
     - +4.5
     - +12.3
   * - shift
     - SS
     - +26.3
     - +34.3
   * - shift
     - TT
     - +13.7
     - +19.9
   * - shift
     - FF
     - +4.5
     - +13.2

Setup is unchanged at +124.0 ps (func, SS). The routed block has 54,433 cells (+8.9% against
the plan's 50,000), 6 more than r09, and the static drop is 1.64% (VDD) and 2.10% (VSS) at
106.3 mW, as before.

Flow against sign-off
---------------------

The tables below set the flow's last slack (``make timing``, one corner a session on the
extracted parasitics) against the sign-off's for the ten worst endpoints of each, with both
lists merged. They were written by ``scripts/timing_table.py`` (``make timing-table``). Hold
agrees within 0.4 ps. Setup agrees within 0.6 ps except on paths through full-adder carry
outputs: the two timers read the carry arcs of FAx1, which the library gives per input state,
differently, and on the worst of them (``u_free_manager.gen_bank[3].length[1][10]``) the flow's
timer gave 44.5 ps for one ``CON`` arc where the sign-off's gave 35.2, and 47 ps more over the
whole adder chain. The flow is the pessimistic one there. In shift the same holds for the
``u_enqueue.u_response_fifo`` head registers, by up to 6.7 ps.

.. rubric:: Func, setup at SS

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
   * - ``u_enqueue.e2_reserve_q[1][1]$_DFF_P_/D``
     - 124.0
     - 124.0
     - -0.1
   * - ``u_dequeue.released_q[3]$_SDFF_PP0_/D``
     - 141.3
     - 141.2
     - +0.1
   * - ``u_dequeue.u_answer_fifo.count_q[3]$_SDFFE_PP0P_/D``
     - 146.6
     - 146.7
     - -0.1
   * - ``u_crossbar.gen_bank[2].u_channel.gen_half[0].u_sram.u_ram/wd_in[32]``
     - 150.2
     - 150.2
     - +0.1
   * - ``u_enqueue.e3_tail_q[13]$_DFF_P_/D``
     - 150.5
     - 150.9
     - -0.5
   * - ``u_enqueue.e2_above_q[3][3]$_DFF_P_/D``
     - 146.2
     - 151.0
     - -4.8
   * - ``u_crossbar.gen_bank[2].u_channel.gen_half[1].count[4]$_SDFF_PP0_/D``
     - 153.1
     - 152.6
     - +0.5
   * - ``u_free_manager.gen_bank[1].length[0][11]$_SDFF_PP0_/D``
     - 154.0
     - 154.1
     - -0.1
   * - ``u_control.cnt_ecc_corr[31]$_SDFF_PP0_/D``
     - 154.5
     - 155.1
     - -0.6
   * - ``u_crossbar.wbuf_ok$_SDFF_PP0_/D``
     - 155.9
     - 155.9
     - +0.0
   * - ``u_enqueue.u_response_fifo.gen_head_reg.head_q[12]$_DFFE_PP_/D``
     - 150.3
     - 157.1
     - -6.7
   * - ``u_status.active_q[155]$_SDFFE_PP0P_/D``
     - 150.7
     - 158.8
     - -8.1
   * - ``u_free_manager.gen_bank[2].length[1][11]$_SDFF_PP0_/D``
     - 152.6
     - 173.0
     - -20.4
   * - ``u_free_manager.gen_bank[3].length[1][10]$_DFF_P_/D``
     - 150.6
     - 198.0
     - -47.4

.. rubric:: Func, hold at FF

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
   * - ``u_regs.ar_addr_q[9]$_DFFE_PP_/D``
     - 12.0
     - 12.3
     - -0.3
   * - ``u_regs.w_strb_q[2]$_DFFE_PP_/D``
     - 12.1
     - 12.4
     - -0.3
   * - ``u_regs.w_high_q[7]$_DFFE_PP_/D``
     - 12.3
     - 12.5
     - -0.2
   * - ``u_regs.w_low_q[1]$_DFFE_PP_/D``
     - 12.3
     - 12.6
     - -0.3
   * - ``u_regs.ar_addr_q[10]$_DFFE_PP_/D``
     - 12.5
     - 12.8
     - -0.3
   * - ``u_regs.w_low_q[11]$_DFFE_PP_/D``
     - 12.6
     - 12.8
     - -0.2
   * - ``u_regs.ar_addr_q[8]$_DFFE_PP_/D``
     - 12.6
     - 12.8
     - -0.3
   * - ``u_regs.aw_addr_q[9]$_DFFE_PP_/D``
     - 12.5
     - 12.9
     - -0.4
   * - ``u_regs.w_low_q[9]$_DFFE_PP_/D``
     - 12.8
     - 12.9
     - -0.1
   * - ``u_regs.ar_addr_q[11]$_DFFE_PP_/D``
     - 12.7
     - 13.0
     - -0.3
   * - ``u_regs.aw_addr_q[7]$_DFFE_PP_/D``
     - 12.6
     - 13.0
     - -0.4

.. rubric:: Shift, setup at SS

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
   * - ``u_core_reset.sync_q[1]$_DFF_PN0_/RESETN``
     - 1103.3
     - 1103.3
     - +0.0
   * - ``u_axi_reset.sync_q[0]$_DFF_PN0_/RESETN``
     - 1111.0
     - 1111.0
     - +0.0
   * - ``u_axi_reset.sync_q[1]$_DFF_PN0_/RESETN``
     - 1111.0
     - 1111.0
     - +0.0
   * - ``u_core_reset.sync_q[0]$_DFF_PN0_/RESETN``
     - 1111.2
     - 1111.2
     - +0.0
   * - ``u_enqueue.u_response_fifo.gen_head_reg.head_q[12]$_DFFE_PP_/D``
     - 5484.4
     - 5491.1
     - -6.7
   * - ``u_enqueue.u_clock_gate.u_icg/ENA``
     - 5514.6
     - 5514.6
     - +0.0
   * - ``u_enqueue.u_response_fifo.gen_head_reg.head_q[6]$_DFFE_PP_/D``
     - 5512.5
     - 5518.0
     - -5.5
   * - ``u_enqueue.u_response_fifo.gen_head_reg.entry_q[5][6]$_DFFE_PP_/D``
     - 5524.3
     - 5524.6
     - -0.3
   * - ``u_enqueue.u_response_fifo.gen_head_reg.head_q[10]$_DFFE_PP_/D``
     - 5524.3
     - 5524.6
     - -0.3
   * - ``u_enqueue.u_response_fifo.gen_head_reg.entry_q[0][13]$_DFFE_PP_/D``
     - 5524.4
     - 5524.6
     - -0.2

.. rubric:: Shift, hold at FF

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
   * - ``u_dequeue.u_enq_copy_mem.merge_data_q[5]$_SDFF_PP0_/SI``
     - 13.2
     - 13.2
     - +0.0
   * - ``u_free_manager.gen_bank[1].length[0][0]$_SDFF_PP0_/SI``
     - 13.6
     - 13.6
     - -0.0
   * - ``u_crossbar.gen_bank[0].u_channel.gen_half[1].entry_data[3][17]$_DFFE_PP_/SI``
     - 13.8
     - 13.9
     - -0.0
   * - ``u_control.init_wr_word[3]$_SDFF_PP0_/SI``
     - 14.0
     - 14.0
     - -0.0
   * - ``u_crossbar.gen_bank[0].u_channel.refill_read_q[0]$_SDFF_PP0_/SI``
     - 14.1
     - 14.1
     - +0.0
   * - ``u_crossbar.gen_bank[2].u_channel.gen_half[1].write_ptr[0]$_SDFF_PP0_/SI``
     - 14.1
     - 14.1
     - -0.0
   * - ``u_dequeue.u_answer_fifo.gen_ring.entry_q[2][24]$_DFFE_PP_/SI``
     - 14.2
     - 14.2
     - +0.0
   * - ``u_crossbar.gen_bank[3].u_channel.gen_half[0].entry_addr[8][8]$_DFFE_PP_/SI``
     - 14.3
     - 14.3
     - +0.0
   * - ``u_dequeue.d1_queue_q[7]$_DFF_P_/D``
     - 14.6
     - 14.3
     - +0.3
   * - ``u_free_manager.gen_bank[1].store[11][11]$_DFFE_PP_/SI``
     - 14.4
     - 14.3
     - +0.1
   * - ``u_crossbar.gen_bank[3].u_channel.gen_half[0].entry_addr[8][0]$_DFFE_PP_/SI``
     - 14.5
     - 14.5
     - +0.0

Clocks
------

``make clocks`` on the routed block and the sign-off's parasitics, one session a corner. The ECO
touched no clock net, so the figures equal r09's.

.. list-table:: Insertion delay in ps, min / mean / max
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - ``clk``, 9,725 registers
     - 275.8 / 284.4 / 295.3
     - 207.6 / 215.7 / 225.8
     - 168.2 / 176.4 / 186.4
   * - ``clk``, 30 macro clock pins
     - 285.8 / 293.8 / 308.4
     - 215.1 / 222.8 / 230.8
     - 172.4 / 181.8 / 189.8
   * - ``axi_clk``, 243 registers
     - 291.2 / 292.3 / 293.2
     - 215.0 / 216.1 / 216.9
     - 169.8 / 170.9 / 171.8

.. list-table:: Skew in ps (capture less launch)
   :header-rows: 1

   * - between
     - SS
     - TT
     - FF
   * - ``clk`` to ``axi_clk``, 472 pairs, worst / spread
     - +10.4 / 7.1
     - -5.2 / 7.2
     - -12.0 / 8.2
   * - ``axi_clk`` to ``clk``, 1,983 pairs, worst / spread
     - -10.0 / 13.7
     - +9.5 / 11.3
     - +14.9 / 11.1
   * - ``clk`` port registers (610), spread
     - 17.6
     - 15.6
     - 14.9
   * - ``axi_clk`` port registers (103), spread
     - 1.7
     - 1.8
     - 1.9

From the crossing paths' hold at FF, ``axi_clk`` may lead ``clk`` at the block's pins by up to
40.1 ps and lag it by up to 79.9 ps.

Pictures
--------

``r10_floorplan.png`` shows the routed block with macro outlines, placed cells and pins, and
``r10_congestion.png`` the global route's usage per gcell of the same run (``make pictures``,
then reduced for the repository with ImageMagick: ``convert -colors 64`` and ``convert -resize
1200x -colors 128``). The loop-slack report is
``r10_loop_slack.rpt``: worst setup +168.8 ps (bank 1 half 0, D3) and worst hold +21.8 ps
(bank 1 half 1).

Lines from the log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 2014 s
    PASS  gatesim      24 of 24 items passed, 2311 s
    PASS  mutants      2 of 2 items passed, 3516 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS queue_manager: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record
    checks: 6 passed, 0 failed

Not run in this record: the hand-off views of the current scripts (``make handoff``), which came
after 83be553; ``make checks`` ran the views of that commit. The clock-tree script's branch that
delays ``clk`` did not run, since ``axi_clk`` was the early clock again.
