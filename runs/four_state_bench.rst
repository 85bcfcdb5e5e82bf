Whole bench in the four-state simulator
=======================================

The bench had last run in the four-state simulator on an earlier RTL, before the fixes that the first
bench runs led to. This run repeats it on the frozen RTL (7a766ab) with the
target ``make bench-four-state`` (rule in ``tools/``, commit cba609f): every run that ``design.json``
gives the sign-off, three at a time, with registers, SRAM models and the bench's logic variables
starting unknown. A run passes as the sign-off reads the bench, with ``BENCH PASS`` once, no
``BENCH FAIL`` and a clean exit.

Result
------

All 12 runs passed, and none printed an unknown at a checked output::

    PASS     2.0 s   0 unknown  +test=scenario +case=workload
    PASS     2.2 s   0 unknown  +test=resets +seed=1
    PASS    10.5 s   0 unknown  +test=counter,long_fill +seed=5 +limit_ns=6000000
    PASS     0.4 s   0 unknown  +test=apb_errors,capture +seed=9
    bench-four-state: 12 passed, 0 failed, logs in build/t1/bench_four_state

.. list-table::
   :header-rows: 1

   * - run
     - simulator seed
     - runs passed
     - time
   * - ``make bench-four-state``
     - 1
     - 12 of 12
     - 15.8 s wall, 23.6 s of runs (the model is built in the first)
   * - ``make bench-four-state BENCH4_SEED=2``
     - 2
     - 12 of 12
     - 24.8 s of runs
   * - ``make bench-four-state BENCH4_SEED=3``
     - 3
     - 12 of 12
     - 22.6 s of runs
   * - ``make bench-four-state-bad``
     - 1
     - ``backpressure`` fails, ``phase stream unknown (valid x data xxxxxxxx)`` from 236 ns
     - 12 s

The words, bins and indices agree with the references in every run. The logs differ from
Verilator's only where the bench searches the alignment of the first pair after a reset (the two
simulators order the edges of one time step differently, so ``resets`` starts at ADC index 16 here and
18 there) and in the workload's ``FIGURE cycles`` (56,208 against 56,219).

What was not checked
--------------------

The run covers the RTL only. Netlists in four states are left to the sign-off's gate-level runs,
which start from random values and from all ones rather than from unknown ones. The bad case plants
one fault (the output FIFO's count without reset), so it shows that an unknown phase stream fails a
run, not that every unknown does.
