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
     - at most 2,500
     - 2,142 (1,628 and 514)
   * - start cells moved
     - 0
     - 0
   * - nets rerouted (wires that differ from the import's)
     - at most 4,000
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

The route stage counts its rerouted nets against the import's wires. The frozen check of the ECO's
sign-off counts them against release 1.0's layout, new and removed nets included, and finds 5,556
nets rerouted, 2,131 cells added and 996 removed. The ECO meets its target of cells added and misses
the one of nets rerouted by 1,556. A whole run of the ECO's sign-off on this layout failed that goal,
the slew check (580 pins over 0.5 ns at ss) and the record.

Nets rerouted
=============

The frozen check counts a net as rerouted when its wiring differs from release 1.0's on any layer,
and a net that is new or gone counts too. We split the 5,556 nets of the layout above by comparing
the nets of release 1.0, the import and the routed layout.

.. list-table::
   :header-rows: 1

   * - part
     - nets
   * - new nets (1,641 of the import, 503 of the repair buffers)
     - 2,144
   * - nets of removed cells
     - 996
   * - released nets whose pins changed
     - 1,640
   * - released nets whose pins did not change, moved by the router
     - 776

Of the three causes that were suspected, the chain moves cost least. The 898 flops that changed chain
kept their scan nets, because a move rewires only the three scan pins at a chain boundary, and 14 hold
buffers on moved scan inputs were swept. The spread of the new cells and the router's damage are
real, but most of the count came from the read data cone itself. The old read multiplexer and its
buffers were swept (996 nets), the new one came in whole (1,387 cone cells with the new registers'
cones, and 497 repair buffers), and every register that both read counted again as a changed net.
The new next state of 26 of the 32 read data bits differs from the old one only where the second
register page is read (``bin_read_req`` low, ``addr[11:7]`` equal to 1), and there the patched cone
reduces to a few cells that select ``GAP_WORD`` or ``GAP_MISSED``.

The route stage destroys no more wires than it must: those of the 1,271 nets whose pins the import
changed and of the 75 nets of cells that the repair changed, while 377 cone inputs that only gained
loads keep their wires for the router to extend. Of the 776 nets that the router moved with their
pins unchanged, 630 had a wire within 0.17 um of a new cell's pin. A probe route that made every net
with a wire special left 439 pins without an access point, and the router stopped (DRT-0073), so the
released wires cannot all be held.

Attempts
--------

Each attempt was built from the import of the patched netlist of 3d4df35 with make eco-import
eco-route eco-gds in a folder of its own, and judged by the route stage's figures and the frozen
check (``signoff run ... --only frozen``). Setup is func ss and hold the worst scene (shift ff), on
the stage's extraction.

.. list-table::
   :header-rows: 1

   * - attempt
     - cause addressed
     - nets rerouted
     - cells added
     - clones
     - setup (ns)
     - hold (ns)
   * - before (e4276a8)
     -
     - 5,556
     - 2,131
     - 65
     - +0.101
     - +0.081
   * - 1
     - each chain takes its share of the new flops, registers drawn together by gate, spread at
       density 0.7
     - none (stopped)
     - 1,626 imported
     - 63
     - -0.125 at global route
     -
   * - 2
     - read data bits patched in front of their old cones, chain shares as in 1, spread as before
     - 3,076
     - 1,378
     - 65
     - +0.049
     - +0.061
   * - 2, enable fanout kept
     - new scan enable loads only on leaves with a load to spare
     - 3,023
     - 1,361
     - 65
     - +0.016
     - +0.059
   * - 3
     - as 2, with setup repaired to 0.15 ns and at most three new clock pins a leaf
     - none (stopped)
     - 1,165 imported
     - 65
     - +0.497 at global route
     -

In attempt 1 the denser spread raised the overflow of the incremental route from 26 to 88 gcell
edges, the slew repair still inserted 516 buffers, and setup missed by 0.125 ns at global route, so
the stage stopped. The grouping saved two clones only, since the legalizer moved registers up to
67 um where no site was free beside their group.

Attempt 2 keeps the old cone of a changed register where the new and old next states differ only inside
one or two cubes of the cone's inputs, found from 32,768 random patterns. Every literal of the chosen
cubes is tested by flipping it with the others held, and dropped where the next states still differ. A
``mux2_1`` selects the patched cone inside the cube, reduced with the cube's inputs constant (pins that
are constant or unobservable there tied off, pass-through cells bypassed). Each patch is checked on a
second set of random patterns, and one that costs more than half its whole cone is not used. The import
was proved equal to the patched RTL (make eco-import-equiv, exit 0, equivalent).

