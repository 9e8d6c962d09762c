Integration notes
=================

The queue manager is one flat block with its macros inside. Its outline was fixed at RTL freeze:
the die is 310.176 x 221.400 um (1.4:1) and the core 305.856 x 217.080 um, 2.16 um inside it. It
sits between the buffer block, whose write side faces its west edge and whose read side faces its
south edge, and the egress scheduler at its east edge. Port behaviour is specified in *Interface*.

Figures below come from run r10 unless another run is named. Clock figures are made by ``make
clocks`` on the routed database with the sign-off's parasitics, one session per corner, and
written to ``build/clocks/``.

Release 1.1
-----------

Release 1.1 adds the statistics clear (``CONTROL.CLEAR``) to release 1.0, and ``ID`` reads
0x514D0002, revision 2 (see *Interface*, Clearing the statistics). Software tells the two
releases apart by ``ID[15:0]``. No port, pin, timing budget or reset behaviour changes.

The change was made on the routed database of release 1.0 and signed off against it (run r12):
the outline, the pins and their order, the place of every cell of release 1.0 and the clock
trees are those of release 1.0, and 14 cells were added and 31 nets routed again. The top can
keep its floorplan, its pin connections and its clock trees. The views of release 1.1 come from
the changed database with a manifest that names release 1.1 (``make handoff``). The LEF abstract
and ``pin_order.txt`` are equal to those of release 1.0. The GDS, the netlist, the parasitics and
the timing models are new, and the top must take them together. Read back at the generated top
(run r13), the port paths of the models of release 1.1 differ from those of release 1.0 by at
most 1.7 ps. ``axi_rdata`` leaves up to 1.7 ps later at SS (1.0 ps at FF), and every other port
moved by at most 0.6 ps. The constraints for the top (``queue_manager_func.sdc``,
``queue_manager_shift.sdc``) are equal to those of release 1.0.

Two flip-flops are new, ``u_regs.clear_cmd`` on ``axi_clk`` and ``u_control.clear_cmd_q`` on
``clk``, so ``clk`` has 9,726 registers and ``axi_clk`` 244. They are not on the scan chains,
whose length and order are those of release 1.0, so ATPG must treat them as non-scan flops. The
insertion delays in the tables below hold for release 1.1 to within 0.4 ps. The clear command
crosses from ``axi_clk`` into ``clk``, so 138 ``axi_clk`` registers now feed 440 ``clk``
registers (2,368 pairs).

The window for the edge of ``axi_clk`` at its pin narrows on one side. The new command flop
loads the ``axi_clk`` leaf of ``u_regs.r_data_q[0]``, whose hold from ``clk`` at FF falls from
80.0 to 78.6 ps. With release 1.1 the top must hold the rising edge of ``axi_clk`` at its pin
between 40 ps before and 78 ps after the rising edge of ``clk`` (``make clocks``: lead 40.3 ps,
lag 78.6 ps, against 40.1 and 79.9 in release 1.0). The edge detector's input was given hold so
that the lead side is not narrowed.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz grade of release 1.1: the same RTL, function and ``ID`` (0x514D0002),
implemented again from synthesis at ``clk`` 0.909 ns for the same place at the top. The outline,
the pins and their order are release 1.1's, and the views check holds the abstract and
``pin_order.txt`` of release 2.0 equal to release 1.1's. The top keeps its floorplan and its pin
connections. Everything inside the outline is new, the macro places apart, so the GDS, netlist,
parasitics, timing models and constraints of release 2.0 must be taken together. Figures in this
section come from run r17.

