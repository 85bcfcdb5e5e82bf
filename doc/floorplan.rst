Floorplan and clocking
======================

``pcmp`` is a rectangle of about 1.6 to 1 with the PLL's keep-out cut from its north-east corner. The
four history macros stand turned in a row along the north edge, west of the keep-out, and the four bin
macros stand upright in a row along the south edge, split by a gap that takes the APB and test pins.
The logic fills the middle band between the rows, with the data flowing from the ADC pins on the west
edge to the phase stream on the east edge. The picture below shows the routed layout of commit fab705a.

.. image:: layout.png
   :width: 100%

All figures here are in microns and follow from ``flow/settings.tcl`` and the frozen outline in
``flow/outline.tcl``. The scripts that place things are ``scripts/floorplan.py`` (outline, keep-out,
macros, channels, strap offset) and ``scripts/pins.py`` (pins), and ``scripts/check_floorplan.py``
holds the placed design to every rule below.

Outline
-------

Utilization is the area of the synthesized standard cells and the macros over the core area outside
the keep-out, and the target is 46%. With a core of width W = 1.6 H and a keep-out of side
k = H / 3 + 20, the core outside the keep-out is 1.6 H\ :sup:`2` - k\ :sup:`2`, so

    1.6 H\ :sup:`2` - (H / 3 + 20)\ :sup:`2` = (A\ :sub:`cells` + A\ :sub:`macros`) / 0.46

``floorplan.py size`` solves this for H from the netlist's areas (taken from the LEF sizes of its
cells), rounds H to whole rows (2.72) and W to whole sites (0.46), and writes the result into
``flow/outline.tcl``. The eight macros take 8 x 479.78 x 397.5 = 1,525,700 um\ :sup:`2`. The outline is
frozen with the RTL; later netlists are held to 46% within 1.5 points by the floorplan check, and a
larger miss means sizing the outline again.

The outline was sized from the synthesis at RTL freeze (commit 7a766ab), which gave 37,495 standard
cells of 374,437 um\ :sup:`2`, so H = 1,670.08 and the frozen outline is:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,672.14 x 1,670.08 (5,809 sites by 614 rows), aspect 1.600
   * - die
     - 2,692.38 x 1,691.84, the core plus 10.12 (22 sites) at the sides and 10.88 (4 rows) at the ends
   * - keep-out
     - from (2,105.42, 1,101.60) to the die's corner, 576.84 x 579.36 inside the core
   * - core outside the keep-out
     - 4,128,490 um\ :sup:`2`, of which cells and macros take 46.02%

The margin between core and die leaves room for the pins' access and for the straps' ends, which run
out to the die's edge where the chip's grid feeds them.

PLL keep-out
------------

The keep-out is a square of a third of the core height (556.69) with a 20 halo on its west and south
sides, counted from the core's north-east corner and snapped outwards to the site and row grid. It
runs out to the die's corner. It holds no cell, no signal wire and no strap of this block:

- a hard placement blockage covers it,
- routing obstructions cover it on met1 to met4, so that no signal wire enters, and on met5, so that
  the grid generator stops its straps at its edge,
- the rows that reach into it, or touch its south edge with their rail, end at its west edge, so that
  no tap cell and no rail lands inside.

Rows are cut by the floorplan script because the row and tap cutters only see macros. The rail of
the row just below the keep-out would otherwise sit 0.24 inside it.

Macro rows
----------

The macro has signal pins on all four faces (in its own R0 frame):

.. list-table::
   :header-rows: 1

   * - face (R0)
     - pins
   * - south
     - ``din0`` and ``dout0`` (32 each), ``wmask0``, ``addr0[0]``, ``clk0``, ``addr1[0:3]``
   * - north
     - ``dout1`` (32), ``clk1``, ``addr1[4]``
   * - west
     - ``addr0[1:7]``, ``csb0``, ``web0``
   * - east
     - ``addr1[5:7]``, ``csb1``

Every face therefore needs a channel of at least 40, and no macro can sit flush with the core's edge.
The channels to the edges are rows of their own, 40 wide, so they carry taps like any other row.
Between two macros of a row the channel is 60, since the two faces that meet there carry up to 108
pins between them.

