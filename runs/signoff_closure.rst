Sign-off after closure
======================

This run signs off the block after the changes that followed RTL freeze: the restart records and
the keep-fill start of review cases C1 and C2 (RTL of commit e469096), the clock gates split into
clones held as leaves of the tree, built once (:doc:`clock_tree_margin`), and clones of six loads
within 50 um (flow of commit fab705a). The first routed layout of the new RTL with clones of eight
loads within 60 um had put eight register clock pins at 0.151 ns at tt, just over the sign-off's
0.15 ns, so the clone size was cut before this run.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit fab705a (RTL of e469096), with the
testbench of commit c4daba6, took 30 minutes, 27 of them in the sign-off command and most of those in
DRC. The project's own checks in the same call passed: the tree and slew checks, the hold buffer
share, the hold report by class, the hand-off views with the two-instance trial, the four-state
reset check, the four-state run of all 12 bench runs and the scan shift through all 16 chains. The
command printed::

    PASS  bench        19 of 19 items passed, 42 s
    PASS  slack        45 of 45 items passed, 164 s
    PASS  clocks       19 of 19 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  rtl          7 of 7 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  lvs          10 of 10 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pcmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the outline frozen at RTL freeze (``die_area_um2`` 4.5551e+06 against
4,555,000 to 4,555,200 um2). The mutant check's one survivor is the odd bank's full test in the
sample queue (``odd_pointer[3]`` stuck at 1), which no stimulus at the ports reaches. The RTL check
notes that 832 of its 21,981 compare points, in the CORDIC's stages, rest on random cycles. The DRC
notes that density was not checked and that the SRAMs are black boxes.

Figures
-------

Sign-off figures are the command's, the others come from the project's checks on the same layout.
Power and IR drop rest on the SRAM's typical-only view and 6 mW a macro, and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - at RTL freeze (63bf52a)
     - this run (fab705a, RTL e469096)
   * - setup slack, func at ss / tt / ff
     - +1.147 / +3.844 / +4.712 ns
     - +0.843 / +3.940 / +4.741 ns
   * - setup slack, shift at ss
     - +8.394 ns
     - +6.540 ns
   * - hold slack, worst
     - +0.086 ns (removal, func, ff)
     - +0.106 ns (squarer stage 1 to 2, func and shift, ff)
   * - core tree at ss, insertion and skew (own script)
     - 3.441, 0.320 ns (best of six builds)
     - 3.193, 0.317 ns (one build)
   * - register clock pin slew at tt (sign-off)
     - 120.7 ps
     - 115.2 ps
   * - clock network slew at ss, worst pin (own script)
     - 0.402 ns
     - 0.322 ns
   * - hold buffers (own script)
     - 0.53% (2,840 um2)
     - 0.47% (2,711 um2, 383 cells)
   * - static IR drop, VDD / VSS (estimate)
     - 0.85% / 0.80%
     - 0.86% / 0.82%
   * - power on the workload (estimate)
     - 110.1 mW
     - 115.3 mW
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.2% / 98.8%
     - 99.2% / 98.9%
   * - cells, synthesis (logic cells)
     - 37,419 (36,980)
     - 38,285 (37,777)
   * - standard cells and area, routed
     - 54,017, 536,735 um2
     - 56,966, 575,646 um2
   * - utilization at the start / routed
     - 46.02% / 49.96%
     - 46.37% / 50.90%

The setup slack of the functional mode fell by 0.30 ns. The worst path is now an ADC B input
(``adc_b_data[3]`` to a FIFO word), which is timed from the ADC clock at its pin, so it gains nothing
from the shorter core tree, and whose hold padding moves with each build (see
:doc:`clock_tree_margin`). The shift mode's worst path is a reset input (``core_rst_n`` to the
core's alive synchronizer); its loss of 1.85 ns was not traced. Both modes keep more than 0.8 ns.

What was not run
----------------

The release run from a clean clone (``signoff run --release``) was not part of this run. The unit
testbenches ran in CI, not here.
