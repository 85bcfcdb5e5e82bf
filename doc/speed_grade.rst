Release 4.0: the 100 MS/s speed grade
=====================================

Release 4.0 is release 2.0's function for ADCs at 100 MS/s. The core clock keeps its 3.125% over the
ADC rate, so it runs at 103.125 MHz, and the block keeps 2.0's outline, ports, pins and pin order. This
document is the timing study that comes before 4.0's RTL is settled. It takes 2.0's sources as they
stand through synthesis, placement and global route on 2.0's floorplan at 4.0's clocks, reads the
slack by clock and by unit, and decides whether 103.125 MHz can be reached.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - 2.0
     - 4.0
     - setup uncertainty (3%)
     - hold uncertainty
   * - ``core_clk``
     - 12.121 ns (82.5 MHz)
     - 9.697 ns (103.125 MHz)
     - 0.291 ns
     - 0.05 ns
   * - ``adc_a_clk``, ``adc_b_clk``
     - 12.5 ns (80 MHz)
     - 10.0 ns (100 MHz)
     - 0.300 ns
     - 0.05 ns
   * - ``pclk``
     - 20.0 ns
     - 20.0 ns
     - 0.600 ns
     - 0.05 ns
   * - ``scan_clk`` (shift mode)
     - 50.0 ns
     - 50.0 ns
     - 1.500 ns
     - 0.05 ns

The port budgets are the neighbours' own delays and do not change with the rate: the ADC samples
arrive 5.0 ns after their forwarded clock at the pin, the phase stream keeps 5.5 ns outside the
block on each side, and the APB keeps 10 ns. The bound on every path between domains, and on the
reset ports, falls from 12 ns to 9.5 ns, which is still under one period of the fastest clock
(9.697 ns), so the bits of a Gray pointer still land in one destination cycle.

The constraints are written once for the release. ``scripts/release_sdc.py`` takes release 1.0's
``constraints/func.sdc`` and ``constraints/shift.sdc`` and the periods, uncertainties and crossing
bound of the specification's limits for 4.0, and writes ``constraints/func_4.0.sdc`` and
``constraints/shift_4.0.sdc`` (``make r4-constraints``). Nothing else in the two files differs from
1.0's, and ``make r4-constraints-check`` fails where the committed files are not what the generator
writes. The 9.5 ns bounds are the 4.0 limits' ``max_delay_ns``. The sign-off's SDC check accepts both
files against those limits (run ``sdc`` below).

The study build
---------------

``make r4-TARGET`` runs release 1.0's flow on 2.0's copy of the sources (``build/r2/src``) into
``build/r4``, with 2.0's settings and 4.0's constraints, synthesis included. The floorplan is 2.0's
frozen outline (``flow/outline.tcl``), so the die area is the base outline's 4,555,097 um\ :sup:`2`.
``make r4-unit-slacks-STAGE`` lists every setup endpoint of one scene with its slack, start and
clocks (``flow/unit_slacks.tcl``) and gives the worst by unit and clock (``scripts/unit_slacks.py``).
On the global routes it routes the stage's database again, as the stage did, and its worst
figure came out 4 ps from the stage's own (0.330 against 0.326 ns).

The figures below come from the study build of commit caf987b. Those of 2.0 come from 2.0's build
with the same flow.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - 2.0 at 82.5 MHz
     - 2.0's RTL at 103.125 MHz
   * - synthesis
     - cells (registers)
     - 38,846 (7,321)
     - 41,837 (7,321)
   * - placement (ideal clocks)
     - worst setup, ``core_clk``
     - +0.366 ns
     - -0.639 ns, 2 endpoints
   * - clock tree, before repair
     - worst setup at ss
     - -2.544 ns, 129 endpoints
     - -8.260 ns, 671 endpoints
   * - clock tree, after repair
     - worst setup at ss
     - +0.858 ns
     - +0.092 ns
   * - global route, after repair
     - setup at ss, functional / shift
     - +0.678 / +7.978 ns
     - +0.326 / +4.985 ns
   * - global route
     - hold at ss, tt, ff
     - +0.203, +0.105, +0.062 ns
     - +0.200, +0.101, +0.060 ns
   * - global route
     - overflow
     - 0
     - 0
   * - global route
     - standard cells, area, utilization
     - 57,769, 594,122 um\ :sup:`2`, 51.35%
     - 60,617, 610,517 um\ :sup:`2`, 51.74%

