The bench's clock periods as run arguments
==========================================

The bench of releases 1.1 to 3.0 ran every clock at a period written into it: 12.5 ns for both ADC
clocks in ``pcmp_tb.sv`` and ``pcmp_bench_pkg.sv``, and times in nanoseconds for the restart-gap
sweep, the minimum resets, the sample time, the waits and the watchdog. Only the core clock came from
``+period_ns``. Release 4.0 runs the ADCs at 100 MS/s, so the bench had to take every period as a
run argument and derive its times from them. ``eco/tb3.patch`` (releases 1.2 to 3.0) and
``eco/tb3_1_1.patch`` (release 1.1) make that change after the existing bench patches, and
:doc:`../doc/verification` (Clock periods of the bench) lists what comes from which period.
``tb/`` of release 1.0 and the run lists did not change.

The change also fixed two listed weaknesses. The decode sweep's loop over pending swaps, a ``while``
loop that holds a ``break``, is a checked ``do``-``while`` loop now, and so are the two other loops
left by ``break`` whose locals the bench reads afterwards (the APB master's cycle count and the read
of the gap registers). The first-word check of the sweep now holds the second run of every trial to
the first trial's time as well, so the trials whose first run gave no word are checked too.

Logs before and after
---------------------

Each release's bench ran on its RTL and on both netlists from the three random starts and from all
ones, first with the bench before the change, then with the changed bench, and the logs were
compared with the simulator's own lines (``- ...``) taken out. The logs before the change of 2.0
come from ``signoff run signoff/pcmp_2.toml --only lock,design,bench,gatesim --out
build/signoff-old-r2``, in the build folder of a second checkout that held the change while it was made, as did the runs below named ``build/signoff-NAME``. Those of 1.1, 1.2, 1.3 and 3.0 are the working build's last whole sign-off
runs of each release: every input of those runs that the bench and the gate-level runs read (the
copies' RTL, bench and ``design.json``, the synthesized netlists and the routed DEFs) has the same
SHA-256 as the files here, and 2.0's repeated run reproduced that build's 96 gate-level logs line
for line.

The changed bench adds two kinds of line: ``clock periods: core 12.121 ns, ADC A 12.500 ns, ADC B
12.500 ns, pclk 20.000 ns, scan_clk 50.000 ns`` at the start of every run, and the range of the
second runs' first words in each restart-gap run. With those taken out, every log is the same as
before, line for line, so no printed figure and no verdict moved.

.. list-table::
   :header-rows: 1

   * - release
     - logs compared (RTL, synthesized, routed)
     - identical without the added lines
     - sweep at seed 8, every start and netlist
   * - 1.1
     - 12, 48, 48
     - 108 of 108
     - 25 trials one gap, 15 two; second runs -0.4 to +23.7 ns
   * - 1.2
     - 12, 48, 48
     - 108 of 108
     - the same
   * - 1.3
     - 12, 48, 48
     - 108 of 108
     - the same
   * - 2.0
     - 12, 48, 48
     - 108 of 108
     - the same
   * - 3.0
     - 12, 48, 48
     - 108 of 108
     - the same

Sign-off with the changed bench
-------------------------------

Each configuration ran with ``signoff run CONFIG -j 4 --only
lock,design,bench,gatesim,coverage,mutants,faults --out build/signoff-NAME``, one at a time, with
other jobs on the machine. Every item's text is the one of the working build's run before the change.

.. code-block:: text

   SIGNOFF PARTIAL pcmp_eco1 (not signed off): 7 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL pcmp_eco2 (not signed off): 7 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL pcmp_eco3 (not signed off): 7 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL pcmp_2 (not signed off): 7 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL pcmp_3 (not signed off): 7 passed; not run: size, equiv, rtl, ...

Release 1.2's listed goals (setup and hold against 1.1) are not among these checks, so its run passed
all seven.

.. list-table::
   :header-rows: 1

   * - release
     - bench (runs together)
     - gate-level
     - coverage, lines and branches
     - mutants
     - faults
     - whole run
   * - 1.1
     - 19 of 19 (32.2 s)
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 1 of 1
     - 1,158 s
   * - 1.2
     - 19 of 19 (53.4 s)
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 2 of 2
     - 1,654 s
   * - 1.3
     - 19 of 19 (29.5 s)
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 2 of 2
     - 1,253 s
   * - 2.0
     - 19 of 19 (47.5 s)
     - 24 of 24
     - 99.28%, 98.72%
     - 29 of 30, 20 of 20
     - 6 of 6
     - 1,953 s
   * - 3.0
     - 19 of 19 (58.1 s)
     - 24 of 24
     - 99.28%, 98.72%
     - 29 of 30, 20 of 20
     - 6 of 6
     - 2,058 s

A last comment of the patch changed after the runs of 2.0, 3.0 and 1.2, so their bench ran once more
with the final copies (``--only lock,design,bench``), and its 24 logs were the same as in the whole
runs. 1.1 and 1.3 ran with the final copies throughout.

The figures that ``runs/signoff.csv`` holds for these checks (``bench_throughput_pct``,
``bench_fifo_overflows``, ``bench_cycles``) came out as recorded. No run used ``--record``.

The new check of the second runs
--------------------------------

Over 50 seeds from all ones and 50 from random starts on 2.0's RTL (``scripts/bench_seeds.py``,
``+test=backpressure,restart_gap,drop_numbering``) every run passed, and the second runs' first words
lay from -23.5 to +24.0 ns of the first trial's time, against the tolerance of 37 ns. At 4.0's clocks
25 seeds from each start passed, from -17.4 to +17.4 ns against 29.6 ns.

