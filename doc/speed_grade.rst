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
reset ports, falls from 12 ns to 9.5 ns, the 4.0 limits' bound. The bound alone does not show that
the bits of a Gray pointer land in one destination cycle, since the clocks' skews and uncertainty
come on top of it, but the measured crossings do: at global route the longest path from a Gray
register into its synchronizer is 1.44 ns (``u_fifo_a.overflow_gray[5]`` into
``u_overflow_sync.stage1[5]``), under a fifth of the core period.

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

The figures below come from the study build of commit caf987b, and the trim below from that of
0a6551c. A build of commit a8db1f4 from a clean checkout into an empty folder gave the synthesized
netlist, the legal placement, the global route and the routed and trimmed DEFs and netlists byte for
byte the same (``make r4-backend-route r4-hold-trim``, 3 minutes). Those of 2.0 come from 2.0's build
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
37,000) for 2.6% more cell area at placement. The register count is the same. The figure of the
tree stage before repair is taken before its slew and load repair. After that repair 37 endpoints
still missed, by up to 0.859 ns (2.0: none, +0.174 ns), and the setup repair sized 12,510 cells up
(2.0: 10,427). The repairs aim at 2.0's margins (0.05 ns at the tree and on the global routes), and
the global route reaches +0.326 ns in the functional mode, over the study's aim of +0.30 ns, with no
overflow. So the design meets 4.0's clocks, but through more sizing than 2.0 needed, which costs
area and power (see Power below).

Slack by unit
-------------

Worst setup slack in the functional mode at ss with OCV and uncertainty, by the unit of the endpoint,
over every endpoint with up to 10 ns of slack (``make r4-unit-slacks-5_legal`` and
``r4-unit-slacks-7_route``; the tables print their scene and cut). Paths between two clocks are a
class of their own, since their bound is the 9.5 ns maximum delay and not a period. Rows whose worst
endpoint is a macro pin rest on the macros' typical-only Liberty and are estimates (marked *).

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
     - +0.759 *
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
     - +1.166 / +7.091
     - a drop counter's increment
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
   * - crossing from ``pclk`` (bound 9.5 ns)
     - ``core_clk``
     - not split out
     - +0.934
     - APB address into a decimator weight, 1,308 endpoints
   * - other crossings (bound 9.5 ns)
     - all
     - not split out
     - +6.380 or more
     - FIFO words and pointers, register response

No unit misses at global route. The one miss at placement is the read side of FIFO B, where the
synchronized overflow count meets its 16-bit serial Gray-to-binary chain (9.35 ns of data path). The
setup repair took that chain to about 6.4 ns, and it ends at +2.271 ns on the global routes. It is a
candidate for a shorter form in 4.0's RTL, though not a need. Every core unit has at least +0.65 ns at
global route. The two FIFO write sides are the block's worst paths, and they are not logic but the
delay that the hold repair puts behind the ADC ports, as described below. In the shift mode the
worst path at global route is ``core_rst_n`` into ``u_core_alive_sync`` at +4.985 ns, which fell
from 2.0's +7.978 ns only because the reset bound fell from 12 to 9.5 ns.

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

The select's fan-out takes 2.0 ns, and the operand mux and the 64-bit add 5.2 ns after it. With the
sizing of this layout the loop would meet a period of 9.697 - 0.829 = 8.87 ns, about 112.8 MHz, so it
does not bound this grade. The same path had +1.18 ns in 2.0 at a period 2.42 ns longer: about 2 ns
of it came back through sizing, so 112.8 MHz is what this layout reaches, not what the loop's logic
reaches as synthesized for 2.0. The study does not change the loop.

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

Each bit's 16 FIFO words hang on two branches behind a common chain, and the repair put a second
chain on one branch. On ``adc_b_data[5]`` the words of that branch have +0.29 to +0.38 ns of setup at
ss and about +1.05 ns of hold at ff, while the other branch has +2.1 ns of setup and +0.50 ns of hold.
So the branch that limits setup has delay to spare at every corner: the word above has +1.11 ns of
hold at ff, +1.72 at tt and +3.27 at ss, and it already had +3.19 ns at ss on the tree stage's own
wires, so the excess comes from that stage's repair and not from routing. Its margin of +0.29 ns is
less than one ``dlygate4sd3_1`` (1.16 to 1.24 ns at ss), so a rebuild that happened to pad one more
cell on such a branch would fail setup. 2.0's routed layout has the same chains (up to six delay
cells, and +1.41 ns of hold at ss on the worst ``adc_a_data`` bit), with +0.731 ns of setup.

A smaller hold margin would not help, since the repair already aims at 0.05 ns. The delay has to be
taken out where it is not needed, so the study tried an ECO on the routed trial
(``flow/8_hold_trim.tcl``, ``make r4-hold-trim``). It follows each ADC data port through its buffers,
inverters and delay cells to the first registers, and in rounds takes out, from each port's chain, the
hold cell with the most to spare, as long as every scene (both modes, three corners) keeps 0.10 ns of
hold beyond the cell's own delay on the worst path through it. The touched nets are then routed again.