What the top must change:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - release 2.0
   * - ``clk`` at SS
     - 1.111 ns (900 MHz)
     - 0.909 ns (1.1 GHz)
   * - ``axi_clk``, ``clk`` divided by two
     - 2.222 ns
     - 1.818 ns
   * - outside delay of ``enq_*``, ``deq_*``, ``free_*``
     - 445, 555, 500 ps
     - 364, 454, 409 ps
   * - outside delay of ``axi_*`` on ``axi_clk``
     - 1,100 ps
     - 900 ps
   * - outside delay of ``scan_*`` in functional mode
     - 556 ps
     - 455 ps
   * - bound on ``rst_n`` and ``axi_rst_n`` from the pin
     - 1,111 ps
     - 909 ps
   * - mean insertion of ``clk`` at its registers, SS / TT / FF
     - 284.4 / 215.7 / 176.4 ps
     - 301.0 / 223.7 / 179.6 ps
   * - mean insertion of ``axi_clk`` at its registers, SS / TT / FF
     - 292.3 / 216.1 / 170.9 ps
     - 303.7 / 225.5 / 179.9 ps
   * - edge of ``axi_clk`` at its pin, against ``clk``
     - 40 ps before to 78 ps after
     - 63 ps before to 96 ps after
   * - power on the throughput workload at TT
     - 106.3 mW
     - 129.8 mW
   * - static drop at the bumps of this document
     - 1.64% VDD, 2.10% VSS
     - 2.01% VDD, 2.57% VSS
   * - scan
     - 9,962 flops on 16 chains, two non-scan flops
     - all 9,964 flops on the 16 chains

The window for ``axi_clk`` widens. The crossings were repaired to 42 ps of lead and 80 ps of lag
(*Plan*, 1.1 GHz grade), and ``make clocks`` on the sign-off's parasitics gives a lead of up to
63.8 ps and a lag of up to 96.5 ps at every corner (hold from ``axi_clk`` into the core at FF,
and setup from it at SS). The worst crossing slacks at SS are 223.0 ps (``clk`` to ``axi_clk``)
and 109.7 ps (``axi_clk`` to ``clk``). The top must hold the rising edge of ``axi_clk`` at its
pin between 63 ps before and 96 ps after the rising edge of ``clk``, so the window that the top
kept for release 1.1 also serves release 2.0. The insertion delays are larger than release
1.1's (by 16.6 ps for ``clk`` and 11.4 ps for ``axi_clk`` at SS), and the top's trees must be
balanced to those of release 2.0.

The grid of the top must deliver about 185 mA per rail at TT (129.8 mW at 0.7 V), 22% more than
for release 1.1, of which the macros draw 105.8 mW. The drop inside the block stays under 3% with
the bumps of Power and bumps. The two flops of the clear (``u_regs.clear_cmd`` and
``u_control.clear_cmd_q``) are on the scan chains, whose lengths and order are new (longest 649
flops, shortest 241), so ATPG patterns must be generated again for release 2.0.

Release 2.1
-----------

Release 2.1 is release 2.0 with 1,020 spare cells in its base, so that a later fix can be made
on the metal layers alone. The RTL, function, ``ID`` (0x514D0002), ports, pins, pin order and
outline are release 2.0's, and so are the place, master and clock connection of every cell of
release 2.0. The spares are 51 groups of 19 cells with a tie cell each (*Plan*, Spare cells),
placed in free sites. Their 51 tie nets were routed, and the router moved 81 nets of release 2.0
by a few segments to reach the spares' pins. Figures in this section come from run r19.

Nothing changes at the pins, and the constraints for the top, the abstract and the pin order are
release 2.0's (the views check holds the abstract and ``pin_order.txt`` equal to release 2.0's).
The GDS, the netlist, the parasitics and the timing models are new files and replace release
2.0's, and the spare list is a new view.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.0
     - release 2.1
   * - cells
     - 54,685 placed
     - 54,685 placed and 1,020 spare (969 spares, 51 ties)
   * - setup at SS, hold at FF (func / shift)
     - +45.1 ps, +12.1 / +11.7 ps
     - +7.1 ps, +2.7 / +11.8 ps with the window in the constraints (``scan_in[6]`` into
       ``u_regs.aw_addr_q[10]``); every path within one clock as in release 2.0
   * - power on the throughput workload at TT
     - 129.8 mW
     - 129.8 mW (1.3 uW more)
   * - leakage at TT
     - 2.545 mW
     - 2.545 mW (0.1 uW more)
   * - static drop at the bumps of this document
     - 2.01% VDD, 2.57% VSS
     - 2.01% VDD, 2.57% VSS
   * - edge of ``axi_clk`` at its pin, against ``clk``
     - 63 ps before to 96 ps after
     - 60 ps before to 80 ps after, carried in the sign-off's constraints
   * - scan
     - all 9,964 flops on the 16 chains
     - the same chains; the 102 spare flops are off them

