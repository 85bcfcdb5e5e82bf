Core tree from one build, with clock gates split
=================================================

The signed-off layout (63bf52a) met the core tree's limits with 3.441 ns of insertion and 0.320 ns
of skew at ss, but only as the best of six builds under different slew aims. The same structure at
the libraries' own aim reached about 4.05 ns on estimated wires. The aim of this run was a tree of
one build with 0.3 ns of insertion and 0.15 ns of skew left to the specification at ss, that is
3.2 ns and 0.45 ns.

Cause
-----

The latest registers sat behind the largest clock gates, which drove their registers through one
or two levels of the tree (0.52 ns at ss) after a 0.49 ns gate. The builder reached these gates early
to balance them, but the gated branches stayed the longest. We therefore split every gate whose loads
are more than it can drive itself into clones of at most ten loads within 60 um, placed amid their
clusters (``flow/6_gate_clones.tcl``), sized the core mux to ``mux2_8`` and built each tree once. The
figures below are from build folder ``build/ct``, with stages 1 to 5 copied from the layout of 63bf52a,
and the layout's own extraction unless said otherwise.

Three structures
----------------

Each structure was built once at stage 6 and read on estimated wires at ss (``estimate_parasitics
-placement``, the same reading that gives 3.583 ns for the signed-off tree). The third was routed.

.. list-table::
   :header-rows: 1

   * - structure
     - clones
     - core insertion / skew at ss, estimated
     - path depth (builder)
   * - gates whole, best of six aims (63bf52a, aim 0.7)
     - 0
     - 3.583 / 0.265 ns
     - 10 to 12
   * - clones of at most 32 loads within 120 um, one level behind each
     - 282
     - 3.708 / 0.215 ns
     - 10 to 13
   * - clones of at most 10 loads within 60 um, driven by the gate itself
     - 793
     - 3.722 / 0.269 ns
     - 9 to 10
   * - the same with the core mux at ``mux2_8`` (commit 7a3222b)
     - 793
     - 3.601 / 0.435 ns
     - 10 to 11

A tree of inverters alone (``clkinv_8``, ``clkinv_16``), tried because an inverter stage takes 0.15
to 0.28 ns where a buffer takes 0.3 to 0.45 ns, stopped in the builder (CTS-0900, the ADC B tree does
not reach its root). A skew limit of 0.35 ns in place of 0.25 ns left the tree unchanged.

The routed path of the latest register of the kept structure shows why the aim is missed:

.. code-block:: text

         0.213    0.336    0.440    0.485 ^ core_clk_trunk_019954/X (sky130_fd_sc_hd__clkbuf_16)
         0.054    0.179    0.546    1.031 ^ u_core_clock_mux.mux/X (sky130_fd_sc_hd__mux2_8)
         0.084    0.110    0.183    1.214 v clkbuf_0__00523_/Y (sky130_fd_sc_hd__clkinv_16)
         ...      (three more inverters, two clkbuf_16)
         0.106    0.185    0.388    2.592 ^ clkbuf_leaf_20__00523_/X (sky130_fd_sc_hd__clkbuf_16)
         0.079    0.226    0.430    3.023 ^ clkbuf_leaf_106__00523_/X (sky130_fd_sc_hd__clkbuf_8)
         0.022    0.142    0.442    3.464 ^ u_mtau.g_history[3].u_port0_gate.gate_clone_4/GCLK (sky130_fd_sc_hd__sdlclkp_4)

.. list-table::
   :header-rows: 1

   * - part of the path at ss (routed)
     - before (63bf52a)
     - after (7a3222b)
   * - port and trunk buffer
     - 0.49
     - 0.49
   * - clock mux
     - 0.54 (``mux2_4``)
     - 0.55 (``mux2_8``)
   * - tree above the gate
     - 1.45 (five levels)
     - 1.99 (seven levels)
   * - clock gate
     - 0.49
     - 0.44
   * - behind the gate
     - 0.52 (two levels)
     - none