The history macros are turned by R90. A row of four in R0 would need 40 + 4 x 479.78 + 3 x 60 + 40 =
2,179, more than the 2,095 of core west of the keep-out. Turned, the row is 40 + 4 x 397.5 + 3 x 60 =
1,810 long, and 245 of edge remain between its east channel and the keep-out for the ``core_clk`` pins
and the trunk. In R90 the face with port 1's address and chip
select looks north to the core's edge, port 0's address and controls look south to the logic, and the
data buses look into the channels between the macros. The macros go west to east in index order.

The bin macros stay upright (R0), so that ``dout1``, which the read-add-write pipeline registers half
a cycle after the read, looks north to the logic. Port 0's write data comes round through the side
channels to the south face. The even bank (``bin_even_lo``, ``bin_even_hi``) stands west of the APB
gap and the odd bank east of it, and the row is centred on the core, 116 from either side. The APB gap is 400 wide: the 122
south pins at about 3.2 each need 390.

Each row's top edge lies 0.8 above a multiple of 6.9 (the router's gcell), which routed cleanly on this
kit, while 2.5 and 3.6 overflowed. The history row's top edge is the highest such line at least 40
below the core's north edge (1,636.1, 44.9 below it), and the bin row's the lowest that leaves 40 below
it (449.3). The middle band between the rows is 707 high.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left
     - upper right
   * - ``hist0``
     - R90
     - 50.12, 1,156.32
     - 447.62, 1,636.10
   * - ``hist1``
     - R90
     - 507.62, 1,156.32
     - 905.12, 1,636.10
   * - ``hist2``
     - R90
     - 965.12, 1,156.32
     - 1,362.62, 1,636.10
   * - ``hist3``
     - R90
     - 1,422.62, 1,156.32
     - 1,820.12, 1,636.10
   * - ``bin_even_lo``
     - R0
     - 126.50, 51.80
     - 606.28, 449.30
   * - ``bin_even_hi``
     - R0
     - 666.28, 51.80
     - 1,146.06, 449.30
   * - ``bin_odd_lo``
     - R0
     - 1,546.06, 51.80
     - 2,025.84, 449.30
   * - ``bin_odd_hi``
     - R0
     - 2,085.84, 51.80
     - 2,565.62, 449.30

Channels and rows
-----------------

Rows stop 5 short of every macro, so that no cell crowds a pin. Row pieces shorter than 14 are cut,
since they would get no tap. Soft placement blockages fill a band of 40 round every macro, so that
the global placer leaves the channels to the wires. The repairs and the legalizer may still put a
buffer there, which the ``dout`` pins need: each drives at most 27.6 fF.

Pins
----

``flow/pin_order.cfg`` is the pin order handed to chip integration. Each section names an edge and
the stretch of it that its pins share, and the pins are spread evenly over it in the order listed.
Pins on the north and south edges are on met2, those on the west and east edges on met3.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - stretch
   * - ADC A (``adc_a_*``), clock amid its data
     - west
     - 52% to 66% of the edge, in its upper half
   * - ADC B (``adc_b_*``)
     - west
     - 30% to 44% of the edge, in its lower half
   * - ``core_clk``, ``core_rst_n``
     - north
     - the last 30% of the clock entry, between the history row's east channel and the keep-out
   * - phase stream (``phs_*``)
     - east
     - 40% to 95% of the edge below the keep-out, level with the middle band
   * - test (``scan_*``)
     - south
     - the west 30% of the APB gap
   * - APB4
     - south
     - the rest of the APB gap, under the APB slave

Every stretch is 10 clear of the macros' corners and of the keep-out.

Power grid
----------

The grid has the supplies ``VDD`` and ``VSS``, which the cells' ``VPWR``/``VPB`` and ``VGND``/``VNB``
and the macros' ``vccd1`` and ``vssd1`` join.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - met1
     - rails along the rows
     - 0.48
     - 2.72 (each row)
   * - met4
     - vertical straps, ``VSS`` and ``VDD`` evenly spaced
     - 1.6
     - 27.6 per net, from 6.9
   * - met5
     - horizontal straps in pairs, ``VSS`` then ``VDD`` 3.4 apart
     - 1.6
     - 27.2 per pair

