r21: a trial metal-only change with the spares of release 2.1
===============================================================

Run r21 sets a new revision in ``ID`` on a copy of release 2.1's routed database, with a spare
gate and routing alone, to show that the set serves the change that every later fix carries.
``ID`` 0x514D0002 becomes 0x514D0003, so bit 0 reads 1 at address 0x000. ``make
spares-revision`` (4 threads, beside the release run r20) copies the patched sources and bench of
release 2.0 with the new constant into build/spares/revision/src, runs ``eco/revision.tcl`` on
release 2.1's database, and runs the sign-off's size, bench, gatesim, frozen, placement, goals,
rtl and slack checks of ``signoff/queue_manager_revision.toml``.

The change takes ``spare_g38_xor_0``, the nearest unused ``XOR2x1`` (18.0 um from the hold mux
of ``u_regs.r_data_q[0]``), after the script has traced the decode net ``_019670_`` to the
inverted outputs of all twelve bits of ``u_regs.ar_addr_q``::

    spare_g38_xor_0 XOR2x1_ASAP7_75t_R at 116.208 204.795, group tie net spare_g38_tie_lo
      A  spare_g38_tie_lo -> net32435
      B  spare_g38_tie_lo -> _019670_
      Y  unconnected -> revision_id_bit0
    _075281_/B2 net32435 -> revision_id_bit0
    routed length
      revision_id_bit0            18.07 um  2 pins
      net32435                    17.41 um  2 pins
      _019670_                    69.45 um  4 pins
      spare_g38_tie_lo            10.14 um  36 pins

Lines from the log::

    PASS  size         2 of 2 items passed, 30 s
    PASS  frozen       3 of 3 items passed, 159 s
    PASS  placement    4 of 4 items passed, 328 s
    PASS  bench        16 of 16 items passed, 467 s
    PASS  rtl          6 of 6 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 566 s
    PASS  slack        42 of 42 items passed, 597 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL queue_manager_revision (not signed off): 8 passed; not run: lock, design, ...

The frozen check holds the base layers, ports and pins to release 2.1 with 0 changes: no cell
was added, moved, removed or resized, and 4 nets were routed again. The rtl check proves all
9,970 registers and 117 outputs equal to the RTL with 0x514D0003. Run against the grade's own
sources (0x514D0002) the same check fails, and so did the gate-level runs of release 2.0's
synthesized netlist against the new bench in an earlier pass of this trial::

    FAIL  rtl          4 of 6 items passed, 199 s
            fail registers: 1 of 9970 registers' next states differ from the RTL: u_regs.r_data_q[0]
    ERROR cycle 2374: ID (0x000) reads 0x514d0002, expected 0x514d0003

.. list-table:: Timing, sign-off with the window
   :header-rows: 1

   * - figure
     - release 2.1 (r19)
     - with the change (r21)
   * - worst setup at SS, hold at FF (func, shift)
     - +7.1 ps; +2.7 ps, +11.8 ps
     - the same
   * - setup into ``u_regs.r_data_q[0]`` at SS
     - +218.0 ps
     - +141.7 ps
   * - hold into ``u_regs.r_data_q[0]`` at FF
     - +22.8 ps
     - +30.3 ps

The XOR and its two 18 um legs cost 76 ps on the worst path into ``r_data_q[0]``, within the
plan's 104 ps for a gate at 20 um. The decode net runs 69 um to group g38, since its driver
stands near groups g41 and g42. The first pass of this trial used release 2.0's synthesized
netlist as the sign-off's synthesis, whose gate-level runs then failed as above; a metal change
has no synthesis of its own, so the configuration names the changed netlist instead.

Not run: the sign-off's other checks (DRC, LVS, power, IR drop, equivalence against a new
synthesis), a read of ``ID`` with ``axi_rready`` held low for several cycles in the gate-level
bench (the bench's reads were not inspected for that), and a GDS of the change.
