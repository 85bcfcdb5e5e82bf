Functional ECO of release 1.1
=============================

Release 1.1 makes the gaps that a data path restart leaves in the east stream countable (design
review C7). The change keeps a fixed grid of word slots on channel A's samples, starts every run of
the data path at the start of a slot, and counts each gap in slots in the new register
``RESTART_GAP`` (:doc:`spec`, Slot grid and restart gaps). It is made as a functional ECO on the
routed database of release 1.0, so that the outline, pins and the placement of every cell of 1.0
stay as they are. The RTL of 1.0 (``rtl/``), its testbench (``tb/``), the flow's scripts and
``signoff/pcmp.toml`` are not changed, and ``make signoff`` still rebuilds and signs off 1.0 before
it builds the ECO.

Estimate
--------

We estimated the change from the RTL that it needs, before writing it. Synthesis keeps every
register, so the registers are exact and the cells are a guess from similar logic in the design.

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - cells (estimate)
   * - sample number within the slot (4 bits) and slot number (32 bits)
     - 36
     - 70
   * - word number (32 bits)
     - 32
     - 50
   * - the run's missed slots, taken at its start (32 bits, slot minus word number)
     - 32
     - 100
   * - ``GAP_WORD`` and ``GAP_MISSED`` (32 bits each), ``GAPS`` (3 bits), inexact flag and its copy,
       open flag, aligned flag
     - 71
     - 30
   * - overflow step of FIFO A (low bits of the count's change, no register)
     - 0
     - 20
   * - clock gates of the new registers
     - 0
     - 4
   * - read of ``RESTART_GAP``, ``GAP_WORD``, ``GAP_MISSED`` and ``STATE`` bit 7
     - 0
     - 150
   * - the NCO's input valid held back until the slot starts
     - 0
     - 5
   * - total
     - 171
     - about 600

The registers whose next state changes are the new ones, the core registers' read data and error
response (``u_regs.rdata``, ``u_regs.err``), the NCO's table valid and the enable of its clock
gate. The read data's fan-in is the whole read multiplexer of the core registers, so the ECO brings
that cone in afresh from the new netlist (about 700 cells by the unit's size) and sweeps the old one.
The ECO as built did better than this estimate for 26 of the 32 read data bits (see The ECO below).

Targets
-------

The ECO's own targets follow from the estimate. They are goals of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 2,500
     - about 600 new cells and 700 of the read cone, with room for the scan, clock and timing
       repairs of the new logic
   * - start cells moved
     - 0
     - the ECO places new cells around the existing ones, which stay locked
   * - nets rerouted
     - at most 4,000
     - the nets of the new and replaced cones and of their neighbours that the router must move
   * - every target of release 1.0
     - as in the specification's limits
     - the ECO layout is signed off against the same limits

The ECO
-------

The ECO runs as two stages of make on the routed database of release 1.0, as make rebuilds it
(``build/flow/8_route.odb``), and takes the patched RTL through the same synthesis script as 1.0.

1. ``make eco-source eco-synth`` copies ``rtl/``, ``tb/`` and ``design.json`` into
   ``build/eco1/src``, applies ``eco/rtl.patch`` and ``eco/tb.patch``, and synthesizes the copy.
   ``make eco-changed`` lists the registers and clock gates whose next state or enable differs from
   1.0's, by comparing each data, clear, preset and enable pin of the two netlists (random values,
   then every value or the solver). It finds 176 new and 35 changed, and proves the other 7,284
   unchanged.
2. ``make eco-import`` (``flow/eco_1_import.tcl``, ``scripts/eco_patch.py``) brings the fan-in cone
   of every new and changed register into the database, cut at registers, gates, macros, ports and
   constants, or at old logic that is proved equal. For 26 of the read data bits the new next state
   differs from the old only where the second register page is read, so those bits keep their old
   cone behind a multiplexer that selects the patched cone there. Dead gates are swept. New cells are
   spread among the locked cells of 1.0 and legalized, each new flop goes into a scan chain hop near
   it under a quota for each chain, so that the 16 chains stay equal within one flop and no released
   flop changes chain, and the new clock gates are split into clones of six loads within 50 um on the
   nearest gate-driving leaves of the core tree.
3. ``make eco-route eco-gds`` (``flow/eco_2_route.tcl``) repairs slew, load, setup and hold with
   every cell of 1.0 held in place and size, routes incrementally, repairs antennas, fills and streams
   the GDS. A second repair round runs on the extracted routes when a pin misses or comes within 8%
   of its slew limit, and the stage stops on overflow, rule or antenna violations, a moved start
   cell, or a slew, load or timing miss.

``make eco-import-equiv`` proves the imported netlist equal to the patched RTL, and ``make
eco-checks`` runs release 1.0's own checks on the ECO's layout. The run record "ECO route of
release 1.1" keeps the attempts, their figures and the causes found on the way.

Result
------

The ECO's sign-off (``signoff run signoff/pcmp_eco1.toml --record``, layout of commit 39b05e1 on
the import of 1d8edce and the RTL patch of 3d4df35) printed ``SIGNOFF PASS pcmp_eco1: 30 passed``.
A rebuild of the ECO from a clean clone, at the pinned eight threads, gave a routed DEF byte for byte
equal to the signed-off one. The figures against the ECO's own targets come from its frozen check:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - cells added
     - at most 2,500
     - 1,834
   * - start cells moved
     - 0
     - 0 (293 removed, the dead gates and buffers of the replaced cones)
   * - cells resized
     -
     - 0
   * - nets rerouted
     - at most 4,000
     - 3,588