The window of release 2.1 is narrower on the lag side than release 2.0's, because its sign-off
holds every path to it. The scan input of ``u_regs.aw_addr_q[10]`` on ``axi_clk`` is reached
from ``scan_in[6]``, which the constraints time against ``clk``, with 82.6 ps of hold at FF. The
path is idle in the functional mode (``scan_en`` at 0), and ``make clocks``, which measures the
crossings between registers, does not see it. Both windows contain release 1.1's (40 and
78 ps), which the top keeps.

The spares draw no dynamic power, since every input is tied low and no spare flop is clocked.
The insertion delays and the crossing slacks are release 2.0's, and the top's trees stay
balanced to them.

A metal-only change starts from the spare list (``spare_list.tsv``), which gives each spare's
instance, cell, place (the DEF origin in um and orientation), group, region and tie net. The
change picks the spares of the group nearest to the logic it changes, cuts their inputs' branches
of the group's tie net, connects them to the new nets, and leaves the unused ones on the tie.
The layout is changed by routing alone, since every cell of the base stays where it is. A spare
flop's clock pin goes to a leaf net within the group's reach that clocks the registers the new
bit works with, since most ``clk`` leaves are behind a clock gate, and that leaf is timed again.
A new ``axi_clk`` sink moves the window above, so ``make clocks`` runs again and the new window
comes to the top. Registers whose setup slack is under 88 ps at SS take a gate only from a group
within 15 um, and the stage lists them (``build/spares/change/tight_registers.txt``).

Each change also sets a new revision in ``ID[15:0]``. One ``XOR2x1`` (or ``XNOR2x1``) for each
bit that changes goes on the data input of that bit's hold mux in front of ``u_regs.r_data_q``,
with the decode of address 0x000 on its other input (*Plan*, Spare cells). The stage reports the
decode net, each bit's mux and data net and the nearest group (``build/spares/change/groups.txt``),
and the change is tested with an ``ID`` read whose ``axi_rready`` is held low for several cycles.
``make spares-revision`` makes such a change as a worked example (0x514D0003 on bit 0, with
``eco/revision.tcl``) on a copy of the database and signs off its base layers, function and
timing with ``signoff/queue_manager_revision.toml``.

Release 2.2
-----------

Release 2.2 is release 2.1 with one change on the metal layers: ``EMPTY_DEQ_COUNT`` no longer
counts a dequeue that a fatal error answered empty while its queue held cells (*Interface*,
Registers). Releases 1.0 to 2.1 count such a dequeue when it follows a dequeue of the same queue
by one or two cycles. The ports, pins, pin order, outline, constraints for the top, ``ID``
(0x514D0002) and the place and master of every cell are release 2.1's. Eight spares of group
g30 in the dequeue loop carry the change, and 17 nets were routed again. Figures in this section
come from run r22.

