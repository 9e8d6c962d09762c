# Betony-QM queue manager

The queue manager keeps the cell lists of one egress traffic-manager slice of a 51.2 Tb/s
switch: 512 queues of four 400G ports over 16,384 cells of 256 bytes, whose data sits in the
neighbouring buffer block. Each queue is four interleaved sub-lists, one per next-pointer bank,
so the block takes one enqueue and one dequeue every cycle at 900 MHz. It is a flat ASAP7 block
of about 55,000 placed cells and 19 SRAM macros, floorplanned around its bank crossbar.

<img src="runs/r05_routed.png" alt="routed layout" width="480">

The routed layout of run r05. The eight next-pointer macros stand in one row, bank by bank,
each bank's two macros facing across the channel that holds its part of the crossbar. The tail
and count macros sit at the west with the enqueue pipeline, the head-record macros in the
centre with the dequeue loop, and the bypass FIFOs in the south strip.

## Targets

| target | specification | measured | commit, run |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.111 ns, uncertainty 30 ps, 5% OCV | +90.1 ps (func), sign-off, extracted | 8041cf7, r06 |
| hold at FF (and SS, TT) | uncertainty 8 ps | +7.1 ps (func), +11.2 ps (shift) | 8041cf7, r06 |
| sustained throughput, uniform queues and one queue | at least 855 M cells/s each way | 899.3 M cells/s each way in both runs | fa40fde, CI bench through sign-off |
| latency without contention | enqueue address within 4 cycles, answer within 7 | 4 and 6 cycles (test=latency) | 310cdb5, bench |
| outline | rectangle 1.4:1 from 56% starting utilization | die 308.7 x 221.9 um (1.39:1), core 304.3 x 217.6 um; not frozen | a55aaee, r05 |
| placed cells | about 50,000 | 55,011 at BYPASS_DEPTH 32, the bound nearest the plan | 8041cf7, r06 |
| signal layers | M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, none on M8 or M9 | a55aaee, r05 |
| static IR drop | 3% per rail | 1.59% VDD, 1.94% VSS at 106 mW (TT) | a55aaee, r05 |
| SLVT share | at most 32% of cells | 4.3% | 8041cf7, r06 (place stage) |
| loop slack through each next-pointer macro | none negative | worst +110.3 ps (bank 3 half 0), flow estimate before extraction | 8041cf7, r06 |
| bench coverage | 90% of lines and branches | passed | 8041cf7, r06 |
| sign-off at both corners | SIGNOFF PASS | not reached: gatesim fails 3 of 24 runs | 8041cf7, r06 |

The design is not signed off. In r06 every timing, layout and RTL check that had finished
passed, and the gate-level simulation failed in three runs, where a queue is left active after
its last cell left; the cause is not found yet. The routing and IR checks of r06 passed, and its
DRC and mutant checks had not finished when this page was written, so the layer and IR rows
give r05's figures, on the RTL before the empty-dequeue fix. The SRAM views are typical only,
so every figure that involves the macros' timing or power is an estimate.
Open items are listed in signoff/pending.

## RTL freeze

RTL freeze is declared on the RTL of commit fa40fde, which is unchanged since. The outline was
fixed from that RTL's synthesized netlist (48,449 cells, 6,996 um2, with 30,186 um2 of macros)
at 56% starting utilization in a 1.4:1 die: die 310.176 x 221.400 um, core 305.856 x 217.080 um,
2.16 um inside the die. The derivation is in the plan (Floorplan), and the floorplan script holds
these numbers, so a later netlist moves the utilization and not the outline. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The design is one flat level, so flat timing across a hierarchy does not apply to it: the
sign-off's timing already covers the whole block.

## Repository

| folder | contents |
|---|---|
| doc/ | the specification (plan), the interface, integration notes, the design review table and the protocol models |
| rtl/, models/ | the RTL, one module per file, and the simulation models of the macros and the clock gate |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the Murphi protocol models |
| tests/ | tests of the reference model, and inputs that the project's checks are shown to fail on |
| constraints/ | the functional and scan-shift constraints |
| flow/, scripts/ | the layout scripts by stage, run by make, and the floorplan check |
| tools/ | the tool commands, the synthesis script and their versions (see tools/README.rst) |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

`make place` takes the RTL through synthesis, floorplan, pins, power grid, scan insertion and
placement into build/, and `make final` on through the clock trees and routing to the GDS.
`make ci` is the test command that CI runs: the reference model's tests, the bench and mutants
through sign-off, the flow through placement, equivalence of the placed netlist with the RTL,
the early sign-off and the floorplan check. `make signoff` rebuilds the block to GDS and runs
the whole sign-off. `make model` runs the protocol models, outside CI.

The sign-off command `signoff` is needed for `make ci` and `make signoff`, beside the
synthesis, layout, simulation and equivalence tools that tools/README.rst lists, and
OpenROAD, Yosys, Verilator and KLayout.
