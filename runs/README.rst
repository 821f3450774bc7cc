=========
Run table
=========

Each row is a run that decided something. Slacks are in ps at SS with the
grade applied (aged late derate, 35 ps setup and 8 ps hold uncertainty) in
the functional mode, unless the record says otherwise. Placement rows use
ideal clocks and placement parasitics. Hold is the worst at either corner
for the stage's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 8 7 7 8 7 8 10 18

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - 6bf76a1
     - detailed placement
     - +46.7
     - 0
     - +0.9
     - not run
     - not run
     - 60,614
     - 9,653 (cells, synthesis)
     - ``r01_first_synthesis.rst``
   * - r02
     - e899d1e
     - routed, ECO, GDS
     - +43.4
     - 0
     - +10.8
     - 0 (1,088 tracks over the adjusted capacity)
     - 0 (router)
     - 75,525
     - 11,791 (placed cells)
     - ``r02_tree_and_route.rst``
   * - r03
     - 1e04026
     - full sign-off
     - +43.4
     - 0
     - +10.8
     - 0
     - 6 (deck, M8.S.5)
     - 75,525
     - 11,791
     - ``r03_first_full_signoff.rst``
   * - r04
     - ebcbaf8
     - full sign-off, clean build
     - +43.3
     - 0
     - +10.8
     - 0
     - 0
     - 75,517
     - 9,809 (cells, sign-off)
     - ``r04_full_signoff.rst``
   * - r05
     - db8a332
     - routed, sign-off power, ir, grid, routing, drc
     - +31.7
     - 0
     - +9.5
     - 0 (1,088 tracks over the adjusted capacity)
     - 0
     - 75,512
     - 11,791 (placed cells)
     - ``r05_ir_m8.rst``
   * - r06
     - 1e8f4b9
     - routed, sign-off power, ir, grid, routing, drc, slack
     - +42.1
     - 0
     - +9.7
     - 0 (690 tracks over the adjusted capacity)
     - 0
     - 74,438
     - 11,635 (placed cells)
     - ``r06_ir_bump_map.rst``
   * - r07
     - 1e8f4b9 with the M8 of ebcbaf8
     - routed, sign-off power, ir, grid, routing, drc
     - +43.6
     - 0
     - +9.6
     - 0 (690 tracks over the adjusted capacity)
     - 0
     - 74,422
     - 11,634 (placed cells)
     - ``r07_ir_thin_m8.rst``
   * - r08
     - 1636e7f
     - design, bench and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r08_mutants.rst``
   * - r09
     - f3aa84a
     - routed, ECO, GDS, views
     - +74.7
     - 0
     - +9.8
     - not read
     - 0 (router)
     - 72,175
     - 11,508 (design area, final)
     - ``r09_synthesis_and_test_reset.rst``
   * - r10
     - e0b2daa
     - GDS and views, sign-off slack, electrical and crossings
     - +53.1
     - 0
     - +10.7
     - 0 (1,083 tracks over the adjusted capacity)
     - 0 (router)
     - 72,981
     - 9,556 (cells, own report)
     - ``r10_scan_order.rst``
   * - r11
     - f1ae577
     - release sign-off, clean build (``make signoff``)
     - +65.1
     - 0
     - +10.9
     - 0 (537 tracks over the adjusted capacity)
     - 0
     - 68,863
     - 9,246 (cells, sign-off)
     - ``r11_release_signoff.rst``
   * - r12
     - f1ae577
     - release bars on the build of r11
     - +65.1
     - 0
     - +10.9
     - 0 (537 tracks over the adjusted capacity)
     - 0
     - 68,863
     - 9,246 (cells, sign-off)
     - ``r12_release_bars.rst``
   * - r13
     - 16049d2, build of f1ae577
     - release bars with the record of r11
     - +65.1
     - 0
     - +10.9
     - 0 (537 tracks over the adjusted capacity)
     - 0
     - 68,863
     - 9,246 (cells, sign-off)
     - ``r13_release_bars.rst``
   * - r14
     - d07c7f3, RTL of 67f3e3d
     - mutant analyses at patience 3 and 10
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r14_mutant_analyses.rst``
   * - r15
     - 5da2eef, build of 67f3e3d
     - views: SDC per mode and corner, model against the block
     - +47.2 (flow's timer)
     - 0
     - +10.9 (flow's timer, FF)
     - not run
     - not run
     - not run
     - not run
     - ``r15_views_compare.rst``
   * - r16
     - 4011cf8
     - release 1.0.1 sign-off, clean build
     - +61.9
     - 0
     - +11.0
     - 0
     - 0
     - 69,427
     - 9,281 (cells, sign-off)
     - ``r16_release_101.rst``
   * - r17
     - 3c95696, build of r16
     - release bars of 1.0.1
     - +61.9
     - 0
     - +11.0
     - 0
     - 0
     - 69,427
     - 9,281 (cells, sign-off)
     - ``r17_release_bars_101.rst``
   * - r18
     - e444e78
     - release 1.1 sign-off: base and ECO of revision 1, clean build
     - +61.9
     - 0
     - +10.1
     - 0
     - 0
     - 69,468
     - 9,287 (cells, sign-off, ECO)
     - ``r18_release_11.rst``
   * - r19
     - 5077c43, build of r18
     - release bars of 1.1, both configurations
     - +61.9
     - 0
     - +10.1
     - 0
     - 0
     - 69,468
     - 9,287 (cells, sign-off, ECO)
     - ``r19_release_bars_11.rst``
   * - r20
     - fad28ab, build of r16
     - breakdown of release 1.0.1: cells, hold cells and power by class
     - +61.9
     - 0
     - +11.0
     - 0
     - 0
     - 69,427
     - 9,281 (cells, sign-off)
     - ``r20_cost_breakdown.rst``
   * - r21
     - b68a6a5 (trials t1 to t5 before it)
     - recovery trials, judged at global route; t1 and the last build routed, power, slack and electrical by the sign-off command
     - +47.6
     - 0
     - +11.1
     - 0
     - 0
     - 65,762
     - 9,096 (cells, layout)
     - ``r21_recovery_trials.rst``
   * - r22
     - 84b3fef
     - release 1.2 sign-off: base and ECO of revision 1, clean build
     - +47.6
     - 0
     - +11.1
     - 0
     - 0
     - 65,762
     - 9,096 (cells, sign-off; ECO 9,101)
     - ``r22_release_12.rst``
   * - r23
     - 07ae7e7, build of r22
     - release bars of 1.2, both configurations
     - +47.6
     - 0
     - +11.1
     - 0
     - 0
     - 65,762
     - 9,096 (cells, sign-off; ECO 9,101)
     - ``r23_release_bars_12.rst``
   * - r24
     - e56ad9d, df959e1
     - spare trials t1 to t4, routed; power, slack and electrical by
       sign-off
     - +43.7
     - 0
     - +10.9
     - 0
     - not run
     - 66,672
     - 9,189 (cells, layout, t4)
     - ``r24_spare_trials.rst``
   * - r25
     - b7eb4d0, fd1324e; revision 2 at 563ee3c
     - release 1.3 sign-off: base with spares, revisions 1 and 2, clean build
     - +43.7
     - 0
     - +10.9
     - 0
     - 0
     - 66,672
     - 9,189 (cells, sign-off; r1 9,195)
     - ``r25_release_13.rst``
   * - r26
     - 2c05960, 246cfa7, build of r25
     - release bars of 1.3, all three configurations
     - +43.7
     - 0
     - +10.9
     - 0
     - 0
     - 66,672
     - 9,189 (cells, sign-off; r1 and r2 9,195)
     - ``r26_release_bars_13.rst``
   * - r27
     - 87e5bb4
     - routing trials on r25's base (layer range set again, clock nets
       first, clock nets routed again off their range), then base,
       revision 1 and revision 2 to GDS with the fix; own clock report
     - +29.2 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - 0
     - 66,672
     - 9,189 (cells, layout)
     - ``r27_clock_layers.rst``
   * - r28
     - 94e4795; grade's configuration 61ef714
     - release 1.3.1 sign-off (base, revisions 1 and 2) and the 900 MHz
       grade's, clean build of all four; runs cut short by memory and
       started again on the same build
     - +43.7
     - 0
     - +10.8
     - 0
     - 0
     - 66,672
     - 9,189 (cells, sign-off; r2 9,195; grade 9,144 own report)
     - ``r28_release_131_14.rst``
   * - r29
     - 94e4795 build of r28
     - four more DRC draws of the base; the release runs of 1.3.1 were
       lost when the build machine stopped
     - not run
     - not run
     - not run
     - not run
     - 0
     - 66,672
     - not run
     - ``r29_release_bars_131.rst``
   * - r30
     - d2beff7, 710fb50 (run before r28)
     - 900 MHz grade trial 1: synthesis at 1,111 ps, routed; the
       sign-off's slack and electrical
     - +37.5 (sign-off)
     - 0
     - +10.5
     - 0
     - not run
     - 66,053
     - 9,144 (cells, layout)
     - ``r30_g900_trial.rst``
   * - r31
     - c9bef6b, fresh clone on a new machine
     - sign-off of release 1.3.1 (base, revisions 1 and 2) and release 1.4
       (the 900 MHz grade): clean build of all four and ``make signoff``
       with ``--record``
     - +43.7 (grade +37.5 at 1.111 ns)
     - 0
     - +10.8 (grade +10.5)
     - 0
     - 0
     - 66,672 (grade 66,053)
     - 9,189 (cells, sign-off; r1 and r2 9,195; grade 9,144)
     - ``r31_release_131_14.rst``
   * - r32
     - c9bef6b build of r31
     - release bars of 1.3.1 and 1.4, all four configurations; four more
       DRC draws of the base
     - +43.7 (grade +37.5)
     - 0
     - +10.8 (grade +10.5)
     - 0
     - 0
     - 66,672 (grade 66,053)
     - 9,189 (cells, sign-off; r1 and r2 9,195; grade 9,144)
     - ``r32_release_bars_131_14.rst``
   * - r33
     - 72414ce (stages of 0fc5f64)
     - first layout of the portrait derivative, routed; sign-off of the
       layout checks and the project's own checks
     - +47.8
     - 0
     - +10.6
     - 0 (613 edges over adjusted capacity, all with free tracks)
     - 0 (router)
     - 65,311
     - 9,065 (cells, sign-off)
     - ``r33_tall_trial.rst``
   * - r34
     - 3f332fd, fresh clone
     - sign-off of release 1.5 (base, revisions 1 and 2, the 900 MHz
       grade and the portrait derivative): clean build of all five and
       ``make signoff`` with ``--record``
     - +43.7 (grade +37.5 at 1.111 ns, derivative +47.8)
     - 0
     - +10.8 (grade +10.5, derivative +10.6)
     - 0
     - 0
     - 66,672 (grade 66,053, derivative 65,311)
     - 9,189 (cells, sign-off; r1 and r2 9,195; grade 9,144; derivative
       9,065)
     - ``r34_release_15.rst``
   * - r35
     - 3f332fd build of r34
     - release bars of 1.5, all five configurations
     - +43.7 (grade +37.5, derivative +47.8)
     - 0
     - +10.8 (grade +10.5, derivative +10.6)
     - 0
     - 0
     - 66,672 (grade 66,053, derivative 65,311)
     - 9,189 (cells, sign-off; r1 and r2 9,195; grade 9,144; derivative
       9,065)
     - ``r35_release_bars_15.rst``
   * - r36
     - c0d178c to 8fd8cbd
     - release 1.6: register-port reset mend, all five configurations laid
       out anew, ``make signoff`` with ``--record`` (base and revisions
       FAIL on stale pending rows of the power goal, grade and derivative
       OPEN)
     - +47.3 (grade +36.4 at 1.111 ns, derivative +49.4)
     - 0
     - +10.4 (revisions +6.7, grade +10.6, derivative +10.8)
     - 0
     - 0
     - report not kept (r37's rebuild: 65,880)
     - 9,150 (cells, sign-off; r1 and r2 9,157; grade 9,161; derivative
       9,149)
     - ``r36_release_16.rst``
   * - r37
     - 3fee368, fresh clone
     - sign-off of release 1.6: clean build of all five and ``make
       signoff`` with ``--record`` (all five OPEN)
     - +47.3 (grade +36.4 at 1.111 ns, derivative +49.4)
     - 0
     - +10.4 (revisions +6.7, grade +10.6, derivative +10.8)
     - 0
     - 0
     - 65,880 (grade 66,287, derivative 66,056)
     - 9,150 (cells, sign-off; r1 and r2 9,157; grade 9,161; derivative
       9,149)
     - ``r37_release_16_signoff.rst``
   * - r38
     - b44b107 on the build of r37
     - mutant check alone, tried again on base, revision 2, grade and
       derivative (25 of 30 each, cause unchanged)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r38_mutant_retry.rst``
   * - r39
     - 4745a06, new build machine
     - release 1.6.1: the tree step sizes the 16 bank clock leaves for the
       80 ps clock transition; clean build of all five and ``make
       signoff`` with ``--record`` (all five OPEN)
     - +48.3 (grade +37.3 at 1.111 ns, derivative +42.8)
     - 0
     - +9.9 (revisions +9.9, grade +11.2, derivative +10.8)
     - 0
     - 0
     - 65,879 (grade 66,547, derivative 65,767)
     - 9,144 (cells, sign-off; r1 and r2 9,150; grade 9,179; derivative
       9,144)
     - ``r39_clock_transition.rst``