The levels behind the gates are gone, but the clones are 793 more sinks for the tree above them,
and the builder, which halves its sinks at each level, needs two more levels there (two leaf buffers in
series on this path). The larger mux gained nothing on the route, since the builder gave it a root
of 0.054 pF where ``mux2_4`` drove 0.022 pF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (routed, own extraction)
     - 63bf52a, best of six aims
     - 7a3222b, one build
   * - core insertion at ss / tt / ff
     - 3.441 / 1.950 / 1.348 ns
     - 3.465 / 2.004 / 1.393 ns
   * - core skew at ss / tt / ff
     - 0.320 / 0.160 / 0.104 ns
     - 0.411 / 0.227 / 0.152 ns
   * - ADC A insertion / skew at ss
     - 2.214 / 0.146 ns
     - 2.392 / 0.175 ns
   * - ADC B insertion / skew at ss
     - 2.427 / 0.097 ns
     - 2.553 / 0.214 ns
   * - APB insertion / skew at ss
     - 1.409 / 0.112 ns
     - 1.365 / 0.108 ns
   * - clock network slew, worst pin at ss / tt / ff
     - 0.402 / 0.255 / 0.196 ns
     - 0.314 / 0.207 / 0.160 ns
   * - setup WNS, worst scene
     - +1.082 ns
     - +0.531 ns (ADC B FIFO)
   * - hold WNS, worst scene
     - +0.094 ns
     - +0.049 ns
   * - hold buffers
     - 0.53%
     - 0.47% (368)
   * - cell area
     - 536,735 um2
     - 548,709 um2

Every tree meets the specification at every corner, and ``make backend-checks`` passes. The core
tree misses the block's own insertion aim by 0.27 ns and meets its skew aim. The tree of one build is
kept, since the old structure needs the aim sweep to meet 3.5 ns at all.

The netlist of stage 6 (``6_clock.v``, with the 793 clones) is equivalent to the RTL of 7a766ab
(the equivalence job of ``tools/``, strict, register by register, with copies of clock gates
allowed). The first run, without that allowance, ended inconclusive with 794 registers without a
partner, the clones' latches. The scan shift simulation passes on the routed netlist (16 chains).

Second round: gates as leaves of the tree
-----------------------------------------

The split left the tree above the gates deeper, and it was not the whole story. Of the 975 gates and
clones of the kept layout, the builder had sized 265 down to ``sdlclkp_1`` or ``sdlclkp_2`` and put a
buffer behind each, so 2,002 gated registers still sat one level behind their gate. We counted the
core tree's sinks above the gates (registers that no gate drives, gate and clone inputs, macro clock
pins) and the levels from the mux in each structure, built each once at stage 6 in build folder
``build/ct2`` (netlist and stages 1 to 5 of 63bf52a) and read it on estimated wires at ss as above.

.. list-table::
   :header-rows: 1

   * - structure (core tree)
     - sinks above the gates
     - cells above gates / above ungated registers
     - gated registers behind a buffer
     - core insertion / skew at ss, estimated
   * - kept of the first round (clones of 10 in 60 um, every clock)
     - 2,778 (1,892 + 870 + 16)
     - 6 to 8 / 8 to 9
     - 2,002
     - 3.601 / 0.435 ns
   * - clones of 16 in 80 um, core gates only
     - 2,519 (1,892 + 611 + 16)
     - 5 to 7 / 6 to 8
     - 3,234
     - 3.731 / 0.279 ns
   * - the same, gates and clones leaves of the tree
     - 2,519
     - 5 / 6 to 7
     - none (172 gates sized to ``sdlclkp_1``)
     - 3.663 / 0.389 ns
   * - the same, leaves held at ``sdlclkp_4``, leaf clusters of 16 in 80 um
     - 2,519
     - 6 / 7
     - none
     - 3.386 / 0.377 ns
   * - clones of 10 in 60 um, core only, held leaves, leaf clusters of 20 in 80 um
     - 2,778
     - 5 / 6
     - none
     - 3.352 / 0.270 ns
   * - clones of 8 in 60 um, every clock, held leaves, leaf clusters of 20 in 80 um (kept)
     - 2,814 (1,892 + 906 + 16)
     - 5 / 6
     - none
     - 3.325 / 0.261 ns