The check was seen to fail on the fault that the run record "The restart-gap sweep" traced: in a
scratch copy of the changed bench, ``gap_sweep_release`` found its place in the slot with the old
``forever`` loop left by ``break`` again, so every slot start read place 0. Seeds 1, 2, 3 and 8 from
both starts all failed. At seeds 1 and 8 each of the 40 failures was the new check, and the first
run's check found nothing, because trial 0 and the trials shared the same error::

   BENCH FAIL 400033.0 ns: restart gap: gap 11 (second ADC B reset, trial 1): the second run's first word reached the port 68.5 ns from the time that the first trial measured
   BENCH FAIL: 40 failures

Release 4.0's clocks
--------------------

.. code-block:: text

   signoff run signoff/pcmp_4_bench.toml -j 4 --only design,bench --out build/signoff-bench-4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 32 s
   figures: bench_throughput_pct=100 bench_fifo_overflows=0 bench_cycles=60237

   signoff run signoff/pcmp_4_bench.toml -D clocks=slow-core -j 4 --only design,bench --out build/signoff-bench-4-slow-core
   FAIL  bench        0 of 1 items passed, 24 s
   SIGNOFF FAIL pcmp_4_bench (not signed off): 1 passed; failed: bench; ...
   r4-bench-slow-core-bad: PASS (the workload failed with 1887 FIFO overflows at 97.12% throughput)

.. list-table::
   :header-rows: 1

   * - run
     - clocks (core, ADC, pclk, scan_clk)
     - verdict
     - throughput, FIFO overflows
     - bench check (runs together)
   * - 2.0's bench, ``--only lock,design,bench``
     - 12.121, 12.5, 20, 50 ns
     - 12 runs pass
     - 100%, 0
     - 36 s (41.4 s); 50 s (53 s) on a busier machine
   * - ``make r4-bench``
     - 9.697, 10.0, 20, 50 ns
     - 12 runs pass
     - 100%, 0
     - 32 s (33.5 s); 52 s (58 s) on a busier machine
   * - ``make r4-bench-slow-core-bad``
     - 10.3, 10.0, 20, 50 ns, workload alone
     - fails, as it must
     - 97.12%, 1,887
     - 24 s (3.5 s, one run); the build is most of it

What failed or went unchecked
-----------------------------

- The waits before a poll and the margins of the gap checks are bounds in core cycles, not
  calibrated: 60 ns until a gap is surely open, 100 ns for the old run's last words in a
  back-to-back case, 1 to 2 us before a restart or drain is polled. A release with a much longer
  pipeline fails them rather than passing, and 4.0's RTL was not there to try.
- The trial at 4.0's clocks ran 2.0's RTL, on design and bench only; no gate-level run, coverage or
  mutant ran at those clocks.
- The bench's runs still take up to 58 s together on a loaded machine, over the 40 s of the
  sign-off's guide (29.5 to 58.1 s in the five runs above, 42.9 to 57.8 s before the change).
- The 4.0 trial's clock items read 9.698 ns for the core, since the simulator's 1 ps step rounds the
  half period; the sign-off's 1% allows it.
- ``make sweep-trace`` and ``make ci`` were not run whole. The trace script was changed to find the
  sweep's slot start under either name of the ADC period, and it instruments the changed bench.
- A period argument other than the five listed is not known to the bench, and the two ADC periods
  apart from each other were not run.

After the review
----------------

The review (design review, B6 to B14) ran the scenario run at 4.0's clocks over more seeds and found
that the lost-response restart case failed 2.0's RTL on seeds 3, 4, 6 and 7 of 1 to 8: it cut
``presetn`` one pclk cycle before the length of an earlier CONTROL write, and at 4.0's clocks the
RESTART write can be a cycle shorter. The case now retries (commit d1c2b72). A write that ends
before the cut asks for a plain restart, which is let finish, with its sticky bit cleared, and the
cut comes a cycle earlier, three attempts at most.

.. code-block:: text

   scripts/bench_seeds.py --design build/r4/bench-4.0/design.json --seeds 1-16 --starts ones
       --plusargs "+test=scenario +case=restart,two_resets,restart_retry,slot_grid ..."
   the bench before the fix (1 to 8):   ones: 4 of 8 runs passed
                                        BENCH FAIL 760078.0 ns: case restart_retry: presetn did not take the response of the RESTART write away
   the bench after the fix (1 to 16):   ones: 16 of 16 runs passed

   signoff run signoff/pcmp_2.toml -j 4 --only lock,design,bench       12 RTL logs, 0 differ from the change's
   signoff run signoff/pcmp_eco1.toml -j 4 --only lock,design,bench    12 RTL logs, 0 differ from the change's

At today's clocks the first cut always takes the response away, so the new branch is not taken and
the logs are the change's. For 2.0 the sign-off's function checks ran again after the fix and passed
(``signoff run signoff/pcmp_2.toml -j 4 --only lock,design,bench,gatesim,coverage,mutants,faults``:
7 passed, gatesim 24 of 24, mutants 2 of 2, faults 6 of 6, ``bench_cycles=56712``). For 1.2, 1.3
and 3.0 they were not run again; 3.0 shares 2.0's copy of the bench, and 1.2 and 1.3 take the same
patch.

``make r4-bench`` now requires each run's log to show the periods of the 4.0 limits (``clock
periods: core 9.697 ns, ADC A 10.000 ns, ADC B 10.000 ns, pclk 20.000 ns, scan_clk 50.000 ns``),
and the slow-core bad case requires the 10.3 ns core in the workload's log and a throughput over
96.5%, since 10.0 / 10.3 is 97.09%. Each new condition was seen to fail once: ``r4-bench`` with an
expected ADC A period of 12.5 ns, and the bad case on a description whose core stayed at 12.121 ns,
first on its periods line and then, with that line expected, on its throughput of 82.52%. B7, B8 and
B11 are listed, not fixed.