.. list-table::
   :header-rows: 1

   * - routed trial
     - hold cells behind the ADC ports
     - worst ADC setup at ss
     - worst setup at ss (where)
     - worst hold
   * - as routed (8_route)
     - 156
     - +0.294 ns
     - +0.294 ns (``adc_b_data[5]``)
     - +0.049 ns (ff, a reset removal)
   * - after the trim (8_trim)
     - 65 (91 removed, 62 nets routed again, 0 violations)
     - +1.779 ns
     - +0.793 ns (``phs_ready`` into the output wait count)
     - +0.049 ns (ff, the same removal check)

Both rows are the sign-off's timing checks on each layout (``signoff run signoff/pcmp_4_study.toml
-D stage=8_trim --only ...``, all passed); hold proper, without the removal check, is +0.114 ns at ff
in both. The trim takes the ADC ports from the block's worst paths to +1.78 ns, and the block's margin
to +0.79 ns, where it lies in the phase stream's port budget and the engine's loop. The trim neither
changes the RTL nor the ports, and 4.0's layout should take it up as a stage of its own.

Routed trial and its timing sign-off
------------------------------------

The study build was taken on through detailed routing (``make r4-backend-route``, 0 violations) and
its GDS. The trial configuration ``signoff/pcmp_4_study.toml`` includes the specification's 4.0
limits, 4.0's SDCs and 2.0's ports, pins, pin order and outline as ``[frozen]``:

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

The same checks, with placement and routing, passed on the trimmed layout (``-D stage=8_trim``).

.. list-table::
   :header-rows: 1

   * - figure (routed trial, sign-off's parasitics)
     - 2.0 at 82.5 MHz
     - 2.0's RTL at 103.125 MHz
     - target
   * - setup at ss, functional / shift
     - +0.717 ns (sign-off record)
     - +0.294 / +4.911 ns, +0.793 ns after the trim
     - 0
   * - hold, worst corner
     - +0.051 ns (sign-off record)
     - +0.049 ns (ff, a removal check; hold proper +0.114 ns)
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
and every one passes. 2.0's worst setup path at sign-off is in the square stage
(``stage3_difference[31]`` into ``product23[14]``); its ADC paths had +0.731 ns.

The macros
~~~~~~~~~~

Every path into or out of a macro rests on its typical-only Liberty, with the 10% derate on the
macro's own delays, and so is an estimate. At 4.0's clocks the macro's read has 4.85 ns, half a core
cycle, where 2.0 had 6.06 ns. On the routed trial the reads into the history and bin registers keep
+2.68 ns at ss (2.0: +3.64), and the setup of the macros' address and enable pins +1.10 ns (2.0:
+1.53), on a clock-to-output of 0.34 to 0.48 ns and an address setup of 0.10 ns in the typical view.
So the macro at ss may be slower than its typical view by about 2.7 ns on its read and 1.1 ns on its
input setup before these paths fail. The kit has no slow view to check that against.

Margin for 4.0's RTL
--------------------

2.0 and 3.0 were signed off with +0.50 ns of setup as their goal. With the ADC trim the routed trial
has +0.79 ns, so 4.0 can hold that goal, and the RTL changes of 4.0, spare cells among them, should
keep to these budgets at ss on 2.0's floorplan:

.. list-table::
   :header-rows: 1

   * - path
     - slack on the trimmed trial
     - what bounds it
   * - ``phs_ready`` into the phase stream's wait count
     - +0.79 ns
     - the 5.5 ns port budget
   * - the engine's loop (forwarding select into the sum)
     - +0.83 ns
     - the architecture's loop, at this layout's sizing
   * - square stage, stage 2 into the difference
     - +0.87 ns
     - logic depth of the 32-bit difference
   * - scheduler slot into a history port's read enable
     - +0.92 ns *
     - fan-out to four macros across the history row
   * - APB address into the core (crossing)
     - +1.00 ns
     - the 9.5 ns bound over the register decode

Power and IR drop
-----------------

With the bench's periods as run arguments (:doc:`verification`, Clock periods of the bench), the
workload runs at 4.0's periods: ``build/r4/bench-4.0/design.json`` is 2.0's description with the
clocks of the 4.0 limits (``make r4-bench`` passes all 19 bench items on it). The sign-off's power and
IR checks ran on the trimmed trial with it (``signoff run signoff/pcmp_4_study.toml -D
design=build/r4/bench-4.0/design.json -D stage=8_trim --only power,ir``; both passed, 7 and 2
items), with 7.5 mW for each macro in the IR analysis:

