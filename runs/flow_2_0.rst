Flow of release 2.0
===================

Release 2.0 is release 1.0's flow, from synthesis to GDS, on 2.0's copy of the sources
(``make r2-backend-gds``, 8 threads, into ``build/r2``). Each run below is a whole flow, since a
run took under three minutes. The slacks in the table are the flow's own, after its extraction at
the end of detailed routing, at func ss.

.. list-table::
   :header-rows: 1

   * - run
     - sources and settings
     - setup (ns)
     - hold (ns)
     - router markers
     - antenna nets
     - what the run showed
   * - 1
     - first patch: port 0 open after a write only, port 1 with its chip select only, scheduler
       gates without the reset
     - +1.427
     - +0.063
     - 3
     - 407
     - three met1 spacing markers between the keep-out's obstruction at x = 2,105.4 um and wires of
       ``u_cordic.stage[2]`` on cells placed flush with it; the router stops before its antenna
       pass while markers are left, so 407 nets kept their antenna faults
   * - 2
     - as 1, rows 1.38 um (three sites) short of the keep-out (``flow/settings_2.0.tcl``)
     - +1.243
     - +0.082
     - 0
     - 0
     - routed clean
   * - 3
     - the patch after the review: every port open in the cycle after an access and in reset, the
       reset in the scheduler's enables
     - +0.636
     - +0.057
     - 0
     - 0
     - the release layout

Release 1.0's rows had ended at the keep-out's edge too, with no cell flush against it by chance.
Its flow takes ``KEEPOUT_ROW_GAP`` at 0 and rebuilt its routed DEF and netlist byte for byte.

The release layout's sign-off run (``signoff run signoff/pcmp_2.toml``) gave setup +0.7171 ns at
func ss (goal +0.50 ns), +7.996 ns in the shift mode, and hold +0.0511 ns, a removal check at ff on
``u_fifo_b.overflow_gray[4]`` from FIFO B's write-side reset synchronizer. The worst setup end is
``u_mtau.g_bank[0].u_square.product23[14]``, inside the engine's square stage.

Power before routing
--------------------

``make r2-power-clocked`` takes the clocked database (``6_clock.odb``) as DEF, lets the sign-off's
power check simulate the workload on its netlist, and reads the activity with wires estimated from
the placement (the sign-off's check itself stops there: it finds no routed net to extract). On run
3 it gave 96.24 mW, with 7.09 mW in the macros by their Liberty and 25.49 mW in the clock network,
against the estimate's 96.9 mW and 24.5 mW. Its wires are the placement's estimate, 4.69 mW of
clock wire switching against 3.52 mW once extracted, so the clock network read over its bound
before routing and under it after. The routed figures are 94.90 mW at sign-off and 24.33 mW by
``make r2-clock-power-check``.

.. code-block:: text

   part (mW)                                       release 1.3   2.0 clocked   2.0 routed
   clock gates, internal and leakage                     4.317         4.229        4.227
   tree buffers and inverters                            2.956         2.995        2.998
   clock nets' switching, wire                           3.495         4.687        3.522
   clock nets' switching, pin loads                      4.557         4.634        4.635
   register clock pins, internal                         9.735         8.929        8.933
   clock network                                        25.076        25.491       24.331
   SRAM macros, Liberty (typical only)                  25.623         7.092        7.086
   other cells and register data                        17.246        15.656       15.527
   block, with 48 mW for the macros                    115.945        96.239       94.944

Gate enables
------------

``make r2-gate-enables`` times the enables of the 16 macro gates at func ss on the routed layout and
the sign-off's parasitics, with 5% OCV (design review P2). The worst is +1.148 ns, at
``u_mtau.hist0.u_clock1_gate``, from the odd bank's ``slot[0]``; all rest on the macros'
typical-only Liberty and are estimates.

What failed
-----------

The first sign-off run of the release layout failed two items of the gate-level runs, and the
``record`` check, since ``runs/signoff.csv`` had no row for 2.0 yet. The two items are the
restart-gap run from the all-ones start on both netlists, whose failure is the locked bench's own
sweep check (doc/verification.rst, Release 2.0); they stand in ``signoff/pending``. A first planted
fault named a bench run for the scheduler gates' missing reset, and no bench item failed on it, so
that fault now names the scheduler's unit testbench.

``make r2-equiv-1.2`` against release 1.2's RTL as it stands ended undecided: 96 points differed,
16 of them the macros' clock pins, which the gates change by design. Against 1.2's RTL with 2.0's
SRAM wrapper, with the clock gates compared as cells, it ended undecided on the scheduler's four
gates, which have no partner. With the gates taken as enables it proved the netlist equal (1,144
points).