The synthesized netlist grew from 38,285 to 39,119 cells and from 7,134 to 7,305 registers, so
the registers came out exactly as estimated (171) and the cells at about 830 against the estimate
of 600. The first imports missed the target of rerouted nets with 5,556, because the whole read
cone was replaced. Keeping the old cone of 26 read data bits behind a multiplexer, and stitching the
new flops by quota, brought it to 3,023, and the slew repair that the sign-off then asked for added
565 nets. The run record "ECO route of release 1.1" has each attempt.

Functional ECO of release 1.2
=============================

Release 1.2 fixes the decode defect of design review C22. In releases 1.0 and 1.1 a write to any
address below 0x800 whose bits 6:2 equal 3 (0x08C, 0x10C or the unaligned 0x00D, for example) is
taken for a change of half while a swap is pending. It waits for the flip, ends without ``pslverr``
and toggles ``HALF.ACTIVE``. In 1.2 a write waits for a swap only when it ends without error, so these
writes end at once with ``pslverr`` and change nothing (:doc:`interface`, APB transfers). It is a
second functional ECO, made on the routed database of release 1.1 in the same way as 1.1 was made on
1.0's. The RTL change is ``eco/rtl2.patch``, applied after ``eco/rtl.patch`` to the copy of the
sources. The RTL and bench of 1.0, both patches of 1.1 and ``design.json`` are not changed.

Estimate
--------

We estimated the change from the RTL that it needs and from 1.1's netlists, before writing it. No
register is added, so the frozen clock tree of 1.1 can stay as it is. The cone sizes were counted
from the data or enable pin of each changed register back to registers, clock gates, macros, ports
and constants, in 1.1's synthesized netlist (``build/eco1/synth/pcmp.v``) and in its routed netlist
(``build/eco1/flow/2_route.v``), which also holds the buffers of the layout's repairs.

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - cells (estimate)
   * - the wait for a swap, decoded only for a write without error (one term)
     - 0
     - 2
   * - cones of the changed registers and of the response gate's enable, taken afresh by the import
     - 0
     - 63 synthesized, 229 routed
   * - total
     - 0
     - 229 at most, 2 to 10 new if the import keeps the old logic that it proves equal

The registers whose next state changes are those that see the end of a core-side access:

.. list-table::
   :header-rows: 1

   * - register or gate
     - change
     - cone (synthesized, routed)
   * - ``u_regs.half_waiting``
     - no longer set by a write that ends with an error
     - 21, 60 cells
   * - ``u_regs.err``
     - set at once for such a write
     - 44, 127 cells
   * - enable of ``u_regs.u_response_gate`` (``access_done``)
     - the response is taken at once for such a write
     - 40, 104 cells
   * - ``u_bridge.waiting``, ``u_bridge.ack``
     - follow ``access_done``
     - 42 and 41, 104 and 105 cells

The cones overlap, and together hold 63 cells and 92 nets in the synthesized netlist and 229 cells
and 258 nets in the routed one. ``u_regs.half_active`` keeps its next state. Its write term already
needs a write without error, and its toggle at the end of a waiting write is unchanged, so the import
should prove its cone (53 and 128 cells) equal and leave it in place. The read data flops keep their
data pin and change only through the enable of their gate. This list is the estimate's, read from
the RTL. The comparison of registers that the ECO runs on the patched copy's netlist gives the list
that the import uses.

