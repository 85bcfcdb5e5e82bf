Hold closure by class
=====================

The signed-off layout of commit 63bf52a (RTL of 7a766ab) was copied to ``build/hold/flow`` and read
by the hold report stage of commit 94b2494, with
``make backend-hold-report LAYOUT_DIR=build/hold/flow PNR_THREADS=2``. The stage took about 20 s
in all, 18 s of it in the router's timer and 1.5 s in the formatter. Slack is the layout's own extraction (the
platform's rules, one RC model for every corner), with the constraints' 5% derates and 0.05 ns of hold
uncertainty. On this layout the sign-off read the worst hold path 8 ps lower, +0.086 ns against
+0.094 ns here (see :doc:`signoff_freeze`). Figures at the SRAM pins rest on the macro's
typical-only Liberty and are estimates.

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
     - 0.757 / 0
     - 0.359 / 0
     - 0.213 / 0
     - 0.757 / 0
     - 0.359 / 0
     - 0.213 / 0
   * - SRAM input pins (estimate)
     - 1.035 / 0
     - 0.523 / 0
     - 0.345 / 0
     - 1.035 / 0
     - 0.523 / 0
     - 0.345 / 0
   * - ADC inputs
     - 1.543 / 0
     - 0.734 / 0
     - 0.491 / 0
     - 3.534 / 0
     - 1.904 / 0
     - 1.292 / 0
   * - APB and east ports
     - 0.588 / 0
     - 0.279 / 0
     - 0.161 / 0
     - 0.321 / 0
     - 0.193 / 0
     - 0.138 / 0
   * - scan ports
     - \-
     - \-
     - \-
     - 0.466 / 0
     - 0.208 / 0
     - 0.117 / 0
   * - reset removal
     - 0.297 / 0
     - 0.149 / 0
     - 0.094 / 8
     - \-
     - \-
     - \-
   * - register to register inside a domain
     - 0.552 / 0
     - 0.232 / 0
     - 0.113 / 0
     - 0.552 / 0
     - 0.232 / 0
     - 0.113 / 0
   * - register to register across domains
     - \-
     - \-
     - \-
     - 0.602 / 0
     - 0.259 / 0
     - 0.111 / 0
   * - endpoints
     - 16,229
     - 16,229
     - 16,229
     - 14,097
     - 14,097
     - 14,097

Every endpoint fell in exactly one class. Most of them are register to register inside a domain
(12,996 in func, about 12,870 in shift). The other classes hold 6 scan hops in func and 12 in
shift, 404 SRAM pins, 448 ADC inputs, 119 to 120 APB and east ports, 32 scan ports in shift and
2,256 reset pins in func. Between 191 and 221 endpoints in shift are reached from another domain,
the number depending on which start is worst at the corner.

The thinnest class is reset removal at ff. The reset synchronizer of the FIFO B read side drives
the asynchronous resets of the overflow synchronizers through a buffer, a NOR gate and an inverter,
and the capture clock arrives 0.134 ns after the launch clock:

.. code-block:: text

    Startpoint: u_fifo_b.u_rd_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_fifo_b.u_overflow_sync.stage1[5]$_DFF_PP0_
       1.203    1.203   clock network delay (propagated)
       0.193    1.396 ^ u_fifo_b.u_rd_reset_sync.stage2$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                1.579   data arrival time
       1.337    1.337   clock network delay (propagated)
      -0.111    1.275   clock reconvergence pessimism
       0.209    1.485   library removal time
                0.094   slack (MET)

In shift the worst path is a functional crossing timed between two trees. Every domain then runs on
``scan_clk``, and the ADC B tree launches ``overflow_gray[7]`` at 1.203 ns while the core tree
captures its synchronizer at 1.433 ns. One hold buffer keeps it at +0.111 ns.

The scan hops through the six lockup latches are not where the hold goes on this layout. The latch
shares the tree of the flop before it, so the hop's first half is a path inside one tree (+0.213 ns
at ff), and the latch opens on the falling edge, so the second half has half a cycle of slack.

Hold buffers
------------

Each hold buffer is counted in the class of the worst hold path through it over the six scenes.
The two that the setup repair of stage 6 made are counted with stage 6.

.. list-table::
   :header-rows: 1

   * - class
     - stage 6 (clock tree)
     - stage 7 (global route)
     - all
     - share of cell area
   * - ADC inputs
     - 143, 1,360.1 um2
     - 28, 193.9 um2
     - 171, 1,554.0 um2
     - 0.290%
   * - APB and east ports
     - 68, 466.7 um2
     - 96, 409.1 um2
     - 164, 875.8 um2
     - 0.163%
   * - register to register across domains
     - 12, 61.3 um2
     - 62, 250.2 um2
     - 74, 311.5 um2
     - 0.058%
   * - register to register inside a domain
     - 0
     - 22, 82.6 um2
     - 22, 82.6 um2
     - 0.015%
   * - scan ports
     - 1, 5.0 um2
     - 2, 7.5 um2
     - 3, 12.5 um2
     - 0.002%
   * - reset removal
     - 1, 3.8 um2
     - 0
     - 1, 3.8 um2
     - 0.001%
   * - scan hops, SRAM input pins
     - 0
     - 0
     - 0
     - 0
   * - all
     - 225, 1,896.8 um2
     - 210, 943.4 um2
     - 435, 2,840.2 um2
     - 0.53%

