# Betony-QM queue manager

The queue manager keeps the cell lists of one egress traffic-manager slice of a 51.2 Tb/s
switch: 512 queues of four 400G ports over 16,384 cells of 256 bytes, whose data sits in the
neighbouring buffer block. Each queue is four interleaved sub-lists, one per next-pointer bank,
so the block takes one enqueue and one dequeue every cycle at 900 MHz, and release 2.0 at
1.1 GHz. It is a flat ASAP7 block of about 54,000 placed cells and 19 SRAM macros, floorplanned
around its bank crossbar.

<img src="runs/r10_floorplan.png" alt="floorplan of the routed block" width="640">

The routed block of run r10, with macro outlines, placed cells and pins; the global route's usage
map of the same run is [runs/r10_congestion.png](runs/r10_congestion.png). The eight next-pointer
macros stand in one row, bank by bank, each bank's two macros facing across the channel that
holds its part of the crossbar. The tail and count macros sit at the west with the enqueue
pipeline, the head-record macros in the centre with the dequeue loop, and the bypass FIFOs in
the south strip.

## Targets

The table gives release 1.0 as signed off in r10; release 1.1, the same layout with the
statistics clear added, release 2.0, the 1.1 GHz grade of release 1.1, release 2.1, release 2.0
with spare cells, and release 2.2, release 2.1 with the empty-dequeue count mended on those
spares, have their own tables below.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 1.111 ns, uncertainty 30 ps, 5% OCV | +124.0 ps (func), sign-off, extracted | 83be553, r10 |
| hold at FF (and SS, TT) | uncertainty 8 ps | +12.3 ps (func), +13.2 ps (shift) | 83be553, r10 |
| sustained throughput, uniform queues and one queue | at least 855 M cells/s each way | 899.3 M cells/s each way in both runs | 83be553, r10 |
| latency without contention | enqueue address within 4 cycles, answer within 7 | 4 and 6 cycles (test=latency) | 83be553, r10 |
| outline | rectangle 1.4:1 from 56% starting utilization; die at most 68,673 um2 | die 310.176 x 221.400 um = 68,673 um2 (1.401:1), core 305.856 x 217.080 um, 56.00% at the floorplan, fixed at RTL freeze | af7a816; 83be553, r10 |
| placed cells | about 50,000 | 54,433 (+8.9%) at BYPASS_DEPTH 32, the bound nearest the plan | 83be553, r10 |
| signal layers | M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, none on M8 or M9 | 83be553, r10 |
| static IR drop | 3% per rail | 1.64% VDD, 2.10% VSS at 106.3 mW (TT) | 83be553, r10 |
| SLVT share | at most 32% of cells | 7.6% | 83be553, r10 |
| loop slack through each next-pointer macro | none negative | worst setup +168.8 ps (bank 1 half 0, D3), worst hold +21.8 ps (bank 1 half 1), on the sign-off's parasitics | 83be553, r10 |
| bench coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | 83be553, r10 |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 | 83be553, r10 |
| sign-off at both corners | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, none failed, the lock and goals checks among them | 83be553, r10 |

Run r10 on 83be553 is signed off: `make signoff` from a fresh clone beside the project's
checkout ended in SIGNOFF PASS, with frozen, antenna, rebuilt, levels, faults and record not
applicable (record because that run wrote the figures), and all six of the project's own checks
passed. r10 closed hold at FF from +4.5 ps (r09) to +12.3 ps by an ECO stage on the routed
database that repairs hold on the sign-off's extraction; the record
[runs/r10_closure.rst](runs/r10_closure.rst) traces the cause and sets the flow's last slack
against the sign-off's, endpoint by endpoint. The SRAM views are typical only, so every figure
that involves the macros' timing or power is an estimate.

## Release 2.2

Release 2.2 is release 2.1 with the empty-dequeue count mended on the metal layers, with eight of
its spare cells. Releases 1.0 to 2.1 count in `EMPTY_DEQ_COUNT` a dequeue that follows a dequeue
of the same queue by one or two cycles and finds the queue empty only on the pops of dequeues
that a fatal error answered empty, which never happen; release 2.2 counts a dequeue only when its
queue held no cell, as the interface specifies (plan, Dequeue pipeline). Nothing else in the
function changes, and `ID` reads 0x514D0002 as in releases 1.1 to 2.1. The mend and 15 directed
cases in the bench's `test=ecc` are a patch on release 1.1's patched sources
(eco/empty_dequeue_count.patch). A stage on release 2.1's routed database (eco/empty_count.tcl,
`make empty-count`) connects two flops, two NOR2, an OAI21, an INV and two AO22 of the spare
group g30 in the dequeue loop, the flops on the gated clock leaves of the D4 and D5 registers,
and routes only the 17 nets whose pins changed. signoff/queue_manager_empty_count.toml holds it
to release 2.1's base layers, ports, pins, pin order and outline and proves the changed netlist
against the mended RTL.

