Integration notes
=================

``pcmp`` is delivered as a hard block for the instrument ASIC, which carries two of them, one per
reference oscillator. This page is for the chip integrator: what the block needs around it, what the
hand-off views contain and how far they have been tried. Figures come from the signed-off layout of
commit fab705a with the RTL of e469096 (run record "Sign-off after closure"), and the figures of the
views from ``make views-1.0 views-check-1.0``, which rebuilt and checked the views of that layout in
the same ``make signoff`` call. Release 1.1, the functional ECO of review case C7, keeps the outline,
pins, pin order and the place of every cell of 1.0, so everything here holds for it too, and its
views come from ``make views`` (see Hand-off views).

Size and neighbours
-------------------

The outline was frozen at RTL freeze. The core is 2,672.14 x 1,670.08 um and the die, which is the
abstract's size, is 2,692.38 x 1,691.84 um. The PLL keep-out takes the north-east corner, from
(2,105.42, 1,101.60) to the die's corner (:doc:`floorplan`, Outline).

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - what crosses
   * - west
     - ADC interface (abutting)
     - ``adc_a_*`` in the upper half, ``adc_b_*`` in the lower half
   * - north, beside the keep-out
     - instrument PLL
     - ``core_clk`` and ``core_rst_n``
   * - east, below the keep-out
     - cross-correlator
     - ``phs_data``, ``phs_valid``, ``phs_ready``
   * - south
     - host controller (across the die) and test controller
     - APB4 and the scan ports

Pins and budgets
----------------

Pins on the north and south edges are on met2 and those on the west and east edges on met3. Their
order and stretches are in the pin order file (``pin_order.cfg`` in the views), and their placed
centres in ``pcmp_pins.tsv``. Each budget is the delay that the block leaves to the outside of its
pin. The ADC budgets count from the clock's edge at its pin. The others count from the mean arrival of
their clock at the block's registers, which the hand-off SDC resolves to a number for each corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - budget, functional mode
   * - west
     - ``adc_a_clk``, ``adc_a_rst_n``, ``adc_a_data[13:0]``, the same for ADC B
     - 32
     - input 5.0 ns max, 0 ns min, after the ADC clock at the pin
   * - north
     - ``core_clk``, ``core_rst_n``
     - 2
     - clock, asynchronous reset
   * - east
     - ``phs_data[31:0]``, ``phs_valid``, ``phs_ready``
     - 34
     - output and input 5.5 ns max, 0 ns min, on ``core_clk``
   * - south
     - APB4 (``pclk``, ``presetn`` and 85 signals), scan (``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``)
     - 122
     - APB input and output 10 ns max, 0 ns min, on ``pclk``

In the functional mode the resets are bounded to 12 ns from the pin and have no hold check, and the
scan ports are bounded the same way, since they carry nothing. In the shift mode every data port, the
scan ports included, has 10 ns of input or output delay on ``scan_clk``. Every input is assumed to be
driven by ``sky130_fd_sc_hd__buf_4`` and every output to drive 20 fF.

The keep-out
------------

The PLL sits in the keep-out, a square of a third of the core height with a 20 um halo. The block
puts no cell, signal wire or power strap there. The abstract leaves the keep-out open on every layer,
so the PLL, its grid and its wiring can go there. Everywhere else the abstract obstructs every layer
that the block uses (the wells, li1 and met1 to met5) over the whole block, so the parent must route
nothing across the block outside the keep-out. Switching wires of the parent must stay out of the
keep-out too, as the block's own do, so that they stay away from the PLL's VCO.

Layers, power and fill
----------------------

Signals use met1 to met4. The grid has met1 rails along the rows, vertical met4 straps and horizontal
met5 straps, and stops at the keep-out. The supplies are ``VDD`` and ``VSS``. The block is fed at the
ends of its met5 straps on the west and east edges and of its met4 straps on the north and south
edges, which run out to the die's edge. The chip's grid must reach those ends. The feed points are
listed in ``flow/power_sources.toml``.

Static IR drop in the block was 0.86% on ``VDD`` and 0.82% on ``VSS`` in the sign-off run, fed at
those points. This is an estimate, because it takes 6 mW for each SRAM macro, as the specification
asks. The 3% limit is shared between the chip's grid and the block's, since their drops add, so the
chip's grid may drop at most about 2.1% up to the feed points.

The rows are filled with standard fill cells (``fill_8`` to ``fill_1``) after routing. The block has
no metal fill, and the sign-off DRC did not check density. Metal fill and density are left to the
chip, which sees the block as obstructed except in the keep-out.

