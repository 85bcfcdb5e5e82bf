Repair of release 2.0's restarts and resets
===========================================

Release 2.0's RTL carried three faults, which release 3.0 and the 4.0 study shared since they build
2.0's copy of the sources. Each is mended at its cause in ``eco/repair_2_0.patch``, the fifth of 2.0's
RTL patches, and each has a test that fails on the RTL before the repair (2.0's copy at 5793f73) and
passes after it. 2.0 and 3.0 were then laid out again from synthesis by their own flows, with no
setting changed, and signed off again with the same locked limits. Releases 1.0 to 1.3 keep the
faults, since their layouts are built from ``rtl/`` and the ECO patches, which did not change. The
layouts and figures here are those of 3e1f59c; the core's synchronizer of each ADC reset has since
lost its reset, and both releases were laid out again (run record "Release 2.0's core view of the
ADC resets after a core reset").

Faults and causes
-----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - A restart after a FIFO overflow, with both ADC clocks running, could leave both FIFOs nearly
       full, so that one overflowed soon after the flush and the new run paired ADC A's sample k with
       ADC B's sample k + 1.
     - While the data path is stopped, each read side pops one sample a core cycle and its ADC writes
       0.97, so a full FIFO drains by the 3% margin alone, about 500 cycles. The restart ended after
       its 8-cycle minimum with the FIFO still nearly full. The flush then dropped that content one a
       cycle, and meanwhile the other FIFO could not pair and filled by as much.
     - Step 3 of a data path restart also waits until each read side holds at most two samples
       (``adc_fifo.rd_drained``, ``mtau_restart.fifos_drained``). A restart in normal operation is
       not lengthened. One after an overflow lasts up to 470 core cycles.
   * - An ADC reset's asynchronous assertion reached core registers as data, so the one-cycle data
       path clear could miss some of its sinks, and the overflow count's clear could flag or count
       an overflow that did not happen.
     - ``adc_fifo`` passed its read side's reset, which the ADC reset port clears at once, out as
       the alive level, and it also reset the write side's pointer and count, which cross into the
       core.
     - The ADC reset is a level that a two-stage synchronizer takes into the ADC domain, where it
       stops the writes, and another into the core, where it stops the data path, drops what the FIFO
       holds unnumbered and clears the core's overflow count. The core's count follows the steps of
       the write side's count, which runs on. Only the core reset still acts asynchronously, on both
       sides and on every reader.
   * - A reset port held low during scan shift zeroed every chain that held a flop of a reset
       synchronizer that it reaches.
     - ``pcmp_reset_sync`` cleared its flops from the port itself, and ``scan_mode`` reached only its
       output.
     - The flops are cleared by the port or'ed with ``scan_mode``.

The crossing entries of ``signoff/pcmp_2.toml`` and ``signoff/pcmp_3.toml`` follow: the reset entry
now names the level synchronizers of the ADC resets and the core reset's synchronizer in ``pclk``,
and the shift-mode entry is gone, because no reset port reaches a flop in the shift mode. Kept, it
failed the crossings check (``matches no crossing that an earlier entry has not taken``), as did
the same entry with scheme ``other``.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - before the repair
     - after it
   * - bench test ``overflow_restart`` (``eco/tb4.patch``), ten overflow recoveries a run
     - fails on seeds 1 to 8, in all ten rounds of each: words 85 to 131 ns later than after a
       normal restart in 79 of 80 rounds, an overflow count rising after the restart in 10
     - seeds 1 to 24 pass, the latest word of a round at most 23 ns later than after a normal
       restart (limit 37.5 ns)
   * - unit testbench ``tests/r2/restart_clear_tb.sv`` (``make r2-restart-clear``), ADC resets
       falling 0.3 ns before a core edge, the clear's sinks 1 ns behind the stop register
     - fails 6 to 8 of 24 restarts on every seed, exactly those whose reset fell less than 1 ns
       before the edge: no gap, sinks not cleared, the next run inside a slot
     - seeds 1 to 80 pass, and every seed fails on the planted fault ``adc_reset_async_alive``
   * - unit testbench ``tests/r2/fifo_pairing_tb.sv`` (``make r2-fifo-pairing``), offsets, restart
       lengths and lost samples over 1,200 trials a case
     - every seed fails: pairing breaks in 144 recoveries and overflows after the restart in 210
     - twelve seeds pass at 2.0's and at 4.0's clocks
   * - ``make scan-shift-resets``, the routed netlist's scan shift with each reset port held low
     - fails with each port: ``core_rst_n`` in chains 2, 5, 6 and 7, ``presetn`` in chain 0,
       ``adc_a_rst_n`` in 5 and 7, ``adc_b_rst_n`` in 2 and 6
     - passes on 2.0's new routed netlist with each port low (16 chains of 459 to 460)

The two unit testbenches ran on the RTL before the repair through copies of their instances with
the ports of that RTL, made under ``build/`` for that run alone. The bench before the repair is the
committed bench on 2.0's copy of 5793f73 with ``eco/tb4.patch``.

The views check (``scripts/check_views.py``) first failed on the new views, because the shift-mode
hand-off SDC, which is release 1.0's shift constraints, budgets ``presetn`` and the shift models had
no arc on it. In the shift mode ``presetn`` now reaches no register. The check takes such inputs by
name (``--idle-inputs shift:presetn``, set by 2.0's and 3.0's make) and then requires that the
models have no arc on them. Given ``shift:core_rst_n``, which does reach registers there, it fails.

Layouts
-------

Both layouts come from ``make r2-backend-gds`` and ``make r3-backend-gds`` on the repaired copy, with
the settings, floorplans and outlines as before. The synthesized netlist grew by 707 cells, for the
overflow counts' step and sum, the drain compare of both FIFOs and the synchronizers, and by 36
registers: the four level synchronizers and the core's last-seen copies of the write sides' counts,
less the two read-side reset synchronizers. 2.0's routed layout grew by 1,597 cells (57,820 to
59,417), since placement repaired the larger netlist afresh.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 2.0 before
     - 2.0 repaired
     - 3.0 before
     - 3.0 repaired
   * - synthesized cells
     - 38,846
     - 39,553
     - 38,846
     - 39,553
   * - setup at func ss (goal +0.50 ns)
     - +0.7171 ns
     - +0.6177 ns
     - +0.5408 ns
     - +0.8272 ns
   * - hold, worst scene
     - +0.0511 ns
     - +0.0504 ns
     - +0.0808 ns
     - +0.0688 ns
   * - power on the workload (estimate)
     - 94.91 mW
     - 95.23 mW
     - 94.54 mW
     - 95.18 mW
   * - cell area
     - 594,252 um2
     - 608,200 um2
     - 586,041 um2
     - 599,185 um2
   * - wire length
     - 2.767 m
     - 2.834 m
     - 2.872 m
     - 2.886 m

The worst setup path of 2.0 is now an ADC port into FIFO B's storage (``adc_b_data[1]`` to
``u_fifo_b.storage[2].word[1]``), as in the 4.0 study. The figures before the repair are those of the
records of 60408e5 (2.0) and 67b3501 (3.0).