Targets
-------

The ECO's own targets follow from the estimate. They are goals of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 300
     - the whole routed cone of the changed registers (229 cells) if none of it is proved equal,
       with room for the slew and timing repairs of the new cells
   * - start cells moved
     - 0
     - the ECO places new cells around the existing ones, which stay locked
   * - nets rerouted
     - at most 600
     - the 258 nets of the cones, those of the cells that the import removes, and the neighbours
       that the router moves, about twice the cells added as in release 1.1
   * - every target of release 1.1
     - as in the specification's limits
     - the ECO layout is signed off against the same limits

The ECO
-------

Release 1.2 runs the stages of release 1.1 with ``ECO=2`` (``flow/eco.mk``). They start from 1.1's
routed database (``build/eco1/flow/2_route.odb``), its synthesized netlist and the parasitics of its
sign-off run, apply all four patches to the copy under ``build/eco2/src`` and build into
``build/eco2``. The settings that only 1.2 uses are in ``flow/eco_settings_1.2.tcl``.

1. ``make ECO=2 eco-changed`` compares the patched netlist with 1.1's and finds the five registers
   and gates of the estimate changed, with no register new or gone. The other 7,490 are proved
   unchanged.
2. ``make ECO=2 eco-import`` brings in their cones, 36 cells, and rewires 10 pins. The dead gates of
   the old cones are kept in place, so no start cell is removed and the nets that fed them keep
   their loads and wires.
3. ``make ECO=2 eco-route eco-gds`` repairs and routes as for 1.1. Before the repair, the new loads of
   21 start nets whose old loads have less than 1.0 ns of setup slack leave those nets: on 6 they
   move to an old buffer on the net with slack to spare, and on 15 they go behind a new ``buf_2`` at
   the driver. Without this the new cones' address decode loaded the nets of 1.1's slowest paths and
   the route stage read +0.196 ns at func ss (run record "ECO route of release 1.2").

``make ECO=2 eco-import-equiv`` proves the imported netlist equal to the patched RTL, and ``make
ECO=2 eco-checks`` runs the own checks of releases 1.0 and 1.1 on 1.2's layout.

Result
------

The ECO's sign-off (``signoff run signoff/pcmp_eco2.toml --record``, layout of commit f798355)
printed ``SIGNOFF OPEN pcmp_eco2 (not signed off): 30 passed; open: goals``. The frozen check found
the ports, pins, pin order, outline, placement and the clock tree of 1.1 unchanged. The 66 cells
added are the 36 of the cones, 15 buffers that keep new loads off slow nets and 15 of the slew
repair.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - cells added
     - at most 300
     - 66
   * - start cells moved
     - 0
     - 0 (none removed)
   * - nets rerouted
     - at most 600
     - 340
   * - setup, func at ss
     - no lower than release 1.1 (+0.352 ns)
     - +0.3405 ns
   * - hold, worst
     - no lower than release 1.1 (+0.0937 ns)
     - +0.093627 ns
   * - core tree at ss, insertion and skew
     - no worse than release 1.1 (3.338, 0.436 ns)
     - 3.342, 0.439 ns
   * - clock network slew at ss
     - no worse than release 1.1 (0.426 ns)
     - 0.429 ns
   * - hold buffers
     - no higher than release 1.1 (0.46%)
     - 0.46%

The estimate held for the registers (none added) and for the list of changed registers, and the
import added 36 cells where the estimate allowed up to 229. The margins of 1.1 were not kept. The
worst setup path is still 1.1's, from ``u_apb.addr[5]`` to ``u_restart_gap.slot_number[23]``, and
no cell on it changed, but the sign-off's extraction gives its nets 3.8 fF more next to the new
wires. The same holds for the clock tree's leaf nets and for the worst hold end. These four misses
stand in ``signoff/pending`` with their figures, so release 1.2 is not signed off.

Metal only
----------