The GDS, netlist, parasitics and timing models are new files and replace release 2.1's, and the
abstract and ``pin_order.txt`` are equal to release 2.1's (views check). The spare list holds the
1,012 spares left, and ``taken_spares.tsv`` names the eight that the change took with their group.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.1
     - release 2.2
   * - ``EMPTY_DEQ_COUNT`` behind a fatal error
     - counts a follower of the same queue that sees pops which never happen
     - counts only a dequeue whose queue held no cell
   * - cells
     - 54,685 placed and 1,020 spare
     - 54,693 placed, of which 8 taken from the spares, and 1,012 spare
   * - ``clk`` registers
     - 9,726
     - 9,728, the two taken flops on the gated clock leaves of the dequeue pipeline
   * - setup at SS, hold at FF (func)
     - +7.1 ps, +2.7 ps
     - +7.5 ps, +2.5 ps on the same port path; the new flops +34.7 ps and +28.3 ps
   * - power on the throughput workload at TT
     - 129.762 mW
     - 129.767 mW
   * - edge of ``axi_clk`` at its pin, against ``clk``
     - 60 ps before to 80 ps after
     - the same, carried in the sign-off's constraints
   * - scan
     - the 102 spare flops off the chains
     - the same chains; the 2 taken flops and 100 spare flops off them

The two taken flops are not scan flops, so ATPG must treat them as non-scan flops, as the spare
flops are. The insertion delays, the crossing slacks and the window are release 2.1's, since no
``axi_clk`` sink was added. A further change starts from release 2.2's spare list.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - pins
     - faces
   * - west
     - ``enq_`` (46)
     - buffer write side
   * - east
     - ``deq_`` (70)
     - egress scheduler
   * - south
     - ``free_`` (16)
     - buffer read side
   * - north
     - ``axi_`` (106), ``scan_`` (33), ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - register bus, test and clock distribution

Signal pins lie on M4 on the west and east edges and on M5 on the south and north edges, each
0.024 um wide and 0.084 um deep on the outline, at a pitch of 0.48 um. The pins stage places them
and fixes them, so the routed block has them where the tables below give them. Positions are the
centre of each pin in um, from the bottom on the west and east edges and from the left on the
south and north edges. ``clk`` and ``axi_clk`` are neighbours near the middle of the north edge,
and each scan pair sits over the strip of the core that its chain covers. No signal uses M8 or
M9, which carry power, and the block's supply pins are its M9 straps.

.. include:: pin_order.rst

Clocks
------

``clk`` is the core clock at 1.111 ns. ``axi_clk`` is made from ``clk`` by a divide-by-two outside
the block, with its rising edges on every other rising edge of ``clk``, and the block's constraints
define it as a generated clock of ``clk`` at its own port. In scan shift the divider passes
``clk`` through, and both pins see the 10 ns shift clock.

Each clock has a tree of its own from its pin. The macro clock pins hang on the ``clk`` tree,
beside its leaf buffers, and ``axi_clk`` clocks registers only. The tree builder brings the mean
arrival of the two trees at their registers within 10 ps of each other at the slow corner.
Insertion delay is the arrival of the rising edge at a clock pin after the edge at the block's
pin, taken midway between its early and late values under the 5% OCV derates, as the port
budgets take it, with the specification's driver on the clock pins.

.. list-table:: Insertion delay in ps, min / mean / max
   :header-rows: 1
   :widths: 31 23 23 23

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
   * - mean of ``axi_clk`` less mean of ``clk``
     - 7.9
     - 0.4
     - -5.5

The two trees meet at the registers that cross between the clocks. The register unit reads 472
``clk`` registers into 32 ``axi_clk`` registers, and 137 ``axi_clk`` registers (settings and
command pulses) feed 55 ``clk`` registers. For each launch and capture pair the skew below is the
capture register's arrival less the launch register's, with both pins driven in phase, and the
worst skew is the one of largest size. Port registers are the registers on paths from every
input and to every output other than the clocks, resets and scan ports (610 on ``clk``, 103 on
``axi_clk``).

.. list-table:: Skew in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - between
     - SS
     - TT
     - FF
   * - ``clk`` to ``axi_clk``, 472 pairs, worst / spread
     - 10.4 / 7.1
     - -5.2 / 7.2
     - -12.0 / 8.2
   * - ``axi_clk`` to ``clk``, 1,983 pairs, worst / spread
     - -10.0 / 13.7
     - 9.5 / 11.3
     - 14.9 / 11.1
   * - ``clk`` port registers, spread
     - 17.6
     - 15.6
     - 14.9
   * - ``axi_clk`` port registers, spread
     - 1.7
     - 1.8
     - 1.9

