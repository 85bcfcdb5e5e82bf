Timing study of release 4.0
===========================

Release 2.0's copy of the sources was built at 4.0's clocks into ``build/r4`` from commit caf987b, with
2.0's settings and frozen outline, eight threads for the layout stages. Synthesis to global route took
4 minutes, detailed routing 8 and the GDS 4. The study itself is "Release 4.0: the 100 MS/s speed
grade" in the documents. This record keeps the runs and their report lines.

Runs
----

.. code-block:: text

   make r4-constraints-check                  both SDCs are what the generator writes from the 4.0 limits
   make r4-global-route                       synthesis, placement, tree, global route
   make r4-unit-slacks-5_legal UNIT_SLACK_MAX=10.0
   make r4-unit-slacks-7_route UNIT_SLACK_MAX=10.0
   make r4-backend-route r4-backend-gds        detailed route, 0 violations, and the GDS
   make r4-backend-checks                     trees, clock slews, hold buffers, summary
   signoff run signoff/pcmp_4_study.toml --only sdc,corners,parasitics,slack,clocks,electrical,constrained,exceptions,frozen
   make r4-hold-trim                          the ECO trial on the ADC ports' hold cells (22 s at 4 threads)
   signoff run signoff/pcmp_4_study.toml -D stage=8_trim --only sdc,corners,parasitics,slack,clocks,electrical,constrained,exceptions,frozen,routing,placement

The generator's own checks were seen to fail once each: ``r4-constraints-check`` on a committed
``func_4.0.sdc`` whose core period was edited to 9.8 ns (``diff`` exit 1), and the generator on an SDC
with a clock that the limits do not name (``release_sdc.py: clock other_clk has no entry in the
limits``).

Stage figures
-------------

.. code-block:: text

   stage         scene     check   2.0's RTL at 4.0   2.0 at 82.5 MHz
   6_clock       func_ss   setup   -8.260 -> +0.092   -2.544 -> +0.858   (before -> after repair)
   7_route       func_ss   setup   +0.326             +0.678
   7_route       func_ss   hold    +0.200             +0.203
   7_route       func_tt   hold    +0.101             +0.105
   7_route       func_ff   hold    +0.060             +0.062
   7_route       shift_ss  setup   +4.985             +7.978
   7_route       overflow          0                  0
   7_route       cell area         610,516.8 um2      594,122.3 um2
   8_route       func_ss   setup   +0.222 (flow's extraction), 0 violations

Slack by unit at global route
-----------------------------

From ``build/r4/flow/7_route.func_ss.units.txt`` (worst endpoint of each unit and capture clock):

.. code-block:: text

   unit                           clock        wns_ns  failing   ends
   NCO                            core_clk      1.045        0    426
   mixers                         core_clk      0.874        0    444
   decimators                     core_clk      0.726        0   4004
   CORDIC                         core_clk      0.868        0   1093
   phase difference and unwrap    core_clk      0.684        0    851
   engine square stage            core_clk      0.750        0   1767
   bin banks                      core_clk      0.655        0   3272
   scheduler                      core_clk      1.026        0    956
   history arbiter                core_clk      0.732        0    834
   engine counters                core_clk      1.167        0   2421
   restart gap                    core_clk      1.004        0    602
   APB and registers              core_clk      1.166        0    764
   APB and registers              pclk          6.581        0     97
   FIFO A                         adc_a_clk     0.415        0    606
   FIFO B                         adc_b_clk     0.330        0    598
   FIFO B                         core_clk      2.271        0    223
   phase stream port              core_clk      1.542        0     33

Routed trial
------------

.. code-block:: text

   clock_trees: every tree within its targets at every corner
   core_clk     ss         6733     16      3.134   0.273    3.50 / 0.60
   adc_a_clk    ss          258      0      2.338   0.172    3.00 / 0.50
   clock_slews: every clock network pin within its mode's limit at every corner (worst 0.317 ns)
   hold buffer area: 2392.3 um2 of 610653.2 um2 of standard cells, 0.39% (limit 8%)
   routed layout: 60670 standard cells, 610653 um2, utilization 51.75%
   SIGNOFF PARTIAL pcmp_4_study (not signed off): 9 passed
   figures: period_ns=9.697 setup_slack_ns=0.29392 hold_slack_ns=0.048961

The worst setup path of the routed trial is ``adc_a_data[5]`` into ``u_fifo_a.storage[15].word[5]``
(+0.345 ns in an own report on the sign-off's ss parasitics, +0.294 ns for the worst ADC B bit),
with five delay cells of the tree stage's hold repair on it. The same path has +1.111 ns of hold at ff
and +3.269 ns at ss, and already had +3.186 ns of hold at ss on the tree stage's own wires, so the
excess comes from that stage's repair, not from routing. 2.0's routed layout shows the same chains.

Trimmed trial
-------------

.. code-block:: text

   hold trim: 28 ports, 282 single-input cells behind them, 156 hold cells
   hold trim: round of 28 cells
   hold trim: round of 21 cells
   ...
   hold trim: removed 91 hold cells
   hold trim: 62 nets routed again
   8_trim: setup_wns_ns 0.735, hold_wns_ns 0.060, drc_markers 0, cell_area_um2 609889.9

The sign-off's checks on the trimmed layout all passed (placement, frozen, electrical, parasitics,
slack, corners, exceptions, constrained, clocks, sdc, routing). Its worst setup endpoints at ss:

.. code-block:: text

   +0.7925  u_phase_diff.waiting_count[2]/D             from phs_ready
   +0.8291  u_mtau.g_bank[0].u_bin.sum_value[61]/D      from u_bin.add_select[1]
   +0.8742  u_mtau.g_bank[1].u_square.stage3_difference[31]/D
   +0.9219  u_mtau.g_history[3].read0/D                 from u_scheduler.slot[0]
   +1.7788  u_fifo_a.storage[15].word[10]/D             from adc_a_data[10], the worst ADC path

Worst hold is unchanged: +0.049 ns at ff on a reset removal check, +0.114 ns on hold proper.

Rebuild from a clean checkout
-----------------------------

A clean clone of a8db1f4 with ``build/`` linked to an empty folder ran ``make r4-backend-route`` and
``make r4-hold-trim`` in 3 minutes (13:42 to 13:45). Its ``synth/pcmp.v``, ``flow/5_legal.def``,
``flow/7_route.odb``, ``flow/8_route.def``, ``flow/8_route.v``, ``flow/8_trim.def``, ``flow/8_trim.v``
and ``flow/8_trim.slack`` are byte for byte those of the working build.

Power and IR drop at 4.0's periods
----------------------------------

After the bench took its periods as arguments (commit 8fe6bbf):

.. code-block:: text

   make build/r4/bench-4.0/design.json
   signoff run signoff/pcmp_4_study.toml -j 4 -D design=build/r4/bench-4.0/design.json -D stage=8_trim --only power,ir
   PASS  power        7 of 7 items passed, 248 s
         note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 340 s
   figures: power_mw=117.04
   ir_drop_pct 0.823, ir_drop_mv 14.812; clock 18.503, sequential 13.389, combinational 16.821, macros 68.326 mW

Not run on the trial
--------------------

The function checks, drc and lvs of the sign-off were not run on the study's layouts, and no hold
class report was made.
