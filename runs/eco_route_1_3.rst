ECO route of release 1.3
========================

Release 1.3 is a timing ECO on the routed database of release 1.2, with 1.2's RTL. The cause report
("Timing of release 1.2, the cause report of release 1.3") found that 45 of the 46 setup ends under
+0.843 ns at func ss pass through cells that release 1.1 added, and that placement limits the worst
path, not logic depth. The import stage runs with ``ECO=3`` and brings in nothing: the patched netlist
equals the database's on every register ("0 differ from the database on random values"). All the
work is in the route stage, ``flow/eco_2_route.tcl``, with the settings in
``flow/eco_settings_1.3.tcl``.

Each run below is ``make ECO=3 eco-route``. The attempts ran in scratch folders
(``ECO_ROUTE_DIR``) at 4 or 6 threads, with the limit on setup at global route lowered so that a run
could go on to the detailed route and show its extraction. The release run is the last row, at the
pinned 8 threads, in ``build/eco3``. The slack is the stage's own, at func ss. Release 1.2's routed
stage read +0.356 ns and its sign-off +0.3405 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - routed
     - what the run showed
   * - 1
     - all 359 free cells to the weighted median of their connections, 47 of the 69 buffers among them
       removed, the repair in the same round
     - -3.289
     - not run
     - the repair timed the moved cells' nets on their old parasitics; the move became a round of its
       own, routed globally before the repairs
   * - 2
     - as 1, in a round of its own; then with a connection weighed by its slack against the cell's worst
     - -0.454, -1.085
     - not run
     - a median keeps a chain where it lies: each inner cell of the chain at FIFO A's corner has both
       critical neighbours there, so the chain did not move
   * - 3
     - weighted means of the connections (a quadratic pull), 100 rounds, all free cells
     - -0.61
     - not run
     - the placement estimate read +0.756, but 312 cells packed into the slot counter's corner and the
       full global route left 31 gcell edges over
   * - 4
     - a trial at the means, then only the cells that it takes 150 um or more (56); the rest held
     - +0.086
     - +0.050
     - the held cells on the path could not be sized, and the buffers between them stayed
   * - 5
     - as 4, the rest free for the repairs; 300 um, and 150 um with a weight of 50
     - +0.302 to +0.459
     - +0.360
     - the round on the extracted routes sized 6 cells with its 0.80 ns margin and lost 0.1 ns in the
       route; the buffers at the held registers' inputs stayed (RSZ-0097)
   * - 6
     - no move, the free cells only sized by the repair
     - +0.199
     - not kept
     - the repair reached +0.400 on the old parasitics, and stopped there
   * - 7
     - buffers removed before the trial, with the held cells' dont-touch lifted for the removal (69 of
       69), 300 um, weight 20, the routed round's margin 0.05 ns
     - +0.723
     - +0.722
     - two pins over the slew limit at the end: ``eco1_44545_`` into ``slot_number[9]``, a net that kept
       its cells and was held for the repair while its input slowed
   * - 8
     - as 7, and a held net that misses a limit is repaired (release run, 8 threads)
     - +0.723
     - +0.722
     - no miss; stage result below

Weights of 35 and 50 at 300 um read +0.785 and +0.762 at global route, and 250 um read +0.750, but
each left one or two gcell edges over where two nets share one free track, which the stage does not take to the detailed router.

The stage as released
---------------------

1. The 359 cells that 1.1 and 1.2 added and that have under 1.5 ns of setup slack are free. The
   241 registers and clock gates, 24 tie, antenna and isolation cells and 1,280 cells with more slack
   stay held.
2. In a round of its own, the 69 buffers between free cells are removed. A trial of 100 rounds puts
   each free cell at the mean of the pins it connects to, weighted by slack. The 26 cells that it takes
   300 um or more go there. They are the cells off their critical paths, among them the chain at
   FIFO A's corner. The detailed placer legalizes them among the locked cells, and their nets are
   routed globally.