Synthesis at the faster clock builds 7.7% more cells (41,837 against 2.0's 38,846 and the plan's
37,000) for 2.6% more cell area at placement. The register count is the same. The tree stage's
repair mends the 671 endpoints, most of them behind the clock gates, and the repair on the global
routes reaches +0.326 ns in the functional mode. That is over the aim of +0.30 ns at global route,
with no overflow.

Slack by unit
-------------

Worst setup slack in the functional mode at ss with OCV and uncertainty, by the unit of the endpoint
(``make r4-unit-slacks-5_legal`` and ``r4-unit-slacks-7_route``):

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - placement
     - global route
     - worst path at global route
   * - NCO
     - ``core_clk``
     - +0.619
     - +1.045
     - step register into the phase accumulator
   * - mixers
     - ``core_clk``
     - +0.347
     - +0.874
     - NCO sine into the mixer's low product
   * - decimators
     - ``core_clk``
     - +0.356
     - +0.726
     - mixer output into the first product
   * - CORDIC
     - ``core_clk``
     - +0.503
     - +0.868
     - one stage's add into the next
   * - phase difference and unwrap
     - ``core_clk``
     - +0.471
     - +0.684
     - ``phs_ready`` port into the output hold count
   * - engine square stage
     - ``core_clk``
     - +0.441
     - +0.750
     - stage 2 into the 32-bit difference
   * - bin banks (read-add-write, forwarding)
     - ``core_clk``
     - +0.837
     - +0.655
     - forwarding select into bit 61 of the sum
   * - scheduler
     - ``core_clk``
     - +0.788
     - +1.026
     - the 36-bit sample count's increment
   * - history arbiter
     - ``core_clk``
     - +0.759
     - +0.732
     - scheduler slot into a history port's read enable
   * - engine queue, counters, control
     - ``core_clk``
     - +0.787
     - +1.167
     - the 38-bit update count's increment
   * - restart gap
     - ``core_clk``
     - +0.508
     - +1.004
     - overflow count into the slot number
   * - APB and registers
     - ``core_clk`` / ``pclk``
     - +0.705 / +6.999
     - +1.166 / +6.581
     - counter read-back into ``rdata``
   * - FIFO A write side
     - ``adc_a_clk``
     - +2.678
     - +0.415
     - ``adc_a_data`` port into a FIFO word
   * - FIFO B write side
     - ``adc_b_clk``
     - +2.860
     - +0.330
     - ``adc_b_data`` port into a FIFO word
   * - FIFOs, read side
     - ``core_clk``
     - -0.639
     - +2.271
     - synchronized overflow count into its binary count
   * - phase stream port
     - ``core_clk``
     - +1.742
     - +1.542
     - output register to ``phs_data``

