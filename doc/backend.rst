Clock trees, routing and the back-end checks
============================================

The back end takes the legal placement with its scan chains stitched (``build/flow/5_legal.odb``) to a
routed, filled layout and its GDS. It builds the five clock trees, repairs timing against them at the
three corners in both modes, routes on met1 to met4 and streams the result. Two checks of our own then
hold the trees to their insertion and skew targets and the hold buffers to their share of the area.
The stages are ``flow/6_*.tcl`` to ``flow/9_*.tcl``, their settings are in ``flow/6_settings.tcl``, and
``flow/backend.mk`` runs them. The floorplan, the pins and the clocking plan that they start from are
in :doc:`floorplan`.

Every stage loads the same six timing scenes, one for each mode (``func``, ``shift``) at each corner
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), with the constraints of ``constraints/``. Setup is repaired
and judged at ss, hold at all three corners, and both modes are repaired in the same session, so the
hops of the scan chains between the domains are repaired together with the functional paths.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - what it does
   * - 6
     - ``6_clock_tree.tcl``
     - ``6_clock.odb``
     - port buffers, clock muxes and gates amid their sinks, the core clock's trunk, the trees,
       setup and hold repair on estimated wires
   * - 7
     - ``7_scan_enable.tcl``
     - ``7_enable.odb``
     - slew repair of the scan enable tree with ``scan_en`` switching
   * - 7
     - ``7_global_route.tcl``
     - ``7_route.odb``
     - global route, repair on the routes, antenna repair, the gate to detailed routing
   * - 8
     - ``8_detail_route.tcl``
     - ``8_route.odb``, ``.def``, ``.v``
     - detailed route, fill cells, router's rule check, extracted timing
   * - 8
     - ``scripts/stream_gds.py``
     - ``8_route.gds``
     - GDS from the DEF with the kit's cell and SRAM layouts
   * - 9
     - ``9_clock_trees.tcl``, ``scripts/clock_trees.py``, ``scripts/clock_slews.py``,
       ``scripts/hold_buffers.py``, ``scripts/design_summary.py``
     - reports
     - insertion and skew of every tree and the slew at every clock network pin, at every corner,
       hold-buffer share, cell counts and utilization

``make backend-route backend-gds backend-checks`` runs them in order, and ``make backend-check-bad``
shows each check failing on its bad case.

Clock trees
-----------

Each domain's clock passes its ``pcmp_clock_mux``, so the mux is the root of that domain's tree. Stage
6 places every mux at the middle of the bounding box of its sinks. The core clock's mux is sized from
``mux2_4`` to ``mux2_8``, the same function, and held there, because its input edge comes off the long
trunk and the repairs would size it down again.

Clock gates are split by location in ``flow/6_gate_clones.tcl``. The script finds the gates by query
(``is_clock_gate``), takes the loads of each gate's output with their places, and cuts them across the
longer side of their box until every cluster holds at most six loads within 50 um on a side. The gate
keeps the first cluster, and each other cluster gets a clone that takes the gate's clock, enable and
test enable. Gate and clones are placed at the middle of their clusters and held at ``sdlclkp_4``, and
the tree builder takes them as leaves of the tree, so each drives its registers itself in place of a
leaf buffer. Without the hold the builder sizes many of them down to ``sdlclkp_1`` and puts a buffer
behind them again. The size of a cluster comes from the sign-off's limit of 0.15 ns on register clock
pins at tt, which binds well before the SDC's 0.5 ns at ss. On estimated wires a clone's stage takes
about 0.02 ns, plus 7.3 ps for each load and 0.5 ps for each um of the cluster's half perimeter at tt,
and up to 0.045 ns more on odd clusters. Clusters of eight loads within 60 um, the size before commit
fab705a, were meant to stay under 0.14 ns, but on the RTL with the restart records (e469096) they
routed at up to 0.151 ns at tt, with eight register clock pins over the limit. Six loads within 50 um
take two loads and 20 um of half perimeter off the worst cluster, about 0.025 ns by the same fit. On
the signed-off layout of fab705a the worst register clock pin reads 0.1235 ns at tt by our own
extraction and 115.2 ps at sign-off. The script uses no instance names, so it follows the netlist.
On that layout it splits all 186 gates into 1,279 clones (eight loads within 60 um had split 125 of
them into 949 clones). A lockup latch on a gate's output moves with its cluster like a register. The
equivalence check lets registers take such copies of their gate (see ``tools/README.rst``).