.. code-block:: text

   eco_patch: 35 changed and 176 new registers and gates (171 flop, 5 gate), 785 cone cells, 338 inputs
   from the database (55 of them logic that it holds), 389 pins rewired, 1 pins kept, 26 pins patched
   with 139 cells in front of their old cones
   eco import: cells added 1165 (923 cone, 171 register, 5 gate, 1 tie, 65 clone)
   [INFO RSZ-0038] Inserted 190 buffers in 182 nets.

The first build of attempt 2 put 28 loads on one scan enable net, over the floorplan check's 24, and its
new flops took the nearest enable leaf whatever its load. With that limit kept (the table's row after
attempt 2), the layout is the one that build/eco1/flow now holds. Its 3,023 nets are 1,375 new nets, 293
nets of removed cells, 641 released nets whose pins changed and 714 that the router moved.

In attempt 3 the setup repair at 0.15 ns inserted 389 buffers and resized 295 cells, and one gcell
edge stayed over capacity after the whole global route, so the stage stopped. The cap on clock pins
a leaf was not judged.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - before
     - now
   * - nets rerouted (frozen check)
     - at most 4,000
     - 5,556
     - 3,023
   * - cells added (frozen check)
     - at most 2,500
     - 2,131
     - 1,361
   * - cells removed
     -
     - 996
     - 293
   * - start cells moved
     - 0
     - 0
     - 0
   * - overflow, rule markers, antenna violations
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - setup, hold on the stage's extraction (ns)
     - not worse
     - +0.101, +0.081
     - +0.016, +0.059
   * - setup, hold in the sign-off's timing (ns)
     -
     - +0.068, +0.097
     - +0.065, +0.091
   * - slew over 0.5 ns at ss in the sign-off (pins)
     -
     - 580
     - 253

The figures of the frozen check come from ``signoff run signoff/pcmp_eco1.toml --only frozen -v``,
the sign-off's timing and slew from ``--only slack,electrical``. Every check of make eco-checks
passed on this layout: the core tree reads 3.342 ns of insertion and 0.440 ns of skew at ss, the
floorplan check passes with 16 chains of 456 to 457 and at most 24 loads a scan enable net, all 16
chains shift as listed, and the four-state reset check and the 12 four-state bench runs pass.

.. code-block:: text

   func_ss    setup    0.016  u_restart_gap.word_number[31]$_DFF_PP0_/D, u_restart_gap.word_number[0]$_DFF_PP0_/Q
   shift_ff   hold     0.059  u_mtau.g_bank[0].u_bin.sum_value[3]$_DFF_P_/SCD, scan_in[0]

What failed or stays open
-------------------------

The stage's own setup and hold are worse than before. The worst setup end is again the word counter's
carry, and the ECO's repair stops at the release's margin of 0.05 ns on the global routes, so the
three routed layouts ended at +0.101, +0.049 and +0.016 ns. The worst hold end is the scan port at the
head of chain 0. The leaf that clocks its gate clone took seven of the new gates and clones in
attempt 2 and none before, and that end lost 20 ps. A cap on new clock pins a leaf, with the
release's setup margin, is the next thing to try.

Bits 0 to 4 and 7 of the read data, ``err``, the NCO's table valid and its gate enable are still
brought in whole. The differences of the six read data bits lie in two cubes that one split does not
separate (the second page, and index 31 or ``STATE`` of every other page), those of ``err`` show on
2 of the random patterns only, and the patches of the NCO's two cost more than half their cones.