No unit misses at global route. Placement times ideal clocks, so the one miss there (the read side of
FIFO B, where the synchronizer's last stage meets the binary count) becomes +2.271 ns once the
tree's arrivals are known. Every core unit has at least +0.65 ns at global route. The two FIFO write
sides are the block's worst paths, and they are not logic but the ADC port budget, as described
below.

The engine's loop
~~~~~~~~~~~~~~~~~

The architecture fixes each bank's read-add-write with same-bin forwarding at one update per core
cycle. Its worst path is the forwarding select of bank 0 into bit 61 of the 64-bit sum. On the
routed trial with the sign-off's parasitics (below) it has +0.829 ns at ss:

.. code-block:: text

   clock core_clk, tree to u_bin.u_add_gate                     3.240
   u_mtau.g_bank[0].u_bin.add_select[1] CLK -> Q  sdfxtp_4      4.087
   six buffers of the select's fan-out to 64 muxes              6.124
   operand mux, a221o_2 to o22a_2                               8.169
   carry chain, nand2 and o21ai stages                         10.064
   fa_2 SUM, nand2b_4                                          11.310  arrival
   capture at u_sum_gate clone, uncertainty, setup             12.139  required
   slack                                                       +0.829

The select's fan-out takes 2.0 ns and the 64-bit add 4.2 ns. The loop meets 9.697 ns, and would meet
a period of 9.697 - 0.829 = 8.87 ns, about 112.8 MHz, so it does not bound this grade. The study
does not change it.

The ADC ports
~~~~~~~~~~~~~

The ADC samples are timed from their forwarded clock at the pin: 5.0 ns of the ADC's own delay
against the ideal clock, with the capture register clocked through the ADC's mux and tree. At ss the
tree gives the FIFO words 2.0 to 2.3 ns of insertion, so a sample with no delay of its own would break
hold by about 2 ns against a minimum input delay of 0. The tree stage's hold repair therefore puts
delay cells on every ADC data bit, and after it the write sides fall from +2.7 to +0.3 ns of setup:

.. code-block:: text

   adc_a_data[5]  input delay                                   5.000
   input buffer, three clkdlybuf4s50_1, buf_2                   7.659
   setup repair's inverter and bufinv_16                        8.120
   two dlygate4sd3_1, clkbuf_2, buf_6 to ten words             11.040  arrival
   adc_a_clk at u_fifo_a.storage[15].word[5] (tree 2.137)     12.137
   uncertainty 0.300, setup 0.448                              11.388  required
   slack                                                       +0.345

The same path reads +1.11 ns of hold at ff, +1.72 at tt and +3.27 at ss, and the worst hold of any
``adc_a_data`` bit is +0.47 ns at ff and +1.35 at ss. The repair put more delay on these paths than
hold needs at any corner, about 1.3 ns at ss. 2.0's routed layout has the same chains (up to six
delay cells, and +1.41 ns of hold at ss on the worst ``adc_a_data`` bit), and its worst setup path,
+0.717 ns at sign-off, is this one too. At 2.0's period it was not worth mending. At 4.0's it is the
block's margin, and the first thing 4.0's layout should take back, by aiming the hold repair at these
paths with a smaller margin, or by an ECO that removes delay cells where every corner keeps its hold.
Neither changes the RTL or the ports.

Routed trial and its timing sign-off
------------------------------------

The study build was taken on through detailed routing (``make r4-backend-route``, 0 violations) and
its GDS, to see how the estimate holds. The trial configuration ``signoff/pcmp_4_study.toml`` includes
the specification's 4.0 limits, 4.0's SDCs and 2.0's ports, pins, pin order and outline as
``[frozen]``:

.. code-block:: text

   signoff run signoff/pcmp_4_study.toml --only sdc,corners,parasitics,slack,clocks,electrical,constrained,exceptions,frozen
   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
         note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed
   PASS  clocks       19 of 19 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          26 of 26 items passed
   figures: period_ns=9.697 setup_slack_ns=0.29392 hold_slack_ns=0.048961

.. list-table::
   :header-rows: 1

   * - figure (routed trial, sign-off's parasitics)
     - 2.0 at 82.5 MHz
     - 2.0's RTL at 103.125 MHz
     - target
   * - setup at ss, functional / shift
     - +0.717 ns (sign-off record)
     - +0.294 / +4.911 ns
     - 0
   * - hold, worst corner
     - +0.051 ns (sign-off record)
     - +0.049 ns (ff)
     - 0
   * - core tree at ss, insertion / skew
     - 3.029 / 0.342 ns
     - 3.134 / 0.273 ns
     - 3.5 / 0.6 ns
   * - ADC A, ADC B trees at ss, insertion
     - 2.292, 2.134 ns
     - 2.338, 2.014 ns
     - 3.0 ns
   * - clock slew, worst
     - 0.309 ns
     - 0.317 ns
     - 0.5 ns
   * - hold buffers
     - 0.37% of cell area
     - 0.39% (330 cells)
     - 8%
   * - standard cells, utilization
     - 57,820, 51.35%
     - 60,670, 51.75%
     -

The trees, clock slews and hold buffers are the project's own checks (``make r4-backend-checks``),
and every one passes. Paths through the macros rest on their typical-only Liberty and are estimates,
with 2.7 ns to spare on every read into the history and bin registers.

Go or no-go
-----------

Go for 103.125 MHz. 2.0's RTL meets 4.0's clocks on 2.0's floorplan without a change: +0.326 ns at
global route in the functional mode, over the aim of +0.30 ns, with no overflow, and +0.294 ns on the
routed trial at sign-off. Every core unit keeps +0.65 ns or more at global route, and the engine's
loop, which the architecture fixes, reaches about 112.8 MHz. No pipeline stage is needed, so the
latencies that :doc:`interface` gives stay as they are, and the engine's protocol model is
unchanged. The block's margin lies at the ADC ports, where the hold repair leaves about 1.3 ns more
delay than hold needs at ss: 4.0's layout should take that back first.