The tree builder then works once from each mux with the ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and
``clkinv_16`` cells, a skew limit of 0.25 ns and the libraries' own slew aim. Its leaf clusters of the
registers that no gate drives hold at most 20 loads within 80 um, about 95 fF, which a ``clkbuf_16``
drives at the slew of a clone at tt and at the builder's aim at ss (0.163 ns), so that gated and
ungated registers end on the same level. The inverters take a stage of about 0.2 ns at ss where a
buffer takes 0.3 to 0.45 ns.

The core clock enters on the north edge beside the keep-out, at about (2,059, 1,663), and its mux
stands near the die's centre, at about (1,287, 823). The trunk between them runs 830 um south through
the corridor east of the history row and 770 um west, about 1.6 mm in all, on met3 and met4 (clock nets
that reach no register are routed there). One ``clkbuf_16`` at the pin drives the whole trunk. At ss it
loads it with 0.21 pF and takes 0.44 ns, with an edge of 0.34 ns at the mux. A second buffer half way
costs a stage of about 0.3 ns and gains less at the mux, since the wire itself adds only some 40 ps.
A ``clkbuf_16`` just before the mux sharpens its edge to 0.05 ns but costs 0.21 ns more than it saves,
and a pair of ``clkinv_16`` in place of the trunk buffer leaves the mux 0.1 ns later (both on
estimated wires). The buffer and its net are held while the tree is built, so that the tree builder
does not buffer the trunk again.

The SRAM clock pins are sinks of the core tree like the registers, so each macro is clocked on the
same level as the registers that feed it. The ADC trees start at muxes in the middle of the FIFO write
sides and the APB tree under the APB slave. ``scan_clk`` reaches every domain's mux through a small
tree of its own.

Budget of the core tree
~~~~~~~~~~~~~~~~~~~~~~~

The path of the latest core register at ss, on the routed layout with its own extraction, with the
gates whole (layout of 63bf52a), with clones that the builder could still size and buffer (commit
7a3222b) and with clones of eight loads held as leaves of the tree (commit 8dfad88, RTL of 7a766ab).
The insertion is 3.44, 3.47 and 3.18 ns.

.. list-table::
   :header-rows: 1

   * - part of the path
     - gates whole (ns)
     - clones, first (ns)
     - clones as leaves (ns)
   * - port and trunk buffer
     - 0.49
     - 0.49
     - 0.48
   * - clock mux (``mux2_4``, then ``mux2_8``)
     - 0.54
     - 0.55
     - 0.63
   * - tree above the gate
     - 1.45 (five levels)
     - 1.99 (seven levels)
     - 1.52 (five levels)
   * - clock gate (``sdlclkp_4``)
     - 0.49
     - 0.44
     - 0.55
   * - levels behind the gate
     - 0.52 (two)
     - none on this path
     - none

The first split took the levels out from behind the largest gates, but the builder sized a quarter of
the gates and clones down and buffered behind them, and balanced the rest against those, so the tree
above them grew by two levels. With the gates and clones as held leaves, the core tree of 8dfad88 has
2,814 sinks above the gates (1,892 registers that no gate drives, 906 gates and clones, 16 macro clock
pins), and every register sits six cells below the mux, behind a gate or a leaf buffer.

The signed-off layout (commit fab705a, RTL of e469096, clones of six loads within 50 um) keeps that
structure. Its core tree reads 3.193 ns of insertion and 0.317 ns of skew at ss by our own script.
The sign-off's setup report of that layout shows a register behind a clone six cells below the mux,
with the port and trunk buffer at 0.48 ns, the mux at 0.54 ns, five tree cells at 1.48 ns and the
clone at 0.45 ns (``u_dec_ai.accumulator[1][33]``, 2.95 ns at ss without derates). The tree builder
reports one path depth for all 6,546 sinks of the core tree.

