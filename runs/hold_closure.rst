Hold closure by class
=====================

The signed-off layout of commit fab705a (RTL of e469096) was read by the hold report stage of commit
94b2494 in the same ``make signoff SIGNOFF_FLAGS=--record`` call that signed it off
(:doc:`signoff_closure`), which runs ``make backend-hold-report`` on ``build/flow`` among its own
checks. Slack is the layout's own extraction (the platform's rules, one RC model for every corner),
with the constraints' 5% derates and 0.05 ns of hold uncertainty. On this layout the sign-off read
the worst hold path 9 ps lower, +0.106 ns against +0.115 ns here, and the worst reset removal 16 ps
lower, +0.158 ns against +0.174 ns. Figures at the SRAM pins rest on the macro's typical-only Liberty
and are estimates. The first issue of this record read the layout of 63bf52a (RTL of 7a766ab), and
its figures are kept below for comparison.

Hold slack by class
-------------------

Each cell gives the worst hold slack of the class in ns and, after the slash, the number of its
endpoints under 0.1 ns. A dash means that the class has no endpoint in that mode.

.. list-table::
   :header-rows: 1

   * - class
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
   * - scan hops through lockup latches
     - 0.775 / 0
     - 0.366 / 0
     - 0.218 / 0
     - 0.775 / 0
     - 0.366 / 0
     - 0.218 / 0
   * - SRAM input pins (estimate)
     - 1.043 / 0
     - 0.549 / 0
     - 0.354 / 0
     - 1.043 / 0
     - 0.549 / 0
     - 0.354 / 0
   * - ADC inputs
     - 1.579 / 0
     - 0.729 / 0
     - 0.464 / 0
     - 3.212 / 0
     - 1.684 / 0
     - 1.145 / 0
   * - APB and east ports
     - 0.739 / 0
     - 0.370 / 0
     - 0.225 / 0
     - 0.526 / 0
     - 0.361 / 0
     - 0.219 / 0
   * - scan ports
     - \-
     - \-
     - \-
     - 0.508 / 0
     - 0.217 / 0
     - 0.115 / 0
   * - reset removal
     - 0.427 / 0
     - 0.256 / 0
     - 0.174 / 0
     - \-
     - \-
     - \-
   * - register to register inside a domain
     - 0.544 / 0
     - 0.237 / 0
     - 0.115 / 0
     - 0.544 / 0
     - 0.237 / 0
     - 0.115 / 0
   * - register to register across domains
     - \-
     - \-
     - \-
     - 0.377 / 0
     - 0.226 / 0
     - 0.149 / 0
   * - endpoints
     - 18,751
     - 18,751
     - 18,751
     - 16,206
     - 16,206
     - 16,206

Every endpoint fell in exactly one class, and none is under 0.1 ns in any scene. Most of them are
register to register inside a domain (15,089 in func, 14,934 to 14,984 in shift). The other classes
hold 6 scan hops in func and 12 in shift, 404 SRAM pins, 448 ADC inputs, 135 APB and east ports, 32
scan ports in shift and 2,669 reset pins in func. The reset pins grew by 413 against the layout of
63bf52a, as many as the registers that the restart records added. Between 191 and 241
endpoints in shift are reached from another domain, the number depending on which start is worst at
the corner.

The thinnest class is now register to register inside a domain, at +0.115 ns at ff in both modes.
The worst path joins two stages of bank 1's squarer with no cell between them, and the capture clock
arrives 0.136 ns after the launch clock:

.. code-block:: text

    Startpoint: u_mtau.g_bank[1].u_square.stage1_address[4]$_DFF_P_
    Endpoint: u_mtau.g_bank[1].u_square.stage2_address[4]$_DFF_P_
       1.106    1.106   clock network delay (propagated)
       0.206    1.312 ^ u_mtau.g_bank[1].u_square.stage1_address[4]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                1.312   data arrival time
       1.242    1.242   clock network delay (propagated)
       0.050    1.292   clock uncertainty
      -0.052    1.240   clock reconvergence pessimism
      -0.043    1.197   library hold time
                0.115   slack (MET)

The repair never touched it, since it lies above the repair's margin (one hold buffer in the whole
class). The sign-off reads the same path as its worst in both modes, at +0.106 ns.

