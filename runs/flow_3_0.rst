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
     - the repair sizes most cells of the design once any end misses its margin, so the area moves
       little with the margin
   * - 6
     - as 3, with the setup repair held to the cells of the failing paths
     - +0.090 / +0.062
     - 583,473
     - not run
     - that repair found no change that it could keep, and left setup at its start

Release layout
--------------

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
of those cells, and writes ``8_eco``, which is 3.0's routed layout. On run 2 it resized one cell,
added two buffers and routed four nets again, with no marker; the net's first piece is now 82 um, and
the flow's extraction reads 0.165 ns at the gate's pin. Slacks did not move (+1.301 / +0.103 ns).
Releases 1.0 to 2.0 do not run the stage.

The power is a miss against 2.0's 94.91 mW. ``make clock-power`` on both routed layouts and their
sign-off files splits it (``make r2-clock-power-check``, ``make r3-clock-power``):

.. code-block:: text

   part (mW)                                          2.0 routed   3.0 routed
   clock gates, internal and leakage                       4.227        4.473
   tree buffers and inverters                              2.998        2.636
   clock nets' switching, wire                             3.522        3.547
   clock nets' switching, pin loads                        4.635        4.352
   register clock pins, internal                           8.933        8.925
   clock network                                          24.332       23.950
   registers, data side                                    2.008        2.152
   SRAM macros, Liberty (typical only)                     7.089        7.085
   other cells                                            13.524       14.218
   block, with 48 mW for the macros                       94.953       95.405

The clock network is 0.38 mW lower, the logic 0.69 mW higher. 3.0's routed wire is 2,872,070 um
against 2.0's 2,766,711, 3.8% more on a die of 79% of the area, and its cells 599,704 against 594,252
um\ :sup:`2`. The global route's repair at 0.60 ns resized 5,617 cells (5,477 up) and added 18,898
um\ :sup:`2` where 2.0's added 4,558, for the paths that reach the history row through its full
channels, and the detailed router's detours round them add wire. Runs 3 to 6 found no setting that
takes the area back, and the estimate of the study did not see it, since it read the power before
that repair (design review D1). The miss stays open (``signoff/pending``).

The sign-off with ``--record`` on the release layout (``8_eco``, commit 65595d0) passed 30 checks and
wrote the record rows: setup +1.4688 ns at func ss (``adc_b_data[0]`` to FIFO B's storage), +7.720 ns
in the shift mode, hold +0.0840 ns (shift, ff, ``u_bridge.busy`` into its synchronizer), IR drop 0.79%,
the 24 gate-level runs and the six planted faults, coverage 99.283% of lines and 98.724% of branches
as for 2.0. Its verdict was ``SIGNOFF FAIL`` on the power goal alone, since the pending row was added
while it ran. The run after it, with the row in place (commit b1fce5a), compared the record:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 250 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN pcmp_3 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

``--release`` was not run, since a release run allows nothing open.