The upright bin macros have their supply pins on vertical met4 bars, which every met5 strap crosses.
The turned history macros have them on horizontal met4 bars instead, parallel to the met5 straps, so
a strap only joins a bar that it lies on. The met5 pairs are therefore offset so that one pair lands on
each history macro's lowest ground and power bars (1.74 wide, 3.4 apart, as the straps are). The
macro's ring joins its other bars inside.

The straps stop at the keep-out. They run out to the die's edge everywhere else, and the block is fed
there: at the ends of the met5 straps on the west and east edges and of the met4 straps on the north
and south edges. ``scripts/power_sources.py`` reads these ends from the placed layout and writes them
to ``flow/power_sources.toml``, as sign-off's power sources, and CI fails when that file no longer
matches the grid.

Placement
---------

A first global placement at a density of 0.6, without timing, only serves the scan stitch. The stitched
design is then placed again, timing-driven, at a density of 0.5: at 0.6 the logic packed so tightly in
the middle band that 0.8% of the die asked for more tracks than detailed routing can fill, against 0.4%
at 0.5, for 6% more wire. Repair of slew and load and the legalizer follow, with ``conb_1`` cells kept a
site apart from their neighbours.

Clocking plan
-------------

``core_clk`` enters on the north edge 27 west of the keep-out. Its trunk runs south through the
245-wide corridor between the history row's east channel and the keep-out, then west along the middle
band to the clock mux (``u_core_clock_mux``), which should stand near the die's centre. The tree builder
works below the mux, with the clock gates next to their registers and the macros' clock pins on the
same level as the registers that drive them. ``clk0`` sits near the south end of each turned history
macro's east face and ``clk1`` near the north end of its west face, and the bin macros have ``clk0``
at the west end of the south face and ``clk1`` at the east end of the north face.

The ADC clocks enter amid their data on the west edge, next to the FIFO write sides, so their trees
stay short. ``pclk`` enters in the APB gap under the APB slave, and ``scan_clk`` beside it reaches the
four clock muxes.

Scan
----

After the floorplan every flop is swapped for its scan twin of the same kind (``dfrtp`` to ``sdfrtp``,
``dfxtp`` to ``sdfxtp`` and so on). After a first global placement ``scripts/scan_chains.py`` orders the
flops along a path that sweeps the core in 16 horizontal bands, domain by domain, with the domains in
the order in which the path meets their middle. It cuts the sequence into 16 chains whose lengths
differ by at most one flop. Where two neighbours of a chain belong to different clock domains (traced
from their clock pins to the clock mux), a ``sky130_fd_sc_hd__dlxtn`` lockup latch follows the
launching flop, open while that flop's clock is low. A chain that would end on a synchronizer's first
stage (``stage1``) ends on its last other flop instead.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, whose tie is removed and replaced by a buffer
from the chain's last flop. ``scan_en`` reaches every scan flop and clock gate through a buffer tree
of at most 24 loads a net, built by halving the sinks' spread at the median. The chains as stitched
are traced from the layout into ``build/flow/scan_chains.txt`` for the scan shift simulation, one line
per flop or latch: chain, position, kind and instance.

Checks
------

``make layout-ci`` runs the flow through timing-driven global placement. It stops on an
unconstrained endpoint (one that not even a ``set_max_delay`` bounds), a constraint query that matches
nothing, a macro that is not fixed, off the grid, outside the core, overlapping or in the keep-out, or
a supply pin on no net, in either mode's constraints. It then runs ``scripts/check_floorplan.py`` on
the placed DEF, which checks the utilization, the keep-out, the pin sides and stretches, the macros'
orientation, rows and channel widths, the chains (16, balanced within one flop, lockups at every hop,
every scan flop once, no chain ending on a first stage, ``scan_en`` on a tree) and the layers (signals
on met1 to met4, straps on met4 and met5). ``make layout-check-bad`` shows the check failing on a
floorplan with planted faults (``tests/cases/floorplan_bad``). ``make layout-place`` goes on to legal
placement, the slow-corner slack per path group, the congestion of a trial global route and the
picture.