.. list-table::
   :header-rows: 1

   * - part (mW, tt, on the workload)
     - 2.0 at 82.5 MHz (sign-off record)
     - 2.0's RTL at 103.125 MHz (trimmed trial)
     - ratio
   * - clock network
     - 15.30
     - 18.50
     - 1.21
   * - registers
     - 10.94
     - 13.39
     - 1.22
   * - logic
     - 13.58
     - 16.82
     - 1.24
   * - macros
     - 55.09
     - 68.33
     - 1.24
   * - leakage
     - 0.076
     - 0.076
     - 1.00
   * - total
     - 94.91
     - 117.04
     - 1.23
   * - static IR drop, worst rail
     - 0.66% (11.9 mV)
     - 0.82% (14.8 mV)
     - limit 3%

Power follows the clock (the rate rises by 1.25), a little less in the clock network and the
registers. The extra sizing of 4.0's repairs does not show in the total. The macros' part rests on
their typical-only Liberty and the sign-off's fixed allowance, so both power and IR drop are
estimates. The 4.0 limits set no power goal.

Spare cells
-----------

A production block carries spare cells for metal-only ECOs, and none of the layouts so far has any.
The scheme, its cost and the sign-off's view of it are in :doc:`spare_cells`: 48 groups of 13 cells
(a scan flop, gates, an inverter pair, a mux, an XOR, a buffer and a tie cell), 5,044.8 um\ :sup:`2`
spread by region in proportion to the control logic, every input tied low, every output open, made
after the scan stitch so that no chain takes them. On 2.0's copy at 2.0's clocks the sign-off's
structure, equivalence and electrical checks accept them with 2.0's configuration as it stands, and
do not count the idle spares.

The same scheme was built at 4.0's clocks (``make r4-spare-backend-route r4-spare-hold-trim``, into
``build/r4-spare``), with the spares in after global placement:

.. list-table::
   :header-rows: 1

   * - figure
     - no spares
     - with spares
   * - setup at global route, functional mode at ss
     - +0.326 ns
     - +0.279 ns
   * - routed, after the ADC trim, sign-off's ``slack``
     - +0.793 ns
     - +0.515 ns
   * - hold, sign-off's ``slack``
     - +0.049 ns
     - +0.063 ns
   * - hold cells trimmed behind the ADC ports
     - 91 of 156
     - 132
   * - core tree at ss, insertion / skew
     - 3.134 / 0.273 ns
     - 3.065 / 0.265 ns
   * - routed standard cells, utilization
     - 60,670, 51.75%
     - 62,090, 51.98%

With spares the sign-off's ``electrical`` check fails on the trimmed layout: one net, from
``_50253_`` (``a31oi_1``) into ``_50254_``, has a slew of 0.5315 ns at ss against the 0.5 ns limit
(three pins). That is the kind of net that release 3.0's routed repair stage mends. The spares cost
0.28 ns of the trimmed trial's setup here, and the 2.0 trials showed a shift of the tree builder's
tree by 0.44 ns from the same scheme, so one build each cannot tell how much is the spares and how much
is the flow's draw. With spares, the +0.50 ns goal is held by 15 ps: 4.0's layout must carry the
spares from its first placement, with the ADC trim and the routed repair stage, and be judged on its
own figures.

What the rate changes at the ports
----------------------------------

The ports, registers and latencies in cycles stay 2.0's, but the figures in time follow the clocks.
At 100 MS/s a sample time of the phase stream is 160 ns in place of 200 ns, so the stream runs at
6.25 MS/s on average, the cross-correlator may hold ``phs_ready`` low for up to 7 sample times
(1.12 us, not 1.4 us) without loss, and tau runs from 1.28 us to about 5,154 s. 4.0's interface and
integration notes must give these figures.

Go or no-go
-----------

Go for 103.125 MHz. 2.0's RTL meets 4.0's clocks on 2.0's floorplan without a change: +0.326 ns at
global route in the functional mode, over the aim of +0.30 ns, with no overflow, +0.294 ns on the
routed trial at sign-off, and +0.793 ns once the hold delay that the ADC ports do not need is taken
out. Every core unit keeps +0.65 ns or more at global route, and the engine's loop, which the
architecture fixes, has +0.83 ns on the routed trial. No pipeline stage is needed, so the latencies
that :doc:`interface` gives stay as they are in cycles, and the engine's protocol model is
unchanged. With the study's spare cells in, the trimmed trial still has +0.515 ns. The power at the
new rate is 117.04 mW (estimate, 1.23 times 2.0's) and the IR drop 0.82%, within its 3%.

These figures are those of 2.0's RTL before its repair (:doc:`release`, Repairs of releases 2.0 and
3.0). With the repair the same build reads +0.225 ns at global route, worst at the ADC ports, with the
decimators the worst core unit at +0.426 ns, and +0.4895 ns after the hold cell trim, worst in
a CORDIC stage, with hold at +0.052 ns. The decision stands, since every path meets at 103.125 MHz,
but the trimmed trial is 11 ps under the +0.50 ns goal, and after the trim the ``scan_mode`` net is
over the slew limit at the two ADC clock muxes (0.93 ns at ss), which 4.0's flow must buffer.