Clocks, resets and modes
------------------------

Every clock enters at its own port and passes a clock mux inside the block that selects ``scan_clk``
when ``scan_mode`` is 1. Both ADC clocks must come from one source: their phases are free, their
frequencies equal. A difference d fills one FIFO in 16 / (80 MHz x d), and it then overflows.
``scan_mode`` and ``scan_en`` are static. Both must be held at 0 in functional operation and at 1 for
scan shift. Capture (``scan_mode`` at 1, ``scan_en`` at 0) runs every domain on ``scan_clk`` and is not
timed by the constraints. While ``scan_mode`` is 1 the reset ports have no effect, so after test every
domain must be reset before functional use.

Every reset is active low. The core reset and ``presetn`` are asynchronous and released through a
synchronizer in each domain that they reset. The ADC resets are taken as levels through two-stage
synchronizers in their ADC domain and in the core, so each acts two clock edges after it changes.
Every reset must last at least its minimum length with its clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 8 ``pclk`` cycles (160 ns)
   * - ``adc_a_rst_n``, ``adc_b_rst_n``
     - 8 ADC clock cycles (100 ns)
   * - ``presetn``
     - 8 ``pclk`` cycles (160 ns)

What each reset does alone is in :doc:`interface` (Resets). No port accepts a transfer while the logic
behind it is in reset. An ADC sample is taken from the third rising edge of its clock after its reset
ends, and APB accesses wait with ``pready`` low until the bridge is idle.

After a data path restart (an ADC reset or a host request) the stream goes on with a gap, and the
unwrap starts again from the first new difference. In release 1.0 the block does not count the
missing words, so the cross-correlator must realign the two blocks' streams after each restart, which
it can see in ``RESTART_COUNT``.

From release 1.1 on, every word lies in a slot of 16 samples of ADC A, numbered from the core reset,
and every run of the data path starts at a slot (:doc:`spec`, Slot grid and restart gaps). Once
``RESTART_GAP.OPEN`` has gone back to 0 after a restart, the host reads ``GAP_WORD`` and ``GAP_MISSED``,
which place the run after the gap: word w from ``GAP_WORD`` on lies in slot ``w + GAP_MISSED``, and the
gap spans the change of ``GAP_MISSED`` since the gap before. The cross-correlator numbers each block's
words by slot and pairs equal slots, so it skips the other block's words that fall in a gap.
Two blocks whose ADC A samples the same clock and leaves reset in the same cycle number their slots
alike. A gap in which ADC A was reset is marked ``INEXACT``, because the block cannot count the samples
of the reset. The integrator then adds the reset's length in ADC A cycles, knows the gap to within one
slot, and finds the last slot by correlation, or resets ADC A of both blocks together.

Hand-off views
--------------

``make views`` writes the views of release 1.2, from its ECO's routed layout (``2_route.odb`` and
the GDS and netlist written with it), into ``build/eco2/views/``. ``make views-1.1`` writes those of
release 1.1 into ``build/eco1/views/`` and ``make views-1.0`` those of release 1.0 (``8_route.odb``)
into ``build/views/``. Every set holds the same files. Each mode and corner has its own constraints
and timing model.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``pcmp.gds``
     - the streamed layout, with the cells' and SRAM's layouts
     - copy of ``8_route.gds``
   * - ``pcmp.v``
     - the routed netlist without supply pins
     - copy of ``8_route.v``
   * - ``pcmp.lef``
     - abstract: signal pins, supply pins at the straps' ends, obstructions with the keep-out cut out
     - ``flow/10_abstract.tcl``
   * - ``pcmp_pins.tsv``, ``pin_order.cfg``
     - edge, layer and centre of every pin, and the pin order
     - ``flow/10_abstract.tcl``, copy of ``flow/pin_order.cfg``
   * - ``pcmp_ss_100C_1v60.spef`` and the same for tt and ff
     - parasitics of every net
     - ``flow/10_parasitics.tcl``
   * - ``pcmp_func_ss_100C_1v60.sdc`` and the same for the other corners and for ``shift``
     - constraints of one mode that stand alone, with the port budgets resolved for one corner
     - ``flow/10_constraints.tcl`` and ``scripts/handoff_sdc.py``
   * - ``pcmp_func_ss_100C_1v60.lib`` and the same for the other corners
     - timing model of the functional mode
     - ``flow/10_timing_model.tcl``, one run per corner
   * - ``pcmp_shift_ss_100C_1v60.lib`` and the same for the other corners
     - timing model of the shift mode
     - ``flow/10_timing_model.tcl``, one run per corner

