Release 2.0's core view of the ADC resets after a core reset
============================================================

The repair of release 2.0's RTL (run record "Repair of release 2.0's restarts and resets") took each
ADC reset into the core through a two-stage ``pcmp_sync`` that the synchronized core reset cleared to
0. After every core reset that synchronizer read "ADC in reset" for two core cycles, until it had
taken the port, so the first gap after the core reset closed with ``RESTART_GAP.INEXACT`` set, 0x09
where 0x01 is due. Releases 2.0 and 3.0 and the 4.0 study build the same copy of the sources, so all
three carried the fault. This record gives the mend, its test, the new layouts of 2.0 and 3.0 and
their sign-off.

Fault and cause
---------------

:doc:`../doc/interface` (Registers, ``RESTART_GAP``) and :doc:`../doc/spec` (Slot grid and restart
gaps) set ``INEXACT`` only for a gap during which ADC A's domain was in reset in a cycle after the
core reset had ended. ``restart_gap`` opens the first gap at the core reset and sets ``inexact``
while ``gap_open && !adc_a_alive``. ``adc_a_alive`` is FIFO A's ``rd_alive``, the output of
``u_rd_alive_sync``, whose stages ``rd_rst_n`` (the core's synchronized reset) cleared. It was
released with the rest of the core and showed the port two core edges later, so ``adc_a_alive`` was 0
in the first two cycles after every core reset, whatever the ADC reset ports did. The same two cycles
showed ``STATE`` bits 3 and 4 set, which alone stays within the cycles of leaving reset.

Mend
----

``eco/repair_2_0.patch`` now takes each ADC reset into the core through ``pcmp_level_sync``, a
two-stage synchronizer without a reset, added to ``rtl/pcmp_sync.sv`` of 2.0's copy (in a file of its
own since ba35259, run record "Release 2.0's level synchronizer in a file of its own"). It samples the
port throughout the core reset, which lasts 13 core cycles or more, so the core's view of each ADC
reset is true from the first cycle after it, for every reader (``restart_gap``, ``mtau_restart``,
``STATE``, the read side's pops and the overflow counts). The synchronizer into each ADC domain keeps
its reset, which holds that domain's writes together with the core reset, so the write side is as it
was. The reset entry of the crossings in
``signoff/pcmp_2.toml``, ``signoff/pcmp_3.toml``, ``signoff/pcmp_2_spare.toml`` and
``signoff/pcmp_4_study.toml`` names the two kinds, and the planted fault
``tests/cases/faults/adc_reset_async_alive_2_0.patch`` has the new lines as its context.

Test
----

The bench test ``core_reset_gap`` (``eco/tb5.patch``, :doc:`../doc/verification`, First gap after a
core reset) joins the run ``+test=core_reset_cycles,core_reset_gap +seed=3``. It makes ten core
resets in mid-traffic: alone at 160 ns and longer with both ADC resets high, with all four resets as
at power-up, and with the reset of ADC A or of ADC B released a few periods after the core reset.
After each it waits until ``RESTART_GAP.OPEN`` is 0 and checks ``RESTART_GAP`` (0x01, or 0x09 when
ADC A was released late), ``GAP_WORD``, ``GAP_MISSED`` against the bench's own slot count, and
``STATE``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of ad761be (``pcmp_sync`` cleared by the core reset)
     - RTL with ``pcmp_level_sync``
   * - ``+test=core_reset_gap``, seeds 1 to 8, all-ones and random starts
     - 0 of 8 pass from each start; rounds 0, 1, 2, 4, 5, 6 and 9 read 0x09 where 0x01 is due,
       and the rounds with a late ADC A reset pass
     - 8 of 8 pass from each start
   * - the same at 4.0's clock periods, random starts
     - 0 of 8 pass, in the same rounds
     - 8 of 8 pass
   * - ``signoff run signoff/pcmp_2.toml --only lock,design,bench``
     - ``FAIL bench 18 of 19 items passed``: the run with ``core_reset_gap`` fails
     - ``PASS bench 19 of 19 items passed``

Seven bad cases, three in the RTL and four in the bench, each failed the check that it aims at
(:doc:`../doc/verification`, First gap after a core reset).

Layouts
-------

Both layouts come from ``make r2-backend-gds`` and ``make r3-backend-gds`` on the mended copy, from
synthesis, with the settings, floorplans and outlines as before. The four core-side synchronizer
flops are ``dfxtp`` cells now, and the synthesized netlist has 191 cells fewer than that of
3e1f59c (39,362 against 39,553).

.. list-table::
   :header-rows: 1

   * - figure (sign-off and own checks)
     - 2.0 at 3e1f59c
     - 2.0, density 0.50
     - 2.0, density 0.60
     - 3.0 at 3e1f59c
     - 3.0
   * - setup at func ss (goal +0.50 ns)
     - +0.6177 ns
     - +1.2165 ns
     - +1.2765 ns
     - +0.8272 ns
     - +0.6467 ns
   * - hold, worst scene
     - +0.0504 ns
     - +0.0494 ns
     - +0.0421 ns
     - +0.0688 ns
     - +0.0730 ns
   * - power on the workload (estimate)
     - 95.23 mW
     - 95.49 mW
     - 93.54 mW
     - 95.18 mW
     - 94.80 mW
   * - clock network (estimate, bound 24.5 mW for 2.0)
     - 24.17 mW
     - 24.65 mW
     - 23.00 mW
     - 24.14 mW
     - 23.78 mW
   * - clock tree buffers and inverters inserted
     -
     - 518
     - 408
     -
     - 384
   * - core tree at ss, insertion and skew
     - 3.120, 0.259 ns
     - 3.078, 0.339 ns
     - 3.068, 0.270 ns
     - 3.097, 0.301 ns
     - 2.942, 0.268 ns
   * - cell area
     - 608,203 um2
     - 596,939 um2
     - 588,244 um2
     - 599,185 um2
     - 588,773 um2
   * - wire length
     - 2.834 m
     - 2.899 m
     - 2.700 m
     - 2.886 m
     - 2.942 m

The first layout of 2.0 with the mend, at the back end's density of 0.50, signed off (``SIGNOFF PASS
pcmp_2: 31 passed`` with ``--record``, before the new bench test was in), but ``make
r2-clock-power-check`` failed on it: ``clock network 24.651 mW, over the bound of 24.500 mW``. Its
trees had 518 buffers against 3.0's 384, and the leaf nets of its trees drove 7.8 sinks on average
against 3.0's 10.6: the leaf clusters, held to 80 um so that register clock pins keep their slew at
tt (``flow/6_settings.tcl``), found fewer sinks within that distance in 2.0's sparser placement. A
trial build at a global placement density of 0.60, 3.0's utilization, in a build folder of its own,
gave 408 tree buffers and 9.4 sinks a leaf at the tree stage, with setup at +0.844 ns there against
+0.129 ns. Routed, the sign-off's power check on it read 93.54 mW and ``make clock-power`` on its
files 23.00 mW. ``flow/settings_2.0.tcl`` now sets the density to 0.60; 3.0 keeps 0.50 in
``flow/settings_3.0.tcl``. ``make r2-backend-gds`` then gave the trial's DEF and netlist byte for
byte, and a build from the committed files of 53bb5ba into another folder gave them again;
3.0's build with the committed settings gave its DEF, netlist and synthesized netlist byte for byte
(the GDS files differ in their time stamps alone). At 0.60 2.0's global placement also leaves no
cell inside the keep-out's placement blockage, where 0.50 left 11.

