Core tree on the three-tap netlist
==================================

The netlist at three taps per branch (53,090 cells after placement, 6,117 core clock sinks) went
through the back end with the settings of the earlier runs, a slew aim of five sixths of the libraries' pace (setting 0.5, against 0.6 for the pace itself).
The core tree missed its insertion target at ss, 4.085 ns against 3.5 ns:

.. code-block:: text

    clock        corner    sinks macros  insertion    skew         target  latest sink
    core_clk     ss         6117     16      4.085   0.428    3.50 / 0.60  u_regs.output_drops[30]$_DFFE_PP0P_/CLK
    FAIL core_clk at ss: insertion 4.085 ns over 3.50 ns

The tree builder had made 663 leaves that drive eight registers each, and split them in two for
eight levels above the gate of ``output_drops`` (13 levels at most). The same aim had been the best
on the smaller netlist. Built on this netlist under other aims the core tree came out at:

.. list-table::
   :header-rows: 1

   * - slew aim setting (0.6 is the libraries' pace)
     - 0.5
     - 0.55
     - 0.6
     - 0.65
     - 0.7
     - 0.8
   * - worst share of a tree target, estimated at ss
     - 1.215
     - 1.039
     - 0.998
     - 1.048
     - 1.091
     - 1.145

Clustering the leaves tighter (diameter 60 or 80 um) and two structures of our own (the mux at the
pin, and four roots beside the mux driving 15 region taps) came out at 3.52 to 3.78 ns by the timer on estimated wires, against 3.49 ns for the libraries' own pace.
With the region taps held, the builder no longer balanced the regions (1.5 ns of skew). The stage now
builds the trees under all six aims and keeps the one whose worst tree takes the smallest share of its
insertion or skew target, which was the libraries' own pace here.

.. list-table::
   :header-rows: 1

   * - figure (routed, layout's extraction)
     - aim 0.5
     - best of six aims
   * - core tree insertion at ss / tt / ff
     - 4.085 / 2.328 / 1.619 ns
     - 3.375 / 1.947 / 1.357 ns
   * - core tree skew at ss / tt / ff
     - 0.428 / 0.239 / 0.171 ns
     - 0.529 / 0.296 / 0.210 ns
   * - ADC trees insertion at ss (A, B)
     - 2.174, 2.186 ns
     - 2.258, 2.278 ns
   * - APB tree insertion at ss
     - 1.942 ns
     - 1.713 ns
   * - setup WNS, worst scene
     - +0.969 ns
     - +0.317 ns
   * - hold WNS, worst scene
     - +0.067 ns
     - +0.055 ns
   * - hold buffers
     - not measured
     - 396, 0.47%
   * - cell area
     - 549,045 um2
     - 524,905 um2

The targets are met, with 125 ps of insertion and 71 ps of skew to spare at ss. The earliest sinks are
the history macros' ``clk1`` pins (2.85 ns), the latest the bin bank's sums behind their gate (3.38 ns).
This margin rests on one draw of the tree builder and moves with every netlist, so the core tree
stays the first figure to read after each run.