Release 3.0: the derivative outline
-----------------------------------

Release 3.0 is release 2.0's function for a die with less room: 2.0's copy of the sources, SDC, port
budgets, pin edges and pin order, signals on met1 to met4 and the grid on met4 and met5, on an outline
sized at 60% utilization in place of 46%. Its settings are ``flow/settings_3.0.tcl`` over 2.0's, and
its frozen outline is ``flow/outline_3.0.tcl``. This section is the floorplan study that came before
the layout, with its estimate at placement and global route; the figures of 2.0 beside it come from
the same stages of 2.0's build.

Outline
~~~~~~~

Utilization is defined as above: the synthesized cells and the macros over the core outside the
keep-out. The PLL does not shrink with the block, so the keep-out keeps 2.0's square of s = 556.69
with its 20 halo, and with W = 1.6 H

    1.6 H\ :sup:`2` - (s + 20)\ :sup:`2` = (A\ :sub:`cells` + A\ :sub:`macros`) / 0.60

``floorplan.py size`` solves this when the settings give ``KEEPOUT_SIDE``. 3.0's synthesized netlist
is 2.0's byte for byte (``make r3-synth-compare``): 38,846 cells of 395,564 um\ :sup:`2` and the
eight macros of 1,525,700 um\ :sup:`2`. H = 1,486.33 rounds to 546 rows and W to 5,166 sites:

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 2.0
   * - core
     - 2,376.36 x 1,485.12, aspect 1.600
     - 2,672.14 x 1,670.08
   * - die
     - 2,396.60 x 1,506.88 (3,611,389 um\ :sup:`2`)
     - 2,692.38 x 1,691.84 (4,555,097 um\ :sup:`2`)
   * - keep-out
     - from (1,809.64, 916.64) to the die's corner, 576.84 x 579.36 inside the core
     - from (2,105.42, 1,101.60), 576.84 x 579.36 inside the core
   * - core outside the keep-out
     - 3,194,982 um\ :sup:`2`, of which cells and macros take 60.13%
     - 4,128,490 um\ :sup:`2`, 46.02%

The keep-out is the same square as 2.0's, snapped outwards to the same grid, and not a third of the
new height (495.04 + 20). The floorplan check holds the placed keep-out to the fixed side, and
``make r3-keepout-check-bad`` shows it failing on 3.0's own placement with the keep-out drawn at a
third of the new height (``tests/cases/floorplan_bad_3_0``). The outline was sized once, from the
netlist above, and is frozen.

Does 60% fit at 1.6:1?
~~~~~~~~~~~~~~~~~~~~~~

The binding dimension is the history row west of the keep-out. The turned macros are 397.5 wide, and
each of the row's five channels (the west edge, three between macros and the east channel against
the keep-out) needs at least 40, since every face of the macro carries pins:

.. list-table::
   :header-rows: 1

   * - row
     - needs
     - 3.0 has
     - 2.0 had
   * - history row, R90, west of the keep-out
     - 4 x 397.5 + 5 x 40 = 1,790
     - 1,799.52
     - 2,095.30
   * - bin row, R0, across the core
     - 4 x 479.78 + 2 x 60 + 2 x 40 + the APB gap
     - 2,376.36, which leaves an APB gap of 257.2
     - 2,672.14, APB gap 400

So 60% fits, with 9.5 to spare in the history row, but not with 2.0's 60 between history macros:
that row would need 1,850, a core 2,426.84 wide and 1,516.78 high (558 rows), and 57.4%
utilization. No other
arrangement of the eight macros found here fits 60% with more room (see Arrangement below), so 3.0
takes the 1.6:1 outline at 60.13%.

Channels
~~~~~~~~

The channel widths follow from the pins on each face of the macro and the nets that must cross the
channel to reach the logic. Every pin of the eight macros is connected in 3.0's netlist.