The block's timing model assumes that both clocks arrive in phase at its pins, and the crossing
paths are timed that way. A skew between the two pins adds to every crossing pair. When
``axi_clk`` lags ``clk``, the paths from ``axi_clk`` lose setup and the paths into it lose hold,
and the reverse holds when it leads.

.. list-table:: Slack of the crossing paths in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - paths
     - SS
     - TT
     - FF
   * - ``clk`` to ``axi_clk``, setup / hold
     - 527.7 / 161.6
     - 707.7 / 107.9
     - 803.6 / 79.9
   * - ``axi_clk`` to ``clk``, setup / hold
     - 124.0 / 125.8
     - 439.3 / 72.7
     - 609.2 / 40.1

For release 1.0, the top must therefore hold the rising edge of ``axi_clk`` at its pin between
40 ps before and 79 ps after the rising edge of ``clk`` at its pin, at every corner, including
its own uncertainty between the two (78 ps for release 1.1). The limits come from the hold of
the crossing paths at the fast corner, and the slacks already contain the block's own
uncertainty of 30 ps for setup and 8 ps for hold. The edges meet in scan shift as in the
functional mode, so the same hold limits apply there.

Each release gives the top the window below. ``make clocks`` measures the window of a build on
the sign-off's parasitics and fails when it is narrower than its release's row, and releases 2.1
and 2.2 carry their window in the sign-off's constraints as well.

.. list-table:: Window for ``axi_clk`` at the pins
   :header-rows: 1
   :widths: 40 30 30

   * - release
     - lead, ps
     - lag, ps
   * - 1.0
     - 40
     - 79
   * - 1.1
     - 40
     - 78
   * - 2.0
     - 63
     - 96
   * - 2.1
     - 60
     - 80
   * - 2.2
     - 60
     - 80

Timing models
-------------

The block is delivered with one Liberty timing model for each mode and corner below. Each model
is written in a session that loads the cell libraries of its corner alone, because a session
with several corners gives the fast model slow clock-to-output delays. The session reads the
routed database, the extracted parasitics and the constraints of its mode with the clock tree
built and the clocks propagated.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - mode
     - corner
     - cells
     - use at the top
   * - functional
     - SS
     - 0.63 V, 100 C
     - setup, and hold at the slow corner
   * - functional
     - TT
     - 0.70 V, 25 C
     - typical timing, beside the power and IR analysis, which are made at this corner
   * - functional
     - FF
     - 0.77 V, 0 C
     - hold, and setup at the fast corner
   * - shift
     - SS
     - 0.63 V, 100 C
     - setup of the scan shift at 10 ns
   * - shift
     - FF
     - 0.77 V, 0 C
     - hold of the scan shift, where the chains meet the top's scan paths

The functional models come from the functional constraints and the shift models from the shift
constraints, with ``scan_en`` held at 0 and at 1 as the sign-off holds it in each mode, so no model
has an arc at ``scan_en``. Both clocks run at 10 ns in shift. Arcs do not depend on the period, so
a shift model differs from the functional model of its corner only where ``scan_en`` selects the
scan path. No typical model of the shift mode is written, because shift timing at TT lies
between the other two. The kit's SRAM views are typical only, so every model takes the same SRAM
timing under the 10% derates of the constraints, and every figure through a macro is an
estimate. The kit has one set of RC rules, and one SPEF serves every corner.

The specification gives every port a BUFx2_ASAP7_75t_L driver and a load of 4 fF, the clock
pins included, and the block is signed off with those. The models are written from constraints
without their ``set_driving_cell`` line, because the drivers of the block's inputs belong to the
top. Their checks are tables over the input and clock slews and their output delays tables over
the clock slew and the load, so the top times the block with its own drivers and loads. A driver
weaker than BUFx2 or a load above 4 fF moves the block's port paths outside the conditions under
which they were signed off.