The 435 buffers take 0.53% of the 536,735 um2 of standard cells, against the budget of under 8%,
and agree with the hold-buffer check of the back end. The ADC inputs take more than half of the
area, since their data is timed from the clock at the pin with a minimum input delay of 0 while
their registers see the clock 0.8 ns (ff) to 2.4 ns (ss) later. The delay cells cost the ADC
inputs setup: the worst ADC A path at ss passes a ``dlygate4sd3_1`` of 1.231 ns and keeps
+1.182 ns.

Worst paths
-----------

The five worst hold paths of each mode at ff, in ns (launch and capture are the clock network
delays, data runs from the start's clock pin):

.. list-table::
   :header-rows: 1

   * - mode
     - startpoint
     - endpoint
     - launch
     - data
     - capture
     - library
     - slack
   * - func
     - ``u_fifo_b.u_rd_reset_sync.stage2``
     - ``u_fifo_b.u_overflow_sync.stage1[5]``
     - 1.203
     - 0.376
     - 1.337
     - 0.209
     - 0.094
   * - func
     - ``u_fifo_b.u_rd_reset_sync.stage2``
     - ``u_fifo_b.u_overflow_sync.stage2[7]``
     - 1.203
     - 0.377
     - 1.337
     - 0.209
     - 0.095
   * - func
     - ``u_fifo_b.u_rd_reset_sync.stage2``
     - ``u_fifo_b.u_overflow_sync.stage2[0]``
     - 1.203
     - 0.377
     - 1.337
     - 0.210
     - 0.095
   * - func
     - ``u_fifo_b.u_rd_reset_sync.stage2``
     - ``u_fifo_b.u_overflow_sync.stage1[2]``
     - 1.203
     - 0.378
     - 1.337
     - 0.209
     - 0.096
   * - func
     - ``u_fifo_b.u_wr_reset_sync.stage2``
     - ``u_fifo_b.overflow_gray[3]``
     - 0.811
     - 0.367
     - 0.895
     - 0.200
     - 0.099
   * - shift
     - ``u_fifo_b.overflow_gray[7]``
     - ``u_fifo_b.u_overflow_sync.stage1[7]``
     - 1.203
     - 0.306
     - 1.433
     - -0.052
     - 0.111
   * - shift
     - ``u_mtau.g_bank[0].u_square.stage2_address[2]``
     - ``u_mtau.g_bank[0].u_square.stage3_address[2]``
     - 1.245
     - 0.220
     - 1.405
     - -0.044
     - 0.113
   * - shift
     - ``u_fifo_b.overflow_gray[5]``
     - ``u_fifo_b.u_overflow_sync.stage1[5]``
     - 1.201
     - 0.311
     - 1.433
     - -0.053
     - 0.115
   * - shift
     - ``u_mtau.g_bank[0].u_square.stage2_address[0]``
     - ``u_mtau.g_bank[0].u_square.stage3_address[0]``
     - 1.246
     - 0.223
     - 1.405
     - -0.043
     - 0.115
   * - shift
     - ``u_fifo_b.overflow_gray[2]``
     - ``u_fifo_b.u_overflow_sync.stage1[2]``
     - 1.203
     - 0.312
     - 1.434
     - -0.052
     - 0.117

Every path carries the 0.05 ns of hold uncertainty, and the reconvergence credit is 0.034 to
0.111 ns. The worst setup path of each clock at ss (the report ``11_hold_report.txt`` lists five of
each):

.. list-table::
   :header-rows: 1

   * - clock
     - startpoint
     - endpoint
     - largest step
     - slack
   * - ``core_clk``
     - ``u_cordic.stage[4][37]``
     - ``u_cordic.stage[5][16]``
     - ``fa_2`` carry, 0.787
     - 1.082
   * - ``adc_a_clk``
     - ``adc_a_data[11]``
     - ``u_fifo_a.storage[8].word[11]``
     - hold delay cell, 1.231
     - 1.182
   * - ``adc_b_clk``
     - ``adc_b_data[5]``
     - ``u_fifo_b.storage[12].word[5]``
     - hold delay cell, 1.224
     - 1.110
   * - ``pclk``
     - ``psel``
     - ``u_apb.req``
     - ``and3_1``, 0.461
     - 6.992
   * - ``scan_clk``
     - ``scan_lockup_1_334``
     - ``u_nco.phase[25]``
     - lockup latch, 0.559
     - 20.478

The other core paths of the five are the CORDIC's stages and one mixer product (+1.093 to
+1.154 ns). The five of each ADC clock all start at a data port behind its delay cells, and those
of ``pclk`` at ``psel`` and at the ``prdata`` outputs.

Margins
-------

The constraints give every clock 0.05 ns of hold uncertainty, the specification's figure, and
derate cells and nets by 5% early and late. The timing repairs of stages 6 and 7 add
``HOLD_MARGIN`` = 0.05 ns on top, over all six scenes at once. The worst path of the layout, at
+0.094 ns, lies above that margin, since the repair never touched it (one buffer in the whole
reset class). What the margin must cover is the gap between this extraction and the sign-off's,
which was 8 ps on the worst path.

The SRAM's 10% derate is set on its cell delays (``-cell_delay``), so it moves the macro's
clock-to-output and not its hold check at the input pins. The library hold time there is -0.056 ns
from the typical view at every corner. A trial in the same session with a 10% derate on the
macro's checks as well moved the worst SRAM pin from +0.345 to +0.339 ns.

Not checked
-----------

The stage was run on this one layout only. The classes were not compared with the sign-off's own
reports, and the sign-off's per-corner parasitics were not read. The bad case
(``make backend-hold-report-bad``) failed as planned, naming all eight planted faults, but no make
target of CI runs it yet.