The fix needs one new logic term: the wait for a swap is gated by the decode's error, for example with
an ``and2b`` (or a ``nor2`` on the inverted term) placed in the net that sets ``u_regs.half_waiting``
and holds the response. In a metal-only change this gate must already stand in the base layers near
the core registers, and the change would reconnect about five nets on the metal and via layers. The
layout of 1.0 and 1.1 has no spare cells, and sky130hd has no gate array cells that metal can turn
into logic. The fill and tap cells in the free sites hold no transistors, and the decap cells only
transistors wired as capacitors, so no metal change can make a gate of them. A metal-only fix would therefore have needed a spare-cell set
placed at 1.0, for example a few ``nand2``, ``nor2``, ``inv``, ``mux2`` and ``a21oi`` cells and a flop
near each group of the host interface, with their inputs tied off and their outputs unconnected.

Timing ECO of release 1.3
=========================

Release 1.3 wins back setup margin that releases 1.1 and 1.2 gave away. Its function is release
1.2's: it applies no RTL patch beyond 1.2's, and its netlist must be proved equal to 1.2's RTL. It is
made on the routed database of release 1.2, by the same stages with ``ECO=3`` and the settings in
``flow/eco_settings_1.3.tcl``. The outline, pins, clock trees and the place of every cell of
release 1.0 stay as they are.

Cause
-----

The run record "Timing of release 1.2, the cause report of release 1.3" has the report
(``make ECO=3 eco-timing-report``). Of the 46 setup ends under release 1.0's +0.843 ns at func ss,
45 have a cell that 1.1 added on their worst path, and none has only new loads on 1.0 nets. The one
other end is 1.0's own worst, +0.8425 ns, which the ECO does not touch. The worst path, from
``u_apb.addr[5]`` to ``u_restart_gap.slot_number[23]`` at +0.3405 ns, has 8.0 ns of logic, launch
and setup against its 12.0 ns bound. It also has 3.4 ns in 16 repair buffers and inverters, on hops
of 4,713 um in all, where the straight line between its registers is 220 um. The placement of 1.1's
cells limits it, not logic depth, so no RTL change is needed.

Estimate
--------

This estimate is written before the change, from the cause report.

- Cells that move: the logic cells, inverters and buffers that 1.1 and 1.2 added and whose worst
  setup slack is under 1.5 ns, 359 by the report (184 logic cells, 83 inverters, 92 buffers). No cell
  of 1.0 moves, and no register, clock gate or cell on a clock net moves. Each moving cell goes to
  the weighted median of the pins it connects to. A connection weighs more the less slack it has, so
  a cell with one critical input and one slow-to-matter input lies on the critical one. The detailed
  placer then legalizes the cells in free sites, with every other cell locked.
- Cells removed: the buffers among the moving cells that another moving cell drives, up to 92. The
  slew and load repair then buffers again the nets that stay long.
- Cells added: buffers of that repair and of the setup repair (margin 0.80 ns, on movable and new
  cells only), and one hold buffer (below). At most 150.
- Cells resized: by the setup repair, among the movable and new cells only, at most 150. No cell of
  1.0 is resized.
- Nets rerouted: the nets of the moved, removed and added cells, about three a cell, and the
  neighbours that the detailed router moves. Release 1.2 rerouted 340 nets for 66 cells. At most
  2,500.
- Setup at func ss: the long hops of the slot counter's cone are most of the 3.4 ns of buffering on
  the worst path. Placed on their critical connections, the 45 ends should pass +0.843 ns, and the
  figure should then be 1.0's own +0.8425 ns. The goal is +0.70 ns. That leaves room for the
  difference between the stage's global-route timing and the sign-off's extraction, and for nets
  that stay long because a cell's inputs lie far apart.
- Hold: release 1.2's worst end is ``scan_in[0]`` to the first flop of chain 0 at shift ff
  (+0.093627 ns), and the next is +0.1041 ns. A hold repair margin of 0.10 ns pads only that end,
  with one buffer, which should put the worst hold at +0.104 ns. The goal is release 1.1's
  +0.093708 ns.
- Clock trees: no clock cell or sink moves. The project's own checks hold the core tree at ss to
  1.2's insertion and skew, and the clock network slew at ss to 1.2's worst.

Goals
-----

