r08: signed off
===============

The checkout of 77d9462 was cloned afresh and built with ``make signoff`` at 8 threads, which took
54 minutes from synthesis to the last own check. Since r07 only the bench had changed (the AXI
master's response monitor), and the pending row of the record check had been removed. The RTL,
constraints and flow were those of r07, and the routed DEF came out byte-identical to r07's, so
every layout, timing, power and drop figure is r07's. Only the RTL simulation time differed.

Lines from the log::

    PASS  gatesim      24 of 24 items passed, 1969 s
    PASS  slack        42 of 42 items passed, 1603 s
    PASS  drc          3 of 3 items passed, 2750 s
    PASS  mutants      2 of 2 items passed, 2828 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS queue_manager: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The recorded figures equal those of r07 in ``signoff.csv``, so that file is unchanged. ``lock``
is not applicable in a fresh clone, which has no locked limits beside it; run in the working
checkout with ``--only lock``, it passed.

The project's own checks gave r07's results: every check passed but the placed cell count,
55,786 against 50,000 with a band of 10%, which stays open in ``signoff/pending``. The make
target therefore ended with an error after the sign-off command's pass. Mutants were 26 of 30
and 18 of 20, with the survivors of r07 (0, 1, 12, 29, 96 and 100), for the reasons given in the
record of r07.