The figures above are those of the stage of 1d8edce. The slew and load repair that the route stage
gained in 39b05e1 adds cells and nets to them. A whole run of the ECO's sign-off on the layout of
1d8edce passed 28 checks, its goals among them, equivalence,
RTL comparison, gate-level simulation, routing, DRC and LVS. Three failed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - frozen
     - the committed list of removed start cells still named the 996 cells of the layout before, and
       703 of them matched no change (the list was regenerated for this layout in fcf7678)
   * - electrical
     - 253 pins over the 0.5 ns slew at ss (580 on the layout before), the worst a scan enable leaf that
       now drives 17 new flops and clones (0.71 ns), which the slew repair of 39b05e1 takes up
   * - record
     - runs/signoff.csv has no row for pcmp_eco1

The ECO document still says that the read cone is brought in afresh and the old one swept.

Slew and load limits
====================

The first whole sign-off of the ECO configuration, on the layout of e4276a8, failed its electrical
check with 580 pins over the 0.5 ns slew limit at ss in both modes. The route stage had reported no
miss because it never looked at slew after its repair, and because both modes hold ``scan_en`` by
case analysis, so its timer reads no slew at all on the scan enable tree. The sign-off reads that
tree as switching nets.

.. code-block:: text

   slew/func/ss_100C_1v60 fail 580 pins over; worst eco1_41188_/B2 0.6339 ns (at most 0.5), load_slew28918/X 0.632 ns
   capacitance/func/ss_100C_1v60 pass 0 pins over; worst u_mtau.hist0.macro/dout0[30] 18.45 fF (at most 27.56)

Causes
------

We timed the trial's layout with its own parasitics, grouped the 580 pins by net and driver, and
compared each net with release 1.0's layout and the import. The 580 pins lie on 103 nets, and every
one of them is new or gained loads in the ECO. No net that the ECO left alone misses. Wire lengths
and loads are on the ECO layout, with release 1.0's in parentheses.

.. list-table::
   :header-rows: 1

   * - driver
     - nets
     - pins over
     - worst (ns)
     - wire (um)
     - wire load (fF)
     - repair with release cells held
   * - buffers of the stage's own slew repair, all new nets (``load_slew29342``, a ``buf_6``, drives
       the grid gate and 14 of its clones over 745 um)
     - 53
     - 289
     - 0.634
     - 118 to 1,154
     - 24 to 217
     - a slew margin at global route, so that each buffer drives a shorter or lighter net
   * - new cone cells, new nets (``eco1_40699_``, a ``clkbuf_4``, drives six cone cells over
       475 um)
     - 20
     - 66
     - 0.595
     - 16 to 475
     - 4 to 103
     - sizing the new cell or buffering its net, at global route
   * - new registers (``u_restart_gap.slot_number[3]``, ``[15]``, ``word_number[22]``)
     - 3
     - 20
     - 0.523
     - 96 to 139
     - 22 to 27
     - sizing the new flop
   * - held registers whose Q now also feeds the new read cone (one new load each)
     - 13
     - 48
     - 0.595
     - 136 to 357 (2 to 86)
     - 28 to 69 (0.5 to 17)
     - a buffer for the new load beside the held driver
   * - held logic and repair buffers of release 1.0 with one new load (``_39192_``, ``_38917_``,
       ``_39110_``, ``_39318_``, ``rebuffer2484``)
     - 5
     - 19
     - 0.620
     - 110 to 156 (7 to 35)
     - 23 to 32 (1 to 7)
     - a buffer for the new load
   * - held scan enable tree (``scan_en_tree_1_91``, ``_94``, ``_281`` and six of the tree's
       buffers), with one to eight new scan flops each
     - 9
     - 138
     - 0.580
     - 141 to 337 (82 to 271)
     - 33 to 86 (12 to 48)
     - buffers for the new loads, repaired with ``scan_en`` free as release 1.0's tree was

