Runs
====

One row for each run of the layout flow that decided something, newest last. Slacks are at
ss_100C_1v60 with 5% OCV and the specification's uncertainty; hold is the worst of the three
corners. Figures through the SRAM macros rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`trial_placement`
     - 4bcc35e
     - legal placement, ideal clocks
     - +0.050 (core_clk)
     - 0
     - not timed
     - not routed
     - not run
     - 504,973