Margins
~~~~~~~

The specification's limits are 3.5 ns of insertion and 0.6 ns of skew at every corner. The block aims
at 3.2 ns and 0.45 ns at ss, and keeps 0.3 ns and 0.15 ns as its own margin for what moves the tree
after a layout is built:

- One level of the tree. The builder halves its sinks at each level, so a netlist that grows past a
  power of two of leaf clusters gets one more level, and a level costs 0.2 to 0.45 ns at ss (an
  inverter pair or a buffer in the path reports above). The restart records (e469096) added 413
  registers to the core tree, and the tree kept its depth.
- The draw of the builder. At a fixed structure and aim the core insertion of the routed layouts moved
  by 0.07 ns over the last three layouts (3.375, 3.40 and 3.44 ns), and by 0.12 ns on one netlist between two
  builds that differed in the mux's size alone (on estimated wires).
- Estimate against route. Insertion on estimated wires after the tree reads 0.14 ns above the routed
  figure (3.58 against 3.44, and 3.60 against 3.47), and skew up to 0.06 ns below it (0.27 against
  0.32), so a tree judged at stage 6 must keep that much.

The other corners need no margin of their own. On the signed-off layout (fab705a) the core tree
takes 1.87 ns at tt and 1.31 ns at ff, 58% and 41% of its 3.19 ns at ss, and its skew scales alike.
That layout meets the block's aims at ss by 7 ps of insertion and 0.13 ns of skew. The 7 ps lie
within the builder's draw, so what the layout can count on is its 0.31 ns to the specification's
limit. The routing adds 0.05 to 0.13 ns to the builder's own skew, which the 0.15 ns of skew margin
covers.

Timing repair
-------------

After the tree, ``::clock_tree_built`` is set and both modes' constraints are read again, so that the
port budgets count from the built tree's mean arrival. Setup and hold are then repaired with a margin
of 0.05 ns each, over all six scenes. Hold repair pads the ADC inputs most, since they are timed from
the clock at the pin (minimum input delay 0) while their registers see the clock 2.4 ns later at ss.

Every input that switches gets a buffer at its port, and the repairs keep them. Every ``and2_0`` is
swapped for an ``and2_1`` of the same footprint, and the repairs may not use it, since its left edge
broke the sign-off deck's npc.2 rule against an ``o21ai`` or ``buf_1`` beside it. Nets that the scan
stitch named like their buffers get ``_net`` appended, since a SPEF file would read them as the
instances and lose their parasitics. The buffers that the
scan stitch put before the ``scan_out`` ports may be sized and followed by repeaters here, since the
wires from the chains' ends to the south edge are long.

Scan enable tree
~~~~~~~~~~~~~~~~

Both modes hold ``scan_en`` by case analysis, so the timer reads the scan enable tree as constant and
finds no slew on it, while the sign-off reads it as switching nets. The first routed layout broke the
0.5 ns slew limit at 728 scan enable pins (1.04 ns at worst). ``7_scan_enable.tcl`` therefore frees
``scan_en`` in both modes, routes globally and repairs the tree's slew in a session of its own, and
holds the tree afterwards, so that the later repairs, which see it as constant, leave it alone.

Hold closure
------------

Hold is met when every endpoint keeps a positive slack in all six scenes after the 0.05 ns of hold
uncertainty and the 5% derates that the constraints set. The repairs of stages 6 and 7 aim
``HOLD_MARGIN`` (0.05 ns) above that. The margin has to cover the gap between the layout's own
extraction, one RC model for every corner, and the sign-off's, which uses the minimum RC at ff. On
the signed-off layout of fab705a (RTL of e469096) that gap is 9 ps on the worst path (+0.115 ns
here, +0.106 ns at sign-off) and 16 ps on the worst reset removal (+0.174 ns against +0.158 ns), so
0.05 ns covers it about three times over. The worst path there is a direct connection between two
stages of a squarer, with the capture clock 0.136 ns after the launch clock, which the repair never
had to pad.

