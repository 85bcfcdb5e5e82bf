Release run 1.3
===============

The run was made from a clean clone of commit 5a0931b with ``build/`` a link to an empty folder
under ``/var/cache``. One ``make signoff`` call built and checked all four releases in turn:

- release 1.0 from ``rtl/`` and the flow's scripts, with its own checks and its sign-off;
- releases 1.1, 1.2 and 1.3 by the ECO stages with ``ECO=1``, ``2`` and ``3``, each on the routed
  database of the release before and the parasitics of the sign-off just run, with its own checks
  and its sign-off;
- last, ``make ECO=3 eco-margins``, 1.3's clock trees against 1.2's figures.

The clone took commit 7c35cc3 while 1.1 was being built, before the sign-offs of 1.2 and 1.3 began,
so that 1.3's record check had the rows of the working build's run to compare with. That commit
changes only documents, ``runs/signoff.csv`` and ``signoff/pending``. The working build's CI ran on
another clean clone of 5a0931b beside this run, in 15.1 minutes.

.. code-block:: text

   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcmp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pcmp_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   import equivalence: exit 0 (equivalent)               (1.3's import against 1.2's RTL)
   clock_trees: every tree within its targets at every corner
   clock_slews: every clock network pin within its mode's limit at every corner
   hold_buffers: within the limit
   hold_classes: every endpoint in exactly one class
   check_floorplan: all 7 checks passed
   scan_shift: PASS, 16 chains shift as listed
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   views: 20 views and the trial pass
   eco_removed: signoff/pcmp_eco3_removed.toml matches this layout
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcmp_eco3: 32 passed; not applicable: rebuilt, levels
   FAIL core_clk at ss: insertion 3.346 ns over 3.34 ns   (eco-margins: bound 3.341645 ns, release 1.2)
   FAIL core_clk at ss: skew 0.443 ns over 0.44 ns        (bound 0.439498 ns)
   clock_slews: 96 faults                                 (bound 0.4289 ns; worst 0.432 ns)
   make: *** [Makefile:63: signoff] Error 2

Every own check of the four layouts passed, and each sign-off gave the verdict it gave on the working
build. ``make signoff`` then ended with the failure of ``eco-margins``, the two open items of
release 1.3 in ``signoff/pending``. The synthesized netlists and routed DEFs of all four releases, and
1.3's routed netlist, were byte for byte those of the working build. Releases 1.1 and 1.2 were
built there with the route stage as it stood before release 1.3, so the changed stage rebuilds them
unchanged. 1.3's synthesis is byte for byte 1.2's. The call took 157 minutes.