.. list-table::
   :header-rows: 1

   * - face of a history macro (R90)
     - pins
     - faces
   * - east (the R0 south face)
     - 74: ``din0`` and ``dout0`` (32 each), ``wmask0`` (4), ``addr1[0:3]``, ``addr0[0]``, ``clk0``
     - a channel between macros, or the east channel
   * - west (the R0 north face)
     - 34: ``dout1`` (32), ``addr1[4]``, ``clk1``
     - a channel between macros, or the west channel
   * - south (the R0 west face)
     - 9: ``addr0[1:7]``, ``csb0``, ``web0``
     - the middle band
   * - north (the R0 east face)
     - 4: ``addr1[5:7]``, ``csb1``
     - the 46.2 between the row and the core's north edge

.. list-table::
   :header-rows: 1

   * - channel
     - width (3.0)
     - nets that cross
     - width (2.0)
   * - west edge to ``hist0``
     - 40.00
     - 34
     - 40
   * - between two history macros (three)
     - 42.78 (93 sites)
     - 108, of which 44 inputs held to met1 to met3
     - 60
   * - ``hist3`` to the keep-out
     - 41.18
     - 74, the ``core_clk`` and ``core_rst_n`` pins and the core clock's trunk
     - 40, and a 245 corridor beside it
   * - bin macros of a bank (two)
     - 60
     - 13 on the facing faces, and the south faces' nets that come round
     - 60
   * - APB gap
     - 256.8
     - 122 south pins at 1.94 pitch, and the inner bin macros' south faces' nets
     - 400, pins at 3.2 pitch

A channel between history macros offers 93 met2 tracks and 46 met4 tracks, less about 9 under the
met4 straps, for 108 nets: 0.83 of its vertical tracks, against 0.59 in 2.0's 60. The 44 inputs
(``din0``, ``wmask0``, the address bits and the clocks) are held below met4 by the flow, so they
share the 93 met2 tracks. The estimate below shows the mouths of these channels as the busiest part
of 3.0. The east channel takes the clock entry: its pins stand in the last 30% of the channel's
north end (``CLOCK_ENTRY_OFFSET`` 0, where 2.0's entry began past the channel), and the trunk runs
down it as 2.0's ran down the corridor. The floorplan check still holds both pins within 150 west of
the keep-out on the north edge.

Arrangement
~~~~~~~~~~~

Macros and pins keep 2.0's data flow: ADC pins west, the FIFOs and the front end along the west of the
middle band, the CORDIC and the phase path east to the phase stream, the multi-tau engine between the
two macro rows, and the APB slave over the APB gap. Other arrangements were costed on the same figures:

- Mirroring every other history macro, so that like faces meet: the channels then carry 34, 148, 68,
  148 and 34 nets, and with 40 as the least width the two channels of 148 get 44.75 each, 3.3 nets a
  micron against 2.5. Worse.
- Three history macros in the north row and the fourth elsewhere: the bin row has no room for a fifth
  macro (2,119 of 2,376 are taken before the APB gap), and a macro in the middle band (520.7 high)
  would cut the band that all the logic shares. Worse.
- The bin macros turned as the history macros: the bin row would fit with a 400 APB gap, but the
  middle band would fall from 520.7 to about 440, and each ``dout1``, which the read-add-write
  pipeline registers half a cycle after the read, would face a channel instead of the logic.
  Worse for the engine's read path.
- The history row upright (R0): 4 x 479.78 alone is 1,919, more than the 1,799.52 west of the
  keep-out. Does not fit.
- Flipping the history macros north to south brings ``clk1`` (now 29.5 above the row's foot instead
  of 450.3) down to the logic and sends ``clk0`` up: the macro gates' enables trade places, and 2.0's
  sign-off had the two ports' enables of each history macro 0.1 to 1.0 ns apart, neither always the
  worse. No gain.

3.0 therefore keeps 2.0's arrangement with narrower history channels and a narrower APB gap. The
middle band is 520.7 high (707 in 2.0) and the logic's placement density stays 0.5.

Estimate at placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate ran 3.0's flow from the floorplan through global route (``make r3-global-route``), and
the same figures of 2.0's build. Slacks are the flow's own, at ss in the functional mode for setup
and over all scenes for hold, on wires estimated from the placement (placement and tree) or from the
global routes. The trees, clock slews and hold buffers were read on the globally routed databases
(``make r3-estimate``), the congestion from the global routes (``make r3-congestion-map``), and the
power from the clocked databases on the sign-off's workload (``make r3-power-clocked``, as
``r2-power-clocked`` for 2.0).

