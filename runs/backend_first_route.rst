First routed layout
===================

The back end ran for the first time on the design's legal placement (two taps per branch, 48,297
cells after placement, 5,732 core clock sinks), from the clock trees to a routed and filled layout.
Setup and hold were met in all six scenes on the layout's own extraction, and global routing ended
without overflow. The core tree, however, came within 6 ps of its insertion target at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - stock slew aim
     - slew aim at 5/6 of the libraries' pace
   * - core tree insertion at ss, routed
     - 3.494 ns
     - 3.466 ns
   * - core tree skew at ss
     - 0.276 ns
     - 0.338 ns
   * - setup WNS, worst scene
     - +0.897 ns
     - +1.128 ns
   * - hold WNS, worst scene (ff)
     - +0.062 ns
     - +0.098 ns
   * - hold buffers
     - 508, 0.65%
     - 435, 0.68%
   * - cell area
     - 501,761 um2
     - 495,680 um2

The latest core register's clock path at ss, from the first run::

    core_clk (in)                          0.05
    core_clk_trunk_017769/X  clkbuf_16     0.44    0.22 pF of trunk, 0.34 ns edge
    u_core_clock_mux.mux/X   mux2_4        0.54
    clkbuf_0 .. clkbuf_leaf_7 (5 levels)   1.45
    u_dec_bi.u_accumulator_gate.gate/GCLK  0.49    68 registers behind it
    two levels of inverters                0.52    3.49 at the register

The trunk and the mux take about 1.0 ns before the tree, and the tree builder splits the rest in
two at each level, so 5,700 sinks cost five levels above the leaves. Two trunk buffers in place of one
ended 0.2 ns later on the development database, and a second trial that placed the mux at the pin
gained nothing. A slew aim at 5/6 of the libraries' pace took the estimated insertion from 3.44 to 3.33
ns, and 0.03 ns routed, so it was kept for the next run.

The first global routes overflowed on 1,550 gcell edges, which the router's further rounds cleared.
The tightest place (114% of what detailed routing can fill) lay in the 60 um channel between
``hist2`` and ``hist3``, where the data buses of both macros meet; 0.7% of the die was above 100%, and
detailed routing ended with no marker.

Not checked in this run: the sign-off's view of the layout, which the next runs took up.
