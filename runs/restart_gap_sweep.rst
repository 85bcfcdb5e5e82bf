The restart-gap sweep
=====================

Release 2.0's sign-off stayed open on one bench run from the all-ones start,
``+test=backpressure,restart_gap,drop_numbering +seed=8``, on both netlists: all 24 trials of the
restart-gap sweep made one gap, and the bench's check that the sweep passed the cycle of a run's
first word failed. In 40 seeds of the restart-gap test alone from all ones the same check failed once
on 1.3's RTL (``+seed=35``) and once on 2.0's (``+seed=7``). This record traces those runs, gives the
cause, and records the change of the bench and the runs that show it.

The sweep (bench of commit 60408e5)
-----------------------------------

The task ``gap_sweep`` (``pcmp_bench_gaps.svh``) holds ADC B in reset, releases it when channel A is
4 to 7 samples into a slot of the grid, so that the run starts at the next slot, and computes the
slot's start as the release time plus 12.5 ns times (16 - place). Trial 0 measures when the run's
first word reaches the port after that slot start. Trials 1 to 24 apply a second ADC B reset from
11 ns after that measured time to 58 ns before it, in 3 ns steps. A stop before the first word
leaves the data path joins the first gap (one gap); a stop in the word's cycle or later lets the word
close the first gap, and the stop opens another (two gaps; interface, Where requests meet). The
bench's check wants both outcomes among the trials.

Trace, before any change
------------------------

``make sweep-trace`` makes instrumented copies of the bench of 60408e5 on 1.3's and 2.0's RTL
(``scripts/sweep_trace.py``). The bench prints each trial's release, its place in the slot and the
slot start it computed. A monitor in ``pcmp_tb`` prints, in each core cycle of the sweep, the data
path's stop (``datapath_clear``), the run's start at a slot, each pair passed, each word that leaves
the data path (``sample_valid``), each word taken at the port, ``phs_ready`` and
``RESTART_GAP.GAPS``. The copies are built as the sign-off's gate-level runs build the bench (every
register from a value) and run from all ones. On 2.0's final netlist, from the gate-level build of the
last sign-off run, only the bench's lines and the port's are printed.

In every run of the trace, each first word left the data path exactly 26 core cycles after its run's
16th pair passed (25 runs with a first word in each failing trace, 34 in the passing one). Where the
second stop came before the first word, the word's cycle is that 16th pair plus 26. The outcome that
the interface gives is then one gap for a stop before that cycle, two for a stop in it or later.

