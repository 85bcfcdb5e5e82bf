Integration notes
=================

``pcmp`` is delivered as a hard block for the instrument ASIC, which carries two of them, one per
reference oscillator. This page is for the chip integrator: what the block needs around it and what
the hand-off views contain.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - what crosses
   * - west
     - ADC interface (abutting)
     - ``adc_a_*`` in the upper half, ``adc_b_*`` in the lower half
   * - north, east of the middle
     - instrument PLL
     - ``core_clk`` and ``core_rst_n``, beside the keep-out
   * - east, below the keep-out
     - cross-correlator
     - ``phs_data``, ``phs_valid``, ``phs_ready``
   * - south
     - host controller (across the die) and test controller
     - APB4 and the scan ports

The PLL sits in the block's north-east corner keep-out, a square of one third of the block's height
plus a 20 um halo. The block puts no cell, signal wire or power strap in it, so the PLL can be placed
there with its own grid. The exact keep-out and pin positions are in :doc:`floorplan` and in the pin
order file ``flow/pin_order.cfg``.

Clocks and resets
-----------------

Every clock enters at its own port and is muxed with ``scan_clk`` inside the block. The chip must hold
``scan_mode`` and ``scan_en`` at 0 in functional operation. The ADC clocks are forwarded with their
data; the block times ``adc_x_data`` against the clock at the pin, 5.0 ns after its rising edge. The
other ports count their delays from the mean arrival of their clock at the block's registers, which the
Liberty model carries.

Each reset is asynchronous, active low, and must last at least its minimum length with its clocks
running (:doc:`interface`, Resets).

After a data path restart (an ADC reset or a host request) the stream goes on with a gap of the
pairs dropped during the restart, and the unwrap starts again from the first new difference. The
block does not count the missing words, so the cross-correlator must realign the two blocks' streams
after each restart, which it can see in ``RESTART_COUNT``.

Power
-----

The block's grid has met1 rails and met4 and met5 straps. It is fed at the ends of its met5 straps on
the west and east edges and of its met4 straps on the north and south edges; the chip's grid must
reach those ends. The static IR drop limit of 3% is shared between the chip's grid and the block's, so
the chip's part must leave the block's measured drop within it.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout (``build/flow/8_route.odb`` and the
GDS, DEF and netlist written with it) into ``build/views/``. It takes under half a minute on four
threads once the layout is routed, and ``make views-check`` then reads the views back.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``pcmp.gds``
     - the streamed layout with the cells' and SRAM's layouts, pins on the drawing datatype too
     - copy of ``8_route.gds``
   * - ``pcmp.v``
     - the routed netlist without supply pins, taps and fill
     - copy of ``8_route.v``
   * - ``pcmp.lef``
     - abstract: signal pins with their antenna figures, supply pins at the straps' ends, obstructions
     - ``flow/10_abstract.tcl``
   * - ``pcmp_pins.tsv``
     - edge, layer and centre of every signal pin as routed
     - ``flow/10_abstract.tcl``
   * - ``pin_order.cfg``
     - the pin order by edge and stretch
     - copy of ``flow/pin_order.cfg``
   * - ``pcmp_ss_100C_1v60.lib``, ``pcmp_tt_025C_1v80.lib``, ``pcmp_ff_n40C_1v95.lib``
     - timing model of the functional mode: setup and hold at the inputs, clock to output, clock
       latency to the registers
     - ``flow/10_timing_model.tcl``, one run per corner
   * - ``pcmp_ss_100C_1v60.spef`` and the same for tt and ff
     - parasitics of every net
     - ``flow/10_timing_model.tcl``
   * - ``pcmp_func.sdc``, ``pcmp_shift.sdc``
     - the constraints of each mode
     - copies of ``constraints/``

The abstract obstructs every layer that the block uses (the wells, li1 and met1 to met5) over the
whole block, so the parent routes nothing across it, except in the PLL keep-out. The keep-out is cut
from every obstruction on every layer, so the PLL and its wiring can go there. Its corners are those
of the floorplan plan, and the script stops when the obstructions that the floorplan drew do not
match them. The pins lie at the block's edges inside the obstruction of their layer, as the abstract
writer leaves them. No parent has been placed or routed against this abstract yet.

Each corner's timing model is written in a run of its own, with only that corner's cell library and the
SRAM's view loaded. With several corners loaded, a fast model has been seen to carry the slow corner's
clock-to-output, which hides hold misses in the parent. In a trial on a routed layout of this design we
saw a milder form of the same fault: loaded with the other two, the fast library gave the right delays,
but the model was labelled with another corner's voltage and temperature. The models are written from
the functional constraints less ``set_driving_cell`` (a copy in ``build/views/run/``), since the model
would otherwise count the ``buf_4`` driver into every input arc. The parent's own drivers and the ports'
input transitions then set those delays. The model writer leaves out exceptions with ``-through`` or
``-to``, so the ``scan_out`` ports, which the functional constraints only bound, appear as ordinary
clock-to-output arcs.

The SRAM has a typical view only, and that view is loaded at every corner. Every arc and clock
latency of the ss and ff models that passes through a macro is therefore an estimate.

The parasitics come from the same extraction rules as the back end's own timing, the platform's
``rcx_patterns.rules``, which hold a single nominal model. The three SPEF files therefore carry the
same resistance and capacitance, and each model is timed on it. Sign-off extracts its own parasitics
for each corner from the kit's rules.

``make views-check`` (``scripts/check_views.py``) fails on a missing or empty view and on a pin table
that misses a port. A LEF fails when its signal pins differ from the netlist's ports (names or
directions), when its size is not the die's, when a supply pin or an obstruction on one of met1 to met4
is missing, and when an obstruction or pin lies in the keep-out. A timing model fails when its pins
differ from the ports, when its voltage and temperature are not those of its corner, when an ADC data
input lacks a setup or hold arc to its own clock, or when a clock-to-output arc is not shorter than at
every slower corner (at 20 fF and the sharpest clock edge). A SPEF fails without a ``*D_NET`` for a few
named port nets. ``make views-check-bad`` runs the check on the small hand-written views in
``tests/cases/views_bad`` and passes only when it fails there and names all twelve planted faults.

Figures of the current views, at 20 fF and the sharpest edges (arcs through a macro are estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk`` to ``phs_data[0]``
     - 4.741 ns
     - 2.643 ns
     - 1.804 ns
   * - ``pclk`` to ``prdata[0]``
     - 2.762 ns
     - 1.426 ns
     - 0.934 ns
   * - ``adc_a_data[0]`` setup and hold to ``adc_a_clk``
     - 3.316, -1.968 ns
     - 1.579, -0.943 ns
     - 1.066, -0.583 ns
   * - ``core_clk`` latency, least and most
     - 3.031, 3.325 ns
     - 1.757, 1.909 ns
     - 1.210, 1.317 ns

The abstract has 190 signal pins and two supply pins in 111 kB. Each SPEF holds 56,992 nets.
