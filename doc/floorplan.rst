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