<img src="runs/r22_change_block.png" alt="release 2.2 with the change boxed" width="640">

The routed block of run r22 with the eight taken spares boxed; the change up close, with its nets,
is [runs/r22_change_detail.png](runs/r22_change_detail.png).

| target | specification | release 2.2 (r22) |
|---|---|---|
| `EMPTY_DEQ_COUNT` behind a fatal error | a dequeue answered empty only because of the error is not counted | the 15 directed cases of `test=ecc` pass; 9 of them fail on release 2.1's RTL; 10 of 11 hand-made mutants of the mend killed, the survivor equivalent at the ports |
| release 2.1 kept | a metal-only change | frozen passed with 0 changes to base layers, ports, pins, pin order and outline; cells added, moved, removed and resized 0; abstract and pin order equal to release 2.1's (views check) |
| nets routed again | only those of the change | 17, each a net whose pins the change moved |
| function | the mended RTL | rtl check: 117 of 117 outputs and 9,972 of 9,972 registers proved |
| setup at SS, hold at FF | 0.909 ns, uncertainty 30 and 8 ps, with the window | +7.5 ps, +2.5 ps (func) on release 2.1's port path; the new flops +34.7 ps and +28.3 ps |
| `axi_clk` window at the top | the notes' window, held by a check | 60 ps lead and 80 ps lag in the sign-off's constraints; `make clocks` measures 63.8 and 96.5 |
| scan | taken flops off the chains, named | 9,964 flops on the 16 chains; the 2 taken flops and 100 spare flops off them, named by make scan-shift |
| spares left | listed for the next change | 1,012 in the spare list, the 8 taken in taken_spares.tsv |
| loop slack, power, static drop | none negative; against release 2.1 | +74.1 ps and +17.5 ps; 129.8 mW (5 uW more); 2.01% VDD, 2.57% VSS |
| bench coverage, mutants | 90% of lines and branches; 85% of all, 70% of control | 99.7%, 98.9%; 26 of 30, 18 of 20, the survivors of release 1.1 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, frozen, rtl and goals among them; six own checks passed |

Release 2.2 is commit 1ed7876, run r23 ([runs/r23_release.rst](runs/r23_release.rst)). `make
release RUN=r23` from a fresh clone beside the project's checkout ended in SIGNOFF PASS for all
five configurations under the release bars (29, 30, 30, 30 and 30 checks, each record check
against r10, r12, r17, r19 and r22), all six own checks passed on each database, and the views
of releases 1.1, 2.0, 2.1 and 2.2 were built and checked with manifests that name the release,
r23 and 1ed7876; no model was found looser than the sign-off. Releases 1.0 to 2.1 rebuilt file
for file as in r20, and release 2.2 as in r22. Its bench ran all 15 cases.

Every figure in the table comes from run r22 ([runs/r22_empty_count.rst](runs/r22_empty_count.rst)),
whose bench held the first 12 of the 15 cases. What the top must take (nothing at the pins; new
views and the two spare lists) is in the integration notes (doc/integration.rst, Release 2.2).

## Release 2.1

Release 2.1 is release 2.0 with spare cells in its base, so that a fix after tape-out can be
made on the metal layers alone. The function, RTL, bench, `ID`, ports, pins, pin order and
outline are release 2.0's, and so are the place, master and clock connection of each of its
cells. A stage on release 2.0's routed database (eco/spares.tcl, `make spares`) places 51
groups of 19 spare cells and a tie cell by query along the data flow, ties every input, routes
the tie nets and fills again. It is signed off by signoff/queue_manager_spares.toml, which
includes the grade's locked limits, uses the grade's constraints with the `axi_clk` window added
(constraints/spares/window.sdc), and freezes release 2.0's ports, pins, pin order, outline,
placement and clock tree. The plan's section Spare cells derives the cells, the group, the reach
and the count, and the design review's last section holds the faults found in release 2.0 and
in that plan.

<img src="runs/r19_spares.png" alt="release 2.1 with its spare groups" width="640">

The routed block of run r19 with its 51 spare groups boxed and named; one group up close, with
its tie net, is [runs/r19_spare_group.png](runs/r19_spare_group.png).

