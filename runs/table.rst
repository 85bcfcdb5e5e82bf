Runs
====

One row for each run of the layout flow that decided something, newest last. Slacks are at
ss_100C_1v60 with 5% OCV and the specification's uncertainty; hold is the worst of the three
corners. Figures through the SRAM macros rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`trial_placement`
     - 4bcc35e
     - legal placement, ideal clocks
     - +0.050 (core_clk)
     - 0
     - not timed
     - not routed
     - not run
     - 504,973
   * - :doc:`backend_first_route`, stock slew aim, two taps
     - e539592
     - detailed route and fill, propagated clocks
     - +0.897
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 501,761
   * - :doc:`backend_first_route`, slew aim 0.5
     - f7f629f
     - detailed route and fill
     - +1.128 (sign-off +1.193)
     - 0
     - +0.098 (sign-off +0.093)
     - 0
     - 0 (router); sign-off antenna 1, slew 14 pins
     - 495,680
   * - :doc:`backend_signoff_trial`, port and antenna fixes
     - b12543f
     - detailed route, sign-off trial
     - +1.170
     - 0
     - +0.076
     - 0
     - 0 (router); sign-off slew 728 pins
     - 495,004
   * - :doc:`backend_signoff_trial`, scan enable repair
     - e2b9b29
     - detailed route, sign-off trial (8 checks pass)
     - +1.163 (sign-off +1.235)
     - 0
     - +0.076 (sign-off +0.069)
     - 0
     - 0 (router)
     - 497,567
   * - :doc:`backend_core_tree`, three taps, slew aim 0.5
     - e2b9b29
     - detailed route; core tree 4.085 ns, a miss
     - +0.969
     - 0
     - +0.067
     - 0
     - 0 (router)
     - 549,045
   * - :doc:`backend_core_tree`, best of six slew aims
     - fcf416e
     - detailed route, sign-off trial with DRC
     - +0.317 (sign-off +0.418)
     - 0
     - +0.055 (sign-off +0.050)
     - 0
     - 0 (router); deck npc.2 6
     - 524,905
   * - :doc:`signoff_first`
     - a713e41
     - routed, filled, GDS, whole sign-off
     - +1.389 (func, ss)
     - 0
     - +0.071 (func, ff)
     - 0
     - 13 (npc.2)
     - 535,806
   * - :doc:`backend_rule_deck`, and2_0 swapped
     - c41cf61
     - GDS, sign-off trial with DRC (9 checks pass)
     - +1.342 (sign-off +1.426)
     - 0
     - +0.077 (sign-off +0.071)
     - 0
     - 0 (router), 0 (deck)
     - 535,718
   * - :doc:`signoff_first`, second run with ``--record``
     - 00af328
     - routed, filled, GDS, whole sign-off
     - +1.425 (func, ss)
     - 0
     - +0.071 (func, ff)
     - 0
     - 0
     - 535,718
   * - :doc:`signoff_freeze`, first run
     - c301258
     - routed, filled, GDS, whole sign-off (crossings failed)
     - +0.618 (func, ss)
     - 0
     - +0.042 (func, ff)
     - 0
     - 0
     - 550,627
   * - :doc:`signoff_freeze`, second run with ``--record``
     - 63bf52a
     - routed, filled, GDS, whole sign-off: SIGNOFF PASS
     - +1.147 (func, ss)
     - 0
     - +0.086 (func, ff)
     - 0
     - 0
     - 536,735
   * - :doc:`hold_closure`, hold by class (report stage of 94b2494)
     - 63bf52a
     - routed layout, hold report by class (own extraction)
     - +1.082 (func, ss)
     - 0
     - +0.094 (func, ff, reset removal)
     - 0
     - 0 (router)
     - 536,735
   * - :doc:`four_state_bench`, whole bench on the RTL
     - cba609f (RTL 7a766ab)
     - RTL, 12 of 12 bench runs pass in four states, no unknown output
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - RTL only
   * - :doc:`clock_tree_margin`, gates split into clones, one tree build
     - 7a3222b
     - detailed route and fill; core tree 3.465 / 0.411 ns at ss, aim 3.2 ns missed
     - +0.531 (func, ss)
     - 0
     - +0.049
     - 0
     - 0 (router)
     - 548,709
   * - :doc:`clock_tree_margin`, gates and clones held as leaves of the tree
     - 8dfad88
     - detailed route and fill; core tree 3.179 / 0.319 ns at ss, aim 3.2 ns met
     - +0.569 (func, ss)
     - 0
     - +0.047
     - 0
     - 0 (router)
     - 564,918
   * - :doc:`clock_tree_margin`, the same on the RTL of e469096
     - 4cd9392
     - detailed route and fill; core tree 3.110 / 0.357 ns at ss, aim 3.2 ns met
     - +0.679 (func, ss)
     - 0
     - +0.106
     - 0
     - 0 (router)
     - 583,713
   * - :doc:`signoff_closure`, with ``--record``
     - fab705a (RTL e469096)
     - routed, filled, GDS, whole sign-off: SIGNOFF PASS
     - +0.843 (func, ss)
     - 0
     - +0.106 (func, ff)
     - 0
     - 0
     - 575,646
   * - :doc:`hold_closure`, hold by class on the layout after closure (report stage of 94b2494)
     - fab705a (RTL e469096)
     - routed layout, hold report by class (own extraction)
     - +0.733 (func, ss, ADC B input)
     - 0
     - +0.115 (func and shift, ff, squarer stage 1 to 2)
     - 0
     - 0 (router)
     - 575,646
   * - :doc:`release_1_0`, clean clone, ``make signoff`` and ``--release``
     - dea76f8
     - routed, filled, GDS, views, whole sign-off and release: SIGNOFF PASS
     - +0.843 (func, ss)
     - 0
     - +0.106 (func, ff)
     - 0
     - 0
     - 575,646
   * - :doc:`eco_route`, release 1.1 ECO on the import of e4276a8
     - 05c978c (RTL 3d4df35)
     - repaired, incrementally routed, filled, GDS, views, release 1.0's checks
     - +0.101 (func, ss, new word counter)
     - 0
     - +0.081 (shift, ff, scan port)
     - 0
     - 0 (router)
     - 588,142
   * - :doc:`shift_reset_path`, the shift mode's reset input path traced
     - fab705a (RTL e469096), against 63bf52a
     - routed layout of release 1.0, path stage by stage (sign-off parasitics and own extraction)
     - +6.540 (shift, ss, ``core_rst_n``), +8.466 at freeze on the own extraction
     - 0
     - not timed
     - 0
     - not run
     - 575,646
   * - :doc:`eco_route`, slew and load repair of the route stage on the import of 1d8edce
     - 39b05e1 (RTL 3d4df35)
     - repaired, routed in two rounds, filled, GDS, release 1.0's checks, sign-off electrical and slack
     - +0.389 (func, ss, new slot counter), sign-off +0.352
     - 0
     - +0.061 (shift, ff, scan port), sign-off +0.094
     - 2 in the second round's global route
     - 0 (router); sign-off slew 0 pins
     - 591,701
   * - :doc:`eco_route`, whole sign-off of release 1.1 with ``--record`` (``signoff/pcmp_eco1.toml``)
     - 39b05e1 (RTL 3d4df35)
     - SIGNOFF PASS, 30 checks, DRC and LVS included
     - +0.352 (func, ss)
     - 0
     - +0.094 (shift, ff)
     - 0
     - 0
     - 591,701
   * - :doc:`eco_route_1_2`, release 1.2's route stage as release 1.1 ran it (run 1)
     - a7a32b6, not kept
     - repaired and routed; worst path through the new loads on 1.1's slowest nets
     - +0.196 (func, ss)
     - 0
     - +0.061 (shift, ff)
     - 3 in the incremental global route, 0 after
     - 0
     - not kept
   * - :doc:`eco_route_1_2`, release 1.2 with new loads kept off the slow start nets and the dead gates
       in place (run 6)
     - f798355
     - repaired, routed, filled, GDS, the own checks of 1.0 and 1.1
     - +0.356 (func, ss), sign-off +0.3405
     - 0
     - +0.061 (shift, ff), sign-off +0.0936
     - 5 in the incremental global route, 0 after
     - 0
     - 592,092
   * - :doc:`eco_route_1_2`, whole sign-off of release 1.2 with ``--record`` (``signoff/pcmp_eco2.toml``)
     - f798355
     - SIGNOFF OPEN, 30 checks pass, goals open (1.1's setup and hold margins)
     - +0.3405 (func, ss)
     - 0
     - +0.0936 (shift, ff)
     - 0
     - 0
     - 592,092
   * - :doc:`release_1_2`, one ``make signoff`` of releases 1.0, 1.1 and 1.2 from a clean clone
     - f798355
     - SIGNOFF PASS (1.0, 1.1), SIGNOFF OPEN (1.2, goals), every own check passing
     - as above, routed DEFs byte for byte
     - 0
     - as above
     - 0
     - 0
     - 592,092
   * - :doc:`eco_timing_1_3`, cause report: release 1.2's routed layout on its sign-off parasitics
     - 0c17dc0
     - timing report only: 46 ends under +0.843 ns, 45 through cells of 1.1
     - +0.3405 (func, ss)
     - 0
     - not reported
     - not routed
     - not run
     - 592,092
   * - :doc:`eco_route_1_3`, release 1.3: cells of 1.1 placed again on their critical paths (run 8)
     - 5a0931b
     - repaired, routed, filled, GDS, the own checks of 1.0 and 1.1
     - +0.722 (func, ss), sign-off +0.7775
     - 0
     - +0.105 (func and shift, ff), sign-off +0.1066
     - 3 blocked crossings at global route, 2 after the route
     - 0
     - 591,911
   * - :doc:`eco_route_1_3`, whole sign-off of release 1.3 with ``--record`` (``signoff/pcmp_eco3.toml``)
     - 5a0931b
     - SIGNOFF PASS, 31 checks, every goal met; eco-margins (1.2's clock trees) fails
     - +0.7775 (func, ss)
     - 0
     - +0.1066 (func and shift, ff)
     - 0
     - 0
     - 591,911
   * - :doc:`release_1_3`, one ``make signoff`` of releases 1.0 to 1.3 from a clean clone
     - 5a0931b
     - SIGNOFF PASS (1.0, 1.1, 1.3), SIGNOFF OPEN (1.2, goals), every own check passing; then
       eco-margins fails on 1.2's clock trees
     - as above, routed DEFs byte for byte
     - 0
     - as above
     - 0
     - 0
     - 591,911
   * - :doc:`power_2_0`, cause report of release 2.0: release 1.3's power by part, unit, gate and macro port
     - 913501f
     - power report only: 115.90 mW, 67.90 mW of it the design's own, 25.3 mW at the macros' clocks
     - as 1.3
     - 0
     - as 1.3
     - 0
     - 0
     - 591,911
   * - :doc:`flow_2_0`, release 2.0, run 1: first patch, rows flush with the keep-out
     - not committed
     - routed, 3 router markers left, so no antenna pass
     - +1.427 (func, ss)
     - 0
     - +0.063 (func, ff)
     - 0
     - 3
     - 598,165
   * - :doc:`flow_2_0`, release 2.0, run 2: rows 1.38 um short of the keep-out
     - not committed
     - routed clean
     - +1.243 (func, ss)
     - 0
     - +0.082 (func, ff)
     - 0
     - 0
     - not recorded
   * - :doc:`flow_2_0`, release 2.0, run 3: the patch after the review
     - 60408e5
     - repaired, routed, filled, GDS, the own checks of 1.0
     - +0.636 (func, ss), sign-off +0.7171
     - 0
     - +0.057 (func, ff), sign-off +0.0511
     - 0
     - 0
     - 594,252
   * - :doc:`flow_2_0`, first whole sign-off of release 2.0 (``signoff/pcmp_2.toml``)
     - 60408e5
     - SIGNOFF FAIL, 30 passed: gatesim (2 of 24 gate-level runs, the bench's sweep check) and record
     - +0.7171 (func, ss)
     - 0
     - +0.0511 (func, ff)
     - 0
     - 0
     - 594,252
   * - :doc:`flow_2_0`, whole sign-off of release 2.0 with ``--record`` (``signoff/pcmp_2.toml``)
     - 88267e9
     - SIGNOFF OPEN, 30 checks passed, every goal met; gatesim open (2 of 24, pending)
     - +0.7171 (func, ss)
     - 0
     - +0.0511 (func, ff)
     - 0
     - 0
     - 594,252
   * - :doc:`release_2_0`, one ``make signoff`` of releases 1.0 to 1.3 and 2.0 from a clean clone
     - 53bce2e
     - SIGNOFF PASS (1.0, 1.1, 1.3), SIGNOFF OPEN (1.2, goals; 2.0, gatesim), every own check passing;
       then eco-margins fails on 1.2's clock trees, and 2.0's clock network passes its bound
     - as above, routed DEFs byte for byte
     - 0
     - as above
     - 0
     - 0
     - 594,252
   * - :doc:`restart_gap_sweep`, the restart-gap sweep of the bench before the change, traced
     - 0c712d5
     - the design matches the interface in every trial of the three failing runs and a passing one;
       the sweep's slot start read place 0 after a ``forever`` loop left by ``break``
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
   * - :doc:`restart_gap_sweep`, the sign-offs with the changed bench, each with ``--record``, on the
       layouts of 39b05e1 (1.1), f798355 (1.2), 5a0931b (1.3) and 60408e5 (2.0)
     - 78496d4
     - SIGNOFF PASS (1.1, 31; 1.3, 31; 2.0, 31, 24 of 24 gate-level runs), SIGNOFF OPEN (1.2, goals)
     - +0.7171 (2.0, func, ss)
     - 0
     - +0.0511 (2.0, func, ff)
     - 0
     - 0
     - 594,252 (2.0)
   * - :doc:`restart_gap_sweep`, release 2.0's sign-off with ``--release`` (``signoff/pcmp_2.toml``)
     - 78496d4, with the record rows of b442777
     - SIGNOFF PASS, 32 passed (the record compared); not applicable: rebuilt, levels
     - +0.7171 (func, ss)
     - 0
     - +0.0511 (func, ff)
     - 0
     - 0
     - 594,252
   * - :doc:`flow_3_0`, release 3.0, run 1: 2.0's repair margin of 0.05 ns
     - 9734282
     - global route
     - +0.325 (func, ss)
     - 0
     - +0.095
     - 0
     - not run
     - 603,302
   * - :doc:`flow_3_0`, release 3.0, run 2: repair margin 0.60 ns, detailed route
     - 9734282
     - detailed route
     - +1.458 at global route, +1.301 routed
     - 0
     - +0.103
     - 0
     - 0
     - 599,691
   * - :doc:`flow_3_0`, first whole sign-off of release 3.0, on run 2's detailed route
     - 9734282
     - SIGNOFF FAIL, 29 passed: electrical (one scan enable net at 0.758 ns) and goals (power 95.378 mW)
     - +1.4688 (func, ss)
     - 0
     - +0.0840 (shift, ff)
     - 0
     - 0
     - 599,691
   * - :doc:`flow_3_0`, runs 3 to 6: pin stretches clear of the macros, margins 0.35 and 0.25 ns, repair
       held to the failing paths
     - 9734282 with each trial's settings, which were not kept
     - global route
     - +1.330, +0.976, +1.328, +0.090
     - 0
     - +0.062
     - 0
     - not run
     - 598,856, 596,923, 598,996, 583,473
   * - :doc:`flow_3_0`, release 3.0's sign-off with ``--record`` on the routed repair stage's layout,
       then again with the power goal listed
     - 65595d0; b1fce5a
     - SIGNOFF FAIL, 30 passed (goals: power 95.377 mW); then SIGNOFF OPEN, 31 passed, open: goals
     - +1.4688 (func, ss)
     - 0
     - +0.0840 (shift, ff)
     - 0
     - 0
     - 599,704
   * - :doc:`flow_3_0`, release 3.0, run 7: the repair on the global routes aimed at +0.30 ns
     - 65595d0 with the trial's setting
     - detailed route and the routed repair stage; sign-off's slack and power checks
     - +0.514 at global route, +0.335 routed, sign-off +0.4952
     - 0
     - +0.098, sign-off +0.0808
     - 0
     - 0
     - 586,051
   * - :doc:`flow_3_0`, release 3.0, run 8: as 7, with setup repaired on the extracted routes
     - 67b3501
     - the routed repair stage, the release layout
     - +0.409 routed, sign-off +0.5408
     - 0
     - +0.098, sign-off +0.0808
     - 0
     - 0
     - 586,041
   * - :doc:`flow_3_0`, release 3.0's sign-off with ``--record`` on run 8's layout
     - 67b3501
     - SIGNOFF PASS, 31 passed, every goal met (power 94.541 mW, setup +0.5408 ns)
     - +0.5408 (func, ss)
     - 0
     - +0.0808 (shift, ff)
     - 0
     - 0
     - 586,041
   * - :doc:`release_2_0_bench`, one ``make signoff`` of releases 1.0 to 1.3 and 2.0 from a clean clone,
       with the changed bench
     - c7ae267
     - SIGNOFF PASS (1.0, 1.1, 1.3, 2.0 with its record), SIGNOFF OPEN (1.2, goals), every own check
       passing; then eco-margins fails on 1.3's clock trees, and 2.0's clock network passes its bound
     - +0.7171 (2.0, func, ss), routed DEFs byte for byte
     - 0
     - +0.0511 (2.0, func, ff)
     - 0
     - 0
     - 594,252 (2.0)
   * - :doc:`flow_3_0`, release 3.0's sign-off with ``--release``
     - b8f4442
     - SIGNOFF PASS, 32 passed (the record compared); not applicable: rebuilt, levels
     - +0.5408 (func, ss)
     - 0
     - +0.0808 (shift, ff)
     - 0
     - 0
     - 586,041
   * - :doc:`speed_grade_4_0`, release 4.0's study: 2.0's RTL at 103.125 MHz on 2.0's floorplan
     - caf987b
     - global route
     - +0.326 (func, ss)
     - 0
     - +0.060 (func, ff)
     - 0
     - not routed
     - 610,517
   * - :doc:`speed_grade_4_0`, the study build routed, timing checks of the sign-off
     - caf987b
     - detailed route, SIGNOFF PARTIAL (9 timing checks passed)
     - +0.222 routed, sign-off +0.2939 (ADC B port)
     - 0
     - sign-off +0.0490 (func, ff, removal)
     - 0
     - 0
     - 610,653
   * - :doc:`speed_grade_4_0`, hold cells behind the ADC ports trimmed on the routed trial
     - 0a6551c
     - routed ECO, SIGNOFF PARTIAL (11 checks passed)
     - +0.735 routed, sign-off +0.7925 (``phs_ready``)
     - 0
     - sign-off +0.0490 (func, ff, removal)
     - 0
     - 0
     - 609,890
   * - :doc:`release_3_0`, one ``make signoff`` of releases 1.0 to 1.3, 2.0 and 3.0 from a clean clone
     - 05e7d0d
     - SIGNOFF PASS (1.0, 1.1, 1.3, 2.0, 3.0, each record compared), SIGNOFF OPEN (1.2, goals), every
       own check passing; then eco-margins fails on 1.3's clock trees, and 2.0's clock network passes
       its bound
     - +0.5408 (3.0, func, ss), all 24 netlists and DEFs byte for byte
     - 0
     - +0.0808 (3.0, shift, ff)
     - 0
     - 0
     - 586,041 (3.0)
   * - :doc:`repair_2_0`, release 2.0 laid out again with the repair of its RTL
     - 3e1f59c
     - detailed route, fill and GDS, SIGNOFF PASS (31 passed with
       ``--record``, 32 with ``--release``), every own check passing
     - +0.6177 (func, ss)
     - 0
     - +0.0504 (func, ff, removal)
     - 0
     - 0
     - 608,203
   * - :doc:`repair_2_0`, release 3.0 laid out again with the repair of 2.0's RTL
     - 3e1f59c
     - detailed route, routed repair and GDS, SIGNOFF OPEN (31
       passed, open: goals, the power goal), every own check passing
     - +0.8272 (func, ss)
     - 0
     - +0.0688 (func, ff, removal)
     - 0
     - 0
     - 599,185
   * - :doc:`core_view_2_0`, release 2.0 laid out again with the core view of the ADC resets mended, at
       the placement density of 0.50
     - c33e5a0
     - detailed route, fill and GDS, SIGNOFF PASS (31 passed with ``--record``); own clock network
       check failed at 24.651 mW (bound 24.5 mW)
     - +1.2165 (func, ss)
     - 0
     - +0.0494 (func, ff, removal)
     - 0
     - 0
     - 596,939
   * - :doc:`core_view_2_0`, release 2.0 at the placement density of 0.60
     - 53bb5ba
     - detailed route, fill and GDS, SIGNOFF PASS (31 passed with ``--record``, 32 with
       ``--release``), every own check passing, clock network 23.00 mW
     - +1.2765 (func, ss)
     - 0
     - +0.0421 (func, ff, removal)
     - 0
     - 0
     - 588,244
   * - :doc:`core_view_2_0`, release 3.0 laid out again with the core view of the ADC resets mended
     - 53bb5ba
     - detailed route, routed repair and GDS, SIGNOFF PASS (31 passed with ``--record``, 32 with
       ``--release``), every own check passing
     - +0.6467 (func, ss)
     - 0
     - +0.0730 (func, ff, removal)
     - 0
     - 0
     - 588,773
   * - :doc:`one_module_2_0`, release 2.0 built again from synthesis with ``pcmp_level_sync`` in a
       file of its own; DEFs and netlists byte for byte those of 53bb5ba
     - ba35259
     - detailed route, fill and GDS, SIGNOFF PASS (31 passed with ``--record``, 32 with
       ``--release``), every own check passing, clock network 23.00 mW
     - +1.2765 (func, ss)
     - 0
     - +0.0421 (func, ff, removal)
     - 0
     - 0
     - 588,244
   * - :doc:`one_module_2_0`, release 3.0 built again from synthesis; synthesized netlist, DEFs and
       netlists byte for byte those of 53bb5ba
     - ba35259
     - detailed route, routed repair and GDS, SIGNOFF PASS (31 passed with ``--record``, 32 with
       ``--release``), every own check passing
     - +0.6467 (func, ss)
     - 0
     - +0.0730 (func, ff, removal)
     - 0
     - 0
     - 588,773
