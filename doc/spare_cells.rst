Spare cells
===========

A production block carries spare cells, so that a fault found late can be mended by changing metal and
vias alone, with the base layers of the masks kept. Release 4.0 will be 2.0's function on 2.0's outline
at a core clock of 103.125 MHz, and none of the layouts so far has room set aside for such a change.
This study picks a scheme for 4.0 and tries it on release 2.0's copy of the sources, with 2.0's flow and
sign-off configuration, so that its cost and the sign-off's view of it are known before 4.0's own
floorplan is made.

What an ECO here would need
---------------------------

The ECOs of releases 1.1 and 1.2 show what a late fix on this design looks like. Each one added a term
to a control path (a gap count, a register decode) rather than new arithmetic, and a functional fix in
the decimators or the CORDIC that needs a new adder is beyond a metal-only change anyway. The cells that
such a fix takes are a few gates for an enable or a decode, an inverter for a polarity, a flop for a
missing pipeline stage or a sticky bit, a mux for a select or a held value, an XOR for a Gray code or a
compare, and a buffer for a long net. At 103.125 MHz a buffer is also the usual cure for a path that
misses setup after a change. Every group of spares therefore holds the same twelve cells, so that
whoever plans an ECO knows what lies within reach of any point of the block:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - area (um\ :sup:`2`)
     - use
   * - ``sdfrtp_1``
     - 1
     - 31.28
     - a flop with asynchronous reset (tie ``RESET_B`` high for a plain one). It is a scan flop, so that
       an ECO that uses it can put it into a chain by metal and keep full scan
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - 6.26 each
     - a term in an enable or a decode
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 5.01 each
     - an extra condition in one cell
   * - ``inv_2``
     - 2
     - 3.75 each
     - a polarity
   * - ``mux2_2``
     - 1
     - 11.26
     - a select or a held value
   * - ``xor2_1``
     - 1
     - 8.76
     - a Gray code, parity or compare bit
   * - ``buf_4``
     - 1
     - 7.51
     - a long net, or a path short of setup
   * - ``conb_1``
     - 1
     - 3.75
     - the group's tie cell
   * - group
     - 13
     - 105.10
     - 38.64 um of row

Regions and count
-----------------

The groups are shared out over the floorplan's units, more of them where the logic is control and fewer
in the arithmetic. The budget is under 1% of 2.0's routed cell area (594,252 um\ :sup:`2`), at most 56
groups of 105.10 um\ :sup:`2`, and the counts below come to 48. A unit's place is taken from its
registers, which keep their names through synthesis, and a register joins the first region whose pattern
matches it.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - registers
     - groups
     - reasoning
   * - ``fifo``
     - both ``adc_fifo``
     - 656
     - 4
     - pointers, overflow counts and flush: a gate and a flop on each side of each FIFO, the write
       sides in their ADC domains
   * - ``datapath``
     - ``nco``, both ``mixer``, the four ``decimator``, ``cordic``
     - 2,158
     - 16
     - about 22,000 cells, nearly all arithmetic: valid strobes, a sign or rounding bit, and buffers for
       setup at the faster clock
   * - ``phase``
     - ``phase_diff``
     - 332
     - 3
     - the unwrap, the output FIFO's flags and its drop count
   * - ``history``
     - the history ports and ``u_arbiter``
     - 265
     - 4
     - one for each history macro along the north row: port selects and read enables
   * - ``engine``
     - the rest of ``mtau``: schedulers, squares, bin banks, queue, counters, swap, restart
     - 3,451
     - 16
     - the most control of the design: forwarding, saturation, the swap boundary and the queue
   * - ``host``
     - ``apb_slave``, ``reg_bridge``, ``core_regs``, ``restart_gap``
     - 452
     - 5
     - the register decode, where release 1.2's fix lay, and the handshake