``make backend-hold-report`` shows where the hold goes. ``flow/11_hold_classes.tcl`` reads the routed
database of ``LAYOUT_DIR``, extracts it as the checks do and takes every hold endpoint of each scene
with its worst path. ``scripts/hold_classes.py`` puts each endpoint in a class and writes, for every
scene, the worst slack of each class and its number of endpoints under 0.1 ns. It also counts the
hold buffers by class and by the stage that made them, against the budget of under 8% of the cell
area, and lists the five worst hold paths of each mode at ff and the five worst setup paths of each
clock at ss, with the clock latencies, data delay and library time of each. The target reads the
layout as it stands and never rebuilds it, and takes about 20 s on two threads. Its files are
``LAYOUT_DIR/11_hold_*``, with the text report in ``11_hold_report.txt``.

The classes follow from queries on the path's start and end, never from instance names. A cell's
domain is the functional clock at its clock pins, the lockup latches are the instances of
``SCAN_LOCKUP_CELL``, the SRAMs are the memory cells, and the port classes are sets of names of the
pin order.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints in it
   * - scan hops through lockup latches
     - a lockup latch is the start, the end or on the path
   * - SRAM input pins
     - a pin of a memory cell
   * - ADC inputs
     - paths from ``adc_a_data`` and ``adc_b_data``
   * - APB and east ports
     - paths from or to an APB or phase-stream port
   * - scan ports
     - paths from ``scan_in`` or to ``scan_out`` (shift only)
   * - reset removal
     - removal and recovery checks
   * - register to register inside a domain
     - register or macro output to a register or clock gate of the same domain
   * - register to register across domains
     - the same between two domains (shift only)

The last class exists because the shift mode runs every domain on ``scan_clk``. The functional
crossings then reach the data pins that ``scan_en`` deselects, and they are timed between two trees,
as the sign-off times them. A hold buffer takes the class of the worst hold path through it over the
six scenes. Exactly one rule must hold for each endpoint and buffer. The stage fails on an endpoint
that meets none or several, on a port outside the pin order, on an endpoint listed twice, on a hold
buffer with no hold path, on buffers over the budget and on any report line that it cannot parse.
``make backend-hold-report-bad`` runs it on ``tests/cases/hold_classes_bad``, an excerpt of a real
report with eight such faults planted, and passes only when all eight are named.

The SRAM's 10% derate is set on its cell delays, so its hold checks at the input pins keep the
typical view's library times at every corner. Slack there is an estimate. The figures of the
signed-off layout of fab705a are in the run record "Hold closure by class". Every class meets hold
at every corner with no endpoint under 0.1 ns. Register to register inside a domain is the thinnest
at +0.115 ns at ff in both modes, then the scan ports (+0.115 ns, shift), the crossings timed in
shift (+0.149 ns) and reset removal (+0.174 ns). The 383 hold buffers take 0.47% of the cell area,
57% of it at the ADC inputs, and no setup repair made any.

Routing
-------

Signals use met1 to met4. Nets into the inputs of the SRAM macros are kept to met1 to met3 up to the
pins, which lie on met4. With long met4 wires they broke the side-area antenna rule at the macro pin
(a clock net into ``hist3``'s ``clk0`` read 1,722 against 400 in the sign-off's check), which the
router's own check counted as met. Antennas are repaired after global routing with a margin of 30%.

Detailed routing starts only from a global route without overflow whose worst setup slack over the
scenes is above -0.12 ns (1% of the core period) and whose worst hold slack is above -0.02 ns.
Otherwise stage 7 stops and saves ``7_route.rejected.odb``. After detailed routing the rows are filled
with ``fill_8`` down to ``fill_1``, and no decap, since cells added after routing could break spacing to
the wires.

The GDS is streamed from the DEF by KLayout with the platform's layer map and the kit's layouts of the
cells and the SRAM. The top's pin shapes come out of the DEF on the pin datatype (16) only, so they are
copied to the drawing datatype (20), where a parent layout's wires can join them.

Checks
------

