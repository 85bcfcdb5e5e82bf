Release 2.0's level synchronizer in a file of its own
=====================================================

The mend of the core's view of the ADC resets (run record "Release 2.0's core view of the ADC
resets after a core reset") appended the module ``pcmp_level_sync`` to ``rtl/pcmp_sync.sv`` of 2.0's
copy of the sources, so that file held two modules, ``pcmp_sync`` and ``pcmp_level_sync``. The
requirements (Deliverable) ask for one module per file. This record gives the move, the check that
now enforces the rule, the rebuild of 2.0 and 3.0 and their sign-off.

Move
----

``eco/repair_2_0.patch`` now adds ``rtl/pcmp_level_sync.sv`` with the module unchanged and no longer
touches ``rtl/pcmp_sync.sv``, which stays as ``rtl/`` has it. ``eco/design.py`` lists every file that
a patch adds, so the copy's ``design.json`` names the new file, and with it every build that reads
that description: synthesis, the sign-off's bench, coverage, mutants and planted faults, the
four-state runs and the equivalence reference. The two unit benches that list the copy's files
themselves, the restart clear bench with its bad case (``flow/restart_clear.mk``) and the FIFO
pairing bench (``flow/release2.mk``), name it too. The planted fault ``adc_reset_async_alive``
replaces the synchronizer's instance in ``adc_fifo.sv``, whose lines did not change.

Check
-----

``scripts/one_module.py`` fails where a SystemVerilog file of a folder declares more or fewer than one
module, package or other design unit once comments and strings are removed, where a comment or
string is not closed, and where a folder is missing or holds no ``*.sv`` file. Every patched copy
runs it on its ``rtl/`` where it is made (``copy_sources`` in ``flow/eco_source.mk``), and CI runs
``make one-module`` (``rtl/`` and 2.0's copy) and ``make one-module-bad`` (``flow/one_module.mk``).

.. list-table::
   :header-rows: 1

   * - run
     - sources of 44b30b3
     - sources of ba35259
   * - ``make r2-source``
     - fails: ``build/r2/src/rtl/pcmp_sync.sv: 2 design units (module pcmp_sync, module
       pcmp_level_sync), not one``
     - passes, 27 files of the copy
   * - ``make one-module``
     - fails on the same file
     - passes, 52 files of ``rtl/`` and the copy
   * - ``make one-module-bad``
     -
     - passes: the check names the four bad files of ``tests/cases/one_module_bad`` (two modules, a
       package and a module, no unit, an unclosed comment) and not the file with one module and
       other units' words in its comments and a string

A target whose planted case was altered so that the package file held three units, or whose good
file held two modules, failed, and so did the target run on ``rtl/``, where the check passes. The
copies of releases 1.1, 1.2 and 1.3 and the equivalence reference copy pass.

Layouts
-------

``make r2-backend-gds`` and ``make r3-backend-gds`` on the new copy ran synthesis again for both. The
synthesized netlist is the one of the layouts of 53bb5ba byte for byte (sha256 beginning
``5c1fd159``) for 2.0 and for 3.0. 3.0's layout keys did not change, so its stages were not run again
and only its GDS was streamed again. 2.0's build folder ran floorplan to detailed route again, since
its stage keys had changed since 53bb5ba's build for a reason that was not traced, and wrote every
file that was compared byte for byte as 53bb5ba's build had: the DEFs of global placement, legal
placement and detailed route and the netlists of placement, clock trees and route. 3.0's DEFs of
global and legal placement, route and routed repair and its netlists are those of 53bb5ba too. The
GDS files were streamed again from those DEFs.

Sign-off
--------

The runs below are on those layouts, with the tree at b3b5a08. ``runs/signoff.csv`` did not change
with ``--record``: every figure of both runs is the one recorded for 53bb5ba.

.. code-block:: text

   SIGNOFF PASS pcmp_2: 31 passed; not applicable: rebuilt, levels, record     (--record)
   SIGNOFF PASS pcmp_2: 32 passed; not applicable: rebuilt, levels             (--release)
   SIGNOFF PASS pcmp_3: 31 passed; not applicable: rebuilt, levels, record     (--record)
   SIGNOFF PASS pcmp_3: 32 passed; not applicable: rebuilt, levels             (--release)
   2.0: setup +1.2765 ns, hold +0.042139 ns, power 93.539 mW, cell area 5.8824e+05 um2, 39,362 cells
   3.0: setup +0.64665 ns, hold +0.073029 ns, power 94.802 mW, cell area 5.8877e+05 um2
   2.0 and 3.0: faults 7 of 7 caught; gatesim 24 of 24; coverage 99.288% of lines, 98.741% of
                branches; mutants 29 of 30 and 20 of 20
   2.0: clock_trees: every tree within its targets at every corner
        clock_slews: every clock network pin within its mode's limit at every corner
        hold buffer area: 1935.6 um2 of 588244.2 um2 of standard cells, 0.33% (limit 8%)
        scan_shift: PASS, 16 chains shift as listed with each of core_rst_n, presetn, adc_a_rst_n, adc_b_rst_n held low
        views: 20 views and the trial pass; xcheck: PASS; bench-four-state: 12 passed, 0 failed
        r2-restart-clear, r2-fifo-pairing, r2-scheduler-reset, r2-sram-gate and their bad cases: PASS
        make r2-equiv-1.2: equivalent (exit 0)
        clock_power: clock network 23.002 mW, within the bound of 24.500 mW
   3.0: clock_trees within targets; clock_slews within limits; hold buffer area 2000.7 um2, 0.34%
        views: 20 views and the trial pass; xcheck: PASS; bench-four-state: 12 passed, 0 failed
        floorplan check: all 7 checks passed; keepout-check-bad failed as planted
        scan_shift with each reset port low: PASS; final netlist against 2.0's RTL: equivalent
        clock network 23.777 mW (make r3-clock-power)

Not run, or left open
---------------------

- Releases 1.0 to 1.3 were not built again; their ``rtl/`` files passed the check unchanged.
- The 4.0 study's layouts were not built again; its figures are those of the RTL of 3e1f59c.
- What changed 2.0's stage keys between 53bb5ba's build and this one was not found; the rebuild gave
  the same files.
