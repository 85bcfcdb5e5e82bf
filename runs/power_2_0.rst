Power of release 1.3, the cause report of release 2.0
=====================================================

Release 2.0 is to spend less clock and macro power than release 1.3 with the same function, outline
and pins. This record is the cause report, made before any change. Its figures come from release
1.3's routed layout (``build/eco3/flow/2_route.def``, layout of commit 5a0931b) and from the files of
its sign-off run, ``signoff run signoff/pcmp_eco3.toml --record`` (``build/signoff-eco3``): the
workload's activity, the typical parasitics and the power of every instance. ``make power-report
CLOCK_POWER_DEF=build/eco3/flow/2_route.def CLOCK_POWER_SIGNOFF=build/signoff-eco3`` runs
``make clock-power`` on them and then ``scripts/power_report.py``, which splits the power by unit
and lists the ungated registers, the clock gates and the macros' accesses. Every figure is at
tt_025C_1v80 on the workload. The macros' figures rest on their typical-only Liberty and are
estimates.

The workload runs ``core_clk`` at 82.5 MHz, ``pclk`` at 50 MHz, ``scan_clk`` at 20 MHz and both ADC
clocks at 47.6 MHz (9.52e7 transitions a second). The ADC FIFOs therefore deliver a sample in 57.7% of
the core cycles, and the engine sees 2.97 million samples a second.

The block and its parts
-----------------------

The sign-off's 115.90 mW hold 48.00 mW that no change can move: the sign-off adds 6 mW for each of
the eight macros, as the specification's IR analysis asks. The power that the design controls is the
cells' own 67.90 mW, of which the macros' Liberty gives 25.62 mW.

.. code-block:: text

   part (mW)                                   core_clk adc_a_clk adc_b_clk  pclk scan_clk    all
   clock gates, internal and leakage              4.080     0.112     0.099 0.026    0.000  4.317
   tree buffers and inverters                     2.750     0.072     0.079 0.020    0.035  2.956
   clock muxes                                    0.009     0.003     0.003 0.003    0.000  0.017
   clock nets' switching, wire                    3.215     0.116     0.125 0.020    0.019  3.495
   clock nets' switching, pin loads               4.271     0.120     0.115 0.039    0.011  4.557
   register clock pins, internal                  9.499     0.101     0.102 0.033    0.000  9.735
   clock network                                 23.825     0.522     0.523 0.140    0.066 25.076
   registers, data side                                                                     2.079
   SRAM macros, Liberty (typical only)                                                     25.623
   SRAM macros, allowance of the sign-off                                                  48.000
   other cells                                                                             15.167
   block                                                                                  115.945