| target | specification | release 2.1 (r19) |
|---|---|---|
| spare cells | a set for metal-only changes, about 1% of the function's cells | 1,020 cells (969 spares, 51 ties) in 51 groups, 2.1% of the 48,757 synthesized cells; counted apart from the placed cells |
| reach | short wires at 1.1 GHz | every register within 28.65 um of a group (half within 11.2 um), and within the distance its setup slack pays for, down to 15 um; 225 registers with less than 88 ps are listed |
| `ID[15:0]` on metal | changeable | one XOR per changed bit on the hold mux of `u_regs.r_data_q`, with the decode of address 0x000 (`_019670_`); 4 XOR2 and 4 XNOR2 in the groups beside the read data. Trial (r21, `make spares-revision`): 0x514D0003 with one spare XOR and 4 nets, base layers unchanged, proved against the RTL, 24 gate-level runs passed |
| release 2.0 kept | no cell moved, removed or resized; ports, pins, pin order, outline | frozen passed; cells_added 1,020, cells_moved, removed, resized 0; abstract and pin order equal to release 2.0's (views check) |
| nets routed again | no more than the new nets need | 132: the 51 tie nets and 81 nets of release 2.0 moved to reach the spares' pins (open item below) |
| setup at SS, hold at FF | 0.909 ns, uncertainty 30 and 8 ps, with the window | +7.1 ps (func), +2.7 ps (func), +11.8 ps (shift); paths within one clock as in release 2.0 (+45.1, +12.1) |
| `axi_clk` window at the top | the notes' window, held by a check | 60 ps lead and 80 ps lag in the sign-off's constraints; `make clocks` measures 63.8 and 96.5 |
| scan | spare flops off the chains, named | 9,964 flops on the 16 chains; 102 spare flops off them, named by make scan-shift |
| loop slack through each next-pointer macro | none negative | worst setup +74.1 ps, worst hold +17.5 ps |
| power, leakage at TT | against release 2.0 | 129.8 mW and 2.545 mW, 1.3 uW and 0.1 uW more |
| static IR drop | 3% per rail | 2.01% VDD, 2.57% VSS |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks, frozen and goals among them; six own checks passed |

Release 2.1 is commit 4610843, run r20 ([runs/r20_release.rst](runs/r20_release.rst)). `make
release RUN=r20` from a fresh clone beside the project's checkout ended in SIGNOFF PASS for all
four configurations under the release bars (29, 30, 30 and 30 checks, each record check against
r10, r12, r17 and r19), all six own checks passed on each database, with the `axi_clk` window
of each release checked against the integration notes, and the views of releases 1.1, 2.0 and
2.1 were built and checked with manifests that name the release, r20 and 4610843. Releases 1.0,
1.1 and 2.0 rebuilt file for file as in r18, and release 2.1 as in r19.

Every figure in the table comes from run r19 ([runs/r19_spares.rst](runs/r19_spares.rst)), but
the trial change of run r21 ([runs/r21_revision_trial.rst](runs/r21_revision_trial.rst)). What
the top must change (nothing at the pins; the new views and the spare list) and how a
metal-only change uses the spare list are in the integration notes (doc/integration.rst,
Release 2.1).

## Release 2.0

Release 2.0 is the 1.1 GHz grade of release 1.1: the same RTL, bench and function, implemented
again from synthesis at `clk` 0.909 ns (1.1 GHz, `axi_clk` 550 MHz) for the same place at the
top. rtl/, tb/ and eco/clear_statistics.patch are locked, so the grade builds the patched
sources of release 1.1 in build/1100mhz with its own constraints (constraints/1100mhz, one file
per mode), its own layout settings (flow/grades/1100mhz.tcl) and the stage scripts of release
1.0, whose builds stay byte for byte those of r14. It is signed off by
signoff/queue_manager_1100mhz.toml, which includes the grade's locked limits and holds the
ports, pins, pin order and outline to release 1.1's routed block ([frozen]). The plan's section
1.1 GHz grade derives the budgets, the loop stages and the Vt plan; the design review's last
section holds the faults that a review of the plan at 0.909 ns found, each closed by the
implementation.

<img src="runs/r17_floorplan.png" alt="floorplan of the routed 1.1 GHz grade" width="640">

The routed grade of run r17, with macro outlines, placed cells and pins. The macro places are
those of release 1.0, since every loop stage and the crossbar's write data kept more than 60 ps
in the first trial at 0.909 ns; the placement and the clock tree are the grade's own.

