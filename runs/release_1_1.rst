Release run 1.1
===============

The run was made from a clean clone of commit bef2a0d with ``build/`` a link to an empty folder
under ``/var/cache``. In that clone ``make backend-gds`` and ``make eco-gds`` first built release
1.0 and the ECO, the ECO's route stage reading the parasitics of an earlier sign-off run of 1.0
(which this run's own sign-off of 1.0 then wrote again). Both routed DEFs were byte for byte those
of the working build, release 1.0's and the ECO's that was signed off with ``--record``. Then
``make signoff`` ran the own checks of 1.0, the sign-off of 1.0, the ECO's own checks and the
sign-off of the ECO in one call. The clone took the record of the ECO's figures (commit afc26c1) in
before its second sign-off began, so that the record check had rows to compare with.

.. code-block:: text

   clock_trees: every tree within its targets at every corner
   clock_slews: every clock network pin within its mode's limit at every corner
   hold_buffers: within the limit
   hold_classes: every endpoint in exactly one class
   SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   import equivalence: exit 0 (equivalent)
   check_floorplan: all 7 checks passed
   scan_shift: PASS, 16 chains shift as listed
   xcheck: PASS
   bench-four-state: 12 passed, 0 failed
   views: 20 views and the trial pass
   eco_removed: signoff/pcmp_eco1_removed.toml matches this layout
   SIGNOFF PASS pcmp_eco1: 31 passed; not applicable: rebuilt, levels, faults

The ECO's sign-off passed 31 checks, one more than the working build's run with ``--record``,
because its record check now had the rows of ``runs/signoff.csv`` to compare with and passed. The
``make signoff`` call took 58 minutes. No figure of the README's table changed.