``scripts/clock_trees.py`` reads the arrival of each clock's rising edge at every sink, late and with
the constraints' derates, at every corner of both modes, on the extracted routed layout. Sinks are the
registers, the lockup latches and the SRAM clock pins. Clock gates are nodes of the tree, not sinks.
Insertion is the latest arrival and skew the spread of the arrivals over the sinks. The check fails
when a tree misses a target at any corner, when a targeted tree has no sinks or misses a corner, when
an arrival is missing, when a macro clock pin is reached by no clock, or when the core tree does not
reach all 16 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion target
     - skew target
   * - ``core_clk``
     - 3.5 ns
     - 0.6 ns
   * - ``adc_a_clk``, ``adc_b_clk``, ``pclk``
     - 3.0 ns
     - 0.5 ns
   * - ``scan_clk``
     - none (reported)
     - none (reported)

Both SDCs limit the slew of every net to 0.5 ns, clock paths included. ``9_clock_trees.tcl`` traces the
clock network from each clock's source port through buffers, inverters, clock muxes and clock gates to
the sinks, and writes the slew at each of its pins (drivers and loads) at every corner of both modes.
``scripts/clock_slews.py`` takes each mode's limit from its SDC and fails on a pin over it, on a pin
without a slew, on a mode and corner with no pins, and on an SDC whose limits leave the clock paths out.

``scripts/hold_buffers.py`` takes the hold buffers by the names that the timing repair gives them
(``hold`` and a number) and sums their area over the standard-cell area of the routed DEF (fill, decap
and taps left out). Each stage records the cells that each of its setup and hold repairs made. The
share cannot be told, and the check fails, when the hold repair made a cell with another name, or when
a cell carries such a name that no timing repair made. It also fails on a missing size or record. The
limit is under 8%.

Each check must fail on a bad case. ``tests/cases/clock_trees_bad`` holds arrivals with a late and a
skewed core tree, a skewed ADC tree, a missing corner, a missing arrival, an unclocked macro pin and
too few macro pins. ``tests/cases/hold_buffers_bad`` holds a small DEF and LEF whose hold buffers take
46% of the cell area, with a misnamed repair cell, a hold name that no repair made and an unknown cell.
``tests/cases/clock_slews_bad`` holds a slew over the limit, a missing slew, a short row and a shift SDC
whose only limit is for data paths.
``make backend-check-bad`` passes only when each check fails and names every planted fault.

Results
-------

The figures are from the signed-off layout of commit fab705a (RTL of e469096, 54,243 cells at legal
placement), read by ``backend-checks`` and ``backend-hold-report`` in the ``make signoff`` call that
signed it off. They are on the layout's own extraction (the platform's rules) unless the sign-off is
named. Slack at the SRAM pins is an estimate, since the SRAM has a typical view only.
The runs that led here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - core tree insertion, ss / tt / ff
     - 3.5 ns
     - 3.19 / 1.87 / 1.31 ns
   * - core tree skew, ss / tt / ff
     - 0.6 ns
     - 0.32 / 0.17 / 0.12 ns
   * - ADC trees insertion at ss (A, B)
     - 3.0 ns
     - 2.24, 2.52 ns
   * - ADC trees skew at ss (A, B)
     - 0.5 ns
     - 0.15, 0.17 ns
   * - APB tree insertion and skew at ss
     - 3.0 ns, 0.5 ns
     - 1.46, 0.12 ns
   * - clock network slew, worst pin at ss / tt / ff
     - 0.5 ns
     - 0.322 / 0.223 / 0.176 ns
   * - register clock pin slew at tt
     - 0.15 ns (sign-off)
     - 0.1235 ns (sign-off 115.2 ps)
   * - hold buffers
     - under 8% of cell area
     - 0.47% (383 cells, 2,711 um2)
   * - setup WNS, worst scene (func at ss)
     - not negative
     - +0.733 ns (sign-off +0.843 ns)
   * - hold WNS, worst scene (func and shift at ff)
     - not negative
     - +0.115 ns (sign-off +0.106 ns)
   * - global route overflow, router markers
     - 0
     - 0, 0
   * - cell area (no fill or taps)
     -
     - 575,646 um2

Every tree is built once, at the libraries' own slew aim. The core tree meets the specification's
insertion limit with 0.31 ns to spare at ss and the block's aim of 3.2 ns by 7 ps, which is within
the builder's draw. The gated groups no longer set the depth. Every register hangs six cells below
the core clock's mux, behind a clone or a leaf buffer, and the mux (0.54 ns at ss) and the 1.6 mm
trunk take about 1 ns before the tree starts.

