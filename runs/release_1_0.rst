Release run 1.0
===============

The release was built from a clean clone of commit dea76f8 with ``build/`` a link to an empty folder
under ``/var/cache``. ``make signoff`` rebuilt synthesis, the layout to GDS, the views and the
project's own checks, and ran the whole sign-off. It took 34 minutes on this machine, alongside a
CI run of the same commit for its first ten.

The make call
-------------

Every own check passed, with the same lines as in the closure run::

    clock_trees: every tree within its targets at every corner
    clock_slews: every clock network pin within its mode's limit at every corner
    hold_buffers: within the limit
    hold_classes: every endpoint in exactly one class
    views: 20 views and the trial pass
    xcheck: PASS
    bench-four-state: 12 passed, 0 failed
    scan_shift: PASS, 16 chains shift as listed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which compares the main figures with ``runs/signoff.csv``, now had a record to
compare with and passed, so 30 checks passed where the closure run had 29.

Against the README
------------------

The routed DEF of the release build is byte for byte that of the closure run (``build/flow`` of
commit fab705a), since every stage runs at a fixed thread count. The tree, slew and hold reports are
equal too. Every figure of the README's target table came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - README (closure run)
     - release run
   * - setup, func at ss / shift at ss
     - +0.843 / +6.540 ns
     - +0.843 / +6.540 ns
   * - hold, worst
     - +0.106 ns
     - +0.106 ns
   * - core tree at ss
     - 3.193 / 0.317 ns
     - 3.193 / 0.317 ns
   * - ADC B tree at ss
     - 2.520 / 0.170 ns
     - 2.520 / 0.170 ns
   * - clock network slew at ss
     - 0.322 ns
     - 0.322 ns
   * - hold buffers
     - 0.47% (2,711 um2)
     - 0.47% (2,711 um2)
   * - IR drop, VDD / VSS (estimate)
     - 0.86% / 0.82%
     - 0.86% / 0.82%
   * - power on the workload (estimate)
     - 115.3 mW
     - 115.3 mW
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.2% / 98.9%
     - 99.2% / 98.9%
   * - logic cells, routed standard cells and area
     - 37,777, 56,966, 575,646 um2
     - 37,777, 56,966, 575,646 um2
   * - RTL check, points on random cycles
     - 832 of 21,981
     - 832 of 21,981

The bench's 12 runs took 32.8 s of simulation in this run.

The release check
-----------------

``signoff run signoff/pcmp.toml --release --out build/signoff-release`` on the same build took 24
minutes and printed::

    PASS  drc          3 of 3 items passed, 1430 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run, with no check left unrun. The four checks that had
nothing to judge say why: the configuration freezes nothing (no ECO has been made), lists no
committed view to rebuild (the views are built, not committed), has no hardened block below it, and
lists no fault of its own. Nothing was found open.

What was not run
----------------

The unit testbenches and the protocol models are not part of ``make signoff``; the units ran in the
CI run of the same commit (passed, 9 minutes in all) and the protocol models' 32 runs passed in ``make model`` at
commit 08e275a. The release build was not handed to a parent design.
