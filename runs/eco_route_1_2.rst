ECO route of release 1.2
========================

Release 1.2 brings the cones of five changed registers and gates (``u_regs.err``,
``u_regs.half_waiting``, the enable of ``u_regs.u_response_gate``, ``u_bridge.ack`` and
``u_bridge.waiting``) into the routed database of release 1.1. The import stage, run by the same
scripts as 1.1's with ``ECO=2``, added 36 cone cells, took 35 inputs from the database and rewired
10 pins. Each run below is ``make ECO=2 eco-route`` on 8 threads, about 70 s, with the stage's own
extraction in the slack columns. Release 1.1's routed stage read +0.389 ns at func ss, and its
sign-off +0.352 ns, on the path from ``u_apb.addr[5]`` to ``u_restart_gap.slot_number[23]``, through
the carry of the 32-bit slot counter that release 1.1 placed among held cells.

Cause
-----

The first route, with the stage as release 1.1 ran it, met timing but read +0.196 ns at func ss.
The new cones decode the address again, and took their inputs from the nets that already carry the
slowest paths of 1.1. Two nets on the worst path gained loads placed 55 um and more away:

.. code-block:: text

   release 1.1   2  0.006  0.115  0.715  ^ u_apb.addr[8]$_DFF_P_/Q (sdfxtp_1)
   release 1.2   3  0.015  0.240  0.814  ^ u_apb.addr[8]$_DFF_P_/Q (sdfxtp_1)
   release 1.1   3  0.031  0.091  0.174  ^ eco1_36936_/Y (inv_8)
   release 1.2   5  0.111  0.267  0.272  ^ eco1_36936_/Y (inv_8)

Between them the two loads cost about 0.33 ns on that path (+0.527 ns in 1.1, +0.196 ns in 1.2).
The new cones load every address bit and ``u_apb.write`` in the same way, and the repair may not
resize or move the held cells, so the fix had to keep the new loads off these nets rather than
repair one path.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func ss, stage
     - func ss, sign-off
     - note
   * - 1
     - the stage as for release 1.1
     - +0.196
     - not run
     - the two loads above
   * - 2
     - setup repair with a margin of 0.45 ns
     - +0.183
     - not run
     - the repair cannot touch held cells and buffered elsewhere; 2 pins over the slew limit, so the
       stage rejected the layout
   * - 3
     - new loads of a start net whose driver has under 1.0 ns of slack go behind a ``buf_2`` at the
       driver (24 nets)
     - +0.351
     - not run
     - the buffer's pin and wire now cost 20 to 50 ps on nets whose new load was near
   * - 4
     - as 3, judged by the old loads' slack, with 0.3 ns of room on the new loads and over 20 um
       away (22 nets)
     - +0.350
     - not run
     - ``u_apb.addr[2]`` now worst, through its own buffer and one on its inverted copy
   * - 5
     - as 4, but the new loads move to an old buffer on the net whose loads have 1.0 ns of slack,
       where there is one (6 of 22 nets)
     - +0.354
     - not run
     - worst on ``u_apb.addr[5]``, where a net that lost a swept gate was routed again longer
   * - 6
     - as 5, and the dead gates of the replaced cones stay in place (no start cell removed)
     - +0.356
     - +0.3405
     - kept
   * - 7
     - as 6, with 0.55 ns in place of 1.0 ns as the slack under which loads move (16 nets)
     - +0.374
     - +0.3373
     - the stage's extraction and the sign-off's disagree at this size of change

Run 6's settings are in ``flow/eco_settings_1.2.tcl``. With them the sign-off's worst func ss path is
again 1.1's, from ``u_apb.addr[5]`` to ``u_restart_gap.slot_number[23]``, 11 ps slower than in 1.1.
No cell on it changed. Its nets gained 3.8 fF in all in the sign-off's extraction, most on
``net24268`` (+1.6 fF), ``net27016`` (+1.3 fF) and ``net27147`` (+1.0 fF), which the detailed router
moved or passed with new wires, and ``net27017`` (-2.2 fF). The worst hold end, ``scan_in[0]`` to
``u_mtau.g_bank[0].u_bin.sum_value[3]``, reads 0.08 ps less than in 1.1 for the same reason on its
clock. Both stay under release 1.1's figures, and are listed as open.

Result
------

The kept layout is run 6's, rebuilt at commit f798355 with the committed patches, and its route
stage gave the same figures. The stage added 66 cells (36 of the cones, 15 ``isolate`` buffers, 15
``load_slew`` buffers of the slew repair, which also resized 3 of the isolate buffers to ``buf_4``),
removed none and moved none. The sign-off with ``--record`` printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 406 s
   OPEN  goals        7 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   SIGNOFF OPEN pcmp_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run 1 (stage)
     - release 1.2 (sign-off)
   * - setup, func ss (ns)
     - +0.3518
     - +0.196
     - +0.3405
   * - hold, worst (ns)
     - +0.093708
     - +0.061 (stage)
     - +0.093627
   * - cells added, nets rerouted
     - 1,834, 3,588
     - 59, 248 (stage)
     - 66, 340
   * - core tree at ss (ns), own check
     - 3.338, 0.436
     - not run
     - 3.342, 0.439
   * - clock network slew at ss (ns), own check
     - 0.426
     - not run
     - 0.429

Not checked: whether the router could keep the wires of the nets on 1.1's worst paths exactly. The
detailed router moved ``net27016``, ``net27017`` and ``eco1_net_02902_`` on the worst path although
none of their pins changed.
