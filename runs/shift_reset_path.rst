Reset input path in shift mode
==============================

The worst setup path of the shift mode at ss is a reset input, ``core_rst_n`` to the D pin of the
core's alive synchronizer (``u_core_alive_sync.stage1``, an ``sdfstp_1`` in the APB domain). It
signed off at +8.394 ns on the layout of RTL freeze (63bf52a) and at +6.540 ns on the release 1.0
layout (fab705a), so it lost 1.85 ns between the two builds. This run traces where that time went.
No layout was changed.

How it was run
--------------

``scripts/path_stages.tcl`` lists the worst path from a port to a pin stage by stage in OpenROAD,
with the place of each cell and its distance from the last one. It was run on the released routed
DEF (``build/flow/8_route.def``) with ``constraints/shift.sdc`` and the sign-off's ss parasitics
(``build/signoff-full/parasitics/ss_100C_1v60.spef``), and reproduces the sign-off's figures exactly
(+6.5404 ns setup, and +6.5062 ns recovery to ``u_fifo_a.u_wr_reset_sync.stage2``). The sign-off
parasitics of the freeze layout are gone, so both routed layouts were also extracted with the
platform's own rules (``extract_parasitics`` with ``rcx_patterns.rules``) and compared on that
basis. Their legal placements (``5_legal.def``) were timed on the placement estimate
(``SPEF=estimate``). The run on the release layout was::

    P=$FLOW_HOME/platforms/sky130hd; V=build/h5/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8
    TECH_LEF=$P/lef/sky130_fd_sc_hd.tlef SC_LEF=$P/lef/sky130_fd_sc_hd_merged.lef PLATFORM_DIR=$P \
    SRAM_LEF=$V.lef SRAM_LIB=$V.lib LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    DEF=build/flow/8_route.def SPEF=build/signoff-full/parasitics/ss_100C_1v60.spef SDC=constraints/shift.sdc \
    FROM=core_rst_n TO='u_core_alive_sync.stage1*/D' OUT=build/h5/shift/release_route_signoff.tsv \
    openroad -no_init -no_splash -exit -threads 1 scripts/path_stages.tcl

The freeze layout is the one in ``build/hold/flow``, whose DEF has the hash that the RTL freeze
sign-off recorded.

The path
--------

The port sits on the north edge beside the PLL keep-out, at (2,045, 1,692). The signal runs south
for 950 um beside the core clock's trunk, in the corridor west of the keep-out, then west to the
core reset synchronizer at (1,555, 640), where it forks, and two inverters take it 480 um south to
the alive synchronizer at (1,444, 162). The sign-off's report of the release layout reads::

         1    0.0050    0.0450    0.0230    0.0230 v core_rst_n (in)
         1    0.0068    0.0912    0.1927    0.2157 v rebuffer107/X (sky130_fd_sc_hd__clkbuf_1)
         1    0.0299    0.0630    0.2535    0.4692 v load_slew27725/X (sky130_fd_sc_hd__buf_8)
         1    0.0068    0.0601    0.2631    0.7323 v load_slew19353/X (sky130_fd_sc_hd__buf_2)
         1    0.0299    0.0630    0.2384    0.9706 v load_slew27726/X (sky130_fd_sc_hd__buf_8)
         1    0.0088    0.0677    0.2719    1.2426 v rebuffer106/X (sky130_fd_sc_hd__buf_2)
         1    0.0464    0.0701    0.2606    1.5032 v load_slew27730/X (sky130_fd_sc_hd__buf_12)
       ...
         2    0.0463    0.1274    0.3462    4.3526 v load_slew19358/X (sky130_fd_sc_hd__buf_4)
         1    0.0515    0.2266    0.2549    4.6075 ^ rebuffer16377/Y (sky130_fd_sc_hd__inv_4)
         1    0.0445    0.1177    0.1980    4.8055 v rebuffer16378/Y (sky130_fd_sc_hd__inv_4)
                        0.1178    0.0028    4.8083 v u_core_alive_sync.stage1$_DFF_PP1_/D (sky130_fd_sc_hd__sdfstp_1)
                                 12.0000   12.0000   max_delay
                                 -0.6513   11.3487   library setup time
                                            6.5404   slack (MET)

