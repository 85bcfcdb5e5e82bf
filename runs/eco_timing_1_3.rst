Timing of release 1.2, the cause report of release 1.3
======================================================

Release 1.3 is to win back setup margin that releases 1.1 and 1.2 gave away, with the function of
1.2 unchanged. This record is the cause report, made before any change. ``make ECO=3
eco-timing-report`` builds it into ``build/eco3/report``. It times release 1.2's routed layout
(``build/eco2/flow/2_route.def``) in OpenROAD on the parasitics of 1.2's sign-off run, in the
functional mode at ss_100C_1v60, with ``constraints/func.sdc``. The report lists every setup end
under +0.843 ns, release 1.0's sign-off figure. ``scripts/eco_classes.py`` compares 1.2's layout
with release 1.0's routed DEF. It finds 1,904 cells that 1.1 and 1.2 added (1,838 and 66) and 671
nets of 1.0 cells that have pins their 1.0 nets lacked.

An end's class is set by its worst path:

- *added*: a cell on the path, its launching or capturing register included, was added by 1.1 or 1.2;
- *loaded*: no added cell, but a net on the path joins a 1.0 cell to a new pin;
- *other*: neither.

Ends by class
-------------

.. code-block:: text

   class      ends   worst_ns
   added        45     0.3405
   loaded        0          -
   other         1     0.8425
   total        46

Each of the 45 *added* ends is a register or clock gate of release 1.1's slot grid
(``u_restart_gap``), apart from one weight of decimator A:

- 25 are bits of the slot counter ``slot_number``, with slacks from +0.3405 to +0.8414;
- 16 are the enables of the run gate and its clones (``u_run_gate.gate_clone_*/GATE``), from +0.5725;
- 3 are ``run_missed[29..31]``, from +0.6811, on a path from ``slot_number[1]``;
- 1 is ``u_dec_ai.weight[2][3]``, at +0.5885.

Every path to a slot counter bit and to a gate enable starts at ``u_apb.addr[5]``, ``u_apb.addr[9]`` or
``u_mtau.u_restart.datapath_stopped``. No end is in the *loaded* class. The new loads on 1.0's nets
cost time only on paths that also pass new cells. The one *other* end is release 1.0's own worst path,
unchanged: input port ``adc_b_data[3]`` through 1.0's hold delay cells to
``u_fifo_b.storage[4].word[3]``, at +0.8425 ns. No change to the cells that 1.1 and 1.2 added can
raise the block's figure above that.

The worst path of the *added* class
------------------------------------

From ``u_apb.addr[5]`` (pclk) to ``u_restart_gap.slot_number[23]`` (core_clk), slack +0.3405 ns.
The path is an APB field into the core, so it is held by the SDC's ``set_max_delay 12.0
-ignore_clock_latency`` from pclk to core_clk, not by a clock period. The report shows the bound:

.. code-block:: text

                           12.000   12.000   max_delay
                           -0.656   11.344   library setup time
                                    11.344   data required time
                                    11.003   data arrival time

The 12.0 ns bound binds here, since the crossing is timed against it in place of the core period.
It stays as it is. It is the SDC's bound on every path between the domains (the Crossings section of
``constraints/func.sdc``), and release 1.0 met it with +0.843 ns.

The path has 39 stages (``build/eco3/report/worst_added.tsv``, delays from the launching clock pin):

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - delay (ns)
   * - launching register, clock to Q (``sdfxtp_2``, 1.0)
     - 1
     - 0.715
   * - address decode of 1.0 and its repair buffers (``_34180_``, ``_34181_``, three ``rebuffer*``)
     - 5
     - 1.324
   * - logic that release 1.1 added
     - 17
     - 5.316
   * - buffers and inverters that release 1.1's repair added (``load_slew*``, ``rebuffer*``)
     - 16
     - 3.387
   * - wire (pin to pin, all stages)
     - 
     - 0.262
   * - capturing register's setup (``sdfrtp_1``)
     - 
     - 0.656

