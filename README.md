# Betony-QM queue manager

The queue manager keeps the cell lists of one egress traffic-manager slice of a 51.2 Tb/s
switch: 512 queues of four 400G ports over 16,384 cells of 256 bytes, whose data sits in the
neighbouring buffer block. Each queue is four interleaved sub-lists, one per next-pointer bank,
so the block takes one enqueue and one dequeue every cycle at 900 MHz. It is a flat ASAP7 block
of about 54,000 placed cells and 19 SRAM macros, floorplanned around its bank crossbar.

<img src="runs/r09_routed.png" alt="routed layout" width="480">

The routed layout of run r09. The eight next-pointer macros stand in one row, bank by bank,
each bank's two macros facing across the channel that holds its part of the crossbar. The tail
and count macros sit at the west with the enqueue pipeline, the head-record macros in the
centre with the dequeue loop, and the bypass FIFOs in the south strip.

## Targets

| target | specification | measured | commit, run |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.111 ns, uncertainty 30 ps, 5% OCV | +124.0 ps (func), sign-off, extracted | 553f976, r09 |
| hold at FF (and SS, TT) | uncertainty 8 ps | +4.5 ps (func and shift) | 553f976, r09 |
| sustained throughput, uniform queues and one queue | at least 855 M cells/s each way | 899.3 M cells/s each way in both runs | 553f976, r09 |
| latency without contention | enqueue address within 4 cycles, answer within 7 | 4 and 6 cycles (test=latency) | 553f976, r09 |
| outline | rectangle 1.4:1 from 56% starting utilization | die 310.176 x 221.400 um (1.401:1), core 305.856 x 217.080 um, 56.00% at the floorplan, fixed at RTL freeze | af7a816; 553f976, r09 |
| placed cells | about 50,000 | 54,427 (+8.9%) at BYPASS_DEPTH 32, the bound nearest the plan | 553f976, r09 |
| signal layers | M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, none on M8 or M9 | 553f976, r09 |
| static IR drop | 3% per rail | 1.64% VDD, 2.10% VSS at 106.3 mW (TT) | 553f976, r09 |
| SLVT share | at most 32% of cells | 7.6% | 553f976, r09 |
| loop slack through each next-pointer macro | none negative | worst setup +168.8 ps (bank 1 half 0, D3), worst hold +21.8 ps (bank 1 half 1), on the sign-off's parasitics | 553f976, r09 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | 553f976, r09 |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | 553f976, r09 |
| sign-off at both corners | SIGNOFF PASS | SIGNOFF PASS: 27 checks passed, none failed | 553f976, r09 |

Run r09 on 553f976 is signed off: `make signoff` from a fresh clone ended in SIGNOFF PASS, with
lock, frozen, antenna, rebuilt, levels, faults and record not applicable (lock because a fresh
clone has no locked limits beside it, where the working checkout's lock check passed, and
record because that run wrote the figures), and every one of the project's own checks passed.
r08 on 77d9462 was signed off too, with 55,786 placed cells; r09 keeps the placer's buffering
virtual and lands at 54,427. The SRAM views are typical only, so every figure that involves the
macros' timing or power is an estimate. No item is open, so signoff/pending is absent.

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
| signoff/ | the sign-off configuration, the specification's limits, and the open items (pending) when there are any |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

`make place` takes the RTL through synthesis, floorplan, pins, power grid, scan insertion and
placement into build/, and `make final` on through the clock trees and routing to the GDS.
`make ci` is the test command that CI runs: the reference model's tests, the bench and mutants
through sign-off, the flow through placement, equivalence of the placed netlist with the RTL,
the early sign-off and the floorplan check. `make signoff` rebuilds the block to GDS, runs the
whole sign-off with its figures recorded in runs/signoff.csv, and then `make checks`, the
project's own checks of what the sign-off command does not measure:

| target | check |
|---|---|
| `make targets` | starting utilization at the floorplan, utilization after routing, SLVT share, placed cell count, and the bench's enqueue and dequeue latency |
| `make loop-slack` | setup (SS) and hold (FF) through each of the eight next-pointer macros on the sign-off's parasitics; a macro with no path fails |
| `make scan-shift` | traces the 16 chains of the routed netlist and shifts a random pattern through all of them in simulation |
| `make four-state` | runs the RTL and both netlists from an all-X start through both resets and holds every valid and ready known afterwards |
| `make views` | writes the timing model of each corner, the LEF abstract and the pin order, and reads each back |

Each was seen to fail on a doctored input (a swapped chain link, a cut reset, a widened core, a
cut SPEF, a macro timing arc disabled, a missing file). `make model` runs the protocol models,
outside CI.

The sign-off command `signoff` is needed for `make ci` and `make signoff`, beside the
synthesis, layout, simulation and equivalence tools that tools/README.rst lists, and
OpenROAD, Yosys, Verilator and KLayout.