There are 19 cells between the port and the D pin, each with a fanout of one up to the fork. Eight
of them stand within 6.1 um of the cell before them, mostly a larger buffer right behind a small one
(``load_slew27725``, a ``buf_8``, 3.5 um after the ``clkbuf_1`` ``rebuffer107``, for example), so
each adds a stage of about 0.25 ns and carries the signal nowhere.

.. list-table::
   :header-rows: 1

   * - part of the path
     - RTL freeze, own extraction
     - release 1.0, own extraction
     - release 1.0, sign-off parasitics
   * - port and its wire (ns)
     - 0.036
     - 0.022
     - 0.023
   * - buffers that carry the signal (ns)
     - 1.442 (6 cells)
     - 2.258 (9 cells)
     - 2.297 (9 cells)
   * - buffers within 10 um of the last cell (ns)
     - 1.028 (4 cells)
     - 2.011 (8 cells)
     - 2.033 (8 cells)
   * - inverter pair to the alive synchronizer (ns)
     - 0.377
     - 0.442
     - 0.453
   * - arrival at D (ns)
     - 2.886
     - 4.735
     - 4.808
   * - required, 12 ns less the setup time (ns)
     - 11.352
     - 11.349
     - 11.349
   * - slack (ns)
     - +8.466 (sign-off +8.394)
     - +6.613
     - +6.540
   * - length of the path, sum of the hops (um)
     - 2,117
     - 2,181
     - 2,181

On the same extraction the release path is 1.849 ns later, of which 0.98 ns is in the four extra
buffers beside other buffers and 0.82 ns in three more carrying stages over about the same length.
The inverter pair adds 0.07 ns.

Cause
-----

The port, its budget and its driver are the same in both layouts. Both SDCs give the reset ports no
input delay and bound them with ``set_max_delay 12.0 -ignore_clock_latency``, so the clock tree's
latency takes no part in the check, and the required time is 12 ns less the library setup time of
the ``sdfstp_1`` (0.651 ns against 0.648 ns). The modelled driver (``buf_4``) gives the port 0.02 to
0.04 ns in both. The reset synchronizer's scan bypass (``rst_n_out = stage2 | scan_mode``) lies
behind the synchronizer's flops and is on neither the setup path nor the recovery path. The whole
loss is in the buffer chain of the reset input.

The chain was built by the timing repair of stage 6, not by the placement. At legal placement both
builds had eight cells on this path and about the same delay on the placement estimate (2.45 ns at
freeze, 2.24 ns in the release build, 9.0 and 9.2 ns of slack). In the release build the five
port-side buffers were then ``buf_12`` and ``buf_6``. After stage 6 they are ``clkbuf_1`` and
``buf_2``, and a second buffer stands beside each (a ``buf_8`` or ``buf_12`` in four cases) to drive
the wire that the small cell no longer could. The stage's repair record lists eight new buffers on
this path under the setup repair (``load_slew27725`` to ``load_slew27753``), five beside the smaller
cells and three along the wire, and its slack table shows the shift mode's setup falling from +9.116
ns before the repair to +6.900 ns after it, while the freeze build's fell only from +8.892 to +8.796
ns. The global route stage then added an antenna buffer and one more repeater (``antbuf28845``,
``load_slew28651``).

The setup repair sizes every cell of the design for slack and area once a scene fails before the
repair (functional setup was at -0.233 ns on the estimate), paths that meet included. A reset path
bounded by 12 ns holds some 9 ns of slack there, so the repair is free to take its buffers down for
area and pay for it in delay. How many it takes is a draw of each build, three at RTL freeze
(``rebuffer122``, ``load_slew19203``, ``load_slew19194``) and five in the release build. The same
chain feeds the recovery paths of the FIFO reset synchronizers, which keep +6.506 ns at sign-off
(+9.404 ns at freeze on the own extraction).

What follows
------------

The path still meets its bound with 6.5 ns to spare, and no check is at risk. For a later build,
holding the reset ports' buffer chains from stage 6 on, as the scan enable tree is held after its
own repair, or keeping the setup repair to the cells of failing paths, should keep the 8 to 9 ns of
the placement. Neither was tried, since no layout change was asked. The functional mode times the
same path under the same bound, with the same +6.540 ns at ss, well above its own worst path.