Sign-off
--------

Both sign-off runs of 2.0 ran on the repaired layout with the committed configuration, and the own
checks on the same layout:

.. code-block:: text

   SIGNOFF PASS pcmp_2: 31 passed; not applicable: rebuilt, levels, record     (--record)
   SIGNOFF PASS pcmp_2: 32 passed; not applicable: rebuilt, levels             (--release)
   faults: 7 of 7 caught, adc_reset_async_alive by 'r2-restart-clear: seed 1 failed'
   coverage 99.286% of lines, 98.741% of branches; mutants 29 of 30, 20 of 20
   clock_trees: every tree within its targets at every corner (core 3.120 / 0.259 ns at ss)
   clock_slews: every clock network pin within its mode's limit (0.316 ns at ss)
   hold buffer area: 2344.7 um2 of 608203.3 um2 of standard cells, 0.39% (limit 8%)
   scan_shift: PASS, 16 chains shift as listed with each of core_rst_n, presetn, adc_a_rst_n, adc_b_rst_n held low
   views: 20 views and the trial pass
   make r2-equiv-1.2: equivalent (exit 0)
   clock_power: clock network 24.172 mW, within the bound of 24.500 mW

A first sign-off run on the same layout, before the crossing entries changed, failed ``crossings``
on the shift-mode reset entry and ``frozen``, whose start, 1.3's routed DEF, had not yet been built
in this build folder. ``record`` failed there too, on the old layout's cell area, wire length and
excepted endpoints, as it must before ``--record``.

.. code-block:: text

   SIGNOFF FAIL pcmp_3 (not signed off): 30 passed; failed: goals; ...    (--record, before the pending row)
         fail power_mw: 95.181 (at most 94.91)
   SIGNOFF OPEN pcmp_3 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

3.0's power goal is 2.0's power before the repair. 3.0's repaired layout reads 95.18 mW, under 2.0's
repaired 95.23 mW, and the goal stays as it was, so the item is pending. Every own check of 3.0
passes (``make r3-signoff-own``): trees (core 3.097 / 0.301 ns at ss), clock slew 0.334 ns, hold
buffers 0.47%, the floorplan check and its keep-out bad case, scan shift with every reset port high
and with each held low, the four-state runs, the views, and the final netlist proved equal to 2.0's
RTL. Its clock network reads 24.14 mW (``make r3-clock-power``).

Not run, or left open
---------------------

- Releases 1.0 to 1.3 keep all three faults.
- The views check names ``presetn`` as idle by hand. The shift constraints, shared with 1.0 to 1.3,
  still budget it.
- The restart-clear testbench models late sinks by a 1 ns transport delay. No routed delay was
  measured.