The worst setup path of 2.0 is an ADC port into FIFO B's storage (``adc_b_data[11]`` to
``u_fifo_b.storage[10].word[11]``), and of 3.0 one into FIFO A's (``adc_a_data[7]``). The worst hold
of 2.0 is the removal check at ff from FIFO B's write-side reset synchronizer to its overflow count.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pcmp_2: 31 passed; not applicable: rebuilt, levels, record     (--record)
   SIGNOFF PASS pcmp_2: 32 passed; not applicable: rebuilt, levels             (--release)
   SIGNOFF PASS pcmp_3: 31 passed; not applicable: rebuilt, levels, record     (--record)
   SIGNOFF PASS pcmp_3: 32 passed; not applicable: rebuilt, levels             (--release)
   2.0 and 3.0: faults 7 of 7 caught; gatesim 24 of 24, with core_reset_gap's run at synth and final
   coverage 99.288% of lines, 98.741% of branches; mutants 29 of 30, 20 of 20
   2.0: clock_trees: every tree within its targets at every corner (core 3.068 / 0.270 ns at ss)
        clock_slews: every clock network pin within its mode's limit (0.310 ns at ss)
        hold buffer area: 1935.6 um2 of 588244.2 um2 of standard cells, 0.33% (limit 8%)
        scan_shift: PASS, 16 chains shift as listed with each of core_rst_n, presetn, adc_a_rst_n, adc_b_rst_n held low
        views: 20 views and the trial pass; xcheck: PASS; bench-four-state: 12 passed
        make r2-equiv-1.2: equivalent (exit 0)
        clock_power: clock network 23.002 mW, within the bound of 24.500 mW
   3.0: clock_trees within targets (core 2.942 / 0.268 ns at ss); clock slew 0.320 ns; hold buffers 0.34%
        floorplan check and keepout-check-bad as expected; scan shift with each reset port low: PASS
        views: 20 views and the trial pass; final netlist against 2.0's RTL: equivalent
        clock network 23.78 mW (make r3-clock-power)

3.0's power of 94.80 mW is now within its goal of 94.91 mW, so its pending row is removed; with it
in place the run failed ``goals`` on ``nothing fails under the pending row``. The sign-off runs of
3.0 ran on its layout before the settings commit, which its committed files rebuild byte for byte.

Not run, or left open
---------------------

- The 4.0 study's layouts were not built again; its figures are those of the RTL of 3e1f59c.
- The bench test covers neither an ADC A reset that ends with the core reset or less than three of
  its periods before it, where the specification allows either value of ``INEXACT``, nor unequal
  ADC periods, and it compares words, not bins.
