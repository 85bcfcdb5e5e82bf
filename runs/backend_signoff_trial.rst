Sign-off trial of the routed layout
===================================

The routed layout of the previous run was given to the sign-off command with its placement, routing,
antenna, parasitics, corner, slack, clock and electrical checks (``--only``; the logic, function,
power, IR and deck checks were left out). Slack, clocks and routing passed, and three checks failed.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix
   * - antenna
     - ``clknet_leaf_232__00523_`` at ``hist3``'s ``clk0``: side-area ratio 1,722 on met4, limit 400
     - the leaf net ran 63 um on met4 into the macro pin; the router's own check counted the
       driver's diffusion and passed it
     - nets into macro inputs are kept to met1 to met3 up to their met4 pins (453 nets)
   * - electrical
     - ``scan_out[14]`` at 1.99 ns of slew (limit 0.5); ``penable``, ``psel`` and ``phs_ready`` with no
       buffer at the port
     - the stitch's ``scan_out`` buffers are held and stand by the chains' ends, far from the south
       pins; three inputs reached logic directly
     - input ports get buffers, repairs keep them, and held output drivers are released for repair
   * - parasitics
     - 546 nets without parasitics, all of the scan enable tree
     - the stitch names each tree net like its buffer, and the SPEF file reads the net as that instance
     - nets that carry an instance's name get ``_net`` appended
   * - electrical, second trial
     - 728 scan enable pins over 0.5 ns, worst ``u_dec_ai.u_phase_gate.gate/SCE`` at 1.04 ns
     - both modes hold ``scan_en`` constant, so the flow's timer reads no slew on the tree, and the
       moved clock gates lengthened its nets; the tree's buffers are held, so no repair could act
     - ``7_scan_enable.tcl`` frees ``scan_en``, repairs the tree on global routes (272 buffers
       added, 199 resized) and holds it again

With the scan enable tree free, the flow's timer read 0.99 ns at that pin, within 5% of the sign-off.
Before the fix the legal placement already had 305 pins over the limit, so the tree came from the
stitch over-long, and the moved gates made 496 of them.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - after the fixes
   * - sign-off checks run / passed
     - 8 / 5
     - 8 / 8
   * - setup slack, sign-off
     - +1.193 ns
     - +1.235 ns
   * - hold slack, sign-off
     - +0.093 ns
     - +0.069 ns
   * - core tree insertion at ss, layout's extraction
     - 3.466 ns
     - 3.479 ns
   * - cell area
     - 495,680 um2
     - 497,567 um2

The last trial's verdict line was ``SIGNOFF PARTIAL``, with placement, antenna, electrical,
parasitics, slack, corners, routing and clocks passed. The rest of the sign-off was not run.