Reset removal is no longer the thinnest class. Its worst path is now in the APB domain
(``u_preset_sync.stage2`` to the reset of ``u_apb.prdata[19]``), at +0.174 ns at ff here and
+0.158 ns at sign-off. The path that was the worst of the layout of 63bf52a, from the FIFO B read
side's reset synchronizer to the overflow synchronizers, now keeps +0.202 ns.

In shift, the worst paths besides the squarer are a scan input (``scan_in[0]`` to the scan data pin
of ``u_mtau.g_bank[0].u_bin.sum_value[3]``, +0.115 ns), which passes two hold buffers around its
input buffer, and the functional crossings timed between two trees. The worst of those is the
bridge's acknowledge into its pclk synchronizer (``u_bridge.ack`` to ``u_bridge.u_ack_sync.stage1``,
+0.149 ns), where it was an ADC B overflow pointer at +0.111 ns on the earlier layout.

The scan hops through the six lockup latches are still not where the hold goes (+0.218 ns at ff, no
hold buffer). The latch shares the tree of the flop before it, so the hop's first half is a path
inside one tree, and the latch opens on the falling edge, so the second half has half a cycle of
slack.

Hold buffers
------------

Each hold buffer is counted in the class of the worst hold path through it over the six scenes.
No setup repair made a hold buffer on this layout, and none was removed after it was made.

.. list-table::
   :header-rows: 1

   * - class
     - stage 6 (clock tree)
     - stage 7 (global route)
     - all
     - share of cell area
   * - ADC inputs
     - 148, 1,398.8 um2
     - 21, 158.9 um2
     - 169, 1,557.7 um2
     - 0.271%
   * - APB and east ports
     - 79, 606.8 um2
     - 100, 396.6 um2
     - 179, 1,003.5 um2
     - 0.174%
   * - register to register across domains
     - 2, 20.0 um2
     - 26, 103.8 um2
     - 28, 123.9 um2
     - 0.022%
   * - scan ports
     - 0
     - 3, 11.3 um2
     - 3, 11.3 um2
     - 0.002%
   * - reset removal
     - 2, 7.5 um2
     - 1, 3.8 um2
     - 3, 11.3 um2
     - 0.002%
   * - register to register inside a domain
     - 0
     - 1, 3.8 um2
     - 1, 3.8 um2
     - 0.001%
   * - scan hops, SRAM input pins
     - 0
     - 0
     - 0
     - 0
   * - all
     - 231, 2,033.2 um2
     - 152, 678.2 um2
     - 383, 2,711.4 um2
     - 0.47%

The 383 buffers take 0.47% of the 575,646 um2 of standard cells, against the budget of under 8%,
and agree with the hold-buffer check of the back end (383 cells, 2,711.4 um2). The ADC inputs take
57% of the area, since their data is timed from the clock at the pin with a minimum input delay of 0
while their registers see the clock 0.8 ns (ff) to 2.5 ns (ss) later. The delay cells cost the ADC
inputs setup. The worst ADC B path at ss passes five ``dlygate4sd3_1`` and one ``clkdlybuf4s50_1``,
6.52 ns of delay cells in all, and keeps +0.733 ns here (+0.843 ns at sign-off):

.. code-block:: text

    Startpoint: adc_b_data[3] (input port clocked by adc_b_clk)
    Endpoint: u_fifo_b.storage[4].word[3]$_DFF_P_
       5.000    5.000 v input external delay
       1.073    6.470 ^ hold27910/X (sky130_fd_sc_hd__dlygate4sd3_1)
       1.110    7.579 ^ hold27911/X (sky130_fd_sc_hd__dlygate4sd3_1)
       0.853    8.433 ^ hold27912/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
       1.104    9.536 ^ hold28707/X (sky130_fd_sc_hd__dlygate4sd3_1)
       1.178   11.120 v hold27804/X (sky130_fd_sc_hd__dlygate4sd3_1)
       1.201   12.321 v hold27805/X (sky130_fd_sc_hd__dlygate4sd3_1)
               13.097   data arrival time
       2.161   14.661   clock network delay (propagated)
                0.733   slack (MET)

The sign-off reads the same cells within 26 ps and puts the capture clock at 2.246 ns, which is
most of its 0.11 ns more slack.

Worst paths
-----------