``signoff/pcmp_eco3.toml`` holds these goals. Its frozen placement's exceptions are the cells that
the stage moved or removed, generated into ``signoff/pcmp_eco3_removed.toml`` by ``make ECO=3
eco-frozen-list``. The script refuses any such cell that the stage was not free to move, and any cell
of release 1.0. (The sign-off's frozen check fails on an exception that matches no change, so the
list holds the cells that did move, not all that could.)

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - setup, func at ss
     - at least +0.70 ns (aim: release 1.0's +0.843 ns)
   * - hold, worst
     - at least release 1.1's +0.093708 ns
   * - cells added
     - at most 150
   * - cells resized
     - at most 150
   * - cells moved
     - at most 359, the count of the cells that may move
   * - cells removed
     - at most 92
   * - nets rerouted
     - at most 2,500
   * - core tree at ss, insertion and skew (own check)
     - no worse than release 1.2 (3.342, 0.439 ns)
   * - clock network slew at ss (own check)
     - no worse than release 1.2 (0.429 ns)

The ECO
-------

Release 1.3 runs the stages of releases 1.1 and 1.2 with ``ECO=3`` (``flow/eco.mk``). They start from
1.2's routed database (``build/eco2/flow/2_route.odb``), its netlist and the parasitics of its sign-off
run. The sources under ``build/eco3/src`` are 1.2's (the same four patches), and the synthesis of
them equals 1.2's byte for byte. ``make eco3-STAGE`` brings 1.1 and 1.2 up to date first.

1. ``make ECO=3 eco-import`` finds no register whose next state differs from the database's, and
   changes nothing.
2. ``make ECO=3 eco-route eco-gds`` frees the 359 cells of the estimate (``MOVE_SLACK``), removes the
   69 buffers among them, and places the 26 that a trial takes 300 um or more off at the
   slack-weighted means of their connections. It then repairs, routes and fills as for 1.1 and 1.2.
   The settings, and what each attempt before them showed, are in ``flow/eco_settings_1.3.tcl`` and
   the run record "ECO route of release 1.3".
3. ``make ECO=3 eco-frozen-list`` writes the 102 cells that the stage moved (33) or removed (69) into
   ``signoff/pcmp_eco3_removed.toml``. ``scripts/eco_removed.py`` refuses any of them that was not
   among the 359 free cells, and any cell of release 1.0.

``make ECO=3 eco-import-equiv`` proves the imported netlist equal to 1.2's RTL, and the sign-off's
``equiv`` and ``rtl`` checks prove the routed netlist equal to the synthesis of 1.2's RTL and to the
RTL itself. ``make ECO=3 eco-checks`` runs the own checks of releases 1.0 and 1.1 on 1.3's layout. The
core tree at ss is held to 1.2's 3.341645 ns insertion and 0.439498 ns skew, and the clock network
slew to 1.2's 0.4289 ns.

Result
------

The ECO's sign-off (``signoff run signoff/pcmp_eco3.toml --record``, layout of commit 5a0931b) met
every goal. The frozen check found the ports, pins, pin order, outline, clock trees and the place of
every cell of release 1.0 unchanged, with the 102 listed cells of 1.1 moved or removed.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - setup, func at ss
     - at least +0.70 ns
     - +0.7775 ns (1.2: +0.3405)
   * - hold, worst
     - at least +0.093708 ns
     - +0.106641 ns (func and shift, ff)
   * - cells added
     - at most 150
     - 47
   * - cells resized
     - at most 150
     - 24
   * - cells moved
     - at most 359
     - 33
   * - cells removed
     - at most 92
     - 69
   * - nets rerouted
     - at most 2,500
     - 819
   * - core tree at ss (own check, ``make ECO=3 eco-margins``)
     - no worse than 1.2 (3.342, 0.439 ns)
     - 3.346, 0.443 ns: missed
   * - clock network slew at ss (own check)
     - no worse than 1.2 (0.429 ns)
     - 0.432 ns: missed

The estimate held for the cells and nets, and setup came out between the goal and the aim. The slot
counter's worst end from the APB address is now +0.8094 ns (``slot_number[11]``), against +0.3405 ns.
The block's figure is set by ``u_apb.addr[5]`` to ``u_dec_ai.weight[2][3]`` at +0.7775 ns, an APB
field into decimator A under the same 12.0 ns bound, which runs through cells of 1.1 that stayed in
place. Release 1.0's own worst end, +0.8425 ns, would bound the figure beyond that. Hold improved
because the hold repair padded the one end under 0.10 ns. The clock trees did not keep 1.2's
figures: no clock cell moved, but the moved cells' new wires lie beside nets upstream of many
leaves (run record "ECO route of release 1.3", Clock trees). The sign-off command does not judge
these two own bounds; they stand in ``signoff/pending`` as open items of the release.