A model contains:

- setup and hold at each data input against ``clk`` or ``axi_clk``,
- recovery at ``rst_n`` and ``axi_rst_n``, whose hold is not timed,
- no check at ``axi_wdata[15]`` and ``axi_wdata[31]``, which are not read,
- clock to output at each output, early and late, over clock slew and load,
- the minimum pulse width and the insertion delay of the block's clock tree at ``clk`` and
  ``axi_clk``, and the minimum period at ``clk``.

No path runs from an input to an output inside the block.

The setup and hold values include the block's 5% OCV derates and no clock uncertainty. The
clock-to-output delays and the insertion delay carry no derate and take the top's 5% cell derate
like any other cell, so the top must not exempt the block from its cell derates.

``make views`` reads each model back at a generated top that holds the block as a macro, times
every port there in the sign-off's setting of the model's mode and corner, and compares each arc
with the sign-off's port path and with the block timed alone in the same setting. The outputs
agree with the sign-off within 1 ps. Where an input's worst path in the sign-off's table is not
the port's worst path of that kind (the table keeps one path per endpoint), or where the two
timers read the same cells differently, the check confirms the cause path by path and lists it
in ``model_check.txt``. The sign-off bounds ``rst_n`` and ``axi_rst_n`` by a delay that ignores
clock latency, and the model turns that into a recovery check at its clock pin, which counts the
clock tree, so the reset ports read more optimistic at the top than in the block's sign-off.

Resets and initialisation
-------------------------

``rst_n`` is the core reset and must be shared with the buffer and the egress scheduler, so the
three are in reset together. ``axi_rst_n`` resets the register interface and is shared with its
AXI master. Both are active low and may be asserted and released at any time. The block
synchronizes their release in its own clock domains (``qm_reset_sync``) and resets its registers
synchronously, so ``clk`` and ``axi_clk`` must run while a reset is asserted and after it is
released. After a core reset the ports stay closed until initialisation ends (``STATUS.READY``).

The sequence below is seen at the ports after a core reset. Cycle counts are rising edges of
``clk`` and were measured once in a simulation of the frozen RTL (fa40fde) with ``BYPASS_DEPTH``
32, on a bench kept outside the repository's tests, with requests held on ``enq_`` and ``deq_``
from the first cycle after the release.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - when
     - at the ports
   * - ``rst_n`` falls
     - ``enq_ready``, ``deq_ready`` and ``free_ready`` fall at once, without a clock
   * - third rising edge of ``clk`` after the fall
     - ``enq_addr_valid``, ``deq_desc_valid`` and ``deq_evt_valid`` fall, and the core
       registers are reset
   * - ``rst_n`` rises
     - initialisation starts once the synchronizer releases. ``STATUS`` reads ``INIT_BUSY`` = 1
       and ``READY`` = 0 until the ports open.
   * - 2,336th rising edge of ``clk`` after the rise
     - ``enq_ready``, ``deq_ready`` and ``free_ready`` are high, and the held requests are
       accepted at this edge. No events are sent.

Initialisation writes every word of the macros, 2,048 words deep, refills the bypass FIFOs and
clears the active map, and most of its time is the sweep of the macros. An init command
(``CONTROL.INIT``) on an idle block accepts requests up to cycle 4 after the write's acceptance
cycle and again from cycle 2,343 (``BYPASS_DEPTH`` 32). With traffic in flight the command first
waits for every response, answer and event to be taken and for every outstanding cell to be freed.

``axi_rst_n`` lowers the AXI readies and valids as soon as it falls. The first AXI transfer is
accepted within 8 ``axi_clk`` cycles after it rises. A register reset returns the settings to
their defaults and leaves the core and its traffic running.

Scan
----

