Runs
====

Each run of the flow that decided something has a record in this folder, and
a row in the table below. Setup timing is at the slow corner in the
functional mode, and hold at the fast corner. Up to detailed placement the
clocks are ideal, and later rows time the built tree. Parasitics are
estimated from the placement or the global route, except in rows that name
an extraction. Area is the standard-cell area, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - `01_first_synthesis <01_first_synthesis.rst>`_
     - 0e15bec
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 571,634
   * - `02_power_grid_stall <02_power_grid_stall.rst>`_
     - 0e15bec
     - power grid, stopped after 900 s, then complete
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 646,560
   * - `03_placement_timing <03_placement_timing.rst>`_, no setup repair
     - 0e15bec
     - detailed placement
     - -6.98
     - -867.0
     - not run
     - not run
     - not run
     - 647,380
   * - `03_placement_timing <03_placement_timing.rst>`_, setup repair
     - 0e15bec
     - detailed placement
     - -2.98
     - -647.5
     - not run
     - not run
     - not run
     - 692,555
   * - `04_constraint_checks <04_constraint_checks.rst>`_
     - 0e15bec
     - scan chains, early sign-off PARTIAL
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 647,322
   * - 05, see `03_placement_timing <03_placement_timing.rst>`_
     - 9b0c421
     - detailed placement
     - -1.30
     - -31.2
     - not run
     - not run
     - not run
     - 703,984
   * - `05_band_depth <05_band_depth.rst>`_, run 06
     - 4b05570
     - detailed placement
     - -2.85
     - -269.0
     - not run
     - not run
     - not run
     - 705,809
   * - `07_clock_tree <07_clock_tree.rst>`_
     - 4b05570
     - clock tree, before repair
     - -2.77
     - -356.9
     - -0.73
     - not run
     - not run
     - 705,809
   * - `08_global_route_overflow <08_global_route_overflow.rst>`_
     - d88034d
     - global route, stopped on overflow
     - -0.70
     - -12.0
     - 0.05
     - 4,266
     - not run
     - 754,570
   * - `09_band_split <09_band_split.rst>`_
     - 9465e94
     - global route, 325 overflow in tiles with capacity
     - -0.16
     - -0.16
     - 0.05
     - 4,034
     - not run
     - 731,244
   * - `10_first_route <10_first_route.rst>`_, extracted at sign-off
     - 2c731d2
     - detailed route (4 passes), fill and GDS, before the ECO
     - -1.02
     - -27.5
     - -0.25
     - 940 (3 in tiles with capacity)
     - 829 router markers
     - 758,804
   * - `11_timing_eco <11_timing_eco.rst>`_, repair on extracted parasitics
     - 2c731d2
     - ECO repair; its detailed route stopped on DRT-1010, then on 529,268 markers
     - 0.009 before routing
     - 0.0 before routing
     - 0.051 before routing
     - not run
     - not run
     - 759,000
   * - `12_route_study <12_route_study.rst>`_, channel buffers, Metal2 at 0.65
     - 2c731d2
     - detailed route, 2 passes (study)
     - 0.05 at global route
     - not timed
     - -0.08
     - 81 (3 in tiles with no capacity)
     - 3,230 after pass 1
     - not measured
   * - `13_eco <13_eco.rst>`_, extracted in sessions of their own
     - 2c731d2 (database), 4b9759f (stage)
     - ECO repair, route of 1,234 changed nets (9 passes), fill
     - -1.21
     - -5.77
     - 0.08
     - not recorded
     - 692 router markers
     - 768,194
   * - `14_frozen_route <14_frozen_route.rst>`_, detailed route, extracted
     - 62bcea2
     - detailed route, fill and GDS, before the ECO
     - -1.89
     - -20.2
     - 0.02
     - 45 (none in tiles with no capacity)
     - 0 router markers
     - not recorded
   * - `14_frozen_route <14_frozen_route.rst>`_, first ECO, extracted at sign-off
     - 788dbcb
     - ECO, fill and GDS, whole sign-off
     - -0.474
     - -0.96
     - 0.085
     - 45 (none in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 783,487
   * - `14_frozen_route <14_frozen_route.rst>`_, second ECO, extracted at sign-off
     - ba47687
     - ECO with 0.5 ns setup margin, fill and GDS, whole sign-off
     - -0.257
     - -0.67
     - 0.089
     - 45 (none in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 783,982
   * - `15_closure <15_closure.rst>`_, detailed route, extracted
     - 9a08e2e
     - detailed route and fill, before the ECO
     - +0.445
     - 0.00
     - 0.094
     - 61 (none in tiles with no capacity)
     - 0 router markers
     - 774,281
   * - `15_closure <15_closure.rst>`_, ECO round 1, extracted at sign-off
     - 9a08e2e
     - ECO, fill and GDS, whole sign-off
     - +0.445
     - 0.00
     - 0.094
     - 61 (none in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 774,317
   * - `16_revision_a <16_revision_a.rst>`_, detailed route, extracted
     - 3368296
     - detailed route and fill, before the ECO
     - -0.093
     - -0.093
     - 0.010
     - 57 (none in tiles with no capacity)
     - 0 router markers
     - not recorded
   * - `16_revision_a <16_revision_a.rst>`_, ECO round 1, extracted at sign-off
     - 5ab8a63 (layout), a89c052 (sign-off)
     - ECO, fill and GDS, whole sign-off, SIGNOFF PASS
     - +0.418
     - 0.00
     - 0.091
     - 57 (none in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 775,369
   * - `17_revision_b <17_revision_b.rst>`_, revision B, ECO round 1, extracted at sign-off
     - 8e18e9f (ECO), ed315b0 (sign-off)
     - ECO, fill and GDS, whole sign-off, SIGNOFF FAIL (two electrical misses)
     - +0.040
     - 0.00
     - 0.062
     - 52 (5 in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 772,650
   * - `18_release <18_release.rst>`_, revision A, clean clone, extracted at sign-off
     - 77df975
     - ``make signoff`` from synthesis to GDS, whole sign-off, SIGNOFF PASS, then ``--release``, SIGNOFF PASS
     - +0.418
     - 0.00
     - 0.091
     - 57 (none in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 775,369
   * - `18_release <18_release.rst>`_, revision B, clean clone, ECO round 1, extracted at sign-off
     - 77df975
     - ``make signoff``, whole sign-off: 29 checks pass, ``record`` fails on run 17's figures; then ``--record`` and ``--release``
     - +0.130
     - 0.00
     - 0.097
     - 53 (5 in tiles with no capacity)
     - 0 router markers, 0 DRC markers
     - 772,686
   * - `18_release <18_release.rst>`_, both revisions, second clean clone
     - d2ae084
     - ``make signoff``: both revisions identical to the first clean build, SIGNOFF PASS for both, own checks pass
     - +0.418, +0.130
     - 0.00
     - 0.091, 0.097
     - 57, 53
     - 0 router markers, 0 DRC markers
     - 775,369, 772,686
   * - `19_release_1_0_1 <19_release_1_0_1.rst>`_, both revisions, clean clone, extracted at sign-off
     - 5499e58
     - ``make signoff``: both layouts identical to run 18's, SIGNOFF PASS for both, own checks pass with the new hand-off check
     - +0.418, +0.130
     - 0.00
     - 0.091, 0.097
     - 57, 53
     - 0 router markers, 0 DRC markers
     - 775,369, 772,686
   * - `20_tree_trial <20_tree_trial.rst>`_, revision A, planned ``fabric_clk`` tree, estimated
     - c9e3ee7
     - tree stage and first global route of run 18's placement, trial only
     - +0.008 at the tree stage, -0.786 at global route
     - not noted
     - +0.119, +0.097
     - 68
     - not routed
     - tree cells 40,911
   * - `21_tree_trials <21_tree_trials.rst>`_, runs 21 to 23, revisions A and B, planned tree with own clusters and spines
     - 06adc22
     - tree stage and first global route of run 18's placements, trials only
     - +0.007 and -0.290 at the tree stage, -0.968 and -0.965 at global route
     - not noted
     - +0.121 and +0.119, +0.091 and +0.102
     - 38, 11
     - not routed
     - tree cells 21,822, 21,234
   * - `24_tree_flow <24_tree_flow.rst>`_, revision A, planned ``fabric_clk`` tree through routing and the ECO, extracted at sign-off
     - c37885e
     - ``make final CTS_STAGE=cts_planned`` from the tree stage on run 18's placement, sign-off groups corners, parasitics, slack, clocks, electrical and power
     - +0.114
     - 0.00
     - 0.105
     - 39, 42 (none in tiles with no capacity)
     - 0 router markers
     - 729,035
   * - `25_clock_trees <25_clock_trees.rst>`_, both revisions, planned ``fabric_clk`` tree, clean clone, extracted at sign-off
     - 332afd8
     - ``make signoff``: SIGNOFF PASS for both but ``record`` (release 1.0.1's figures), own checks pass but revision B's clock report (``sample_clk`` mean insertion 1.030 ns against 1.022 ns) and layout targets (clock gate copies counted, found later); figures then recorded
     - +0.399, +0.082
     - 0.00
     - 0.105, 0.106
     - 39, 41 (1 in a tile with no capacity in B)
     - 0 router markers, 0 DRC markers
     - 728,222, 724,377
   * - `26_release_1_1 <26_release_1_1.rst>`_, both revisions, clean clone, extracted at sign-off
     - 1d6416a
     - ``make signoff``: both layouts identical to run 25's, SIGNOFF PASS for both with ``record`` matching, own checks as in run 25
     - +0.399, +0.082
     - 0.00
     - 0.105, 0.106
     - 39, 41
     - 0 router markers, 0 DRC markers
     - 728,222, 724,377
   * - `27_sample_tree_layers <27_sample_tree_layers.rst>`_, both revisions, planned ``sample_clk`` tree, clock layer range, extracted at sign-off
     - 50b7366
     - revision A from the tree stage on run 26's placement, revision B from revision A's final database; SIGNOFF PASS for both with the figures then recorded, own checks pass but revision B's clock report (SRAM lead 1.223 ns at transform bank 1)
     - +0.520, +0.195
     - 0.00
     - 0.096, 0.089
     - 38, 18 (1 in a tile with no capacity in B)
     - 0 router markers, 0 DRC markers
     - 726,945, 725,332
   * - `28_release_1_1_1 <28_release_1_1_1.rst>`_, both revisions, clean clone, extracted at sign-off
     - eb3a706
     - ``make signoff``: both layouts identical to run 27's, SIGNOFF PASS for both with ``record`` matching, own checks pass but revision B's clock report and estimate against extraction (both in signoff/pending)
     - +0.520, +0.195
     - 0.00
     - 0.096, 0.089
     - 38, 18
     - 0 router markers, 0 DRC markers
     - 726,945, 725,332
   * - `29_spare_builds <29_spare_builds.rst>`_, both revisions, first builds with spare cells (runs 29 and 30), the flow's own extraction
     - working copies; dca58b4 holds their fixes
     - run 29: revision A to GDS, revision B to GDS with its last stages run outside make; run 30: revision A to global route, then stopped
     - +0.451, +0.037
     - 0.00
     - 0.108, 0.090
     - 15, 7
     - 0 router markers
     - 743,763, 739,952
   * - `31_spare_candidate <31_spare_candidate.rst>`_, revision A, clean clone, extracted at sign-off
     - bcae6ce
     - ``make signoff``: revision A signed off, SIGNOFF FAIL on ``scan_en`` slew (4 pins, 2.679 ns against 2.507) and the record; revision B stopped at its tree stage
     - +0.500
     - 0.00
     - 0.070
     - 65
     - 0 router markers, 0 DRC markers
     - 743,265
   * - `32_spare_build <32_spare_build.rst>`_, both revisions, clean clone, extracted at sign-off
     - 496b4ed
     - ``make signoff``: SIGNOFF FAIL for both on the record only (then written from these layouts, SIGNOFF PASS for both), own checks pass but the estimate against extraction on both and the hand-off check (corrected after the run)
     - +0.388, +0.338
     - 0.00
     - 0.100, 0.095
     - 73, 10
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - `33_release_1_2 <33_release_1_2.rst>`_, both revisions, clean clone, extracted at sign-off
     - e041aad
     - ``make signoff``: release build of 1.2, run 32's layouts rebuilt byte for byte, SIGNOFF PASS for both with the record matching, own checks pass but the estimate against extraction on both (signoff/pending)
     - +0.388, +0.338
     - 0.00
     - 0.100, 0.095
     - 73, 10
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - `34_steppings <34_steppings.rst>`_, steppings A1 and B1 on run 32's layouts, working copy, extracted at sign-off
     - working copies between fcc50ae and the commit that holds its record
     - ``make steppings`` in four tries; last try: SIGNOFF PASS for A1, and for B1 once its rerouted-net goal went from 60 to 100 (63 counted)
     - +0.363, +0.160
     - 0.00
     - 0.100, 0.095
     - not routed globally again (only the 39 touched nets)
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - `35_release_1_3 <35_release_1_3.rst>`_, both revisions and steppings A1 and B1, clean clone, extracted at sign-off
     - 2e61feb
     - ``make signoff``: release build of 1.3, run 33's layouts and run 34's steppings rebuilt byte for byte, SIGNOFF PASS for all four with the record matching, own checks pass but the estimate against extraction on both revisions (signoff/pending); the layer check's fault run failed on its expected text (corrected in f20b343)
     - +0.388, +0.338; A1 +0.363, B1 +0.160
     - 0.00
     - 0.100, 0.095; A1 0.100, B1 0.095
     - 73, 10
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - `36_stepping_timing <36_stepping_timing.rst>`_, steppings A1 and B1 with the timing step on run 32's layouts, working copy, extracted at sign-off
     - a7ac347 (its stepping script, in a working copy)
     - stepping script, extraction, GDS and ``signoff run``: SIGNOFF PASS for A1 and B1 with the record matching (setup figures written by the slack check with ``--record``)
     - +0.368, +0.339
     - 0.00
     - 0.100, 0.095
     - not routed globally again (only the 42 touched nets)
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - 37, a clean ``make signoff`` of a7ac347 (main's timing step), no record of its own (runs/35_release_1_3.rst)
     - a7ac347
     - stopped in revision B's detailed routing for lack of time; revision A came out as in run 35
     - not timed
     - not timed
     - not timed
     - not reported
     - not run
     - not reported
   * - `38_stepping_tap <38_stepping_tap.rst>`_, stepping A1 with the tap step (``STEPPING_TAP_MARGIN=0.1``) on run 32's revision A, working copy, extracted at sign-off
     - the commit that holds its record (its stepping script, in a working copy)
     - stepping script and sign-off's slack check only: setup +0.363 ns, worse than run 36's +0.368, so the step stays off
     - +0.363
     - 0.00
     - 0.100
     - not routed globally again (only the 44 touched nets)
     - not checked
     - 743,501
   * - `40_spare_gate_trial <40_spare_gate_trial.rst>`_, revision A, a clock gate ahead of each spare pair on run 35's detailed placement, sign-off's early run only
     - ebaa864
     - constraints only, on a placement that was not legalized: with ``GATE`` tied low 54 chain endpoints are unconstrained, with ``GATE`` on ``scan_mode`` the early run passes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - `41_power_breakdown <41_power_breakdown.rst>`_, both revisions of release 1.1.1 rebuilt from eb3a706 and release 1.2's layouts of run 35, sign-off's power check and the power breakdown
     - f294263
     - release 1.1.1 rebuilt to its final layouts (as runs 27 and 28), power only: 14.542 and 14.361 mW, against 15.825 and 15.606 mW in release 1.2
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 726,945, 725,332
   * - `39_release_1_3_1 <39_release_1_3_1.rst>`_, both revisions and steppings A1 and B1 with the timing step, clean clone, extracted at sign-off
     - c0bad7b
     - ``make signoff`` from a clean clone: SIGNOFF PASS for all four configurations, every layout as in runs 33, 35 and 36
     - +0.388, +0.368, +0.338, +0.339 (A, A1, B, B1)
     - 0.00
     - 0.100, 0.100, 0.095, 0.095
     - not reported
     - 0 router markers, 0 DRC markers
     - 743,501, 739,457
   * - `42_tree_sizing_trial <42_tree_sizing_trial.rst>`_, revision A, the tree stage with smaller spine, regional and leaf buffers, working copy, placement estimate
     - the commit that holds its record (scripts/trials/tree_sizing.patch in a working copy)
     - tree stage only: mean insertion 3.140 ns (spines and regional levels), 2.832 ns (regional levels) and 2.703 ns with 15 slew misses (leaves ``sg13g2_buf_2``), against 2.680 ns
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - `43_power_build <43_power_build.rst>`_, both revisions with the spare clock gates and the tree sized by load, main checkout, extracted at sign-off
     - c63502f (flow files; checks from 441b8ff)
     - sign-off passes every check but the record, then recorded; power 15.005 and 14.885 mW, clock 4.161 and 4.030 mW, against 14.3 and 3.8; revision B's clock report fails on 0.502 ns of skew
     - +0.447, +0.061 (A, B)
     - 0.00
     - 0.096, 0.085
     - not reported
     - 0 DRC markers at sign-off
     - 742,570, 739,147
   * - `44_recovery_trials <44_recovery_trials.rst>`_, runs 44 and 45: recovery by slack on run 39's revision A, and spines sized by load at the tree stage of run 43's revision A, working copies
     - the commit that holds its record (scripts/trials)
     - run 44: 0.066 mW for 0.185 ns of setup; run 45: 0.19 mW on the estimate for 0.17 ns more insertion and 133 more delay buffers; neither taken
     - +0.236 (run 44, not routed)
     - not timed
     - 0.100 (run 44)
     - not run
     - not run
     - not measured
   * - `46_sink_repair_trial <46_sink_repair_trial.rst>`_, revision B's routing stages again from run 43's ``6_2_shift_hold`` with the changed clock sink repair, working copy, extracted at sign-off
     - 352d1a6 (ECO margin from 04367c0)
     - 14 of 18 far clock pin groups on new leaves beside the old ones; register skew 0.415 ns against 0.502 ns in run 43 (target 0.40 ns); sign-off passes but the record
     - +0.006, +0.072 after the ECO round of 04367c0 (flow's measure)
     - 0.00
     - 0.095
     - not reported
     - 0 DRC markers at sign-off
     - 739,174
   * - `47_sink_copy_trial <47_sink_copy_trial.rst>`_, revision B's routing stages again from run 43's ``6_2_shift_hold`` with copied clock stages over full leaf input nets, working copy, four threads
     - 0c3e758
     - all 18 far clock pin groups keep their stage count (4 stages copied, 7 sizes taken down); ``fabric_clk`` skew 0.279 ns on the global-route estimate (run 46: 0.328) and 0.322 ns on the flow's slow extraction; sign-off not run
     - +0.075 (flow's measure, no ECO round)
     - 0.00
     - 0.099
     - not reported
     - not run
     - not measured
   * - `48_release_2_0 <48_release_2_0.rst>`_, the release build of 2.0: clean clone, ``make signoff THREADS=8``, extracted at sign-off
     - 0c3e758
     - A, B, A1 and B1 built; sign-off passes every check but the record of B, A1 and B1, then recorded; power 15.005 and 14.849 mW, clock 4.161 and 3.995 mW; revision B's register skew 0.324 ns
     - +0.447, +0.075 (A, B)
     - 0.00
     - 0.096, 0.099
     - not reported
     - 0 DRC markers at sign-off
     - 742,570, 738,878
   * - `49_data_slew_trial <49_data_slew_trial.rst>`_, a data slew limit of 1.0 ns on revision B from run 43's ``6_1_cts``, working copy with scripts/trials/data_slew_limit.patch, three threads
     - 0c3e758 and the patch
     - at the global route stage repair_design stopped on SIGSEGV; at the shift hold stage 494 nets repaired (749 buffers), estimate against extraction 5 paths over 50 ps (worst 0.117 ns) against run 48's 14 (0.572 ns); sign-off passes but the record, 14.951 mW (+0.102)
     - +0.436 (flow's measure and sign-off)
     - 0.00
     - 0.098
     - 23 at the first global route
     - 0 DRC markers at sign-off
     - 752,423
   * - `50_release_2_0_clean <50_release_2_0_clean.rst>`_, the clean build of release 2.0: clean clone of 0dde9a3, ``make signoff THREADS=8``, extracted at sign-off
     - 0dde9a3
     - A, B, A1 and B1 built, every layout run 48's byte for byte; SIGNOFF PASS on all four with ``record`` matching; status 2 from the estimate against the extraction alone
     - +0.447, +0.075 (A, B)
     - 0.00
     - 0.096, 0.099
     - not reported
     - 0 DRC markers at sign-off
     - 742,570, 738,878
   * - `51_data_slew_trial_a <51_data_slew_trial_a.rst>`_, the data slew limit of run 49 on revision A from run 48's ``6_1_cts``, working copy of 0dde9a3 with scripts/trials/data_slew_limit.patch, six threads
     - 0dde9a3 and the patch
     - 603 nets repaired at the shift hold stage (897 buffers); estimate against extraction still 1 path over 50 ps (0.077 ns, run 48: 0.057 ns); sign-off passes but the record, 15.122 mW (+0.117); not taken
     - +0.532 (sign-off)
     - 0.00
     - 0.097
     - 82 at the first global route
     - 0 DRC markers at sign-off
     - 757,350
   * - `52_mended_rtl_strip <52_mended_rtl_strip.rst>`_, the first build of the reset and valid-report mends: clean clone, ``make signoff THREADS=8``, stopped
     - b29d971
     - A to its final database; B stopped in its spare stage, because the floorplan derived a strip of 19 rows from the larger cell area, which also moved A's west pins; strip made a setting of 20 rows
     - +0.258 (A, flow's measure)
     - 0.00
     - 0.108
     - 57 at the first global route
     - not measured
     - not measured
   * - `53_mended_rtl <53_mended_rtl.rst>`_, the reset and valid-report mends with the strip fixed: clean clone, ``make signoff THREADS=12``, stopped during the steppings
     - 6064454
     - A and B to final GDS; sign-off of A passes every check run but ``gatesim`` (the bench's old reset rule), ``record`` and ``goals``; B, A1 and B1 not signed off
     - +0.433, +0.187 (A sign-off, B flow's measure)
     - 0.00
     - 0.105, 0.102
     - 24 and 9 at the first global route
     - 0 DRC (A)
     - 747,600 (A)
   * - `54_release_build_2_1 <54_release_build_2_1.rst>`_, the first release build of the mended RTL: clean clone, ``make signoff THREADS=12``, stopped during A1's sign-off
     - faf7c22
     - A and B as run 53; sign-off of A passes every check but ``record`` (then written for A); B fails ``antenna`` (2 nets) and ``record``, which also stopped B1; own checks fail A's register skew (0.438 ns), B's strip rule and the correlation of both
     - +0.433, +0.187 (sign-off A, flow's measure B)
     - 0.00
     - 0.105, 0.102
     - 24 and 9 at the first global route
     - 0 DRC (A); 2 antenna nets (B)
     - 747,604 (A)
   * - `55_skew_antenna_build <55_skew_antenna_build.rst>`_, the ECO's skew trim and skew and antenna misses: clean clone, ``make signoff THREADS=8``
     - bf6772d
     - A signed off on every check, record included (register skew 0.342 ns); B fails ``antenna`` (2 nets whose diodes do not count) and ``record``, which also stopped B1
     - +0.398, +0.194 (sign-off A, B)
     - 0.00
     - 0.105, 0.101
     - 24 and 9 at the first global route
     - 0 DRC (A and B); 2 antenna nets (B)
     - 747,535 (A), 742,953 (B)
   * - `56_antenna_buffer_trial <56_antenna_buffer_trial.rst>`_, the antenna buffering of the ECO round: working copy on run 55's build, ECO stages redone at six threads
     - 402a674
     - A byte for byte run 55's; B's ECO buffers 2 pins, sign-off of B passes every check but ``record`` (and the stale pending row of ``antenna``); B1 built, its sign-off fails ``slack`` (-0.044 ns, 1 endpoint) and ``record``
     - +0.398, +0.201 (sign-off A as run 55, B)
     - 0.00
     - 0.105, 0.101
     - as run 55
     - 0 DRC, 0 antenna nets (B)
     - 742,968 (B)
   * - `57_stepping_repair_trial <57_stepping_repair_trial.rst>`_, the stepping's repair step: working copy on run 56's build, B1 rebuilt at six threads
     - d55a0d8
     - B1 signed off on every check but ``record``; power breakdown failed on revision B's antenna buffers (mended in 2718868)
     - +0.201 (sign-off B1)
     - 0.00
     - 0.101
     - as run 55
     - 0 DRC, 0 antenna nets (B1)
     - 742,968 (B1, as B)
   * - `58_release_2_1 <58_release_2_1.rst>`_, the release build of 2.1: clean clone, ``make signoff THREADS=8``
     - d55a0d8
     - A signed off on every check; B, A1 and B1 on every check but ``record`` (then written, 1f3ae08); own checks fail the correlation of both revisions, and B's area account and power breakdown on its antenna buffers (mended in 2718868), and B1's slack check on its stale pending row
     - +0.398, +0.201 (sign-off A, B); A1 and B1 the same
     - 0.00
     - 0.105, 0.101
     - 24 and 9 at the first global route
     - 0 DRC, 0 antenna nets (all four)
     - 747,535 (A), 742,968 (B)
   * - `59_sram_diodes_build <59_sram_diodes_build.rst>`_, the SRAM input diodes and the GDS antenna check: clean clone, ``make signoff THREADS=8``, stopped during revision B's checks
     - a28d606
     - A signed off on every check but ``record``; GDS antenna check passes A and B and fails A with its diodes deleted (44 gates over 220); A's clock report fails the register skew (0.500 ns), which the ECO kept from ``6_5_fill``
     - +0.348 (sign-off A)
     - 0.00
     - 0.102
     - 24 and 1 at A's first global route
     - 0 DRC, 0 antenna nets (A, B)
     - 751,096 (A)
   * - `60_sram_diodes_working_copy <60_sram_diodes_working_copy.rst>`_, the skew trim's driver step on the SRAM diode layouts: working copy on run 59's revision A, ``make signoff THREADS=8`` from A's ECO on
     - ce0369f
     - A and A1 signed off on every check but ``record`` (register skew 0.346 ns); B and B1 fail ``routing``, ``lvs``, ``parasitics`` and ``drc`` on three upper tree nets that B's ECO round left open, and ``record``; GDS antenna check passes A, A1 and B
     - +0.255, +0.193 (sign-off A, B)
     - 0.00
     - 0.101, 0.070
     - as run 59
     - 0 antenna nets; B and B1: 3 open nets, 5 minimum-area faults
     - 751,319 (A), 745,555 (B)
   * - `61_eco_rule_net_trials <61_eco_rule_net_trials.rst>`_, the ECO round's upper tree nets from scratch and its second-round crash: runs 61 (clean clone, empty build folder) to 64 (seeded with run 61's stages up to revision A's ``6_5_fill``), each stopped after revision A's ECO
     - 1de243a to 6750987
     - revision A's ECO: register skew 0.386 ns (rule off, 6_5_fill kept at 0.492 ns) and 0.414 ns (under the rule, round 2 crashed in the global router's callback)
     - +0.255 to +0.348 (ECO measure, A)
     - 0.00
     - 0.076 to 0.102
     - as run 59
     - not run
     - not measured
   * - `65_eco_rule_nets_build <65_eco_rule_nets_build.rst>`_, the upper tree nets from scratch under their rule and a global route before the timing repairs: clean clone seeded with run 61's stages up to revision A's ``6_5_fill``, ``make signoff THREADS=8``, stopped during revision B
     - ca365da
     - A signed off on every check but ``record`` (register skew 0.392 ns, GDS antenna check passed); B's ECO kept a round with -0.417 ns of setup slack and 0.432 ns of skew; B, A1 and B1 not signed off
     - +0.286 (sign-off A); -0.417 (ECO measure, B)
     - 0.00 (A); -0.532 (B)
     - 0.076 (A), 0.035 (B)
     - as run 59
     - 0 antenna nets (A)
     - 752,590 (A)