Within a region the groups follow the registers. ``flow/spare_cells.tcl`` cuts the region's registers
across the wider side of their spread (the middle 80%, so that a stray register does not turn the cut)
in the ratio of the groups that each part takes, and repeats until each part holds one group. The group
goes to the median of its part, so a dense cluster of registers gets more groups than a sparse one. The
seven registers of the reset synchronizers belong to no region. On the first trial's routed layout
(below), half the registers of every region lie within 100 um of a spare flop and all of them within 230
um (Manhattan distance to the nearest group's flop, on the routed DEF).

Tie-offs and scan
-----------------

Each group has its own ``conb_1``. Its ``LO`` output drives every input of the group's twelve cells, 27
pins on one net (``spare_engine_3_low``, say), and ``HI`` is left open. Every output of a spare is left
open, so a spare loads no net and adds nothing to any timing path. Tied low, the flop is held in reset
with its clock low, and its ``Q`` is 0. Every spare output is therefore a known constant, and a
four-state simulation sees no unknown from them. An ECO cuts the pins it needs off the tie net and wires
them in.

The spares are made after the scan stitch, so the scan flow never sees them. The swap of stage 1 runs
before they exist (and only swaps plain flops), and the chain plan and the stitch of stage 3 read the
first placement. Their scan data and enable pins are tied low with the rest, so a spare flop never
shifts, and the chains keep their 7,321 flops in 457 to 458 a chain. The floorplan and scan check
(``scripts/check_floorplan.py``) leaves a spare flop out of the chain rules only while it is idle, with
every input on a tie cell and no load on an output. A spare that an ECO has put to use is held to the
chains like any other flop, and the check's failing case (``tests/cases/floorplan_bad``) carries such a
spare, which the check names.

Flow
----

``SPARE_CELLS`` in ``flow/settings.tcl`` is 0, so that no release carries spares unless it asks. With 0
the flow is what it was: release 2.0 rebuilt with every stage redone (``make r2-backend-route``, 4
threads) gave the routed DEF and netlist of 2.0's working build byte for byte. With 1,
``flow/spare_cells.tcl`` makes the groups, names them ``spare_REGION_N_CELL_K``, places each in one row
at its place and connects the tie and the supplies. The gates and ties are held with dont_touch so that
no repair sizes or buffers them. The flops stay free, since a held flop stops the tree builder, and
nothing else touches a flop without a load. ``SPARE_STAGE`` picks where they go in:

- ``legalize``: after the timing-driven global placement, before the repair and the legalizer of stage
  5, so that the tree, the repairs and the router are built around them;
- ``clock_tree``: after the clock tree of stage 6, before its repairs, whose legalization takes them in,
  so that the tree is the one built without them.

The trials run on 2.0's copy with ``flow/settings_spare.tcl`` (and ``flow/settings_spare_tree.tcl`` for
the second stage) into ``build/spare`` and ``build/spare-tree`` (``flow/spare.mk``, ``make
spare-TARGET`` and ``make spare-tree-TARGET``). Their sign-off configuration
(``signoff/pcmp_2_spare.toml``) is 2.0's with the trial's files and nothing else changed: no entry names
the spares.

Cost
----

The spares take 5,044.8 um\ :sup:`2` in 624 cells: 48 flops, 528 gates and buffers and 48 tie cells.
That is 1.28% of 2.0's synthesized cell area (395,564 um\ :sup:`2`) and 0.85% of its routed cell area.
Against the core outside the keep-out (4,128,490 um\ :sup:`2`) they add 0.12 points to the utilization
that the outline was sized by, from 46.54% to 46.66%. Note that the floorplan check counts the
synthesized cells, which hold no spares, so it still reads 46.54%.