The count of sinks above the gates moved the depth little. Larger clones took 259 sinks away and
still gave a tree of the same depth, because the builder sized them down and buffered behind them.
What took two levels out was marking the split gates and their clones as leaves of the tree and holding
them at ``sdlclkp_4``, so that the gate stage replaces the leaf buffer. Then every gated and ungated
register sits six cells below the mux.

Fewer, larger clones are not open to us. With the gates held, the stage of a clone on estimated wires
fits 0.02 ns + 7.3 ps a load + 0.5 ps an um of half perimeter at tt, with up to 0.045 ns more on odd
clusters, and the clones of 16 in 80 um put 1,461 register clock pins over the sign-off's 0.15 ns at
tt (0.24 ns at worst). The SDC's 0.5 ns at ss would allow some 45 loads, but the sign-off's limit at
tt binds first. Clones of 10 in 60 um still left 49 pins over it (0.164 ns), and the ADC gates kept
whole left the ADC A tree at 3.007 ns, so the kept structure splits every clock's gates into clones
of eight loads within 60 um (831 clones, 906 gates and clones in the core tree). The builder's leaf
clusters of 20 loads within 80 um come from the same stage on a ``clkbuf_16``, about 95 fF at the slew
of a clone at tt and at the builder's aim at ss (0.163 ns).

Results of the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kept structure was routed once (``make BUILD=build/ct2 backend-gds``, six threads).

.. list-table::
   :header-rows: 1

   * - figure (routed, own extraction)
     - 7a3222b
     - second round
   * - core insertion at ss / tt / ff
     - 3.465 / 2.004 / 1.393 ns
     - 3.179 / 1.844 / 1.288 ns
   * - core skew at ss / tt / ff
     - 0.411 / 0.227 / 0.152 ns
     - 0.319 / 0.174 / 0.122 ns
   * - ADC A insertion / skew at ss
     - 2.392 / 0.175 ns
     - 2.272 / 0.165 ns
   * - ADC B insertion / skew at ss
     - 2.553 / 0.214 ns
     - 2.430 / 0.135 ns
   * - APB insertion / skew at ss
     - 1.365 / 0.108 ns
     - 1.581 / 0.174 ns
   * - clock network slew, worst pin at ss / tt / ff
     - 0.314 / 0.207 / 0.160 ns
     - 0.311 / 0.215 / 0.179 ns
   * - register clock pin slew at tt, worst
     - 0.115 ns
     - 0.148 ns
   * - setup WNS, worst scene
     - +0.531 ns (ADC B FIFO)
     - +0.569 ns (ADC A FIFO)
   * - hold WNS, worst scene
     - +0.049 ns
     - +0.047 ns
   * - hold buffers
     - 0.47% (368)
     - 0.53% (477)
   * - cell area
     - 548,709 um2
     - 564,918 um2

The core tree meets the block's aims of 3.2 ns and 0.45 ns at ss, by 0.021 ns and 0.131 ns, and every
tree meets the specification at every corner. ``make backend-checks`` passes. The latest register's
path is the trunk and mux (1.11 ns), five tree cells (1.52 ns) and the clone (0.55 ns), against seven
cells and a clone in the first round:

.. code-block:: text

    0.437    0.482 ^ core_clk_trunk_019954/X (sky130_fd_sc_hd__clkbuf_16)
    0.628    1.110 ^ u_core_clock_mux.mux/X (sky130_fd_sc_hd__mux2_8)
    0.227    1.337 v clkbuf_1_1_0__00523_/Y (sky130_fd_sc_hd__clkinv_16)
    0.196    1.533 ^ clkbuf_2_1_0__00523_/Y (sky130_fd_sc_hd__clkinv_16)
    0.413    1.946 ^ clkbuf_3_2_0__00523_/X (sky130_fd_sc_hd__clkbuf_8)
    0.340    2.286 v clkbuf_4_4__f__00523_/Y (sky130_fd_sc_hd__clkinv_16)
    0.339    2.626 ^ clkbuf_leaf_25__00523_/Y (sky130_fd_sc_hd__clkinv_8)
    0.552    3.177 ^ u_mtau.u_counters.u_swap_gate.gate_clone_11/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The netlist of stage 6 (831 clones) is equivalent to the RTL of 7a766ab (strict, register by
register, copies of clock gates allowed). A first run from a checkout whose working files already held
the restart control's new RTL ended inconclusive, with 1,289 registers without a partner, since its
reference was the new RTL; the proof was then run from an export of the committed tree. The scan shift
simulation passes on the routed netlist (16 chains).