The setup slack of the functional mode is 0.30 ns below that of the layout signed off at RTL freeze
(63bf52a, sign-off +1.147 ns). The worst path is now an ADC B input (``adc_b_data[3]`` to a FIFO
word), which is timed from the ADC clock at its pin and passes six delay cells of the hold repair,
6.5 ns of its 8.1 ns at ss. Its padding moves with each build by a step of a delay cell, so this path
gains nothing from a shorter core tree. The worst core path keeps +0.842 ns here, in a decimator's
accumulator. The whole sign-off's figures for this layout are in the run record "Sign-off after
closure".

Reset inputs in shift mode
--------------------------

The shift mode's worst setup path at ss is a reset input, from ``core_rst_n`` to the core's alive
synchronizer, at +6.540 ns at sign-off against +8.394 ns at RTL freeze. Both SDCs bound the reset
ports with a 12 ns maximum delay and leave out the clock latency, so the check reads only the buffer
chain from the port, which crosses some 2.1 mm from the north edge beside the PLL keep-out to the
synchronizers near the centre and the south edge. The setup repair of stage 6 sizes every cell for
slack and area, and on a path with 9 ns of slack it takes the long-wire buffers down to ``clkbuf_1``
or ``buf_2`` and puts a second buffer beside each to drive the wire. In the release build it did so
to five of the eight buffers that placement had left, against three at RTL freeze, and the chain grew
from 12 to 19 cells. Port budget, driver, the synchronizers' scan bypass and the clock latency take
no part in the loss. The path has margin to spare. Holding the reset chains from stage 6 on, which was
not tried, should keep most of the 9 ns of the placement in a later build. The trace is in the run
record "Reset input path in shift mode".

Clock network power
-------------------

``make clock-power`` (``flow/clock_power.mk``) splits the power of the routed layout on the workload
into the parts of the clock network, by clock domain. ``scripts/clock_power.tcl`` reads the routed
DEF in OpenROAD with the typical Liberty, the sign-off's typical parasitics and the activity that the
sign-off's power check took from the workload run, and traces each clock from its port through
buffers, inverters, clock muxes and clock gates to the registers. A clock mux passes only its
functional clock, so the scan clock's own tree ends at the muxes. ``scripts/clock_power.py`` turns the
cells' figures into the table. The clock pins' share of a register's internal power is what the
register still draws when every other pin of it is held still. A net's switching is split between
its wire and its pins by their capacitance. The target reads the layout and the sign-off's folder as
they stand (``CLOCK_POWER_SIGNOFF``, by default ``build/signoff-full``) and takes about a minute. It
stops when a pin has no activity in the workload's table, as it did on a table cut to half its pins.

The timer drops the workload's activity on every pin behind the SRAM's read data while its read
arcs are edge-triggered, so the target reads a copy of the SRAM Liberty with those arcs
combinational. With it the cells' own total is 67.39 mW, against 67.35 mW in the sign-off's check.

The figures below are from ``make clock-power BUILD=build/h5 LAYOUT_DIR=build/flow
CLOCK_POWER_SIGNOFF=build/signoff-full`` on the release 1.0 layout (fab705a, RTL of e469096). All of
them are estimates at the typical corner (tt_025C_1v80), and the block's total rests on the SRAM's
typical-only Liberty and the sign-off's allowance of 6 mW for each macro, as the sign-off's 115.3 mW
does.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - ``core_clk``
     - ``adc_a_clk``
     - ``adc_b_clk``
     - ``pclk``
     - ``scan_clk``
     - all
     - share of block
   * - clock gates, internal and leakage
     - 3.877
     - 0.112
     - 0.099
     - 0.026
     - 0
     - 4.114
     - 3.6%
   * - tree buffers and inverters, internal and leakage
     - 2.750
     - 0.072
     - 0.079
     - 0.020
     - 0.035
     - 2.956
     - 2.6%
   * - clock muxes, internal and leakage
     - 0.009
     - 0.003
     - 0.003
     - 0.003
     - 0
     - 0.017
     - 0.0%
   * - clock nets' switching, wire
     - 3.114
     - 0.116
     - 0.124
     - 0.020
     - 0.019
     - 3.393
     - 2.9%
   * - clock nets' switching, pin loads
     - 4.173
     - 0.120
     - 0.115
     - 0.039
     - 0.011
     - 4.459
     - 3.9%
   * - register clock pins, internal
     - 9.418
     - 0.101
     - 0.102
     - 0.033
     - 0
     - 9.654
     - 8.4%
   * - clock network
     - 23.341
     - 0.523
     - 0.523
     - 0.140
     - 0.065
     - 24.592
     - 21.3%

