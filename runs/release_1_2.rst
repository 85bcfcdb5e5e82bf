Release run 1.2
===============

The run was made from a clean clone of commit f798355 with ``build/`` a link to an empty folder
under ``/var/cache``. One ``make signoff`` call built and checked all three releases in turn: release
1.0 from ``rtl/`` and the flow's scripts, its own checks and its sign-off; release 1.1 by the ECO
stages with ``ECO=1`` on 1.0's routed database and the parasitics of the sign-off just run, its own
checks and its sign-off; release 1.2 by the same stages with ``ECO=2`` on 1.1's routed database, its
own checks and its sign-off. The clone took the sign-off record of 1.2 (commit 3d60a83, which
changes only ``runs/signoff.csv``) before the third sign-off began, so that its record check had
rows to compare with.

.. code-block:: text

   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   import equivalence: exit 0 (equivalent)
   clock_trees: every tree within its targets at every corner
   clock_slews: every clock network pin within its mode's limit at every corner
   hold_buffers: within the limit
   hold_classes: every endpoint in exactly one class
   check_floorplan: all 7 checks passed
   scan_shift: PASS, 16 chains shift as listed
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   views: 20 views and the trial pass
   eco_removed: signoff/pcmp_eco1_removed.toml matches this layout
   SIGNOFF PASS pcmp_eco1: 31 passed; not applicable: rebuilt, levels, faults
   (the same eleven own checks of release 1.2's layout, all passing)
   eco_removed: signoff/pcmp_eco2_removed.toml matches this layout
   PASS  frozen       6 of 6 items passed, 333 s
   OPEN  goals        7 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 72 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN pcmp_eco2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

The routed DEFs and the synthesized netlists of all three releases were byte for byte those of the
working build, where 1.2 was signed off with ``--record``. The GDS files differ only in the dates
that streaming writes into them. The ``make signoff`` call took 101 minutes. The two goals that stay open are 1.1's setup
and hold margins (0.34052 ns against 0.35179 ns, 0.093627 ns against 0.093708 ns), so release 1.2
stays not signed off, with the four misses of ``signoff/pending``. No figure of the README's table
changed.
