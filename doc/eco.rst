Functional ECO of release 1.1
=============================

Release 1.1 makes the gaps that a data path restart leaves in the east stream countable (design
review C7). The change keeps a fixed grid of word slots on channel A's samples, starts every run of
the data path at the start of a slot, and counts each gap in slots in the new register
``RESTART_GAP`` (:doc:`spec`, Slot grid and restart gaps). It is made as a functional ECO on the
routed database of release 1.0, so that the outline, pins and the placement of every cell of 1.0
stay as they are. The RTL of 1.0 (``rtl/``), its testbench (``tb/``), the flow's scripts and
``signoff/pcmp.toml`` are not changed, and ``make signoff`` still rebuilds and signs off 1.0 before
it builds the ECO.

Estimate
--------

We estimated the change from the RTL that it needs, before writing it. Synthesis keeps every
register, so the registers are exact and the cells are a guess from similar logic in the design.

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - cells (estimate)
   * - sample number within the slot (4 bits) and slot number (32 bits)
     - 36
     - 70
   * - word number (32 bits)
     - 32
     - 50
   * - the run's missed slots, taken at its start (32 bits, slot minus word number)
     - 32
     - 100
   * - ``GAP_WORD`` and ``GAP_MISSED`` (32 bits each), ``GAPS`` (3 bits), inexact flag and its copy,
       open flag, aligned flag
     - 71
     - 30
   * - overflow step of FIFO A (low bits of the count's change, no register)
     - 0
     - 20
   * - clock gates of the new registers
     - 0
     - 4
   * - read of ``RESTART_GAP``, ``GAP_WORD``, ``GAP_MISSED`` and ``STATE`` bit 7
     - 0
     - 150
   * - the NCO's input valid held back until the slot starts
     - 0
     - 5
   * - total
     - 171
     - about 600

The registers whose next state changes are the new ones, the core registers' read data and error
response (``u_regs.rdata``, ``u_regs.err``), the NCO's table valid and the enable of its clock
gate. The read data's fan-in is the whole read multiplexer of the core registers, so the ECO brings
that cone in afresh from the new netlist (about 700 cells by the unit's size) and sweeps the old one.

Targets
-------

The ECO's own targets follow from the estimate. They are goals of its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 2,500
     - about 600 new cells and 700 of the read cone, with room for the scan, clock and timing
       repairs of the new logic
   * - start cells moved
     - 0
     - the ECO places new cells around the existing ones, which stay locked
   * - nets rerouted
     - at most 4,000
     - the nets of the new and replaced cones and of their neighbours that the router must move
   * - every target of release 1.0
     - as in the specification's limits
     - the ECO layout is signed off against the same limits