The constraints in ``constraints/`` remain the flow's source. The hand-off SDC of a mode is generated
from them: the router reads them on the routed block with its clock trees built and writes them back,
and the script replaces every budget that counts from a register's clock pin by a number against the
clock, puts each exception's reason above it as a comment, and says in its header what generated it.
A port budget resolves to the budget plus the arrival of the clock at the mean register, taken late
for input setup and early for input hold, and the other way round for outputs. For ``core_clk`` at ss
that arrival is 2.755 ns early and 3.045 ns late. The file is then read back alone on the routed block
(no helper, no tree flag), and each port's slack is compared with that of the project's own
constraints. Inputs agree within 0.1 ps. Outputs read up to 0.30 ns tighter (shift at ss), because a
budget counted from a register's clock pin also gets the common-path credit between that pin and the
launching register, which a number cannot carry. The hand-off SDC is therefore never looser than
sign-off.

Each timing model is written in a session of its own, with only that corner's cell library and the
SRAM's view loaded, since with several corners loaded a fast model has been seen to carry the slow
corner's clock-to-output. The models are written from the mode's constraints less
``set_driving_cell``, so that the parent's own drivers set the input arcs. The model writer drops
exceptions with ``-to`` or ``-through``, which is why there is a model per mode.

- The functional model holds setup and hold at the ADC, phase stream and APB inputs, clock-to-output
  at their outputs and the clock tree arcs of the four functional clocks. ``scan_out`` appears there
  as an ordinary clock-to-output arc of the last flop of its chain (``core_clk`` for most chains). In
  this mode it carries nothing, and the functional SDC only bounds it (12 ns, no hold), which the
  parent must copy. ``scan_clk`` has no arc in this model.
- The shift model times every data port on ``scan_clk``: setup and hold at ``scan_in`` and the
  functional inputs, clock-to-output at ``scan_out`` and the functional outputs. The functional clocks
  have no arc in this model, since the clock muxes deselect them. In the views of 2.0 and 3.0
  ``presetn`` has none either, because ``scan_mode`` holds its synchronizer and it reaches no other
  register. Their shift SDC, which is release 1.0's, still bounds it, and the views check
  (``--idle-inputs shift:presetn``) requires that the shift models have no arc on it.

For example, ``core_clk`` to ``phs_data[0]`` at 20 fF is 4.332, 2.447 and 1.687 ns at ss, tt and ff
in the functional models, and ``scan_clk`` to ``scan_out[0]`` is 5.551, 3.041 and 2.063 ns in the
shift models.

The SRAM has a typical view only, and that view is loaded at every corner. Every arc and clock latency
of the ss and ff models that passes through a macro is therefore an estimate. The parasitics come from
the flow's extraction rules, which hold one nominal model, so the three SPEF files carry the same
resistance and capacitance. Sign-off extracts its own parasitics for each corner from the kit's rules.

The stage keys of the layout flow hash the file names with their contents, so make takes a copy of
``build/flow`` under another ``BUILD`` for a changed layout and would rebuild it. The views of such a
copy are built with ``make -o`` on its ``8_route.odb``, ``8_route.gds`` and ``8_route.v``.

Integration trial
-----------------

``make views-check`` (``make views-check-1.0`` for release 1.0) reads every view back and then runs a
small integration trial.
``scripts/parent_trial.py`` writes a parent netlist with two blocks (``u_pcmp_a`` and ``u_pcmp_b``),
each pin on a parent port of its own, a placement of the two blocks stacked upright 200 um apart, and
the parent's constraints of each mode and corner, taken from the block's hand-off SDC. The router
places the blocks from the abstract (``flow/10_parent_floorplan.tcl``), and the check finds every pin
of both on the face that the pin order gives. The parent is then linked against the timing models
and timed in one session per mode and corner (``flow/10_parent_timing.tcl``), which lists every block
pin as a clock, a constant or on a timed path.