Power is read as the release 2.0 estimate read it, on the clocked database with the workload's activity
and wires estimated from the placement (``make r2-power-clocked``, ``make spare-power-clocked``, ``make
spare-tree-power-clocked``), at tt. The spares' own power comes from the same run, summed over their
instances. Their inputs never move, so they draw no internal or switching power, and their leakage at tt
is 2.3 nW, 0.85% of the standard cells' leakage of the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - spares after global placement
     - spares after the tree
   * - standard cells (routed)
     - 57,820
     - 58,569
     - 57,860
   * - standard cell area (routed, um\ :sup:`2`)
     - 594,252.4
     - 594,572.7
     - 586,438.7
   * - utilization of the routed layout
     - 51.35%
     - 51.36%
     - 51.16%
   * - setup, worst scene (the flow's own, after detailed route)
     - +0.636 ns
     - +0.679 ns
     - +0.339 ns
   * - hold, worst scene (the flow's own)
     - +0.057 ns
     - +0.055 ns
     - +0.071 ns
   * - core tree at ss, insertion / skew
     - 3.029 / 0.342 ns
     - 3.469 / 0.293 ns
     - 3.049 / 0.338 ns
   * - clock network slew, worst pin at ss
     - 0.309 ns
     - 0.321 ns
     - 0.300 ns
   * - hold buffers
     - 277 (0.37%)
     - 405 (0.46%)
     - 265 (0.36%)
   * - setup / hold at sign-off (``slack``)
     - +0.7171 / +0.0511 ns
     - +0.8019 / +0.0446 ns
     - +0.4452 / +0.0649 ns
   * - power of the clocked database, block (estimate)
     - 96.248 mW
     - 97.384 mW
     - 95.824 mW
   * - of it the clock network (estimate)
     - 25.492 mW
     - 26.641 mW
     - 25.490 mW
   * - of it the spares (leakage, tt)
     -
     - 0.0000023 mW
     - 0.0000023 mW

The figures come from ``build/r2``, ``build/spare`` and ``build/spare-tree``: the flow's own files of
stage 8 (``8_route.figures``, ``8_route.area``), ``make backend-checks`` on each routed layout, the
power targets above and the sign-off's ``slack`` check (``make spare-slack``, ``make spare-tree-slack``,
and 2.0's sign-off run with ``--record``). Power figures rest on the SRAM's typical-only Liberty and the
sign-off's allowance of 6 mW a macro, and are estimates.

The spares' own cost is small. What moves more is the rest of the layout around them. With the spares in
after global placement, the legalizer makes about 39 um of row for each group by moving the cells round
it (every spare ended within 30 um of its group's place), and the tree builder, with the same 6,733
sinks and settings, built a different tree: 174 ``clkbuf_16`` in place of 24, and 41 inverters in place
of 167. The core tree grew by 0.44 ns at ss, to 31 ps under the specification's 3.5 ns, and that tree
costs 1.15 mW more on the clocked database. The rest of the cells came out 4,700 um\ :sup:`2` smaller,
as the repairs sized differently. With the spares in after the tree, the tree is 2.0's (the same cell
counts and the same figure on estimated wires, 3.049 ns after routing), but the legalization of the
repair moved the cells round the groups, and the flow's setup fell by 0.30 ns to +0.339 ns, while the
smaller repair took 0.42 mW off the clocked database. Neither shift comes from the spares' own timing,
since they drive nothing. They are what the tree builder and the repairs make of a slightly changed
placement, and one trial of each stage cannot tell how much of it is the flow's usual draw.

Trial results
-------------

The sign-off's checks of structure, equivalence and electrical rules ran on each trial's routed layout
with ``make spare-signoff`` (``build/signoff-spare``) and ``make spare-tree-signoff``
(``build/signoff-spare-tree``). Each check accepts the spares with 2.0's configuration as it stands.

.. code-block:: text

   spares after global placement (build/signoff-spare)
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 264 s
   PASS  rtl          7 of 7 items passed, 405 s
   SIGNOFF PARTIAL pcmp_2_spare (not signed off): 4 passed; not run: lock, design, bench, ...

   spares after the tree (build/signoff-spare-tree)
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  electrical   19 of 19 items passed, 220 s
   PASS  rtl          7 of 7 items passed, 384 s
   SIGNOFF PARTIAL pcmp_2_spare (not signed off): 4 passed; not run: lock, design, bench, ...

The floorplan and scan check passes both trials' routed layouts (``make spare-check-8_route``, ``make
spare-tree-check-8_route``), with ``48 idle spare flops left out`` in its scan line. Note that the
sign-off's checks pass the spares without counting them. ``equiv`` compares 7,337 registers, as on 2.0's
own layout, and ``rtl`` 7,361, so the 48 spare flops, which drive nothing, are in neither count.
``structure`` finds no constant output, since no spare output has a net. Once an ECO puts a spare to
use, the spare drives a net that reaches an output or a register, and the checks then compare it like
any other cell.

The sign-off's ``slack`` check passes both trials (45 of 45 items). After global placement the worst
hold is +0.0446 ns in the shift mode at ff (``pwdata[11]`` into the APB slave), 6.6 ps under 2.0's.
After the tree the setup is +0.4452 ns, short of the +0.50 ns that 2.0's goal asks for, and the worst
hold is 2.0's own end, the removal check at ff behind FIFO B's write-side reset synchronizer.

What is left open
-----------------

- The stage for 4.0. After global placement the spares are in from the start, and 4.0's tree and repairs
  will be built and judged with them, which is what we take for 4.0. The trial's 0.44 ns on the core
  tree shows that 4.0's tree must be measured on its own layout with the spares in, and at 103.125 MHz
  it will have less room. After the tree the tree is kept, at a cost in setup that one trial cannot
  size.
- The reach of a group. Half the registers lie within 100 um of a spare flop and all within 230 um, but
  no ECO has yet been routed to a spare. Metal-only routing to a spare, with the base layers held
  (``[frozen]`` ``base_layers``), is untried here, as is the tie cut.
- A spare flop put to use needs a clock. It would hang on a leaf net of its domain's tree, which a
  ``[frozen]`` ``clock_tree`` check would count as an added sink.
- ``make r2-power-clocked`` reads release 1.0's SRAM views in ``build/synth/views`` for its power step
  and does not make them, so in a build folder without 1.0's synthesis it stops after the sign-off's
  run. 2.0's figure above came from its power step run by hand with the target's own arguments, after
  ``make sram-views``.
- The spares are not counted in the utilization that the floorplan check holds (the synthesized cells),
  and their 0.12 points come on top of 4.0's own figure.
- Only the four checks above ran on the trials, and ``slack`` (above). Placement, routing, antennas,
  power, IR drop, DRC and LVS did not, nor the rest of the sign-off or the own checks but the floorplan
  and scan check, the trees, the clock slews and the hold buffers.