The first run used 2.0's repair margin of 0.05 ns. It reached global route with no overflow but with
setup at +0.325 ns, 0.53 ns under the tree stage's +0.853 ns (2.0 lost 0.18 ns there). The worst path
was the enable of ``hist1``'s port 1 clock gate: the scheduler of bank 0 stands at (1,323, 840) and
the gate at the north end of ``hist1``'s west face, about 1,400 of wire away, the last 500 up the
channel between ``hist0`` and ``hist1``. Next came the decimator's products and ADC A's FIFO words
from their pins, all within 0.2 ns. The global route's repair kept nothing: at a margin of 0.05 ns
every end already met it, and the one try it made was taken back. The fix put into the second run is a repair margin of 0.60 ns for 3.0 (``SETUP_MARGIN`` in
``flow/settings_3.0.tcl``, which the back-end stages now let a release's settings set): the sign-off
goal is +0.50 ns, and the global route's wires, not the logic, decide which ends miss it.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 2.0
   * - setup, global placement
     - -0.039 ns (1 end, before repair)
     - +0.371 ns
   * - setup, legal placement
     - -0.044 ns (3 ends)
     - +0.366 ns
   * - setup / hold, clock tree and repair
     - +0.848 / +0.055 ns
     - +0.858 / +0.055 ns
   * - setup / hold, global route, first run (margin 0.05 ns)
     - +0.325 / +0.095 ns
     - +0.678 / +0.062 ns
   * - setup / hold, global route (margin 0.60 ns)
     - +1.458 / +0.107 ns
     - (2.0 as above)
   * - standard cell area after global route
     - 599,540 um\ :sup:`2` (66.52% of the core outside the keep-out with the macros)
     - 594,122 um\ :sup:`2` (51.35%)
   * - overflow after global route
     - 0
     - 0
   * - tightest place of the global route
     - 121% of what detailed routing fills with ease, at (924.6, 1,007.4), the mouth of the channel
       between ``hist1`` and ``hist2``; 2.2% of the die over 100%
     - 114%, 0.4% of the die over 100%
   * - gcell usage on met1 to met4 outside macros and keep-out (map below)
     - mean 0.449; 5.18% of gcells over 0.7, 0.15% over 0.9, worst 1.00
     - mean 0.360; 2.03% over 0.7, 0.01% over 0.9, worst 0.93
   * - hold buffers, share of the cell area (limit 8%)
     - 0.53% (423 buffers)
     - 0.37% (277)
   * - core tree at ss, insertion / skew (targets 3.5 / 0.6 ns)
     - 2.073 / 0.370 ns
     - 2.002 / 0.297 ns
   * - ADC A, ADC B and APB trees at ss (targets 3.0 / 0.5 ns)
     - 1.706 / 0.292, 1.517 / 0.242, 1.214 / 0.127 ns
     - 1.502 / 0.165, 1.661 / 0.175, 1.164 / 0.136 ns
   * - worst clock slew (SDC limit 0.5 ns)
     - 0.225 ns, every tree within its targets at every corner
     - 0.225 ns
   * - power on the workload, clocked database (estimate)
     - 95.45 mW, of which the clock network 24.94 mW
     - 96.24 mW, clock network 25.49 mW (signed off at 94.91 mW)

The congestion map is the global route's usage over the capacity of met1 to met4 in each gcell, on
one scale for both (blue at 0, green at 0.5, yellow at 0.8, red at 1), with the macros and the
keep-out in grey. 2.0 is on the left, 3.0 on the right, at the same scale:

.. image:: congestion_2_0_3_0.png
   :width: 100%

3.0's logic fills the whole middle band at 0.5 to 0.8 where 2.0's left islands, and the busiest gcells
are the mouths of the history channels, where their 108 nets turn into the band, and the strip along
the macros' pin faces. No gcell is over its capacity.

The IR drop was not run before routing: the sign-off's analysis takes its currents from the power
check, which needs routed wires. The grid is 2.0's, fed at the straps' ends on the die's edges. The
met4 straps are 11% shorter and the load per area is 1.29 times 2.0's (95 mW over 3.19 against 4.13
mm\ :sup:`2`), and the drop of a strap fed at both ends goes with the load per length times the
square of its length, so the estimate is 2.0's 0.661% times 1.29 x 0.79, about 0.67%, against the
limit of 3%. The macros' fixed 6 mW each, half the block's power, stand where they stood relative to
the straps.

