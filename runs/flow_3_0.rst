Flow of release 3.0
===================

Release 3.0 is release 1.0's flow on 2.0's copy of the sources, with 2.0's and 3.0's settings, on the
outline of the floorplan study (:doc:`../doc/floorplan`, Release 3.0), into ``build/r3`` (``make
r3-TARGET``, 8 threads). A whole run to detailed route takes about four minutes, so each run below
went from the floorplan. Runs 3 to 6 were trials whose settings were not kept. Slacks are the flow's own at func ss for setup and over every scene for hold:
on the global routes for the global route column, after its extraction for the detailed route.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - global route, setup / hold (ns)
     - cell area after global route (um\ :sup:`2`)
     - detailed route
     - what the run showed
   * - 1
     - 2.0's repair margin of 0.05 ns
     - +0.325 / +0.095
     - 603,302
     - not run
     - the global route cost 0.53 ns of the tree stage's +0.853 ns, on the enable of ``hist1``'s port 1
       gate up the channel between ``hist0`` and ``hist1``; nothing was repaired at that margin
   * - 2
     - repair margin 0.60 ns (``flow/settings_3.0.tcl``)
     - +1.458 / +0.107
     - 599,540
     - no marker, +1.301 / +0.103
     - the release layout up to detailed route; its sign-off below
   * - 3
     - as 2, with the ADC and phase stream stretches moved clear of the macros (design review D7):
       ADC A 0.51 to 0.63 and ADC B 0.31 to 0.45 of the west edge, the phase stream 0.50 to 1.0 of its
       span
     - +1.330 / +0.062, from +0.090 before the repair (run 2: +0.387)
     - 598,856
     - not run
     - the moved pins lengthen FIFO B's input paths (worst end ``u_fifo_b.storage[12].word[10]``), so
       the stretches stay 2.0's
   * - 4 and 5
     - as 3, with repair margins of 0.35 and 0.25 ns
     - +0.976 and +1.328
     - 596,923 and 598,996
     - not run
     - the repair sizes most cells of the design once an end misses its margin by more than a little,
       so the area moves little with the margin
   * - 6
     - as 3, with the setup repair held to the cells of the failing paths
     - +0.090 / +0.062
     - 583,473
     - not run
     - that repair found no change that it could keep, and left setup at its start
   * - 7
     - as 2, with the repair on the global routes aimed at +0.30 ns (``ROUTE_SETUP_MARGIN``), under the
       +0.387 ns that the routes leave
     - +0.514 / +0.107
     - 585,884
     - no marker, +0.335 / +0.098, after the routed repair stage
     - the repair mends only the ends just over its aim; sign-off's power 94.543 mW and setup +0.4952 ns
       (its parasitics, slack, power and electrical checks)
   * - 8
     - as 7, with setup repaired on the extracted routes to +0.40 ns in the routed repair stage
       (``ROUTED_SETUP_MARGIN``)
     - as 7
     - 585,884
     - no marker, +0.409 / +0.098, 586,041 um\ :sup:`2`
     - the release layout: power 94.541 mW and setup +0.5408 ns by the same checks

Run 2's sign-off and the routed repair stage
--------------------------------------------

Run 2's first whole sign-off (``signoff run signoff/pcmp_3.toml`` on ``8_route``) passed every check
but two. Setup was +1.4688 ns at func ss and hold +0.0840 ns, IR drop 0.79% and the clock slew 0.113 ns.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst u_mtau.hist1.u_clock1_gate.gate/SCE 0.7581 ns (at most 0.5)
   FAIL  goals        5 of 6 items passed
         fail power_mw: 95.378 (at most 94.91)
   SIGNOFF FAIL pcmp_3 (not signed off): 29 passed; failed: electrical, goals

The four pins are one net of the scan enable tree, from ``load_slew26419`` at (414.9, 913.9) to the
port 1 gate of ``hist1`` at the top of the channel between ``hist0`` and ``hist1``, a flop of
``g_history[0]`` and the next tree buffer. The scan enable stage repairs that tree on the global
routes with ``scan_en`` switching, where the net was 560 um long and read 0.31 ns. The detailed router
found the channel full and took the net round ``hist0``: west along the middle band's top to the
core's west channel, up it to the north edge, and east above the macros, 1,555 um in all, for 0.70 ns
on the flow's extraction and 0.758 ns on the sign-off's. No repair after the detailed route saw that
wire, and both modes hold ``scan_en`` constant, so no later repair sees the tree at all.

