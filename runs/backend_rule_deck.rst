Rule deck on the routed layout
==============================

The layout of the best-of-six-aims run was the first to go through the sign-off's DRC deck
(sky130A_mr.drc). It broke one rule, npc.2 (nitride poly cut spacing under 0.27 um), at six places::

    fail rule/npc.2: 6 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
    at (915.02, 711.04) in pcmp, (1002.42, 752.32) in pcmp, (849.70, 899.20) in pcmp and 3 more

At all six an ``and2_0`` abutted an ``o21ai_0``, ``o21ai_1`` or ``buf_1`` on its left, and the marker
lay on their common edge. The netlist held 363 ``and2_0`` cells after placement, most of them from
the placement's repairs. ``and2_1`` has the same footprint, so stage 6 now swaps every ``and2_0`` for
it (356 in this netlist) and bars ``and2_0`` from the later repairs.

The run here is ``make backend-route backend-gds backend-checks backend-check-bad`` on the newest
legal placement (53,384 cells), with the sign-off's placement, antenna, electrical, parasitics,
corners, slack, clocks, routing and DRC checks.

.. list-table::
   :header-rows: 1

   * - figure
     - before the swap
     - after the swap
   * - DRC deck markers
     - 6 (npc.2)
     - 0
   * - setup slack, sign-off
     - +0.418 ns
     - +1.426 ns
   * - hold slack, sign-off
     - +0.050 ns
     - +0.071 ns
   * - core tree insertion and skew at ss
     - 3.375, 0.529 ns
     - 3.388, 0.451 ns
   * - hold buffers
     - 0.47%
     - 0.54%
   * - cell area
     - 524,905 um2
     - 535,718 um2

The netlist also changed between the two runs (the RTL moved on), so the slack and area differences
are not the swap's. The verdict line was ``SIGNOFF PARTIAL`` with all nine checks passed; the DRC deck
took 27 minutes. A second partial run on the same layout passed LVS (10 of 10), the grid and the
macros. Power, IR and the logic and function checks were not run on this layout.