| target | specification | release 2.0 (r17) |
|---|---|---|
| setup at SS 0.63 V 100 C | 0.909 ns, uncertainty 30 ps, 5% OCV | +45.1 ps (func), sign-off, extracted |
| hold at FF (and SS, TT) | uncertainty 8 ps | +12.1 ps (func), +11.7 ps (shift) |
| sustained throughput, uniform queues and one queue | at least 1,045 M cells/s each way, bench at 0.909 ns | 1,098.9 M cells/s each way in both runs |
| latency without contention | enqueue address within 4 cycles, answer within 7 | 4 and 6 cycles (test=latency at 0.909 ns) |
| outline, pins, pin order | release 1.1's; die at most 68,673 um2 | 68,673 um2; frozen passed; abstract and pin order equal to release 1.1's (views check) |
| placed cells | about 50,000, no padding | 54,685 (+9.4%) |
| signal layers | M1 to M7 | signals on M2 to M7 |
| static IR drop | 3% per rail, macros at 4.89 and 2.44 mW | 2.01% VDD, 2.57% VSS at 129.8 mW (TT) |
| SLVT share | at most 32% of cells | 10.8% |
| loop slack through each next-pointer macro | none negative at 0.909 ns | worst setup +74.1 ps (bank 2 half 1, D2), worst hold +17.4 ps (bank 1 half 0) |
| `axi_clk` window at the top | at least release 1.1's 40 ps lead and 78 ps lag | 63.8 ps lead, 96.5 ps lag |
| scan | every flop on the 16 chains | 9,964 flops, the two of the clear among them (make scan-shift) |
| bench coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20, the survivors of release 1.1 |
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, frozen and goals among them |

Release 2.0 is commit b826283, run r18 ([runs/r18_release.rst](runs/r18_release.rst)). `make
release RUN=r18` from a fresh clone beside the project's checkout ended in SIGNOFF PASS for all
three configurations under the release bars: release 1.0 with 29 checks, release 1.1 with 30
and release 2.0 with 30, each record check comparing the run with its recorded run (r10, r12,
r17). All six own checks passed on each database, and `make handoff` built and checked the views
of releases 1.1 and 2.0, with manifests that name the release, r18 and b826283. The layouts of
releases 1.0 and 1.1 are file for file those of r14, and release 2.0's those of r17.

Every figure in the table comes from run r17 on commit 0ddd631 ([runs/r17_1100mhz.rst](runs/r17_1100mhz.rst)),
which r18 rebuilt file for file; the first trials are r15 and r16
([runs/r15_1100mhz_trials.rst](runs/r15_1100mhz_trials.rst)).
What the top must change (clock, port budgets, the `axi_clk` window, power for its grid, scan)
is in the integration notes (doc/integration.rst, Release 2.0).

## Release 1.1

Release 1.1 is commit 97ced22, run r14 ([runs/r14_release.rst](runs/r14_release.rst)). It adds
the statistics clear: software can clear the statistics counters without stopping traffic,
which release 1.0 could do only by a core reset or an initialisation, both of which discard
every queued cell. The change was made as on a block that integration already holds. rtl/,
tb/, constraints/ and the flow up to the routed database of release 1.0 are unchanged, so `make`
still rebuilds release 1.0. The RTL and bench changes are a patch (eco/clear_statistics.patch)
applied to a copy under build/eco1/src, and the layout change is a scripted stage on the routed
database of release 1.0 (eco/eco1.tcl), signed off by its own configuration
(signoff/queue_manager_eco1.toml) with the same locked limits, a frozen table and its own goals.
The change's record is [runs/r12_eco1.rst](runs/r12_eco1.rst).

`make release RUN=r14` from a fresh clone of 97ced22 beside the project's checkout ended in
SIGNOFF PASS for both configurations. Release 1.0 passed with 29 checks, its record check
comparing the run with r10's figures in runs/signoff.csv. Release 1.1 passed under the release
bars with 30 checks, frozen among them (applicable and passing), and its record check compared
the run with r12's figures. All six own checks passed on each database, and `make handoff` built
and checked the 16 views of release 1.1 with a manifest that names release 1.1, the commit and
the run. The routed DEF of release 1.0 in that run is byte for byte the one that the commit of
r10 (83be553) builds.