All of these belong in the repair at global route. What the global routes misjudge is left to a
round on the extracted routes, as for setup and hold.

Parasitics
----------

The stage's extraction is not the cause. On the sign-off's 580 pins it reads within a few percent of
the sign-off, and its timer gives the sign-off's own slews from the sign-off's parasitics. The global
routes are the weak estimate: the repair ended with no miss on the estimates of its incremental
session, and 237 pins were over once the routes were updated.

.. list-table::
   :header-rows: 1

   * - view of the e4276a8 layout at func ss
     - pins over
     - on the sign-off's 580 pins
   * - sign-off
     - 580
     -
   * - stage's extraction, ``scan_en`` held as in its timer
     - 492
     - 138 on the scan enable tree read no slew. The other 442 read a median 2.3% over the sign-off
       (5% to 95% of them from 7.5% under to 5.6% over), the 50 worst from 5.4% under to 6.1% over
   * - stage's extraction, ``scan_en`` free
     - 677
     - 539 of the 580 over
   * - stage's timer on the sign-off's parasitics
     - 442
     - every switching pin within 0.6%
   * - global routes after the repair, as the stage times them
     - 237
     - a median 8.7% under the sign-off, 5% of them over 23.5% under, the worst 40% under

The stage's extractor with the kit's max rules, which the sign-off uses, read a median 5.9% over the
sign-off, so the stage keeps its own rules.

Fix
---

The route stage of 39b05e1 makes these changes:

* The slew and load repair runs with every port that case analysis holds (``scan_en`` and
  ``scan_mode``) free, and the case values are set again before timing repair.
* Nets that keep their released wire and connect only unchanged start cells are held during that
  repair, since they met every limit in release 1.0.
* On the global routes the repair keeps 20% of the slew limit and 10% of the load limit in hand. On
  the extracted routes it keeps 10% of the slew limit.
* After the first detailed route the stage counts the pins over each limit, and those within 8% of
  it, in every scene with those ports free. A round on the extracted routes runs where any pin is
  within 8%, as well as where setup or hold misses. That round may leave up to 5 gcell edges over
  before its detailed route.
* After its last round the stage stops on any pin over its slew or load limit at any corner, judged on
  its own extraction. The counts of each round go to ``2_route.figures`` and the pins over to
  ``2_route.ROUND.SCENE.limits.rpt``.

We rebuilt with ``make eco-route eco-gds ECO_ROUTE_THREADS=4`` on the import of 1d8edce, ran
``make eco-frozen-list`` (293 removed cells, fcf7678), and checked with ``signoff run
signoff/pcmp_eco1.toml --only electrical,slack`` and ``--only frozen``.

.. code-block:: text

   [INFO RSZ-0034] Found 349 slew violations.
   [INFO RSZ-0038] Inserted 339 buffers in 326 nets.
   [INFO RSZ-0040] Inserted 322 buffers.
   [INFO RSZ-0051] Resized 290 instances: 268 up, 0 up match, 22 down, 0 VT
   first_routed_slew_violations 0
   first_routed_slew_near_limit 48
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   routed_slew_violations 0
   PASS  electrical   19 of 19 items passed, 102 s

Results
-------

The columns are the layout of the first sign-off, the layout of 1d8edce before this fix, and the same
import routed by the stage of 39b05e1. Setup is func ss and hold the worst scene.

.. list-table::
   :header-rows: 1

   * - figure
     - e4276a8
     - 1d8edce
     - 1d8edce, fixed
   * - sign-off, pins over the slew limit at ss
     - 580
     - 253
     - 0
   * - sign-off, worst slew at ss (ns)
     - 0.634
     - 0.71
     - 0.469
   * - sign-off, pins over the load limit
     - 0
     - 0
     - 0
   * - stage's extraction, pins over the slew limit at func ss with ``scan_en`` free
     - 677
     - 315
     - 0
   * - setup, hold in the sign-off's timing (ns)
     - +0.068, +0.097
     - +0.065, +0.091
     - +0.352, +0.094
   * - setup, hold on the stage's extraction (ns)
     - +0.101, +0.081
     - +0.016, +0.059
     - +0.389, +0.061
   * - cells added (frozen check, target at most 2,500)
     - 2,131
     - 1,361
     - 1,834
   * - nets rerouted (frozen check, target at most 4,000)
     - 5,556
     - 3,023
     - 3,588
   * - buffers of the slew repair, first and second round
     - 497, none
     - 190, none
     - 339, 4
   * - setup repair, buffers and resized cells
     - 2, 61
     - 5, 77
     - 322, 290
   * - overflow, rule markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 2, 0, 0
   * - stage time
     - 81 s
     - 50 s
     - 66 s on 4 threads