The five worst hold paths of each mode at ff, in ns (launch and capture are the clock network
delays, data runs from the start's clock pin or from the port):

.. list-table::
   :header-rows: 1

   * - mode
     - startpoint
     - endpoint
     - launch
     - data
     - capture
     - CRPR
     - library
     - slack
   * - func
     - ``u_mtau.g_bank[1].u_square.stage1_address[4]``
     - ``u_mtau.g_bank[1].u_square.stage2_address[4]``
     - 1.106
     - 0.206
     - 1.242
     - -0.052
     - -0.043
     - 0.115
   * - func
     - ``u_fifo_b.u_overflow_sync.stage1[2]``
     - ``u_fifo_b.u_overflow_sync.stage2[2]``
     - 1.110
     - 0.196
     - 1.261
     - -0.076
     - -0.054
     - 0.126
   * - func
     - ``u_mtau.g_bank[0].u_bin.done_value[37]``
     - ``u_mtau.g_bank[0].u_bin.done_value[33]``
     - 1.130
     - 0.200
     - 1.293
     - -0.077
     - -0.063
     - 0.127
   * - func
     - ``u_mtau.g_bank[0].u_bin.done_value[29]``
     - ``u_mtau.g_bank[0].u_bin.done_value[45]``
     - 1.114
     - 0.200
     - 1.274
     - -0.077
     - -0.064
     - 0.132
   * - func
     - ``u_mtau.g_bank[1].u_square.stage1_address[6]``
     - ``u_mtau.g_bank[1].u_square.stage2_address[6]``
     - 1.106
     - 0.210
     - 1.229
     - -0.052
     - -0.043
     - 0.132
   * - shift
     - ``u_mtau.g_bank[1].u_square.stage1_address[4]``
     - ``u_mtau.g_bank[1].u_square.stage2_address[4]``
     - 1.369
     - 0.206
     - 1.533
     - -0.079
     - -0.043
     - 0.115
   * - shift
     - ``scan_in[0]``
     - ``u_mtau.g_bank[0].u_bin.sum_value[3]``
     - 1.400
     - 0.274
     - 1.575
     - 0
     - -0.060
     - 0.115
   * - shift
     - ``u_fifo_b.u_overflow_sync.stage1[2]``
     - ``u_fifo_b.u_overflow_sync.stage2[2]``
     - 1.373
     - 0.197
     - 1.552
     - -0.104
     - -0.054
     - 0.126
   * - shift
     - ``u_mtau.g_bank[0].u_bin.done_value[37]``
     - ``u_mtau.g_bank[0].u_bin.done_value[33]``
     - 1.393
     - 0.200
     - 1.584
     - -0.105
     - -0.063
     - 0.127
   * - shift
     - ``u_mtau.g_bank[0].u_bin.done_value[29]``
     - ``u_mtau.g_bank[0].u_bin.done_value[45]``
     - 1.378
     - 0.200
     - 1.565
     - -0.105
     - -0.064
     - 0.132

Every path carries the 0.05 ns of hold uncertainty. Each of the nine register paths is a direct
connection from one flop's output to the next flop's data or scan data pin, and loses 0.12 to
0.19 ns to a capture clock that arrives later than the launch clock. Four of the five are the same
in both modes, since shift runs the core registers on ``scan_clk`` through the same tree below the
mux.

The five worst setup paths of each clock at ss, in ns (external is the input or output delay, and
the data of a port path runs from the port):

.. list-table::
   :header-rows: 1

   * - clock
     - startpoint
     - endpoint
     - launch
     - external
     - data
     - capture
     - slack
   * - ``core_clk``
     - ``u_dec_ai.product_first``
     - ``u_dec_ai.accumulator[2][33]``
     - 2.966
     - 0
     - 10.237
     - 2.798
     - 0.842
   * - ``core_clk``
     - ``u_dec_bq.weight[2][2]``
     - ``u_dec_bq.product_low[2][25]``
     - 3.088
     - 0
     - 10.267
     - 2.694
     - 0.862
   * - ``core_clk``
     - ``u_dec_bq.weight[1][3]``
     - ``u_dec_bq.product_low[1][25]``
     - 3.083
     - 0
     - 10.271
     - 2.703
     - 0.863
   * - ``core_clk``
     - ``u_dec_ai.product_first``
     - ``u_dec_ai.accumulator[1][33]``
     - 2.966
     - 0
     - 10.176
     - 2.802
     - 0.907
   * - ``core_clk``
     - ``u_mtau.g_bank[0].u_scheduler.slot[0]``
     - ``u_mtau.g_history[1].read0``
     - 2.973
     - 0
     - 10.004
     - 2.681
     - 0.928
   * - ``adc_a_clk``
     - ``adc_a_data[3]``
     - ``u_fifo_a.storage[15].word[3]``
     - 0
     - 5.000
     - 7.147
     - 1.931
     - 1.424
   * - ``adc_a_clk``
     - ``adc_a_data[3]``
     - ``u_fifo_a.storage[12].word[3]``
     - 0
     - 5.000
     - 7.147
     - 1.942
     - 1.437
   * - ``adc_a_clk``
     - ``adc_a_data[3]``
     - ``u_fifo_a.storage[13].word[3]``
     - 0
     - 5.000
     - 7.147
     - 1.946
     - 1.443
   * - ``adc_a_clk``
     - ``adc_a_data[3]``
     - ``u_fifo_a.storage[7].word[3]``
     - 0
     - 5.000
     - 7.146
     - 1.964
     - 1.466
   * - ``adc_a_clk``
     - ``adc_a_data[3]``
     - ``u_fifo_a.storage[4].word[3]``
     - 0
     - 5.000
     - 7.145
     - 1.971
     - 1.468
   * - ``adc_b_clk``
     - ``adc_b_data[3]``
     - ``u_fifo_b.storage[4].word[3]``
     - 0
     - 5.000
     - 8.080
     - 2.161
     - 0.733
   * - ``adc_b_clk``
     - ``adc_b_data[3]``
     - ``u_fifo_b.storage[9].word[3]``
     - 0
     - 5.000
     - 8.082
     - 2.173
     - 0.738
   * - ``adc_b_clk``
     - ``adc_b_data[3]``
     - ``u_fifo_b.storage[10].word[3]``
     - 0
     - 5.000
     - 8.082
     - 2.202
     - 0.773
   * - ``adc_b_clk``
     - ``adc_b_data[3]``
     - ``u_fifo_b.storage[15].word[3]``
     - 0
     - 5.000
     - 8.079
     - 2.199
     - 0.776
   * - ``adc_b_clk``
     - ``adc_b_data[3]``
     - ``u_fifo_b.storage[5].word[3]``
     - 0
     - 5.000
     - 8.081
     - 2.201
     - 0.783
   * - ``pclk``
     - ``u_apb.prdata[30]``
     - ``prdata[30]`` (output)
     - 1.401
     - -10.000
     - 1.941
     - 1.275
     - 7.430
   * - ``pclk``
     - ``penable``
     - ``u_apb.req``
     - 1.409
     - 10.000
     - 1.049
     - 1.226
     - 7.491
   * - ``pclk``
     - ``u_apb.prdata[14]``
     - ``prdata[14]`` (output)
     - 1.456
     - -10.000
     - 1.778
     - 1.275
     - 7.523
   * - ``pclk``
     - ``u_apb.prdata[22]``
     - ``prdata[22]`` (output)
     - 1.383
     - -10.000
     - 1.815
     - 1.275
     - 7.574
   * - ``pclk``
     - ``u_apb.prdata[31]``
     - ``prdata[31]`` (output)
     - 1.393
     - -10.000
     - 1.801
     - 1.275
     - 7.578
   * - ``scan_clk``
     - ``scan_lockup_2_377``
     - ``u_mtau.g_bank[0].u_square.square[15]``
     - 4.050
     - 0
     - 1.791
     - 3.541
     - 20.969
   * - ``scan_clk``
     - ``scan_lockup_0_125``
     - ``u_mtau.g_bank[0].u_bin.sum_value[13]``
     - 4.329
     - 0
     - 1.140
     - 3.546
     - 21.270
   * - ``scan_clk``
     - ``scan_lockup_6_20``
     - ``u_fifo_b.overflow_count[10]``
     - 4.209
     - 0
     - 0.842
     - 3.465
     - 21.488
   * - ``scan_clk``
     - ``u_mtau.bin_even_lo.macro`` (estimate)
     - ``u_mtau.g_bank[0].u_bin.low_word[23]``
     - 3.828
     - 0
     - 1.427
     - 3.592
     - 21.580
   * - ``scan_clk``
     - ``u_mtau.hist0.macro`` (estimate)
     - ``u_mtau.g_history[0].word1[4]``
     - 3.861
     - 0
     - 1.446
     - 3.581
     - 21.606

The report gives the largest step of each clock's worst path:

.. code-block:: text

    func_ss core_clk worst step: 0.809    7.255 v _52934_/COUT (sky130_fd_sc_hd__fa_2)
    func_ss adc_a_clk worst step: 1.204   11.800 v hold27825/X (sky130_fd_sc_hd__dlygate4sd3_1)
    func_ss adc_b_clk worst step: 1.201   12.321 v hold27805/X (sky130_fd_sc_hd__dlygate4sd3_1)
    func_ss pclk worst step: 1.087    2.488 v u_apb.prdata[30]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
    shift_ss scan_clk worst step: 0.967   30.016 ^ scan_lockup_2_377/Q (sky130_fd_sc_hd__dlxtn_1)

Four of the five core paths are in the decimators' multiply and accumulate, where a carry chain
of ``nand2_1`` cells and a full adder take most of the 10.2 ns, and the fifth runs from bank 0's
scheduler to a history read register. Each launches 0.16 to 0.39 ns after its capture clock, of
which 0.13 to 0.22 ns comes back as pessimism removal. The five of each
ADC clock all start at one data port behind its delay cells. The ``pclk`` paths are the ``prdata``
outputs and the ``penable`` input, and those of ``scan_clk`` start at lockup latches that open on
the falling edge, or at macro outputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (own extraction unless the sign-off is named)
     - 63bf52a (RTL 7a766ab)
     - fab705a (RTL e469096)
   * - worst hold, func at ff
     - +0.094 ns (reset removal, FIFO B)
     - +0.115 ns (squarer stage 1 to 2)
   * - worst hold, shift at ff
     - +0.111 ns (crossing, ADC B to core)
     - +0.115 ns (squarer stage 1 to 2, and ``scan_in[0]``)
   * - worst hold at sign-off
     - +0.086 ns (removal, func, ff)
     - +0.106 ns (squarer, func and shift, ff)
   * - reset removal at ff
     - +0.094 ns (8 endpoints under 0.1 ns)
     - +0.174 ns (sign-off +0.158 ns), none under 0.1 ns
   * - register to register across domains, shift at ff
     - +0.111 ns
     - +0.149 ns
   * - hold endpoints, func / shift
     - 16,229 / 14,097
     - 18,751 / 16,206
   * - hold buffers
     - 435, 2,840.2 um2, 0.53%
     - 383, 2,711.4 um2, 0.47%
   * - of them at the ADC inputs
     - 171, 1,554.0 um2
     - 169, 1,557.7 um2
   * - worst setup at ss
     - +1.082 ns (CORDIC stage 4 to 5)
     - +0.733 ns (``adc_b_data[3]``, sign-off +0.843 ns)
   * - standard cell area
     - 536,735 um2
     - 575,646 um2

Hold improved by 21 ps at its worst and no endpoint is left under 0.1 ns, with 52 fewer hold
buffers. Reset removal gained most (+0.080 ns at ff). Setup at ss lost 0.35 ns here and 0.30 ns at
sign-off, at the ADC B inputs, whose hold padding moves with each build (see
:doc:`clock_tree_margin`).

Margins
-------

The constraints give every clock 0.05 ns of hold uncertainty, the specification's figure, and
derate cells and nets by 5% early and late. The timing repairs of stages 6 and 7 add
``HOLD_MARGIN`` = 0.05 ns on top, over all six scenes at once. The worst path of the layout, at
+0.115 ns, lies above that margin, since the repair never had to pad it. What the margin must
cover is the gap between this extraction and the sign-off's, which uses its own parasitics for each
corner. On this layout that gap is 9 ps on the worst path and 16 ps on the worst removal path, 8 ps
on the worst path of the layout of 63bf52a. The margin therefore covers the largest gap seen about
three times over.

The SRAM's 10% derate is set on its cell delays (``-cell_delay``, 0.90 early and 1.10 late), so it
moves the macro's clock-to-output and not its hold check at the input pins. The library hold time
there comes from the typical view at every corner. The worst SRAM pin keeps +0.354 ns at ff. On the
layout of 63bf52a a 10% derate on the macro's checks as well moved the worst SRAM pin by 6 ps
(+0.345 to +0.339 ns). That trial was not repeated on this layout.

Not checked
-----------

The stage ran once on this layout, inside the sign-off run. Its classes were not compared with the
sign-off's reports class by class. Only the worst hold path, the worst removal path and the worst
ADC B setup path were read in both. The stage reads one RC model for every corner, not the
sign-off's per-corner parasitics. CI now runs the bad case (``make backend-hold-report-bad``, eight
planted faults), which was not run again for this record.
