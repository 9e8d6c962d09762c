Runs
====

Each row is one flow run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the specification's uncertainty. Before the clock tree, clocks are ideal and
parasitics are estimated from placement, so the slack is an estimate. Hold, overflow and DRC
count are blank until the run reaches the stage that reports them. Figures that rest on the
typical-only SRAM views are estimates. From r07 on, the sign-off command's figures of each whole
run are also written to ``signoff.csv`` by its ``--record`` option.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells (synth / placed)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - before 08abe30
     - placement
     - 57,421 / 64,680
     - +40.1
     - 0
     -
     -
     -
     - 8,434
     - `r01 <r01_first_netlist.rst>`_
   * - r02
     - bb4c18d
     - placement
     - 51,045 / 57,090
     - +97.1
     - 0
     -
     -
     -
     - 7,459
     - `r02 <r02_bypass_depth.rst>`_
   * - r03
     - bb4c18d
     - detailed route
     - 51,045 / 57,090
     - +39.6
     - 0
     - +1.5
     - 0
     - 747
     - 7,459
     - `r03 <r03_first_route.rst>`_
   * - r04
     - aef2b5b
     - placement
     - 47,989 / 54,536
     - +16.8
     - 0
     -
     -
     -
     -
     - `r04 <r04_rtl_timing.rst>`_
   * - r05
     - a55aaee (flow of ae7414c)
     - sign-off
     - 47,989 / 56,490
     - +100.8
     - 0
     - +2.7
     - 0
     - 0
     - 8,347
     - `r05 <r05_first_signoff.rst>`_
   * - r06
     - 8041cf7
     - sign-off
     - 48,430 / 55,011
     - +90.1
     - 0
     - +7.1
     - 0
     - 0
     -
     - `r06 <r06_signoff_after_fixes.rst>`_
   * - r07
     - f518ee6 (RTL of fa40fde)
     - sign-off
     - 48,449 / 55,786
     - +130.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,398
     - `r07 <r07_frozen_outline.rst>`_
   * - r08
     - 77d9462 (RTL of fa40fde)
     - sign-off, SIGNOFF PASS
     - 48,449 / 55,786
     - +130.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,398
     - `r08 <r08_signed_off.rst>`_
   * - r09
     - 553f976 (RTL of fa40fde)
     - sign-off, SIGNOFF PASS
     - 48,449 / 54,427
     - +124.0
     - 0
     - +4.5
     - 0
     - 0
     - 8,341
     - `r09 <r09_placement_buffers.rst>`_
   * - r10
     - 83be553 (RTL of fa40fde)
     - sign-off, SIGNOFF PASS
     - 48,449 / 54,433
     - +124.0
     - 0
     - +12.3
     - 0
     - 0
     - 8,342
     - `r10 <r10_closure.rst>`_
   * - r11
     - 9a7e530 (RTL of fa40fde)
     - release 1.0, SIGNOFF PASS
     - 48,449 / 54,433
     - +124.0
     - 0
     - +12.3
     - 0
     - 0
     - 8,342
     - `r11 <r11_release.rst>`_
   * - r12
     - a3d90d6 (release 1.1 change on the routed r10 layout)
     - sign-off of release 1.1, SIGNOFF PASS
     - 48,034 / 54,447
     - +123.7
     - 0
     - +12.3
     - 0
     - 0
     - 8,343
     - `r12 <r12_eco1.rst>`_
   * - r13
     - 2a99ae9 (release 1.1 on the bench of r12)
     - release run of 1.0 and 1.1, SIGNOFF PASS for both
     - 48,449 / 54,433; 48,034 / 54,447
     - +124.0; +123.7
     - 0
     - +12.3; +12.3
     - 0
     - 0
     - 8,342; 8,343
     - `r14 <r14_release.rst>`_
   * - r14
     - 97ced22
     - release 1.1 (and 1.0 rebuilt), SIGNOFF PASS for both
     - 48,449 / 54,433; 48,034 / 54,447
     - +124.0; +123.7
     - 0
     - +12.3; +12.3
     - 0
     - 0
     - 8,342; 8,343
     - `r14 <r14_release.rst>`_
   * - r15
     - before 87f6077 (1.1 GHz grade, release 1.0's layout settings)
     - GDS; sign-off timing only, passed; window missed
     - 48,757 / 53,151 at placement
     - +25.7
     - 0
     - +11.4
     - 0
     - 0
     -
     - `r15 <r15_1100mhz_trials.rst>`_
   * - r16
     - 87f6077 (crossings repaired to the window)
     - sign-off, 27 passed, power and ir in error
     - 48,757 / 54,685
     - +45.1
     - 0
     - +11.7
     - 0
     - 0
     - 8,388
     - `r16 <r15_1100mhz_trials.rst>`_
   * - r17
     - 0ddd631 (release 2.0 layout)
     - sign-off of the 1.1 GHz grade, SIGNOFF PASS
     - 48,757 / 54,685
     - +45.1
     - 0
     - +11.7
     - 0
     - 0
     - 8,388
     - `r17 <r17_1100mhz.rst>`_
   * - r18
     - b826283
     - release 2.0 (and 1.0, 1.1 rebuilt), SIGNOFF PASS for all three
     - 48,449 / 54,433; 48,034 / 54,447; 48,757 / 54,685
     - +124.0; +123.7; +45.1
     - 0
     - +12.3; +12.3; +11.7
     - 0
     - 0
     - 8,342; 8,343; 8,388
     - `r18 <r18_release.rst>`_
   * - r19
     - ec56316
     - release 2.1, spare cells on release 2.0's routed database, SIGNOFF PASS
     - 48,757 / 54,685 and 1,020 spares
     - +7.1 (window in the constraints)
     - 0
     - +2.7
     - 0
     - 0
     - 8,505
     - `r19 <r19_spares.rst>`_
   * - r21
     - trial on ec56316's database
     - a new ``ID`` on spares, metal only; 8 sign-off checks passed (partial run)
     - 48,757 / 54,685 and 1,020 spares
     - +7.1 (window in the constraints)
     - 0
     - +2.7
     - 0
     - 0
     - 8,505
     - `r21 <r21_revision_trial.rst>`_
   * - r20
     - 4610843
     - release 2.1 (and 1.0, 1.1, 2.0 rebuilt), SIGNOFF PASS for all four
     - as r10, r12, r17 and r19
     - +124.0; +123.7; +45.1; +7.1
     - 0
     - +12.3; +12.3; +11.7; +2.7
     - 0
     - 0
     - 8,342; 8,343; 8,388; 8,505
     - `r20 <r20_release.rst>`_
   * - r22
     - parent of 1ed7876
     - release 2.2, the empty-dequeue count mended on release 2.1's spares, metal only; SIGNOFF PASS
     - 55,705 (the changed netlist) / 54,693 and 1,012 spares
     - +7.5 (window in the constraints)
     - 0
     - +2.5
     - 0
     - 0
     - 8,505
     - `r22 <r22_empty_count.rst>`_
   * - r23
     - 1ed7876
     - release 2.2 (and 1.0 to 2.1 rebuilt), SIGNOFF PASS for all five
     - as r10, r12, r17, r19 and r22
     - +124.0; +123.7; +45.1; +7.1; +7.5
     - 0
     - +12.3; +12.3; +11.7; +2.7; +2.5
     - 0
     - 0
     - 8,342; 8,343; 8,388; 8,505; 8,505
     - `r23 <r23_release.rst>`_