The fix is a stage of its own on the routed database, ``flow/8_eco.tcl`` (``8_eco``): it frees
``scan_en`` and the tree as the scan enable stage does, extracts the routes, repairs slew, load and
fanout, legalizes only the new and resized cells with every other cell locked, routes again the nets
of those cells, and writes ``8_eco``, which is 3.0's routed layout. Where a release asks for it, the
stage also repairs setup on the extracted routes (run 8). On run 2 it resized one cell,
added two buffers and routed four nets again, with no marker; the net's first piece is now 82 um, and
the flow's extraction reads 0.165 ns at the gate's pin. Slacks did not move (+1.301 / +0.103 ns).
Releases 1.0 to 2.0 do not run the stage.

Power
-----

On run 2 the power was a miss against 2.0's 94.91 mW. ``make clock-power`` on both routed layouts and
their sign-off files splits it (``make r2-clock-power-check``, ``make r3-clock-power``):

.. code-block:: text

   part (mW)                                          2.0 routed   3.0 run 2   3.0 run 8
   clock gates, internal and leakage                       4.227        4.473       4.473
   tree buffers and inverters                              2.998        2.636       2.636
   clock nets' switching, wire                             3.522        3.547       3.561
   clock nets' switching, pin loads                        4.635        4.352       4.352
   register clock pins, internal                           8.933        8.925       8.925
   clock network                                          24.332       23.950      23.964
   registers, data side                                    2.008        2.152       2.097
   SRAM macros, Liberty (typical only)                     7.089        7.085       7.085
   other cells                                            13.524       14.218      13.424
   block, with 48 mW for the macros                       94.953       95.405      94.570

On run 2 the clock network is 0.38 mW lower than 2.0's, the logic 0.69 mW higher. Its routed wire is 2,872,070 um
against 2.0's 2,766,711, 3.8% more on a die of 79% of the area, and its cells 599,704 against 594,252
um\ :sup:`2`. The global route's repair at 0.60 ns resized 5,617 cells (5,477 up) and added 18,898
um\ :sup:`2` where 2.0's added 4,558, and the estimate of the study did not see it, since it read the
power before that repair (design review D1). That repair sizes most cells of the design together
once an end misses its aim by more than a little. Runs 4 and 5 showed it at 0.35 and 0.25 ns, and a
repair held to the failing paths' cells (run 6) found nothing to keep. The routes leave +0.387 ns
before that repair, so run 7 aims it at +0.30 ns, where it mends only the ends just over that, and
keeps 13,700 um\ :sup:`2` of cells off. Its sign-off power was 94.543 mW, but its setup +0.4952 ns,
5 ps short of the goal. Run 8 adds the setup repair on the extracted routes in the routed repair
stage, to +0.40 ns by the flow's extraction: it repaired 17 ends by resizing four cells, and routed 12
nets again with no marker. That is the release layout, whose logic (the last column above) now draws
0.10 mW less than 2.0's, while its clock network keeps the smaller die's 0.37 mW.

Sign-off of run 2's layout
--------------------------

The sign-off with ``--record`` on run 2's layout after the routed repair stage (commit 65595d0)
passed 30 checks and wrote record rows, which the release layout's replace: setup +1.4688 ns at func ss (``adc_b_data[0]`` to FIFO B's storage), +7.720 ns
in the shift mode, hold +0.0840 ns (shift, ff, ``u_bridge.busy`` into its synchronizer), IR drop 0.79%,
the 24 gate-level runs and the six planted faults, coverage 99.283% of lines and 98.724% of branches
as for 2.0. Its verdict was ``SIGNOFF FAIL`` on the power goal alone, since the pending row was added
while it ran. The run after it, with the row in place (commit b1fce5a), compared the record:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 250 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN pcmp_3 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Release layout
--------------

Run 8's layout (``8_eco``, commit 67b3501) was signed off with ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   figures: ... cell_area_um2=5.8604e+05 wire_length_um=2.8717e+06 power_mw=94.541 period_ns=12.121
            setup_slack_ns=0.54081 hold_slack_ns=0.080836 ...
   SIGNOFF PASS pcmp_3: 31 passed; not applicable: rebuilt, levels, record

Setup is +0.5408 ns at func ss and +7.734 ns in the shift mode, hold +0.0808 ns (shift, ff), the
power 94.541 mW, the IR drop 0.79% and the clock slew at the sign-off's reading 0.111 ns. The
routed wire is 2,871,729 um, still 3.8% over 2.0's: the detours round the history channels stay,
and the power goal is met by the logic's cell sizes. ``make r3-signoff-own`` passed on the same
layout (trees, clock slew 0.324 ns, hold buffers 0.50%, hold classes, floorplan and scan, scan shift,
four-state runs, views and their trial, the keep-out's failing case, and the final netlist against
2.0's RTL).

``signoff run signoff/pcmp_3.toml --release`` on the same layout, with the record rows of b8f4442 in
place, then printed ``SIGNOFF PASS pcmp_3: 32 passed; not applicable: rebuilt, levels`` (the record
18 of 18), with no release bar open. It took 37 minutes with other runs on the machine.