Setup loss
~~~~~~~~~~

The worst setup paths of each clock at ss, on the routed layouts with their own extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - 63bf52a
     - 7a3222b
     - second round
   * - core_clk
     - +1.082 (CORDIC stage 4 to 5)
     - +0.778 (bank 1 scheduler to a history macro's address)
     - +0.633 (ADC A decimator weight to product)
   * - adc_a_clk
     - +1.182 (``adc_a_data[11]`` to the FIFO)
     - +0.576 (``adc_a_data[0]``)
     - +0.569 (``adc_a_data[5]``)
   * - adc_b_clk
     - +1.110 (``adc_b_data[5]``)
     - +0.531 (``adc_b_data[2]``)
     - +0.599 (``adc_b_data[1]``)
   * - pclk
     - +6.992
     - +6.868
     - +6.985

The ADC paths are the inputs, timed from the clock at the pin with 5.0 ns of maximum and 0 of minimum
input delay. Hold at ff then needs the data later than the ADC tree's arrival there, and the repair pads
each input with delay cells that take about 2.5 times as long at ss. In the first round the capture
clock at ss moved by 0.09 ns (14.642 to 14.729) while the padded data came 0.67 ns later (12.696 to
13.361, three delay cells and two ``clkdlybuf4s50`` against five and one). In the second round the
ADC A capture clock is where it was on 63bf52a (1.915 ns after the edge, against 1.919), and the data
still arrives 0.6 ns later. The ADC trees at ff moved by 0.01 to 0.07 ns in both rounds, so the loss at
the ADC inputs is the hold repair's padding, whose steps of a delay cell (about 0.45 ns at ff, 1.2 ns
at ss) follow small changes of the ff arrival, and not the clones or the tree at ss. In the core, the
worst paths are skew: the second round's worst launches at 3.064 ns behind a clone and captures at
2.644 ns, so 0.42 ns of skew works against it, 0.24 ns of which comes back as pessimism removal. The
specification's limit of setup at ss is met by 0.57 ns.

Second netlist
~~~~~~~~~~~~~~

The restart control's new registers (review cases C1 and C2, commit e469096) landed during the run, so
build folder ``build/ct2`` was rebuilt from synthesis with the kept structure (``make BUILD=build/ct2
backend-gds``, 2 min 45 s at six threads). The netlist has 7,134 registers and 186 clock gates, of
which 125 are split into 949 clones. The core tree has 2,944 sinks above the gates (1,906 registers
that no gate drives, 1,022 gates and clones, 16 macro clock pins), every register again six cells
below the mux, and no gated register behind a buffer.

.. list-table::
   :header-rows: 1

   * - figure (routed, own extraction)
     - RTL of 7a766ab
     - RTL of e469096
   * - core insertion / skew at ss
     - 3.179 / 0.319 ns
     - 3.110 / 0.357 ns
   * - core insertion / skew at tt
     - 1.844 / 0.174 ns
     - 1.807 / 0.198 ns
   * - core insertion / skew at ff
     - 1.288 / 0.122 ns
     - 1.262 / 0.140 ns
   * - ADC A, ADC B, APB insertion at ss
     - 2.272, 2.430, 1.581 ns
     - 2.196, 2.489, 1.534 ns
   * - register clock pin slew at tt, worst
     - 0.148 ns
     - 0.151 ns (8 pins over 0.15 ns)
   * - setup / hold WNS, worst scene
     - +0.569 / +0.047 ns
     - +0.679 / +0.106 ns
   * - hold buffers
     - 0.53%
     - 0.47%
   * - cell area
     - 564,918 um2
     - 583,713 um2

