Release run 2.0
===============

The run was made from a clean clone of commit 53bce2e, which holds 2.0's rows of
``runs/signoff.csv``, with ``build/`` a link to an empty folder under ``/var/cache``. The clone stayed
at that commit from start to end. One ``make signoff`` call built and checked all five releases in
turn:

- release 1.0 from ``rtl/`` and the flow's scripts, with its own checks and its sign-off;
- releases 1.1, 1.2 and 1.3 by the ECO stages with ``ECO=1``, ``2`` and ``3``, each on the routed
  database of the release before and the parasitics of the sign-off just run, with its own checks
  and its sign-off;
- release 2.0 by release 1.0's flow on 2.0's copy of the sources, with 1.0's own checks, the
  scheduler's unit testbench and its bad case, the equivalence with 1.2's RTL, and its sign-off;
- last, ``signoff-margins``: 1.3's clock trees against 1.2's figures, and 2.0's clock network
  against its estimate with that bound's bad case.

.. code-block:: text

   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcmp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pcmp_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   SIGNOFF PASS pcmp_eco3: 32 passed; not applicable: rebuilt, levels
   clock_trees: every tree within its targets at every corner          (2.0's layout)
   clock_slews: every clock network pin within its mode's limit at every corner
   hold_buffers: within the limit
   hold_classes: every endpoint in exactly one class
   views: 20 views and the trial pass
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   scan_shift: PASS, 16 chains shift as listed
   r2-scheduler-reset: PASS (8 seeds)
   r2-scheduler-reset-bad: PASS (every seed failed on tests/cases/faults/scheduler_gate_reset_2_0.patch)
   the equivalence check: exit 0 (equivalent)                         (r2-equiv-1.2)
   SIGNOFF OPEN pcmp_2 (not signed off): 31 passed; open: gatesim; not applicable: rebuilt, levels
   FAIL core_clk at ss: insertion 3.346 ns over 3.34 ns                (eco-margins, release 1.3)
   FAIL core_clk at ss: skew 0.443 ns over 0.44 ns
   clock_slews: 96 faults
   clock_power: clock network 24.331 mW, within the bound of 24.500 mW (release 2.0)
   r2-clock-power-check-bad: PASS (the bound failed release 1.3's layout)
   make: *** [Makefile:68: signoff] Error 2

Every own check of the five layouts passed, and each sign-off gave the verdict that it gave on the
working build: ``SIGNOFF PASS`` for 1.0, 1.1 and 1.3, and ``SIGNOFF OPEN`` for 1.2 (its goals) and
2.0 (the two gate-level items of the locked bench's sweep check, in ``signoff/pending``). 2.0's
record check passed against the rows of the working build's run. ``make signoff`` then ended with
the failure of ``eco-margins``, the open items of release 1.3, after 2.0's clock network had passed
its bound. The synthesized netlists and routed DEFs of all five releases, and the routed netlists
of 1.0, 1.3 and 2.0, were byte for byte those of the working build. The call took 210 minutes.

The project's floorplan check is not part of ``make signoff``: on 2.0's layout it ran by hand on the
working build, on the legal placement and on the routed DEF, and passed both. CI runs it on 2.0's
legal placement.