The trial passes when the views read and link without error, no block pin is unconstrained, and every
arc that the hand-off SDC of its mode calls for is in the model. A pin may stay open only where the
mode's constraints never name it and its model has no arc on it: ``scan_clk`` in the functional mode
and the four functional clocks in the shift mode. Results on the signed-off layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup slack at a block pin
     - worst hold slack at a block pin
     - unused pins
   * - func, ss_100C_1v60
     - 0.741 ns (``adc_b_data[3]``)
     - 0.841 ns (``core_clk``)
     - 2
   * - func, tt_025C_1v80
     - 3.898 ns (``adc_b_data[8]``)
     - 0.416 ns (``core_clk``)
     - 2
   * - func, ff_n40C_1v95
     - 4.875 ns (``phs_ready``)
     - 0.253 ns (``core_clk``)
     - 2
   * - shift, ss_100C_1v60
     - 9.941 ns (``core_rst_n``)
     - 0.505 ns (``scan_in[0]``)
     - 8
   * - shift, tt_025C_1v80
     - 10.924 ns (``core_rst_n``)
     - 0.217 ns (``scan_in[0]``)
     - 8
   * - shift, ff_n40C_1v95
     - 11.313 ns (``core_rst_n``)
     - 0.115 ns (``scan_in[0]``)
     - 8

In the functional mode the worst hold at a block pin is the output hold of the phase stream
(``phs_data[23]`` or ``phs_data[25]``), which the trial lists at ``core_clk``, where the model's
clock-to-output arc starts. The APB inputs follow it, 0.04 to 0.09 ns higher.

At clocked ports the trial's slack is within 0.33 ns of the block's own with its hand-off SDC. This
is not a sign-off of a parent: the parent has no wires, parasitics, placement of its own logic or
clock tree, and both blocks see ideal clocks at their pins. It shows that the views read, link and
constrain every pin, no more.

Release 3.0 on the smaller outline
----------------------------------

Release 3.0 is release 2.0's function for a die with less room: the same ports, edges, pin order,
budgets, modes and supplies, on an outline sized at 60% utilization (:doc:`floorplan`, Release 3.0).
Its views come from ``make views-3.0`` into ``build/r3/views/``, from the routed repair stage's layout
(``8_eco``), and hold the same files as 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.0
   * - die, the abstract's size
     - 2,396.60 x 1,506.88 um
     - 2,692.38 x 1,691.84 um
   * - core
     - 2,376.36 x 1,485.12 um
     - 2,672.14 x 1,670.08 um
   * - PLL keep-out, to the die's corner
     - from (1,809.64, 916.64), 587.0 x 590.2 um
     - from (2,105.42, 1,101.60), 587.0 x 590.2 um
   * - ADC A pins, west edge
     - y = 790.5 to 987.7 um
     - 887.1 to 1,109.4 um
   * - ADC B pins, west edge
     - y = 458.7 to 656.5 um
     - 515.1 to 736.8 um
   * - ``core_clk`` and ``core_rst_n``, north edge
     - x = 1,794.7 and 1,797.9 um, 12 um west of the keep-out
     - 2,044.9 and 2,078.5 um
   * - phase stream pins, east edge
     - y = 382.5 to 855.1 um
     - 458.0 to 1,029.2 um
   * - scan and APB pins, south edge
     - x = 1,080.8 to 1,315.4 um
     - 1,157.6 to 1,534.3 um

The keep-out is the same square as 2.0's, so the PLL fits it as before, and it stands the same distance
from the die's north-east corner. Every stretch of pins is the same share of its edge as in 2.0, so
the pins move with the outline. The PLL's pins now meet the block 12 um west of the keep-out, where
they entered 27 um west of it in 2.0, at the top of the 41-um channel between the last history macro
and the keep-out. The grid is 2.0's, fed at the straps' ends on the die's edges
(``flow/power_sources_3.0.toml``), and its static drop at sign-off is 0.79% (an estimate, with 6 mW
for each macro). The trial of two instances in a parent passes on 3.0's views as on 2.0's.

Known limits
------------

- In release 1.0 a data path restart leaves an uncounted gap in the east stream, as said above
  (review case C7 in :doc:`design_review`). Release 1.1 counts it, exactly unless ADC A was reset or
  FIFO A overflowed in the run before it.
- The models fold the block's clock latency into every arc, so a parent bound with
  ``-ignore_clock_latency`` does not match the block's own. In the trial the functional ``scan_out``
  bound reads up to 2.8 ns tighter and the shift-mode reset bound up to 3.6 ns looser than in the
  block at ss. The block's sign-off covers the reset paths from its pins, so the parent should hold
  its own part of a reset or ``scan_out`` path to its own budget and not rely on the model there.
- Arcs through the SRAMs and the IR figure are estimates (typical-only SRAM view, 6 mW per macro).
- The hand-off SDC's output budgets are up to 0.30 ns tighter than sign-off's, as explained above.
- No parent has been routed against the abstract, and the trial has no parent parasitics.

The README lists what else is open for the block.