.. list-table:: Trial 0 and the trials' range (RTL, from all ones)
   :header-rows: 1

   * - run
     - trial 0: place, slot start error, first word measured
     - trials 1 to 24: places, stop minus word (cycles)
     - outcomes (design, rule)
   * - 2.0, whole run, ``+seed=8`` (fails)
     - 7, +87.5 ns, 463.9 ns (551.4 ns after the slot's first sample)
     - 4 (18 trials), 5 (6); -1 to -7
     - 24 one gap; the rule gives the same in every trial
   * - 2.0, ``+test=restart_gap +seed=7`` (fails)
     - 7, +87.5 ns, 466.2 ns (553.7 ns)
     - 4 (17), 5 (7); -1 to -7
     - 24 one gap; the same
   * - 1.3, ``+test=restart_gap +seed=35`` (fails)
     - 7, +87.5 ns, 466.3 ns (553.8 ns)
     - 4 (17), 5 (7); -1 to -7
     - 24 one gap; the same
   * - 1.3, whole run, ``+seed=8`` (passes)
     - 4, +50.0 ns, 515.7 ns (565.7 ns)
     - 4 (11), 5 (13); +3 to -2
     - 16 two gaps (stop minus word +3 to 0), 8 one gap (-1, -2); the same

``phs_ready`` did not change during any of these sweeps (the restart-gap test holds it high). The
trace of 2.0's final netlist at ``+seed=8`` shows the same places and the same measured time (463.9 ns)
as its RTL, and the same failure. The tables of every trial are in ``build/seeds/trace/*/table.txt``
after ``make sweep-trace``.

Finding: the design is right in every trial of the four traces, and the sweep missed the cycle.

- ``gap_sweep_release`` found the place in a ``forever`` loop with a timing control, left by
  ``break``, and computed the slot start from ``place`` after the loop. In the simulator that the
  project uses (Verilator 5.046), a local variable that such a loop assigns reads its value from
  before the loop once the loop has ended: every trial read place 0, so every slot start was the
  release plus 200 ns, late by 12.5 ns times the true place (50 to 87.5 ns).
  ``tests/cases/restart_gap_sweep/loop_local.sv`` shows it alone; ``make sweep-trace`` prints:

  .. code-block:: text

     forever loop left by break: place 0 read after the loop, idx 4
     do-while loop: place 4 read after the loop, idx 20

- Trial 0 calibrates with its own error. In the three failing runs trial 0 was released at place 7
  and most later trials at place 4, so every later trial's second reset came 37.5 ns (three ADC
  samples) earlier against its own first word than the sweep meant: the 69 ns window moved from
  three cycles after the word to seven before it, and no trial reached the word's cycle. Where
  trial 0 and the trials have the same place (1.3, ``+seed=8``), the window crosses it.
- Nothing in the design's behaviour differs between the releases here: 1.3's RTL fails the same way
  at ``+seed=35``.

The draw that moves a seed's stimulus
-------------------------------------

The bench drew all its stimulus (``phs_ready``'s stalls, the fractions of a period, the tests' own
values) from ``$urandom``, which in this simulator is one stream for every process of the
simulation. The SRAM model draws from it too: ``undefined_word()`` runs at every falling edge of a
port's clock without a read (and with a write). 1.3's ports clock in every core cycle; 2.0's gated
ports clock only around their accesses, so the model draws far less often and every later draw of
the bench returns other values. With the bench of 60408e5 on 1.3's and 2.0's RTL at ``+seed=8``,
a monitor of the phase port and of every APB transfer shows the two runs part at the first bench
draw after the macros run, the back-pressure test's first stall: ``phs_valid`` falls at 10,212.8 ns
on 1.3 and at 10,321.9 ns on 2.0. With the model's undefined reads taken from a stream of its own
(``--own-model-stream``), the two port traces are identical over the whole run (2,622 lines). The
model's undefined reads are this draw. Release 2.0's verification notes said before that a copy with
the model on a stream of its own still parted at the same place; that copy was not kept, and this run
shows the statement to be wrong.

The change (bench only)
-----------------------

In ``eco/tb.patch`` (releases 1.1 to 2.0) and ``eco/tb2.patch`` (1.2 to 2.0). ``tb/`` (release 1.0's
bench) and the run list are unchanged.

- ``gap_sweep_release`` finds the place in a ``do``-``while`` loop and fails if the place it read is
  not 4 to 7.
- The sweep holds ``phs_ready`` high (and puts the mode back after), and trial 0 fails if
  ``phs_ready`` was low in any cycle from the slot's first sample until the gap's registers were
  read.
- Every trial computes its own slot start. 40 trials (from 24) apply the second reset from 35 ns
  after the measured first word to 82 ns before it (from +11 to -58 ns), in 3 ns steps, nearly ten
  core cycles. The check that both outcomes were seen stays.
- New check: where a trial's first run left a word at the port, that word came within 37 ns (three
  core cycles) of the time that trial 0 measured. Each ADC clock's phase against the core clock moves
  a run's first word by up to a cycle, in trial 0 and in the trial alike. The review below measured
  offsets from -11.0 to +22.0 ns in 13 RTL runs of its scratch copies.
- The stimulus draws from three SplitMix64 streams of the bench's own, seeded from ``+seed`` and a
  stream number: ``phs_ready``'s stalls; the fractions of a period; all other draws of the tests,
  those of the register decode sweep included, whose address order was the queue's ``shuffle()``
  and is now a Fisher-Yates shuffle on that stream. ``$urandom`` is left to the SRAM model, seeded
  from ``+seed`` as before.

With the changed bench, 1.3's and 2.0's RTL give identical port traces in the run list's restart-gap
run at ``+seed=8`` (3,261 lines) and in its register decode run at ``+seed=9`` (11,185 lines), from
all ones (``make sweep-trace``, ``build/seeds/trace/ports-new*``).

A reader with no part in the change read every hunk of the bench's diff against the bench of 60408e5
(design review, bench change of the restart-gap sweep). It found no check, run, seed or range of
stimulus removed or narrowed; it found the ``shuffle()`` draw and the first tolerance of 25 ns, which
left 3 ns of margin on the run list's own seed 8. Both were changed before the runs below.

Runs of the changed bench
-------------------------

``make bench-seeds`` (``flow/bench_seeds.mk``, ``scripts/bench_seeds.py``) builds the bench as the
gate-level runs do and runs ``+test=backpressure,restart_gap,drop_numbering`` over many seeds.

.. code-block:: text

   bench-seeds-2.0    ones: 200 of 200 runs passed; random: 200 of 200
                      sweep one-gap trials 15 to 26, two-gap trials 14 to 25
   bench-seeds-1.3    ones: 200 of 200 runs passed; random: 200 of 200
                      sweep one-gap trials 15 to 26, two-gap trials 14 to 25
   bench-seeds-fault  gap_close_late on 2.0's RTL, seeds 1 to 50: ones 0 of 50 passed, random 0 of 50
   bench-seeds-old    the bench of 60408e5 fails 2.0's whole run at +seed=8 and the restart-gap test at
                      +seed=7, and 1.3's restart-gap test at +seed=35, each from all ones; on
                      gap_close_late it passes 2 of 100 runs (+seed=2 and +seed=10 from all ones)

The planted fault ``tests/cases/faults/gap_close_late_2_0.patch`` closes a gap one core cycle after
the word that closes it leaves the data path, with the word's number latched as before, so that only
a stop in the cycle of that word comes out differently: the gap closes and no new gap opens. In all
100 runs of the changed bench on it, the first failure is ``RESTART_GAP`` of a sweep trial. It is a
``[[fault]]`` of ``signoff/pcmp_2.toml`` and, with the copies' paths, of ``signoff/pcmp_eco1.toml``,
``pcmp_eco2.toml`` and ``pcmp_eco3.toml``, failing the run list's own restart-gap run (seed 8).

``make bench-seeds-netlists`` runs the seeds that failed before (7, 8 and 35), with the run list's
restart-gap run and with the restart-gap test alone, from all ones and from random starts, on both
of 2.0's netlists as the sign-off's gate-level runs built them (``build/signoff-r2/gatesim``, from
the sign-off run of the changed bench): all 24 runs passed, with 15 to 19 of the 40 trials making
two gaps. In that sign-off run all 24 gate-level runs of the run list passed, seed 8 from all ones
included.