The block has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``) shifted at 100 MHz while
``scan_en`` is 1. ``scan_en`` is also the test enable of the block's clock gates and must be 0 in
functional mode. Every functional flop is a scan flop, and the six flops of the two reset
synchronizers stay off the chains. No chain mixes the two clock trees.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops each
     - ``scan_out``
   * - 0 to 2, 4, 5, 7 to 11, 13 to 15
     - ``clk``
     - 648
     - as shifted in
   * - 3 and 12
     - ``clk``
     - 649
     - inverted
   * - 6
     - ``axi_clk``
     - 240
     - as shifted in

The chains hold 9,962 flops. The scan flops of the kit have only an inverted output, so the data
inverts at every stage, and the scan shift check of run r10 sees chains 3 and 12, the two of odd
length, deliver it inverted. The order comes from the scan stage of the flow, which stitches by
location after a first global placement. The chains are shared between the trees in proportion to
their flops, each chain takes an upright strip of its tree's flops, down the strip's west half and
up its east half, and the strips are given to the scan pairs in the order of their pins along the
north edge. The routed netlist holds the order, and the scan shift check traces every chain from it.

Power and bumps
---------------

Power was analysed at TT (0.70 V, 25 C) with the activity of the sustained throughput workload
of the testbench, which moves 899.3 M cells/s each way. The figures are estimates, because the
kit's SRAM views are typical only and give the macros' power only as far as their Liberty states
it, and because the activity comes from a simulation without cell delays, which leaves glitch
power out.

.. list-table:: Power on the throughput workload at TT
   :header-rows: 1
   :widths: 70 30

   * - part
     - mW
   * - 8 x 2048x39, from Liberty
     - 20.6
   * - 8 x 2048x39, the specification's addition of 1.45 mW each
     - 11.6
   * - 11 x 128x64, from Liberty
     - 54.7
   * - macros
     - 86.9
   * - clock tree
     - 5.2
   * - registers
     - 9.8
   * - logic
     - 4.4
   * - block
     - 106.3

The macros take 82% of the block's power. The block is analysed for at most 3% static drop per
rail inside it, from the bump positions below. The top's drop down to those positions adds to it
and belongs to the top's share of the chip's limit.

.. list-table:: Static IR drop at TT, 106.3 mW
   :header-rows: 1
   :widths: 14 20 20 46

   * - rail
     - worst drop
     - share of 0.70 V
     - where
   * - VDD
     - 11.5 mV
     - 1.64%
     - head record macro 1 in the centre column, at (145.2, 194.4) in the die
   * - VSS
     - 14.7 mV
     - 2.10%
     - clock buffer of the enqueued-count macro in the west column, at (21.6, 125.8)

Each rail has a bump every 50 um in a square grid over the block, and the two grids are offset
by half a pitch in both directions. Each bump then moves in x to the centre of the nearest M9
strap of its rail and lands on it as a 1.6 um square, and the static IR analysis feeds the rail
at these points. Coordinates are in um from the lower-left corner of the core, which lies at
(2.16, 2.16) in the die.

.. list-table::
   :header-rows: 1
   :widths: 10 48 30 12

   * - rail
     - x
     - y
     - bumps
   * - VDD
     - 22.9, 76.9, 125.5, 174.1, 222.7, 276.7
     - 32.5 + 50k, k = 0 to 3
     - 24
   * - VSS
     - 52.6, 101.2, 149.8, 198.4, 252.4
     - 7.5 + 50k, k = 0 to 4
     - 25

The block has its own grid up to M9. Its M8 straps run east to west and its M9 straps north to
south, 1.6 um wide, one of each rail every 5.4 um. In die coordinates the VDD straps lie at 8.86 +
5.4k um and the VSS straps at 6.16 + 5.4k um, in x for M9 (k = 0 to 55) and in y for M8 (k = 0 to 38
for VDD, 0 to 39 for VSS). The M9 straps span the core from y = 2.151 to 219.249 um and are the
block's ``VDD`` and ``VSS`` pins. The top joins them on M9 only. It lands its bumps on them, as the
IR analysis assumes, and any M9 strap of the top that runs over the block must lie on a pin of the
same rail, with its position and width. The top's M9 straps can continue such a pin beyond the north
and south edges, and its M8 straps must stop at the outline and meet its M9 straps outside it,
because the block's own M8 straps fill M8 inside.