Both netlists meet the block's aims for the core tree at ss and the specification at every corner,
and ``make backend-checks`` passes on both. The second stage-6 netlist (949 clones) is equivalent to
the RTL of e469096 under the same check. On the second netlist eight register clock pins behind the
clones of the new record gates (``u_mtau.u_counters.g_record[1]``) read 0.1507 ns at tt, just over the
sign-off's limit of 0.15 ns.

Not checked
-----------

The sign-off's timing and clock checks were not run on any of these layouts, so its clock-pin slew at
tt and its latency figure are open. By our own extraction the worst register clock pin at tt takes
0.148 ns on the first netlist and 0.151 ns on the second, so the clone size leaves no margin to that
limit and may break it. Seven loads within 60 um, or a smaller span, would give some but was not
built. The scan shift was simulated on the first netlist's routed layout only. The figures on estimated wires rest on one
build each, so differences under 0.1 ns between them are within the builder's draw, and the core's
0.021 ns under the block's aim on the first netlist is within it too. The hold repair's padding at the
ADC inputs was not bounded by a change of the flow.

Clones of six loads within 50 um
--------------------------------

Commit fab705a cut the clones to six loads within 50 um, to take the eight pins of the second
netlist back under the sign-off's 0.15 ns at tt. By the fit above that takes about 0.025 ns off the
worst clone (two loads and 20 um of half perimeter). The rest of the structure is unchanged. The
layout of fab705a on the RTL of e469096 was built once and signed off (:doc:`signoff_closure`), and
the figures below are from the project's own checks in that run (``build/flow``, own extraction).
All 186 clock gates are split, into 1,279 clones, where eight loads within 60 um split 125 of them
into 949.

.. list-table::
   :header-rows: 1

   * - tree
     - ss, insertion / skew
     - tt, insertion / skew
     - ff, insertion / skew
   * - ``core_clk`` (6,546 sinks, 16 macro pins)
     - 3.193 / 0.317 ns
     - 1.865 / 0.174 ns
     - 1.309 / 0.119 ns
   * - ``adc_a_clk`` (258 sinks)
     - 2.237 / 0.149 ns
     - 1.246 / 0.081 ns
     - 0.857 / 0.059 ns
   * - ``adc_b_clk`` (258 sinks)
     - 2.520 / 0.170 ns
     - 1.411 / 0.096 ns
     - 0.974 / 0.070 ns
   * - ``pclk`` (94 sinks)
     - 1.462 / 0.117 ns
     - 0.776 / 0.054 ns
     - 0.522 / 0.040 ns
   * - ``scan_clk`` (7,156 sinks, no target)
     - 4.422 / 0.669 ns
     - 2.459 / 0.316 ns
     - 1.673 / 0.195 ns

Against the second netlist with clones of eight, the core tree at ss is 0.083 ns later (3.110 to
3.193 ns) and 0.040 ns less skewed (0.357 to 0.317 ns), and still meets the block's aims of 3.2 ns
and 0.45 ns, the insertion by 7 ps only. That is within the builder's draw, so the layout counts on
its 0.31 ns to the specification. At ss the ADC A tree moved from 2.196 to 2.237 ns, the ADC B tree
from 2.489 to 2.520 ns and the APB tree from 1.534 to 1.462 ns. Every tree meets the specification at every corner.

The worst register clock pin at tt now reads 0.1235 ns by our own extraction
(``u_mtau.u_counters.g_record[0].last_n[11]``, behind a clone of a record gate), against 0.151 ns
before, and 115.2 ps in the sign-off's clock check at the same pin, within its 0.15 ns. At ss and ff
the same pins read 0.200 and 0.092 ns by our own extraction. The worst clock network pin, a clone's
clock input, reads 0.322, 0.223 and 0.176 ns at ss, tt and ff, against the SDC's 0.5 ns.

This closes the open item above on the clock-pin slew at tt, with 35 ps of margin at the sign-off's
reading and 27 ps at ours. The core tree's insertion rose by 0.083 ns in this build, and the ADC
inputs kept their padding (setup +0.733 ns here, +0.843 ns at sign-off, at ``adc_b_data[3]``). Seven loads within
60 um were not built.
