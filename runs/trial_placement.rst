Trial placement at three taps per branch
========================================

The first whole synthesis at two taps per branch gave 33,705 cells, and three taps gave 37,763, so
three was taken as the setting nearest the planned 37,000 cells. The outline was sized again from
the three-tap netlist (37,495 cells, 374,437 um2) to 46.02% of the core outside the keep-out, a core
of 2,672 by 1,670 um. The flow then ran from the floorplan to legal placement with scan stitched
(16 chains of 419 to 420 flops, 6 lockup latches).

.. list-table::
   :header-rows: 1

   * - figure
     - two taps, first outline
     - three taps, first outline
     - three taps, outline resized
   * - synthesized cells
     - 33,697
     - 37,495
     - 37,495
   * - utilization (synthesized cells and macros)
     - 46.01%
     - 46.94%
     - 46.02%
   * - core_clk WNS at ss, ideal clocks
     - +0.391 ns
     - +0.139 ns
     - +0.050 ns
   * - placed cell area with repairs
     - 465,401 um2
     - 504,560 um2
     - 504,973 um2

The slow-corner report of the legal placement (``build/flow/5_legal.slack``)::

    group                wns_ns       tns_ns   failing
    core_clk              0.050        0.000         0
    adc_a_clk             3.430        0.000         0
    adc_b_clk             3.386        0.000         0
    pclk                  7.122        0.000         0
    asynchronous          6.423        0.000         0
    path_delay            1.011        0.000         0

Timing-driven placement added about 20% of cell area in repair buffers, and core_clk keeps only
0.05 ns before the clock tree, so the first clock tree run must watch the engine's 64-bit add and the
second difference, which the synthesis reports as the longest stages. A trial global route of the three-tap
placement on the first outline ended with no overflow at 15.9% usage; the resized outline was not
routed in this run. Not run here: clock trees, routing, and any timing with propagated clocks
or extracted parasitics.
