Release run 2.0 with the changed bench
======================================

The run was made from a clean clone of commit c7ae267, which holds the bench of releases 1.1 to 2.0
after its change (``eco/tb.patch``, ``eco/tb2.patch``), 2.0's record rows of b442777 in
``runs/signoff.csv`` and the limits of the derivative, with ``build/`` a link to an empty folder under
``/var/cache``. The clone stayed at that commit from start to end. One ``make signoff`` call built and
checked releases 1.0, 1.1, 1.2, 1.3 and 2.0 in turn, as in the run record "Release run 2.0", and ended
with ``signoff-margins``. It started at 07:07 and ended at 11:19, 252 minutes, with 3.0's layout runs
and sign-offs on the machine beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcmp_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN pcmp_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   SIGNOFF PASS pcmp_eco3: 32 passed; not applicable: rebuilt, levels
   clock_trees: every tree within its targets at every corner          (2.0's layout)
   views: 20 views and the trial pass
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   check_floorplan: all 7 checks passed                                (2.0's routed DEF)
   scan_shift: PASS, 16 chains shift as listed
   r2-scheduler-reset: PASS (8 seeds)
   r2-scheduler-reset-bad: PASS (every seed failed on tests/cases/faults/scheduler_gate_reset_2_0.patch)
   r2-sram-gate: PASS (8 seeds)
   r2-sram-gate-bad: PASS (every seed failed on tests/cases/faults/sram_gate_after_access_2_0.patch)
   r2-equiv-1.2: the equivalence check ended with exit 0 (equivalent)
   SIGNOFF PASS pcmp_2: 32 passed; not applicable: rebuilt, levels
   FAIL core_clk at ss: insertion 3.346 ns over 3.34 ns                (eco-margins, release 1.3)
   FAIL core_clk at ss: skew 0.443 ns over 0.44 ns
   clock_slews: 96 faults
   clock_power: clock network 24.332 mW, within the bound of 24.500 mW (release 2.0)
   r2-clock-power-check-bad: PASS (the bound failed release 1.3's layout)
   make: *** [Makefile:77: signoff] Error 2

Every verdict is the one expected: ``SIGNOFF PASS`` for 1.0, 1.1, 1.3 and 2.0, 2.0 with its record
compared (18 of 18 figures within 2%), ``SIGNOFF OPEN`` for 1.2 on its listed goals, and the listed
failure of ``eco-margins`` on 1.3's clock trees at the end. Every own check of the five layouts passed,
the floorplan and scan check on 1.0's and 2.0's routed DEFs among them. Each release's record was
compared and passed, which is why 1.1 and 1.3 show 32 checks, where the sign-offs that wrote their
rows with ``--record`` showed 31. The bench's runs took 45 to 52 s together in the five sign-offs,
over the sign-off guide's 40 s, as listed.

The synthesized netlists, the imports and the routed DEFs and netlists of all five releases (20 files:
``synth/pcmp.v``, ``flow/5_legal.def``, ``flow/8_route.def`` and ``flow/8_route.v`` of 1.0 and 2.0, and
``synth/pcmp.v``, ``flow/1_import.v``, ``flow/2_route.def`` and ``flow/2_route.v`` of each ECO) are
byte for byte those of the working build. After the run, the working build's five releases were
rebuilt with the flow of release 3.0's commits (1.0, 1.2, 1.3 and 2.0 with that of f931ba6, 1.1
before its last change, which moved the detailed route's commands into a routine), and all 20 files came out byte for byte those of this run, so
those commits leave the layouts of 1.0 to 2.0 as they were.
