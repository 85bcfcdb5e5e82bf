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

The hand-off is the GDS, the abstract LEF (with the keep-out open for the PLL), a Liberty timing model
for each corner written from constraints without a driving cell, the netlist, the SPEF, the per-mode
SDC and the pin order. Today ``make signoff`` builds the routed DEF, netlist and GDS
(``build/flow/8_route.*``), the per-mode SDCs are ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the pin order is ``flow/pin_order.cfg``. The abstract LEF, the Liberty
models and the SPEF are not built by make yet. Figures that rest on the SRAM's typical-only Liberty
are estimates.