Keep-outs
---------

The abstract obstructs every layer from M1 to M9 over the whole outline, the 2.16 um margin
around the core included. The top places no cell and routes no signal or supply inside the
outline, apart from its bumps and its M9 straps on the block's supply pins. Signals reach the
pins from outside the outline on the pin's own layer, so the top must leave M4 free beside the
west and east pin groups and M5 beside the south and north ones. The block routes its signals on
M1 to M7 and needs no space outside its outline.

Views
-----

``make handoff RUN=NAME`` writes the views below to ``build/eco1/handoff/`` from the changed
database of release 1.1, to ``build/1100mhz/handoff/`` from the database of release 2.0 and to
``build/spares/handoff/`` from that of release 2.1 (``make handoff-1.1``, ``handoff-2.0`` and
``handoff-2.1`` write one of them), and ``make handoff-1.0 RUN=NAME`` writes those of release 1.0
to ``build/handoff/``. Either runs after ``make signoff``, whose outputs the checks read. Built views
are not kept in the repository. The build stops on a view that is missing, empty or fails its check.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``queue_manager.gds``
     - routed layout, with the SRAMs as empty cells under their LEF names
   * - ``queue_manager.lef``
     - abstract with the die's outline, signal pins, supply pins on M9 and obstructions over
       M1 to M7
   * - ``queue_manager_func_SS.lib``, ``_func_TT.lib``, ``_func_FF.lib``
     - timing models of the functional mode
   * - ``queue_manager_shift_SS.lib``, ``_shift_FF.lib``
     - timing models of the scan shift
   * - ``queue_manager.v``
     - routed netlist with scan stitched, without taps and fillers
   * - ``queue_manager_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed layout; the kit has one set of RC rules, so the three files
       are one extraction, equal to the sign-off's, dated with the GDS's fixed time
   * - ``queue_manager_func.sdc``, ``queue_manager_shift.sdc``
     - the block's constraints for the top, in ps, with ideal clocks and no drivers
   * - ``pin_order.txt``
     - every signal pin with its edge, its position along the edge and its layer
   * - ``loop_slack_SS.rpt``, ``loop_slack_FF.rpt``
     - dequeue loop slack through each of the eight next-pointer macros, on the sign-off's
       parasitics
   * - ``model_check.txt``
     - each model's port arcs against the sign-off's port paths, with the cause of every
       difference over 1 ps
   * - ``spare_list.tsv``
     - release 2.1 only: every spare and tie cell with its cell, place, orientation, group,
       region and tie net
   * - ``manifest.txt``
     - SHA-256 of each file, the release, the commit and the run

The check holds the abstract to the routed database: its size equals the die, every signal pin
lies on the edge and layer that ``pin_order.txt`` gives, M1 to M7 are obstructed over the whole
outline, and ``VDD`` and ``VSS`` are the block's M9 straps. The abstract is read back at a
generated top, one instance placed as a macro in a die 40 um larger on each side, with each
model loaded in turn, and its ports are routed globally and timed there. Each line of ``pin_order.txt``
gives the edge, the centre of the pin along it in um, the layer and the pin name, in order along
each edge, and the tables of this document are generated from the same pins by
``scripts/pin_table.py``. The LEF carries no antenna values.

For release 2.1 the check also holds ``spare_list.tsv`` to the routed database: the cells that
are new against release 2.0's final DEF are exactly those listed, each at its place and with its
cell and orientation, every input of a spare is on its group's tie net, which its group's
``TIELOx1`` alone drives, no output of a spare is connected, and every group has the same cells.
A list with one spare moved, one tie net swapped or one row missing fails the check.
