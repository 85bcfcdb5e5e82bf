Release run 3.0
===============

The run was made from a clean clone of commit 05e7d0d, the first commit that holds the 4.0 limits
beside release 3.0's flow, sign-off and record rows, with ``build/`` a link to an empty folder under
``/var/cache``. The clone stayed at that commit from start to end. One ``make signoff`` call built and
checked releases 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0 in turn and ended with ``signoff-margins``. It
started at 12:27 and ended at 16:21, 234 minutes, with release 4.0's study builds, the bench's change
and its sign-off runs on the machine beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcmp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN pcmp_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   SIGNOFF PASS pcmp_eco3: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS pcmp_2: 32 passed; not applicable: rebuilt, levels
   r3-synth-compare: 3.0's synthesized netlist is 2.0's, byte for byte
   clock_trees: every tree within its targets at every corner        (each layout)
   clock_slews: every clock network pin within its mode's limit       (each layout)
   hold_buffers: within the limit                                      (each layout)
   check_floorplan: all 7 checks passed                                (1.0's, 2.0's and 3.0's routed DEFs)
   keepout-check-bad: the check failed on the third-of-height keep-out and named all 7 faults
   scan_shift: PASS, 16 chains shift as listed                         (each layout)
   views: 20 views and the trial pass
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   r2-scheduler-reset: PASS (8 seeds), r2-sram-gate: PASS (8 seeds), both bad cases PASS
   the equivalence checks of 2.0 against 1.2's RTL and of 3.0 against 2.0's RTL: exit 0 (equivalent)
   SIGNOFF PASS pcmp_3: 32 passed; not applicable: rebuilt, levels
   figures: power_mw=94.541 setup_slack_ns=0.54081 hold_slack_ns=0.080836 die_area_um2=3.6114e+06
   FAIL core_clk at ss: insertion 3.346 ns over 3.34 ns                (eco-margins, release 1.3)
   FAIL core_clk at ss: skew 0.443 ns over 0.44 ns
   clock_slews: 96 faults
   clock_power: clock network 24.332 mW, within the bound of 24.500 mW (release 2.0)
   r2-clock-power-check-bad: PASS (the bound failed release 1.3's layout)
   make: *** [Makefile:82: signoff] Error 2

Every verdict is the one expected: ``SIGNOFF PASS`` for 1.0, 1.1, 1.3, 2.0 and 3.0, each with its
record compared (18 of 18 figures within 2% in each of the six runs), ``SIGNOFF OPEN`` for 1.2 on its listed goals,
and the listed failure of ``eco-margins`` on 1.3's clock trees at the end. Every own check of the six
layouts passed. 3.0's figures are those of its ``--record`` run: setup +0.5408 ns, hold +0.0808 ns,
power 94.541 mW. The only difference from the README's figures is 3.0's count of checks, 32 where
its ``--record`` run showed 31, because the record was compared here, as the ``--release`` run did.

The synthesized netlists, the imports and the routed DEFs and netlists of all six releases (24
files: ``synth/pcmp.v``, ``flow/5_legal.def`` and the routed DEF and netlist of 1.0, 2.0 and 3.0,
3.0's being ``8_eco``, and ``synth/pcmp.v``, ``flow/1_import.v``, ``flow/2_route.def`` and
``flow/2_route.v`` of each ECO) are byte for byte those of the working build. The working build's
1.0, 2.0 and 3.0 had been rebuilt after the spare cell setting entered the flow (commit a1f547f),
with every stage from legal placement on redone, and came out byte for byte the same as before it.