The power estimate reads 0.79 mW under 2.0's at the same stage, mostly in the clock network (0.55 mW)
and the other cells' shorter wires. The clocked database comes before the global route's repair,
though, which at the margin of 0.60 ns resized 5,617 cells and added 18,898 um\ :sup:`2` (2.0's
added 4,558). On the globally routed databases the two releases read 96.33 and 96.27 mW (design review
D1), and 2.0's step from there to its sign-off puts 3.0 at about 95.0 mW. 3.0's power goal is
therefore 2.0's 94.91 mW, the lower of the two, and the estimate says that it is at risk. Figures
through the macros rest on their typical-only Liberty.

Go or no-go
~~~~~~~~~~~

Go. The outline is 1.6:1 at 60.13% with the PLL's square kept; the history row fits with 9.5 to spare
and channels of 40 to 42.78; global route ends with no overflow; timing has +1.458 ns of setup and
+0.107 ns of hold at global route with the repair margin of 0.60 ns; trees, clock slews and hold
buffers are within their targets. The risks that the estimate does not settle are the detailed route
of the history channels, whose vertical layers are full at their mouths, and the power goal.

After the review
~~~~~~~~~~~~~~~~

The review (:doc:`design_review`, Release 3.0's floorplan study) found three serious points, and each
was settled on the routed layout (run record "Flow of release 3.0"):

- D1, power: on the first routed layout the sign-off gave 95.38 mW against 2.0's 94.91 mW. The clock
  network was 0.38 mW lower and the logic 0.69 mW higher, with the cells that the repair on the
  global routes sized up at its margin of 0.60 ns and 3.8% more wire than 2.0. 3.0 now aims that
  repair at +0.30 ns, under the +0.387 ns that the routes leave, and repairs setup on the extracted
  routes in the routed repair stage. The release layout reads 94.54 mW at sign-off, under the goal of
  94.91 mW, with setup at +0.54 ns.
- D2, the history channels: on the vertical layers alone (met2 and met4, below, 2.0 left and 3.0
  right) the channel between ``hist1`` and ``hist2`` is full over its lowest 150 um, and 2.65% of 3.0's
  free gcells are over 0.9 against 1.19% in 2.0. The detailed router took one net of the scan enable
  tree round ``hist0`` for 1,555 um, which left it over the slew limit. The routed repair stage
  (``flow/8_eco.tcl``) mends it, and 3.0's routed layout is that stage's.
- D3, the trees: on the routed layout the core tree at ss is 3.163 ns of insertion and 0.305 ns of
  skew (target 3.5 / 0.6 ns), ADC A's 2.572 / 0.220 ns, ADC B's 2.386 / 0.135 ns and the APB clock's
  1.610 / 0.122 ns (targets 3.0 / 0.5 ns). The global route's reading was about 1 ns short in both
  releases (2.0's routed core tree is 3.029 ns), so the core tree has 0.34 ns left.

.. image:: congestion_vertical_2_0_3_0.png
   :width: 100%

Of the other points, the slack before the global route's repair (D4) was +0.387 ns against 2.0's
+0.678 ns. The arithmetic of D5 is corrected above. The IR drop (D6) is 0.79% at sign-off, over the
scaled estimate of 0.67% and well under the limit of 3%. Moving the ADC and phase stream stretches
clear of the macros (D7) cost 0.3 ns of setup before the repair on FIFO B's input paths, so the
stretches stay 2.0's, and two ADC A pins and six phase stream pins stand beside a macro's channel.
3.0's goals and the files that D8 names are in ``signoff/pcmp_3.toml`` and the layout's commits. Of the
nets that the router leaves off their layer rule (D9), 3.0's routed layout has one and 2.0's three, and
the sign-off's antenna check passes on both.