The rest of the block is the registers' data side (2.07 mW, 1.8%), the SRAM macros by their Liberty
(25.62 mW, 22.2%), the sign-off's allowance for the macros (48.00 mW, 41.6%) and the other cells
(15.10 mW, 13.1%), 115.39 mW in all. The clock network holds 1,465 clock gates (the 186 gates and
their 1,279 clones), 426 tree buffers and inverters (22 of them in the scan clock's tree) and four
clock muxes, and clocks 7,140 registers and latches (6,530 in the core domain, 258 in each ADC
domain and 94 in the APB domain). The clock ports' own nets add 0.02 mW, which no cell's power holds.

The core domain takes 95% of the clock network. Its largest parts are the register clock pins
(9.4 mW) and the switching of the tree's nets (6.5 mW on 24 pF at 82.5 MHz, 10 pF of it wire). The
5,155 registers behind clock gates draw 2.87 mW at their clock pins and the 1,985 others 6.78 mW, so
the ungated registers are where a gating change gains most. The workload runs ``scan_clk`` at
20 MHz, and its tree costs 0.07 mW that a mission with the scan clock held would not spend.

Power of release 2.0
--------------------

Release 2.0 is a new implementation of release 1.3's function, from synthesis to GDS, that spends
less clock and macro power. The cause report is the run record "Power of release 1.3, the cause
report of release 2.0" (``make power-report`` on 1.3's layout and sign-off files). Of 1.3's 115.90 mW,
the sign-off's allowance of 6 mW for each macro (48.00 mW) cannot move, so the savings below are
counted against the 67.90 mW that the design controls. The aim is 10% of it, 6.8 mW. Every figure is
an estimate at tt on the sign-off's workload, and those of the macros rest on their typical-only
Liberty.

The macro model charges 9.589 pJ at every edge of a port's clock, with or without chip select, so the
one way to cut the macros' 25.3 mW is to stop the clock of a port that is not used. Each
``pcmp_sram`` therefore gets two clock gates, one for each port, behind the ``pcmp_clock_gate``
wrapper with its test enable on ``scan_en``. A port's gate opens in a cycle with its chip select low,
in the cycle after such a cycle, and during the core reset. The macro enables a port's word line
while the clock is low and the chip select that it registered is on, so a clock stopped right after
an access would hold the word line on. The edge after the access leaves the port in the state of a
cycle without access, as a free clock does. (The bench's macro model shows a related case: it holds
port 0's registered write while the clock stands, and would treat a later read of that address on
port 1 as a collision.)

The estimate takes each port's idle share from the cause report and subtracts the cycles after an
access (half the toggle rate of its chip select):

.. list-table::
   :header-rows: 1

   * - lever
     - saving (mW)
     - cost (mW)
     - risk
     - in 2.0
   * - clocks of the bin macros' ports (8 gates)
     - 8.65
     - 0.03
     - the read data of port 1 leaves later by the gate's delay, about 0.2 ns at ss, inside the
       half cycle that the engine's read has before its register
     - yes
   * - clocks of the history macros' ports (8 gates)
     - 9.71
     - 0.03
     - as above, for the lag steps' near and far reads
     - yes
   * - fill counts of the scheduler, one gate a bank, open on ``fill_clear`` or ``octave_done``
     - 0.60
     - 0.09 (28 clones)
     - none found; the gate is open in 4.8% of the cycles in the even bank and 2.4% in the odd one
     - yes
   * - ``sample_n`` of the scheduler, one gate a bank, open on ``n_load`` or ``sample_done``
     - 0.27
     - 0.04 (12 clones)
     - the enable passes the queue's compare and the sample decode, 3 to 4 ns of logic at ss
     - yes
   * - CORDIC stages, a gate a stage behind the entry's load enable
     - 1.16
     - 0.24 (about 70 clones)
     - the stages hold between vectors in place of settling to the same values, so they no longer
       pair with 1.2's in the equivalence check; the enables are seven new control paths
     - no
   * - decimator, mixer and NCO pipeline registers, gated by ``in_valid``
     - 1.28 (0.06 at the specified ADC rate)
     - 0.52 (about 150 clones)
     - as for the CORDIC, and a loss at the specified 80 MHz ADC rate, where ``in_valid`` is high in
       97% of the cycles
     - no
   * - more loads for each gate clone, or a smaller gate cell
     - up to 2 (not estimated in detail)
     - none
     - the 0.15 ns limit on register clock pins at tt already binds at six loads within 50 um
     - no

The levers taken save an estimated 19.23 mW and cost 0.19 mW, 19.0 mW in all, or 28.0% of the power
that the design controls. That is well over the 5% below which a new implementation would not be
worth its risk, so release 2.0 goes ahead. The workload's macro model also drives random data on the
outputs of a port in each cycle without a read, about 35 million transitions a second on each
``dout`` bit. A stopped clock holds those outputs, so the ``dout`` nets and their buffers should
switch less as well. That gain comes from the model's idle outputs, not from the design, and the
estimate leaves it out.

The risks that the estimate does not price are these:

- enable setup at the gate: a macro's gate takes the port's chip select as its enable, and must
  have it settled before the rising edge, as the macro must. The gates stand next to the macros'
  clock pins, so the enable's path is that of the chip select.
- skew between gated and ungated registers: the macros' clocks pass a gate stage like the gated
  registers around them. The registers that launch into the macros are mostly ungated, so the
  macros' inputs gain setup and lose hold by the gate's delay.
- hold at the shift mode's domain hops: the chains do not change, but the scheduler's 232 registers
  now sit behind gates and reach their clock later.
- tree insertion and skew: 16 gates at the macros and about 40 clones more, with 1.3's core tree at
  3.346 ns and 0.443 ns against 3.5 and 0.6 ns.
- the engine's read, which has half a cycle and is registered at once: the macro's falling edge moves
  later by the gate's delay, and the register after it is clocked through its own gate as in 1.3.

Each lever is judged on the placed and clocked database of 2.0, with a power estimate from the
workload's activity, before routing.

The goals of release 2.0 come from this estimate and stand in ``signoff/pcmp_2.toml``: ``power_mw``
at most 96.9 mW (115.90 less the 19.0 mW of the levers taken), and ``setup_slack_ns`` at least +0.50 ns, the margin that 1.3 won back. The
clock network's power from ``make clock-power`` is held to the estimate of 24.5 mW (1.3's 25.08 mW,
less 0.87 mW at the scheduler's clock pins, plus 0.19 mW for the new gates and clones and 0.05 mW for
the sixteen registers that open the macros' gates after an access) by a check of our own. The
estimate first held each port 1 gate open only with its chip select, and 20.2 mW. The review of the
plan (design review P3) showed the word line that a stopped clock holds on, and the edge after each
access costs 1.16 mW of the estimate.

On release 2.0's routed layout (commit 60408e5) the sign-off gives 94.90 mW, 21.0 mW under 1.3's
115.90 mW and 1.9 mW under the goal. The macros' Liberty power fell from 25.62 to 7.09 mW, 18.54 mW
against the estimate's 18.36 mW, and the clock network from 25.08 to 24.33 mW by ``make
clock-power``, within the bound of 24.5 mW. The other cells came out 1.72 mW lower, which the
estimate did not count: the macros' read data switch a quarter as often, since the bench's macro
model drives a random word on each clock edge without a read. On the clocked database before
routing, with wires estimated from the placement, the same parts read 96.24 mW and 25.49 mW (run
record "Flow of release 2.0").