The cell delays are 10.03 ns of the 11.00 ns arrival, and wire is 0.26 ns. But a third of the cell
delay is in the 16 buffers and inverters that the repair of release 1.1 put on long nets, and the
gates that drive long nets are slow too. The path's hops between cells add up to 4,713 um. Eleven
of them are longer than 100 um, 4,071 um between them. The longest are 686 um to ``eco1_39493_``
(``o21ba_4``, at x = 538 um) and 653 um back from it. The straight line from the launching register
(1317, 241) to the capturing one (1369, 409) is 220 um.

The logic between ``u_apb.addr`` and ``slot_number`` is the RTL's, and it is all combinational
within the core cycle:

- the write decode of a restart command, from the held APB fields, which gives ``host_restart``;
- ``datapath_stop`` and ``datapath_run`` of ``u_mtau.u_restart``;
- FIFO A's flush in the first running cycle (``fifo_flush = datapath_run && !datapath_ran``);
- its ``rd_valid`` and ``pop`` (``pop = stale || (rd_valid && (other_valid || !run))``), which also take
  FIFO B's ``other_valid``;
- the 36-bit sum ``{slot_number, sample_number} + pop + overflow_step``, a full adder and majority
  cells on the low bits and a carry chain to bit 23.

Without the repair buffers, the logic, launch and setup take 0.715 + 1.324 + 5.316 + 0.656 = 8.01
ns against the 12.0 ns bound. Logic depth therefore does not limit the path. The placement of the
cells that release 1.1 added does, with the buffering that it forced. No RTL patch is needed.

The slot counter's cone
-----------------------

``build/eco3/report/cone.tsv`` lists the fan-in cone of the 32 ``slot_number`` registers back to
registers, clock gates, macros and ports: 610 cells. The registers' centre is (1431, 470) um. The
distance of each cell from that centre, Manhattan:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - median (um)
     - largest (um)
     - over 300 um
   * - logic that 1.1 added
     - 390
     - 168
     - 1,187
     - 106
   * - logic of 1.0
     - 101
     - 371
     - 1,203
     - 77
   * - start registers of 1.0 (FIFO A 37, FIFO B 17, APB 16, others 12)
     - 82
     - 448
     - 1,212
     - 60
   * - start registers that 1.1 added
     - 4
     - 202
     - 229
     - 0
   * - the slot counter's registers
     - 32
     - 121
     - 232
     - 0

.. figure:: eco_timing_1_3_cone.png

   The cone over release 1.2's layout, generated by ``make ECO=3 eco-timing-report`` (``scripts/cone_picture.py``): logic that 1.1 added in red,
   1.0's logic in blue, start registers in green, the slot counter's registers in yellow, and the
   worst path in magenta, one line a hop.

The import of release 1.1 put each new cell at the middle of the placed cells it connects to and then
legalized it among the held cells. Cells with one input from FIFO A's corner (x = 450 to 550 um) and
the rest from the APB and core logic (x = 1,300 to 1,650 um) came to lie between them, or at FIFO
A. The worst path runs from the address registers to the core logic, out to FIFO A's corner and
back, twice. Release 1.2 kept those places. The 11 ps it lost against 1.1 came from the new wires
beside these nets (``runs/eco_route_1_2.rst``).

What this gives the fix
-----------------------

- Of the 1,904 cells that 1.1 and 1.2 added, 359 logic cells, inverters and buffers have a worst setup
  slack under 1.5 ns at their pins: 184 logic cells, 83 inverters and 92 buffers (``added_cells.tsv``).
  Registers, clock gates and cells on clock nets are not among them.
- Placing those cells on their critical connections, rather than midway between all their inputs,
  should take most of the 4,071 um of long hops out of the worst path. Most of its 16 repair
  buffers would then not be needed.
- Release 1.0's own worst end, at +0.8425 ns, bounds what the ECO can reach.
