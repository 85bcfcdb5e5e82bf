ECO route of release 1.1
========================

The route stage of the ECO (``flow/eco_2_route.tcl``) took the import of the patched cones, as the
import stage of commit e4276a8 wrote it from the patched RTL of 3d4df35, to a routed, filled layout
and its GDS in ``build/eco1/flow``. The import added 1,628 cells, removed 999 and touched 2,913 nets,
and moved no start cell. We ran ``make eco-route eco-gds`` and then ``make eco-checks`` with the stage
of commit 05c978c, on 8 threads. The stage was first proven on a stand-in, a copy of release 1.0's
routed database with 20 nets' wires destroyed, 8 buffers added and 2 cells resized, which routed in
54 s with no repair and the release's slack in every scene.

Slack
-----

Before repair and at global route the new and changed nets are timed on the global routes and every
other net on the parasitics of release 1.0's sign-off. The first routed and the routed columns are the
layout's own extraction, as the release column is (``8_route.slack``). The stage ran no second repair
round, since the first route met timing in every scene.

.. list-table::
   :header-rows: 1

   * - scene
     - check
     - release 1.0
     - before repair
     - global route
     - first routed
     - routed
   * - func ss
     - setup
     - +0.733
     - -12.930
     - +0.058
     - +0.103
     - +0.101
   * - func ss
     - hold
     - +0.427
     - +0.415
     - +0.408
     - +0.406
     - +0.406
   * - func tt
     - setup
     - +3.893
     - -1.344
     - +3.939
     - +3.899
     - +3.895
   * - func tt
     - hold
     - +0.237
     - +0.137
     - +0.189
     - +0.201
     - +0.201
   * - func ff
     - setup
     - +4.727
     - +3.522
     - +4.755
     - +4.728
     - +4.727
   * - func ff
     - hold
     - +0.115
     - +0.046
     - +0.075
     - +0.090
     - +0.090
   * - shift ss
     - setup
     - +6.563
     - +6.506
     - +6.506
     - +6.523
     - +6.522
   * - shift ss
     - hold
     - +0.377
     - +0.415
     - +0.427
     - +0.386
     - +0.386
   * - shift tt
     - setup
     - +8.993
     - +9.031
     - +9.031
     - +8.972
     - +8.971
   * - shift tt
     - hold
     - +0.217
     - +0.137
     - +0.178
     - +0.169
     - +0.169
   * - shift ff
     - setup
     - +9.982
     - +10.056
     - +10.056
     - +9.967
     - +9.966
   * - shift ff
     - hold
     - +0.115
     - +0.046
     - +0.075
     - +0.081
     - +0.081

The setup miss before repair comes from the imported cones as placed, with weak drivers on long nets
and one ``or2_0`` driving the resets of 176 new registers. The slew and load repair sized 95 cells
and buffered 456 nets with 497 buffers, the setup repair sized 61 cells and added 2 buffers, and the
hold repair added one buffer. The worst setup path
is now a carry of the new word counter (``u_restart_gap.word_number[0]`` to ``[30]``), and the
worst hold end a scan port at ff in the shift mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO target
     - result
   * - cells added (import and this stage)
     - at most 1,500
     - 2,142 (1,628 and 514)
   * - start cells moved
     - 0
     - 0
   * - nets rerouted (wires that differ from the import's)
     - at most 3,000
     - 4,425
   * - cells removed
     -
     - 999
   * - global route overflow (incremental, then whole)
     - 0
     - 33, then 0
   * - router rule check markers, antenna violations
     - 0
     - 0, 0
   * - hold buffers
     - under 8% of cell area
     - 384, 0.46%
   * - cell area without fill and taps
     -
     - 588,142 um2

The stage took 81 s: 19 s to time the import, 7 s of repair, 1 s of global route, 18 s to time the
routes, 25 s of detailed route with its antenna cure and 11 s for the rest. Three antenna diodes that the
router added took the names of diodes that the import had removed and were renamed. The GDS took
11 s.

Checks
------

Every check of release 1.0 that ``make eco-checks`` runs passed on this layout, in 5 min 0 s. The
core tree reads 3.363 ns of insertion and 0.459 ns of skew at ss, within the specification's 3.5 and
0.6 ns but above the block's aims of 3.2 and 0.45 ns (release 1.0: 3.193 and 0.317 ns). The worst
clock network pin, a clock gate clone's clock input, reads 0.446 ns at ss against the 0.5 ns limit
(release 1.0: 0.322 ns). Every hold class meets hold, with
four register to register ends under 0.1 ns at ff (+0.090 ns). The floorplan check passes with 7,305
flops in 16 chains of 456 to 457, every chain shifts as listed, the four-state reset check and all
12 four-state bench runs on the patched RTL pass, and the 20 views and the two-instance trial pass.

What failed or stays open
-------------------------

Two imports made while the import stage was written did not route. In the first, 408 new cells lay
within 50 um of (1,504, 441) um and asked up to 212% of the routing there, and the incremental global
route stopped on congestion, as did a whole global route (1,276 edges short). The import of commit
c811492 routed clean, but its first route missed setup by 0.263 ns at func ss, where the global
routes had read +0.099 ns. A second repair round on the extracted routes then sized 65 cells and
added 46 buffers, which left 44 gcell edges over their capacity, so the stage stopped there. The
spread of e4276a8, with a site of padding beside each new cell, routes and meets timing without that
round.

The ECO misses two of its own targets: cells added by 642 and nets rerouted by 1,425. The import
alone adds 1,628 cells. The routed netlist has not been proved equal to the patched RTL, and the
ECO's sign-off has not been run on this layout.