| item | release 1.0 | release 1.1 |
|---|---|---|
| ports, pins, pin order, outline | as specified | unchanged (LEF abstract and pin order equal to release 1.0's) |
| `CONTROL` bit 1 | no function | `CLEAR`: a write of 1 clears `DROP_COUNT[0..3]`, `TRUNC_COUNT[0..3]`, `EMPTY_DEQ_COUNT`, `ECC_CORRECTED`, `ECC_UNCORRECTABLE` and `ECC_LAST`, and nothing else; reads 0 |
| `ID` | 0x514D0001 | 0x514D0002 |
| edge of `axi_clk` at its pin, against `clk` | 40 ps before to 79 ps after | 40 ps before to 78 ps after |
| cells | 54,433 placed | 14 added (two non-scan flops), none moved, removed or resized; 31 nets routed again |

| target | specification | release 1.1 (r14) |
|---|---|---|
| setup at SS | 1.111 ns, uncertainty 30 ps, 5% OCV | +123.7 ps (release 1.0: +124.0) |
| hold at FF | uncertainty 8 ps | +12.3 ps (func), +13.2 ps (shift), as release 1.0 |
| throughput each way | at least 855 M cells/s | 899.3 M cells/s |
| latency | enqueue 4 cycles, dequeue 7 | 4 and 6 cycles |
| die area | at most 68,673 um2 | 68,673 um2, unchanged |
| placed cells | about 50,000 | 54,447 (+8.9%) |
| static IR drop | 3% per rail | 1.64% VDD, 2.10% VSS at 106.3 mW (TT) |
| SLVT share | at most 32% | 7.6% |
| loop slack | none negative | +168.8 ps setup, +21.8 ps hold |
| coverage | 90% of lines and branches | 99.7%, 98.9% |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 |
| frozen and goals | ports, pins, outline, placement, clock tree kept; the change's own size | 0 changes; 14 cells added, 31 nets routed again, none moved, removed or resized |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars |

What the top must know of release 1.1 is in the integration notes (doc/integration.rst, Release
1.1): the ID, the narrower `axi_clk` window, the two non-scan flops, and which views changed.

## Release 1.0

Release 1.0 is commit 9a7e530, run r11 ([runs/r11_release.rst](runs/r11_release.rst)). `make
release RUN=r11` from a fresh clone beside the project's checkout ended in SIGNOFF PASS under the
sign-off's release bars with nothing open (29 checks passed, the record check among them, which
compared the run with r10's figures in runs/signoff.csv), all six own checks passed, and `make
handoff` built and checked all 16 views. The routed layout equals r10's.

| target | specification | release 1.0 (r11) |
|---|---|---|
| setup at SS | 1.111 ns, uncertainty 30 ps, 5% OCV | +124.0 ps |
| hold at FF | uncertainty 8 ps | +12.3 ps (func), +13.2 ps (shift) |
| throughput each way | at least 855 M cells/s | 899.3 M cells/s |
| latency | enqueue 4 cycles, dequeue 7 | 4 and 6 cycles |
| die area | at most 68,673 um2 | 68,673 um2 (310.176 x 221.400 um) |
| placed cells | about 50,000 | 54,433 (+8.9%) |
| static IR drop | 3% per rail | 1.64% VDD, 2.10% VSS at 106.3 mW (TT) |
| SLVT share | at most 32% | 7.6% |
| loop slack | none negative | +168.8 ps setup, +21.8 ps hold |
| coverage | 90% of lines and branches | 99.7%, 98.9% |
| mutants | 85% of all, 70% of control | 26 of 30, 18 of 20 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars |

The views are built by `make handoff RUN=NAME` after a sign-off, and the integration notes
(doc/integration.rst) describe them and how the top uses them. What stays open is listed below.

## Open items and known limits

The sign-off passes with nothing pending, so signoff/pending is absent. What it leaves open,
or what the project has not run, is listed here.

Mutants that survive (the draw passes its bars, 26 of 30 and 18 of 20 in run r10, with 2 more
of each proved equivalent). None of them can be told from the design by a test that drives and
watches only the ports within what the specification requires. The port traces of each, in all
twelve bench runs, were compared with the design's cycle by cycle on the r09 netlists.

| mutant | change | why no port-level test reaches it |
|---|---|---|
| 0, 29 | the single-error flag of the dequeue's and of bank 3's refill correction stuck at 0, so an error in one check bit reads as uncorrectable | The only error the ports can inject is through ECC_INJECT, which flips data bit 0, or data bits 0 and 1, of a freshly encoded word, and every write stores a whole codeword, so no test produces a check-bit error. |
| 1 | the forwarding of a free-list push to a read of the same word in the next cycle dropped (bank 1, macro B) | A dequeue reads only the head of a queued sub-list and a refill only the head of a free list, so such a read means that the buffer freed a cell that is queued or already free, a protocol error whose outcome the specification leaves undefined. |
| 12 | the register interface's reset synchronizer one stage shorter | The AXI readies rise one axi_clk cycle sooner after axi_rst_n is released. The specification bounds only the latest first transfer (within 8 axi_clk cycles), and a two-state simulation has no metastability. |
| 96 | the half that a bank's refill request names, in a cycle after a grant in which neither half can be refilled | No request is raised in that cycle, so only the address of the disabled macro differs; the port traces of all twelve bench runs equal the design's. |
| 100 | BRESP recomputed in every cycle | BRESP then differs only while BVALID is low, where AXI4-Lite and the specification leave it undefined. |

Release 1.1 (r12, r13 and r14) has the same six survivors, since the draw follows each
expression's own text and the patch changed none of theirs. What stays open for release 1.1:

- The sign-off's draw holds no mutant in the new logic, and neither does a second draw
  (`--seed 1`). On the bench of r12 that second draw caught only 24 of 30, under the bar of 85%,
  and 16 of 20 control mutants. Of its ten survivors, three (the init drain not waiting for an
  enqueue's response, one posted-write entry losing address bit 10, and a free list's busy flag
  clearing a cycle early) break rules of the specification, and the bench of 97ced22 has a case
  for each. That draw now catches 26 of 30 and 17 of 20. Its other seven survivors were traced
  by port traces, shadow checks beside the RTL and reasoning, with no formal proof. Four change
  nothing at the ports (the payload clock gate's enable, a check-bit error, a free-list push into
  a full FIFO, and a toggle that is right in every result cycle). Three change only what the
  specification leaves free (the empty events near the end of initialisation 17 to 19 cycles
  earlier, the refill threshold and so the choice of free cell, and `axi_arready` one cycle later
  after a read).
- The new logic was mutated by hand instead: 22 mutants of the command flop, the edge
  detector, the counters' clear terms, `ID` and the `CONTROL` read, run against the bench of
  r12. 17 were caught. Of the five survivors, one (a drop increment kept in the clear cycle) is
  caught by the bench of 97ced22, which checks that a truncation's `DROP_COUNT` and `TRUNC_COUNT`
  land on the same side of the clear edge. Four survive. A lost reset of either new flop can only add or
  remove a clear edge in the first cycle after a core reset, which the specification makes
  invisible. An edge detector replaced by the level, or firing on both edges, adds a second
  clear one or two cycles after the first. That moves only requests accepted one to four
  cycles before the clear edge, whose side the specification leaves free (7 to 1 cycles
  before it).
- The bench's two random runs of release 1.0 (seeds 1 and 2, each from a reset) are one run of
  two passes in release 1.1 (`+test=random +seed=1 +passes=2`, the second pass starting from
  an initialisation), because the sign-off takes at most 12 bench runs and the clear needed a
  run of its own (`test=clear`).
- The two new flops are not on the scan chains of release 1.1 (they are in release 2.0).
- The bench's back-to-back CLEAR writes reach their clear edges 8 `clk` cycles apart, as its
  register master issues them, not at the shortest spacing of three `axi_clk` cycles (6 `clk`
  cycles) that the interface allows.

What stays open for release 2.0:

- The views check waives one difference: in shift mode only, the models' setup arc at
  `enq_addr_ready` is 5.4 ps (SS) and 4.6 ps (FF) tighter than the block's worst path. With
  `scan_en` held at 1, the layout tool's model writer times this port's paths into two head
  registers of the enqueue response FIFO up to 10 ps slower than its own timer, so the arc ends
  there (safe side). Which arc inside the writer grows was not found. Where the layout tool's
  timer, which writes the models, reads a port path apart from the sign-off's, the check accepts
  a model that this leaves tighter than the sign-off by up to 12 ps and fails one that it leaves
  looser by more than 1 ps. The bound covers one AO32x1 arc at 0.49 fF on the hold path at
  `deq_evt_ready`, which the layout tool reads 10.1 ps faster than the sign-off's timer (run r17).
- The crossing window of releases 1.0 to 2.0 is met by repair in the flow, and their sign-off
  constraints do not hold it. `make clocks` fails a build whose measured window is narrower
  than its release's row in the integration notes (Clocks), and release 2.1 carries its window
  in its sign-off constraints. Neither measures the window in scan shift.
- The grade's placed cells (54,685, +9.4%) are close to the project's band of 10%, which the
  window's hold buffers nearly broke (r16).
- The mutant draw is that of release 1.1 (the same survivors); no draw was made on the grade's
  netlist, since the draw follows the RTL.

What stays open for release 2.1:

- The router moved 81 nets of release 2.0 by a few segments to reach the spares' pins, so the
  sign-off counts 132 nets routed again for 51 new ones. With every other net held in place it
  found no access to 7 spare pins, and the smallest set of nets that must move was not searched.
- The one metal-only change made with the spares is the trial of r21 (a new `ID`), signed off
  only in part (size, bench, gate-level simulation, frozen, placement, goals, rtl, slack), with
  no DRC, LVS or GDS of the change, and no read of `ID` with `axi_rready` held low.
- 225 registers have less than 88 ps of setup at SS and take a spare gate only from a group
  within 15 um, or with a faster cell; the stage lists them.
- The spare flops are not scan flops, so a change that uses one adds a flop that ATPG can
  neither set nor observe.
- The window of release 2.1 is 80 ps on the lag side, not release 2.0's 96 ps, because the scan
  input of `u_regs.aw_addr_q[10]` from `scan_in[6]` keeps 82.6 ps of hold at FF; `make clocks`
  measures the register crossings only.

What stays open for release 2.2:

- `ID` reads 0x514D0002 as in releases 1.1 to 2.1, so software cannot tell from it whether
  `EMPTY_DEQ_COUNT` counts the dequeues above; the revision recipe of the spares was not used,
  since the change asked for the count alone.
- The two flops that the change took are not scan flops, so ATPG can neither set nor observe
  them.
- The project's own equivalence run on the changed netlist gave no answer within 900 s and
  1800 s; the sign-off's rtl check is the proof.
- The sign-off's mutant draw holds no mutant of the new logic; 11 hand-made mutants stand in,
  and the one survivor (the fatal term without the core reset) rests on an argument, not a
  proof.
- The mended RTL takes `fatal` held off by the core reset, as `fatal_q` takes it, because the
  routed block holds the term only in that form.

The hand-off's SPEF files now carry the GDS's fixed time, so every view of a release rebuilds to
the same file, and the views check fails a SPEF with another date (seen on the views of release
1.1 from run r14).

Limits of the views and the checks:

- The kit's SRAM views are typical only. Every path, power figure and model arc through a macro
  is an estimate under the 10% derates of the constraints.
- No timing simulation with SDF has been run; the gate-level simulations run with zero delay.
- No ATPG has been run. The 16 scan chains are traced and flushed in simulation (`make
  scan-shift`), which shows shift only.
- The LEF abstract has been read back at a generated one-instance top only, not at a real
  chip top, and carries no antenna values.
- The project's own placed-cell check holds the count within 10% of the plan's 50,000, a band
  of the project's choosing, since the specification gives none.
- The clock-tree script balances whichever of clk and axi_clk arrives earlier; in every run so
  far axi_clk was the early one, so the branch that delays clk has not run.
- The flow's timer reads the full-adder carry arcs of FAx1 (given per input state in the
  library) slower than the sign-off's timer, by 9 ps on one arc and 47 ps over one adder chain in
  r10, so the flow's setup is pessimistic on such paths; hold agrees within 0.4 ps.
- The layout tool's model writer times two inputs of the gate in front of
  `u_status.u_event_fifo.valid_q` below their Liberty tables, so the models' hold arc at
  `deq_evt_ready` is 10 to 19 ps tighter than the block's (safe side). The views check accepts
  it only there, and tools/README.rst gives the details.
- The models turn the sign-off's bound on `rst_n` and `axi_rst_n`, a delay that ignores clock
  latency, into a recovery check that counts the clock tree, so those two ports read more
  optimistic at a top than in the block's sign-off.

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
| constraints/ | the functional and scan-shift constraints of releases 1.0 and 1.1, of the 1.1 GHz grade in constraints/1100mhz, and the `axi_clk` window that releases 2.1 and 2.2 add in constraints/spares |
| flow/, scripts/ | the layout scripts by stage, run by make, the layout settings of each grade (flow/grades) and the project's checks |
| tools/ | the tool commands, the synthesis script and their versions (see tools/README.rst) |
| signoff/ | the sign-off configurations of releases 1.0 to 2.2 and of the trial change of `ID`, the specification's limits, and the open items (pending) when there are any |
| eco/ | the patches of the RTL and bench of releases 1.1 and 2.2, the change stages on the routed databases of releases 1.0 (1.1) and 2.1 (2.2), the spare cells of release 2.1, their make rules and picture scripts |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

`make place` takes the RTL through synthesis, floorplan, pins, power grid, scan insertion and
placement into build/, and `make final` on through the clock trees, routing and the hold ECO to
the GDS of release 1.0. `make eco1` applies the patch of release 1.1 to a copy of the RTL and
bench, synthesizes it, runs the change stage on the routed database of release 1.0, writes the
GDS and proves the changed netlist against the patched RTL, all in build/eco1. The 1.1 GHz grade
(release 2.0) builds the same patched sources in build/1100mhz through the same stages with its
own constraints and settings: `make 1100mhz-place`, `make 1100mhz-final`, and any other target
of the flow with the prefix `1100mhz-`. `make spares` adds the spare cells of release 2.1 to the
grade's routed database in build/spares and writes its GDS and spare list, and the own checks
and views of release 2.1 run there with the prefix `spares-`. `make spares-revision` makes the
trial metal-only change of a new `ID` on a copy of it and runs part of the sign-off on it.
`make empty-count` applies the patch of release 2.2 after the clear patch to a copy of the RTL
and bench, runs its change stage on release 2.1's routed database and writes the GDS, the
remaining spare list and the list of taken spares in build/empty_count; its own checks and views
run there with the prefix `empty-count-`.

`make ci` is the test command that CI runs: the reference model's tests, the lock, design,
bench, coverage and mutant checks of the sign-off on the patched RTL and bench of release 2.2,
the flow of release 1.0 through placement, equivalence of the placed netlist with the RTL, the
early sign-off and the floorplan check, and then the lock, design and bench checks of the 1.1 GHz
grade (its bench runs at 0.909 ns), the grade's flow through placement, and the lock and design
checks of release 2.1's configuration. Since rtl/ and tb/ of release 1.0 no longer change and
release 2.2's copy differs from them only by the clear and the mend, CI no longer runs the
design, bench, coverage and mutant checks on the sources of releases 1.0 and 1.1. Those checks
remain in `make signoff-ci`, `make eco1-signoff-ci` and the whole sign-offs (`make signoff-1.0`,
`make signoff-1.1`).

`make signoff` runs `make signoff-1.0`, `make signoff-1.1`, `make signoff-2.0`, `make
signoff-2.1` and `make signoff-2.2`. The first rebuilds release 1.0 to GDS and runs the whole sign-off of
signoff/queue_manager.toml, the second makes the change and runs the sign-off of
signoff/queue_manager_eco1.toml, the third builds the 1.1 GHz grade and runs the sign-off of
signoff/queue_manager_1100mhz.toml, the fourth adds the spare cells and runs the sign-off of
signoff/queue_manager_spares.toml, and the fifth makes the change of release 2.2 and runs the
sign-off of signoff/queue_manager_empty_count.toml. Each records its figures in runs/signoff.csv and then runs the
project's own checks of what the sign-off command does not measure (`make checks`, and the same
checks on build/eco1, build/1100mhz, build/spares and build/empty_count), and draws its pictures. Release 1.0 also writes the flow's timing against the sign-off's (`make
timing-table`):

| target | check |
|---|---|
| `make targets` | starting utilization at the floorplan, utilization after routing, SLVT share, placed cell count (spare cells counted apart), and the bench's enqueue and dequeue latency |
| `make loop-slack` | setup (SS) and hold (FF) through each of the eight next-pointer macros on the sign-off's parasitics; a macro with no path fails |
| `make scan-shift` | traces the 16 chains of the routed netlist and shifts a random pattern through all of them in simulation; names every flop off the chains (spare flops by the spare list, flops that a change took from the spares, reset synchronizers) and fails on any other |
| `make four-state` | runs the RTL and both netlists from an all-X start through both resets and holds every valid and ready known afterwards |
| `make views` | writes the hand-off views into build/handoff and checks them: each timing model against the sign-off's port paths, read back at a generated top, the LEF abstract against the routed database, the fixed dates of the GDS and the SPEF, and the spare lists of releases 2.1 and 2.2 (with the spares that the change took) against the database |
| `make clocks` | insertion delay of both clocks at SS, TT and FF, their skew at the crossing registers and the spread at the port registers; fails when the `axi_clk` window is narrower than the release's row in the integration notes |

Each was seen to fail on a doctored input (a swapped chain link, a cut reset, a widened core, a
cut SPEF, a macro timing arc disabled, a moved pin, a loosened model, a clock that reaches no
register, a GDS or a SPEF with the time of writing, a missing file, and release 1.0's layout
timed at 0.909 ns for the loop's forwarded paths, spare lists with a row moved, dropped or on
another tie net, a spare taken by no net and release 2.2's spares without the taken list, a
model 8 ps looser than the sign-off where the layout tool agrees with it, and a clocks summary
with its lag doctored to 70 ps). `make model` runs the protocol models, outside CI.

`make handoff RUN=NAME` builds and checks the views of releases 1.1, 2.0, 2.1 and 2.2 after a
sign-off and adds to each a manifest with each file's SHA-256, the release, the commit and the
run; the views of release 2.0 must have release 1.1's abstract and pin order, those of release
2.1 release 2.0's, and those of release 2.2 release 2.1's; `make handoff-1.0 RUN=NAME`
does the same for release 1.0. The integration notes (doc/integration.rst, Views) list the
files, which are not kept in the repository. `make release RUN=NAME` runs the five sign-offs
with their release bars, comparing the figures with runs/signoff.csv instead of recording them,
and then `make handoff`.

The sign-off command `signoff` is needed for `make ci` and `make signoff`, beside the
synthesis, layout, simulation and equivalence tools that tools/README.rst lists, and
OpenROAD, Yosys, Verilator and KLayout.