3. The first repair round buffers and sizes the nets left long (43 buffers, 20 cells sized). The setup
   repair sizes 12 cells to +0.80 ns, and the hold repair adds the one buffer at ``scan_in[0]``.
4. The global route leaves 3 gcell edges over. Each is one net across an edge that the routes
   around it fill (capacity 0). The stage allows up to 5 such edges (``GLOBAL_BLOCKED_CROSSINGS``), and
   any other overflow stops it. The detailed router took them with no rule marker.
5. The round on the extracted routes adds a slew buffer and two hold buffers, and the route ends with
   no rule, antenna, slew or capacitance fault.

.. code-block:: text

   scene      check    release  before_repair   global_route   first_routed     routed
   func_ss    setup      0.356          0.340          0.723          0.724      0.722
   func_ff    hold       0.095          0.104          0.104          0.094      0.105
   shift_ff   hold       0.061          0.072          0.104          0.094      0.105

   cells_added 47  cells_removed 69  cells_resized 24  cells_moved 33  movable_cells 359
   stage_changed_nets 185  nets_rerouted 636  drc_markers 0  antenna_violations 0

The worst setup ends at the stage's end are ``u_regs.output_drops[30]`` (+0.722, a path that 1.3
does not touch), the slot counter from FIFO A's overflow count (+0.725) and the input port
``adc_b_data[3]`` into FIFO B (+0.737; +0.8425 at sign-off in 1.2). The slot counter from the APB
address now reads +0.759, against +0.356.

Wires of unchanged nets
-----------------------

Of the 636 nets whose wires differ from 1.2's, 185 changed pins or cells. The other 451 kept their
pins, and the detailed router moved their wires as it routed the changed nets beside them. The stage
does not hold them. ``signoff help closing`` (ECOs) names a way: in a scratch session from the DEF, make each held net
special, route only the changed nets, and splice their wiring into the patched DEF. It was not tried
for 1.3, so the count of rerouted nets includes these 451.

Clock trees
-----------

No clock cell or sink moved, and the sign-off's frozen clock tree check passes. The trees' timing
still moved. ``make ECO=3 eco-checks`` holds them to the specification's targets, and they pass. ``make
ECO=3 eco-margins`` holds them to release 1.2's figures, and it fails:

.. code-block:: text

   core_clk     ss         6717     16      3.346   0.443    3.34 / 0.44  u_mtau.u_counters.n[20]$_DFFE_PP0P_/CLK
   FAIL core_clk at ss: insertion 3.346 ns over 3.34 ns      (bound 3.341645 ns, release 1.2)
   FAIL core_clk at ss: skew 0.443 ns over 0.44 ns           (bound 0.439498 ns)
   func   ss       11249   0.432  0.429  u_mtau.u_counters.g_record\[0\].u_last_gate.gate_clone_13/CLK
   clock_slews: 96 faults                                     (bound 0.4289 ns, release 1.2)

Against 1.2, 1,034 of the core clock's 6,717 sinks arrive more than 2 ps later at ss, up to 8.6 ps
(``u_dec_bq.product_low[0]``, ``u_mixer_b.sin_high``), and 2 arrive earlier. A shift that wide comes
from nets upstream of many leaves, whose neighbours are now the moved cells' new wires. The router
also jogged 11 clock nets by a via or a few micrometres to make way (four leaves of ``_00523_`` and
seven gated clock nets).

Attempts on the trees:

1. The stage as released: the figures above.
2. The clock nets given the right of way in the detailed route: the layout tool's router has an
   option for nets that are routed first and give way last. The same 11 clock nets were jogged and
   every figure came out equal, so the option was taken out again.

A third way, holding the clock nets' wires as special nets in a scratch session from the DEF and
routing only the changed nets (the method of ``signoff help closing``, ECOs), was not tried. The two misses stand in
``signoff/pending``.