Every check of make eco-checks passed on the fixed layout in 3 min 5 s. The core tree reads 3.338 ns
of insertion and 0.436 ns of skew at ss, the worst clock network pin 0.426 ns, the hold buffers 383
(0.46% of cell area), and the floorplan check passes with at most 19 loads a scan enable net. All 16
chains shift as listed, and the four-state reset check, the 12 four-state bench runs and the 20 views
with the two-instance trial pass. The frozen check passes, with the 293 removed cells as its only changes.

The stage's check was seen to fail. A copy of the stage with no margin at global route and the case
ports held during its repair ran its second round and stopped with 188 pins over at func ss and at
shift ss, 172 of them scan enable pins of new flops and gate clones.

.. code-block:: text

   eco_route: 188 pins over their slew limit in func_ss, see 2_route.routed.func_ss.limits.rpt
   eco_route: 188 pins over their slew limit in shift_ss, see 2_route.routed.shift_ss.limits.rpt

Tries that did not hold
-----------------------

On the import of e4276a8, global margins of 0, 10 and 15% left 611, 151 and 85 pins over after the
first route. Their second rounds added 174, 77 and 43 buffers, and their global routes left 10 to 13
gcell edges over, so the stage stopped. With 20% the second round added 15 buffers and routed. With
the released nets also held, the global route's setup fell to -0.145 ns and the stage stopped there.
On the import of 1d8edce, splitting new nets over 400 or 250 um (``-max_wire_length``) cost setup at
global route (-0.342 and -1.742 ns). A second round run only on pins over the limit did not run at
all, and the sign-off then found one pin over, ``eco1_cube_c257_0_4/A`` at 0.506 ns, which the
stage read at 0.499 ns. The second round that the 8% test starts left 2 gcell edges over after its
whole global route, and the router cleared them with no marker, which is why that round may leave up
to 5. Without the released nets held, the setup repair took 3 buffers and 90 resized cells in place
of 322 and 290, but the global route left one gcell edge over and the stage stopped.

What stays open
---------------

On the fixed layout the stage's extraction reads the 20 worst pins of the sign-off from 7.4% under to
1.4% over it, and the 8% test rests on that and on the first import. The setup repair after the slew
repair costs about 320 cells more than before, and the nets rerouted come within 412 of their
target. The routed netlist has not been proved equal to the patched RTL, and a whole sign-off run
has not been made on this layout. The stage was run on 4 threads, where make's default is 8. On the
first import 4 threads gave the same repair as 8.

Sign-off of release 1.1
-----------------------

With the slew repair in place (layout of 39b05e1), the whole sign-off of the ECO's configuration
ran on the working build with ``--record`` (``signoff run signoff/pcmp_eco1.toml --record --out
build/signoff-eco1``) in 26 minutes and passed every check. Its figures are in ``runs/signoff.csv``
under ``pcmp_eco1``. The frozen check counted 1,834 cells added, 293 removed, none moved or resized,
and 3,588 nets rerouted.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  bench        19 of 19 items passed, 63 s
   PASS  crossings    8 of 8 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  placement    4 of 4 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 232 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        45 of 45 items passed, 238 s
   PASS  corners      12 of 12 items passed, 244 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  clocks       19 of 19 items passed, 354 s
   PASS  sdc          26 of 26 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  power        7 of 7 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  lvs          10 of 10 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1554 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcmp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