The sign-off's own split of the same run is 48.39 mW internal, 19.43 mW switching and 0.08 mW
leakage, with 73.62 mW in its macro group (the 48 mW allowance and the Liberty's 25.62 mW).

By unit
-------

A cell that lost its unit's name in synthesis counts with the unit of the first named cells that it
drives. Each unit's figure includes its registers' clock pins and its clock gates (the gates'
share is given apart).

.. code-block:: text

   unit                                       cells       mW  gates mW  share
   FIFOs                                       1986    1.536     0.227   2.3%
   NCO and mixers                              6145    4.746     0.059   7.0%
   decimators                                 16221   11.927     1.091  17.6%
   CORDIC                                      3854    2.019     0.079   3.0%
   unwrap and stream                           1304    0.283     0.190   0.4%
   multi-tau engine                           23332   10.652     3.373  15.7%
   APB and registers                           3419    0.355     0.144   0.5%
   clock tree and muxes                         430   10.136     0.000  14.9%
   SRAM macros, Liberty (typical only)            8   25.623     0.000  37.7%
   output ports                                1864    0.628     0.000   0.9%
   cells of the sign-off                     356239   67.904

The macros are the largest single part, and the only one that the clock alone decides.

The macros
----------

The Liberty charges 9.589 pJ at each edge of ``clk0`` and ``clk1``, rising and falling, in every
case that it lists: chip select on or off, read or write. A port therefore costs 1.582 mW at
82.5 MHz whether it is used or not, and a cycle with chip select off costs as much as a read. Holding
chip select off saves nothing in this model. Only a clock that does not toggle does.

.. code-block:: text

   macro          port  access  Liberty mW
   bin_even_lo    clk0   0.370   1.582      write of the even bank's low words
   bin_even_lo    clk1   0.379   1.582      read of the even bank, and shadow reads
   bin_even_hi    clk0   0.370   1.582
   bin_even_hi    clk1   0.379   1.582
   bin_odd_lo     clk0   0.179   1.582
   bin_odd_lo     clk1   0.188   1.582
   bin_odd_hi     clk0   0.179   1.582
   bin_odd_hi     clk1   0.188   1.582
   hist0          clk0   0.087   1.582      write of x(j), and the near read
   hist0          clk1   0.222   1.582      far read
   hist1          clk0   0.070   1.582
   hist1          clk1   0.237   1.582
   hist2          clk0   0.092   1.582
   hist2          clk1   0.216   1.582
   hist3          clk0   0.068   1.582
   hist3          clk1   0.239   1.582

Access is the share of the workload's time with chip select low. The sixteen ports are idle in 62 to
93% of the cycles and draw 25.3 mW by the Liberty, all of it at their clock pins. Write enable is low
in 1.8% of the time on each history macro's port 0, the write of x(j), so that port reads in the rest
of its accesses; the bin macros' port 0 only writes (``web0`` tied low).

Registers that no gate drives
-----------------------------

1,994 registers have no clock gate. Their clock pins draw 6.785 mW of the 9.735 mW of all register
clock pins, against 2.951 mW for the 5,326 that gates drive. The groups that draw 0.05 mW or more:

.. code-block:: text

   group                                   regs  clock mW  hold in the RTL                  loads used
   u_cordic.stage                           412    1.352   none; loads every cycle          4 a vector, 14% of cycles
   u_dec_*.product_low (four)               312    1.026   none; loads every cycle          with in_valid, 57.7%
   u_dec_*.product_high (four)              276    0.907   none; loads every cycle          with in_valid, 57.7%
   u_mtau.g_bank.u_scheduler.fill           160    0.623   fill_clear, or octave_done       under 0.1% change
                                                           of its octave below saturation
   u_mtau.g_bank.u_scheduler.sample_n        72    0.281   n_load or sample_done            3.6% of cycles
   u_mixer_* products and sums              218    0.718   none; loads every cycle          with in_valid, 57.7%
   u_nco table and output registers         122    0.402   none; loads every cycle          with in_valid, 57.7%
   u_fifo_*.overflow_count, u_overflow_sync  96    0.374   none; counts and synchronizes    rarely changes

The "loads used" column is read from the workload: the load rate of the CORDIC's stages follows its
entry gate (duty 0.144), that of the decimators, mixers and NCO follows ``product_valid`` (0.577),
and the counters' follows the toggling of their lowest bit (``sample_n[0]`` changes in 3.6% of the
cycles, each fill count's lowest bit in at most 0.05%). The rest, under 0.05 mW a group, are
synchronizers, FIFO pointers, control flags and the pipeline's valid bits, 317 registers and 1.10 mW in all.

The registers with a hold condition in the RTL and no gate are the scheduler's (fill counts,
``sample_n``, ``slot``, ``read_pointer``, ``octave``, ``lag``), FIFO pointers and a few control
registers. The others load every cycle by their RTL, and their outputs are used only on the cycles
that a valid bit marks.

Clock gates
-----------

The 186 gates of the RTL and their clones make 1,535 ``sdlclkp_4`` cells that draw 5.16 mW
(internal, switching and leakage). The flow splits each gate into clones of at most six loads
within 50 um (``GATE_CLONE_LOADS``, ``GATE_CLONE_SPAN``), since a clone drives its registers without
a buffer and the 0.15 ns slew limit on register clock pins at tt binds there. The five largest:

.. code-block:: text

   gate                                            clones  loads  duty     mW
   u_dec_bq.u_accumulator_gate                         29    3.5  0.577  0.203
   u_mtau.g_bank[0].u_square.u_stage4_gate             35    5.3  0.370  0.196
   u_dec_ai.u_accumulator_gate                         27    3.8  0.577  0.196
   u_dec_aq.u_accumulator_gate                         23    4.4  0.577  0.174
   u_dec_bi.u_accumulator_gate                         21    4.9  0.577  0.169

No gate has an enable duty over 0.9, so no gate costs more than it saves. A clone costs 2 to 5 uW
whatever its duty, about as much as the clock pins of one or two registers.

Where the power can move
------------------------

- The macros' clocks: 25.3 mW, of which the idle cycles are 62 to 93%.
- Pipeline registers that load every cycle: 4.41 mW at their clock pins, of which 42 to 86% serve no
  valid data on this workload. At the specified ADC rate of 80 MHz only the CORDIC's share stays
  large.
- Registers with an RTL hold condition and no gate: 0.90 mW in the scheduler's fill counts and
  ``sample_n``, nearly all of it idle.
- Clone count and size: 5.16 mW, held by the slew limit at the register clock pins.

doc/backend.rst ("Power of release 2.0") turns these into levers, an estimate and the goals.
