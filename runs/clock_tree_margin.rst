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
(``tools/eqcheck/run.py``, strict, register by register, with copies of clock gates allowed). The
first run, without that allowance, ended inconclusive with 794 registers without a partner, the
clones' latches. The scan shift simulation passes on the routed netlist (16 chains).

Not checked
-----------

The sign-off's timing and clock checks were not run on this layout, so its clock-pin slew at tt
(0.15 ns at register pins) and its latency figure are open. The setup slack fell by 0.55 ns, and the worst
paths are now at the ADC FIFOs, whose gates were split too. Its cause was not traced. The structure was not
run on the netlist with the restart control's new registers. Other aims of the builder were not
tried, and the figures on estimated wires rest on one build each, so differences under 0.1 ns between
them are within the builder's draw.
