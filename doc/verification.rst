Verification
============

The top-level testbench (``tb/pcmp_tb.sv``) drives ``pcmp`` only at its ports and decides every
result from :doc:`spec` and :doc:`interface`. It is self-checking: each run ends with the line
``BENCH PASS`` or with one ``BENCH FAIL`` line per fault found, and a watchdog in simulated time
ends a run that hangs. The same sources run in Verilator (``--binary --timing``, as the sign-off
runs them) and in the four-state simulator (see ``tools/``).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/pcmp_tb.sv``
     - top module: the DUT, the clocks, the two ADC sources and their source in the capture mode,
       the copies of the DUT's inputs, the run's verdict and the watchdog
   * - ``tb/pcmp_tb_if.sv``
     - the port signals and the state of the two ADC sources
   * - ``tb/pcmp_bench_pkg.sv``
     - class ``pcmp_bench``: control of the ADC sources, ``phs_ready`` sink, east-port monitor, APB
       master, register checks and the ledger of words and engine events
   * - ``tb/pcmp_bench_tests.svh``
     - the runs, and the interpreter of the reference model's scenarios (``tests/cases``)
   * - ``tb/pcmp_tb_pkg.sv``
     - register map, ADC tone generator, and the data path and engine arithmetic of :doc:`spec`
   * - ``tb/pcmp_port_checks.sv``
     - assertions at the ports
   * - ``tb/run_bench.py``
     - builds the bench in Verilator and runs the runs that ``design.json`` lists

The bench procedures live in a class behind a virtual interface. Verilator inlines every task of a
module into its callers, and with the bench's tasks in the top module the generated C++ took more
than half an hour to compile; as class methods they compile in under a minute. Two Verilator
behaviours shape the top module. It does not wake the DUT's continuous assignments after a write
through a virtual interface, so the class writes a ``_drive`` copy of each input and a process of
the top module passes it on. It also wakes such processes only after the time step's NBA updates,
so the ADC clocks and samples, whose order within a time step matters, come from the top module
itself: each source presents sample i half a period before the edge that captures it.

How results are checked
~~~~~~~~~~~~~~~~~~~~~~~

Every word taken at the east port is kept, with the words that the engine took in its count order.
The bench starts and stops the engine, writes ``NCO_STEP`` and restarts the data path only while both
ADC clocks are stopped and the pipeline has drained, so the first pair after such a restart is
known exactly and the engine's samples line up with the east-port words one for one. The ADC clocks
stop only after whole edges, and every clock runs while its reset is asserted.

Two references check the results. The reference model's scenarios (``tests/cases``, see their
README) give the expected east-port words, indices and shadow bins, and the ``scenario`` runs replay
them step by step. The other runs use the bench's own arithmetic, written from :doc:`spec`: a data
path reference (NCO, mixers, decimators, CORDIC and unwrap) that turns the ADC samples driven into
the expected words, and an engine reference that replays the engine's samples with the restarts,
swaps and loads placed at the counts that the DUT reports in ``RESTART_COUNT`` and ``SWAP_COUNT``.
Both agree with the reference model on the same inputs (words for T = 1, 2 and 3, and bins across
the wrap of n with a swap and a restart). Resets are placed away from the ADC clock edges, because
the bench counts the edges after a reset's end and an edge at the same instant would leave it open
whether it counts. ``TAPS_PER_BRANCH`` cannot be seen at the ports, so each run takes the value (1, 2 or 3) whose
words match the words received from the fourth on, and holds every word to it.

Where the alignment cannot be predicted from the specification, the bench searches for it and says
so in its output:

- After an ADC reset or a host restart in mid-traffic, and after a core reset while the ADCs run,
  the first pair of the new run is unknown. The bench searches the ADC indices from the one at the
  reset to the one a few sample times after the restart ended, with the B index within two of the
  A index, for the pair whose words 3 to 10 match (the first three are the ones that the run's
  first pairs reach, and are compared afterwards with all the others), and then holds the whole run
  to it. A pair that contains a sample written before the third ADC edge after its reset fails.
- The new run's first word is the sample at ``RESTART_COUNT``. Words that the east port delivers
  after the last sample before the restart and ahead of the new run were inside the data path when
  the restart began; :doc:`spec` (Restarts, step 1) has them discarded, so each one is reported.
  After a core reset the run may start a few words late (the power-on restart of the ADC domains
  can cut the first run short); those words are only listed.
- Two changes of half written back to back inside a burst leave only the second boundary in
  ``SWAP_COUNT``. The bench tries every count between the burst sample and that boundary for the
  first one, and passes if one of them gives the shadow bins read.

Every index check also reads the shadow half's restart record (``RESTARTS``, ``FIRST_RESTART_*``
and ``LAST_RESTART_*``). In the bench's own runs the engine reference keeps both halves' records,
with the rule that a restart after no sample replaces the last one, and the record is compared
with it. In the scenarios the record is compared with the model, and the bench then does what the
host does: after each flip it works out the term count of every bin of the closed interval from
``SWAP_COUNT``, the record and the run carried in from earlier records (:doc:`spec`, Term counts),
and holds it to the model's count of the terms that each bin actually took. Where ``RESTARTS`` is
3 or more or ``FILL_KEPT`` is set, the bench checks that the model also calls the count inexact.

Runs
----

The runs that ``design.json`` gives the sign-off are listed below with what they check and which
finding of :doc:`design_review` they cover. A run that names two tests carries them out one after
the other, each from its own power-on reset.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - review
   * - ``+test=scenario +case=workload``
     - sustained workload of the reference model: 32,768 pairs at full rate, every east-port word, a
       swap and every shadow bin and index of both halves against the model; prints
       ``FIGURE throughput_pct`` (words times 16 times 100 over the pairs offered, after the drain)
       and ``FIGURE fifo_overflows`` (the two FIFO overflow counts read over APB)
     -
   * - ``+test=scenario +case=burst_2p28,burst_2p32,burst_2p36,keep_fill``
     - n loaded below 2^28, 2^32 and 2^36, a swap written while the engine works through the burst,
       shadow reads at once, then a swap back; words, bins and indices against the model. Then
       ``keep_fill``: starts that keep the fill counts until every bin of all 32 octaves holds
       terms, with the valid bits of each half seen set and then cleared (see Restart records and
       the fill test)
     - R1, R2, C2, C8, C11, C12
   * - ``+test=scenario +case=restart,two_resets,restart_retry``
     - host restart and ADC A reset between runs, engine stop and start; words, bins, restart indices
       and the restart flag against the model. Then ``two_resets`` (intervals with one, two, three
       and no restarts) and ``restart_retry`` (a ``RESTART`` written twice after a lost response,
       alone and during an ADC reset, and a stop, ADC reset and start): restart records,
       ``STATUS`` bit 6 and the host's term count against the model
     - R3, R9, C1, C9, C10, C13
   * - ``+test=resets``
     - the four resets together at their minimum lengths from the start state, then each alone in
       mid-traffic at its minimum length with an access in the first cycle after it ends, then all
       four together in mid-traffic; register values after a core reset, ``pslverr`` at once during
       it, bins reading zero after it, registers and stream unchanged by ``presetn``, restart index
       and flag of the shadow half after ADC resets
     - R9
   * - ``+test=preset_cycles``
     - ``presetn`` in each pclk cycle of a ``HALF`` write, the retry in the first cycle after it and
       a shadow read (all 256 bins in every fourth cycle and the last, octaves 0 and 1 otherwise); ``presetn`` in each cycle of a register write (the write happens whole or not
       at all); ``presetn`` while a shadow read and while a second change of half wait behind the
       swap of the longest burst, then a read of ``ID`` that must not take the stale acknowledge
     - R4
   * - ``+test=core_reset_cycles``
     - ``core_rst_n`` in each pclk cycle of a register write and of a read: the write is never carried
       out after the reset, the read returns ``ID`` or ``pslverr``, registers hold their reset values
     - R8
   * - ``+test=adc_reset_burst``
     - an ADC reset (A, B, then both) at its minimum length 0 to 7 ADC cycles after the longest burst
       reached the queue; the restart comes after the queued samples, no queue drop, bins against the
       engine reference
     - R3
   * - ``+test=swap_burst``
     - a swap inside the longest burst with every shadow bin read at once, two changes of half back
       to back inside a burst, shadow reads during a burst with no swap pending
     - R2
   * - ``+test=big_difference``
     - phase ramps up and down so that second differences pass 2^23 and reach the bins whole; an
       engine stop and start is a restart (fill counts cleared, indices latched, flag set)
     -
   * - ``+test=backpressure``
     - ``phs_ready`` low for 7 sample times three times without loss; a host restart and an ADC reset
       while a word is offered and ``phs_ready`` is low (the word holds); a stall of 20 sample times
       drops new words, counts them, keeps the order, and the engine still takes the dropped words
     -
   * - ``+test=apb_errors,capture``
     - ``pslverr`` for unmapped addresses (reading 0), read-only registers, bin words and ``N`` while
       the engine runs, with nothing changed; byte strobes; ``STATUS`` write-one-to-clear; FIFO
       overflow counts and bits when one ADC runs alone, cleared by that ADC's reset, with FIFO A
       filled a second time eight pairs later, where its read pointer has the other value of Gray
       bits 2 and 3. Then the capture mode (``scan_mode`` = 1, ``scan_en`` = 0) for 197 edges of
       ``scan_clk`` in the middle of a run, with both ADC ports driven on that clock: the number of
       words exact, and the words, indices and bins of the whole run against the references
     -
   * - ``+test=counter,long_fill``
     - bursts at 2^28 and 2^32 and the wrap at 2^36 with swaps just before and after the wrap;
       ``N``, ``COUNT`` (64 bits, across the wrap of n), swap and restart indices, bins. Then one
       interval of 18,432 samples from n = 0, long enough for the first terms of octave 10: every
       shadow bin after the swap that clears the other half, ``RESTART_COUNT`` of the restart that
       follows (18,432, bit 11 set), and both halves reading zero after a core reset
     - R1

Restart records and the fill test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three scenarios of the reference model cover the restart records and the starts that keep the fill
counts. Each is a case of its own, from its own power-on, in one of the scenario runs.

.. list-table::
   :header-rows: 1

   * - case
     - what it does
   * - ``two_resets``
     - Four intervals: the first start alone, an ADC A reset and an ADC B reset between runs (two
       restarts), a host restart and both ADC resets (three, so the host's count is inexact), and
       an interval with no restart that carries in the last reset's run, which began 12 words
       before it. In the last one the fill window of octave 0 straddles the flip, and the record
       shows the old indices, which the swap leaves alone.
   * - ``restart_retry``
     - Ones written to ``STATUS`` bits 5 to 0 must leave bit 6 set. Bit 6 is then cleared and
       ``CONTROL.RESTART`` written. ``presetn`` takes the response away one pclk cycle before
       ``pready``, when the acknowledge is already in the synchronizer, so the write has been
       carried out, and ``STATUS`` bit 6 or ``STATE`` bit 2 must show it. The length comes from a
       CONTROL write just before, and the interface fixes it only at the specified clocks, so at
       other clocks a RESTART write that ends before the cut is taken as a plain restart, let finish,
       and cut a cycle earlier, three attempts at most. The write is repeated at
       once, which makes a second restart with no sample between, and the record must count one.
       The same with ADC B held in reset joins both writes to its restart (``STATE`` bit 2 set and
       ``STATUS`` bit 6 still clear after the first). A stop, an ADC A reset, a load of n and a
       start leave one restart, at the start's n. Last, the engine is stopped and started with
       ``KEEP_FILL`` while it works through the burst at 2^32, and a host restart joins that start's
       restart: the fill counts are cleared and ``FILL_KEPT`` stays 0.
   * - ``keep_fill``
     - 200 ordinary starts (262 samples) write every history slot that the later differences
       read, then 36 starts that keep the fill counts, each at n = h * 2^31 with one word: 32 in
       half 0, two in half 1, then one in each half after the swap that cleared it. Every one of
       the four checks finds all 256 bins non-zero, so the valid bits of every octave are seen set
       in both halves, and the last two show each half's old sums gone.

The checks of ``two_resets`` and ``restart_retry`` read the bins of octaves 0 to 7, since the model
has no term above them (the generator checks this), and the host's count still covers all 256 bins.

The specification's fill test takes two samples a kept start (n = h * 2^31 - 1 and h * 2^31). One
sample does the same for octaves 1 to 31, keeps octave 0 in step with them, and leaves 522 slots
to write in step 1 instead of 530. ``slot_writes`` in ``model/scenarios.py`` finds those slots and
the starts that write them, and the model refuses any read of a slot that no sample wrote since the
core reset. The case also passed with every word of the SRAM model started at a random value, as
the gate-level runs start it (in a scratch copy of the model).

All 32 octaves thus take terms at the top level, and none rests on the engine's unit testbench for
its bins or valid bits. What the top level does not reach is part of the slot arithmetic of the
high octaves. At n = h * 2^31 octaves 0 to 26 always have j mod 32 = 0, so the differences of
octaves 11 to 26 are taken from that one position, and those of octaves 27 to 30 from j at
multiples of 16, 8, 4 and 2. The ordinary runs take differences at every position only up to octave
10 (``long_fill``). A fault in the read slots that shows at other positions of j in octaves 11 to 30
is therefore found by the engine's unit testbench (preloaded fill counts over consecutive updates)
and the model's slot tests alone. The write slots are reached at many positions, since step 1 writes
16 slots of each of these octaves.

Each new case was seen to fail on a fault forced in a scratch copy of the RTL or the bench, which
was not kept:

.. list-table::
   :header-rows: 1

   * - forced fault
     - case that failed
     - first failures
   * - ``set`` of the valid bits of octave 21, half 0, held at 0 (the place of survivor 27)
     - ``keep_fill``
     - check 0: bins 168 to 175 read 0
   * - ``clear`` of the valid bits of octave 20, half 0, held at 0 (the place of survivor 107)
     - ``keep_fill``
     - check 2: bins 160 to 167 hold the old sums plus the new term
   * - far history slot of octave 20 off by 4 in the scheduler
     - ``keep_fill``
     - check 0: bins 160 to 167 differ from the model
   * - the record counts a restart that follows no sample
     - ``restart_retry``
     - check 1: ``RESTARTS`` 2, the model 1
   * - the first restart rewritten at every restart
     - ``two_resets``, ``restart_retry``
     - ``FIRST_RESTART_N`` and ``FIRST_RESTART_COUNT``, then the host's count in 31 and 26 bins
   * - the active half's record shown instead of the shadow's
     - ``two_resets``, ``restart_retry``
     - check 0: ``RESTARTS`` 0, the model 1
   * - the bench's host count skips 2m - 1 updates, not 2m
     - ``two_resets``, ``restart_retry``
     - check 0: the host's count one above the model's in 21 and 17 bins
   * - ``FILL_KEPT`` set while a kept start's restart is in progress, not at its end (mutant 0 of
       the draw on the RTL of e469096, which survived before the last step of ``restart_retry``)
     - ``restart_retry``
     - check 4: ``FILL_KEPT`` 1, and the host's count called inexact
   * - a joining trigger leaves the kept start's fill counts alone
     - ``restart_retry``
     - check 4: bins 0 to 4 differ from the model
   * - any write of ``STATUS`` clears bit 6 (mutant 28 of that draw, which survived before the
       first step of ``restart_retry``)
     - ``restart_retry``
     - bit 6 reads 0 after ones were written to bits 5 to 0

The first two record faults also failed ``resets``, ``adc_reset_burst``, ``big_difference`` and
``backpressure`` through their index checks.

On the RTL of e469096 the sign-off's bench check passed all 12 runs in 31 s together
(``build/t2/signoff-mut2``, with the machine nearly idle; the same runs took 37 to 45 s while other
jobs shared it). Its gate-level check passed all 24 runs on the synthesized netlist and on the
routed netlist of that RTL, from three random starts and from all ones (``build/t2/signoff-gates``),
so ``keep_fill`` holds with the macros' random content there too.

Assertions at the ports
~~~~~~~~~~~~~~~~~~~~~~~

``tb/pcmp_port_checks.sv`` holds the checks that need no knowledge of the inside. The two
concurrent properties use the non-overlapping implication as the SVA overview describes it
(overview of immediate and concurrent assertions, sections 3.3 and 3.4). The reset and response
checks are immediate checks in clocked processes: they compare values at one instant, which is
what an immediate assertion is for, and the reset checks sample 1 ps after the reset's edge so
that they see the settled value rather than the value within the time step (the comparison of
immediate, deferred and concurrent assertions, sections 1 to 3).

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - offered word holds
     - ``phs_valid && !phs_ready |=> phs_valid && $stable(phs_data)``
   * - no word during a core reset
     - ``phs_valid`` is 0 whenever ``core_rst_n`` is 0
   * - no APB completion during ``presetn``
     - ``pready`` is 0 whenever ``presetn`` is 0
   * - known outputs
     - ``phs_valid``, ``pready``, ``pslverr`` and offered data are never unknown out of reset; read
       data is known when a read completes without error
   * - error with completion
     - ``pslverr`` only with ``pready``, and a read that ends with ``pslverr`` returns 0
   * - bench's own APB
     - a transfer holds address and direction until ``pready``; setup is followed by access

Unit testbenches
----------------

Each unit is also tested alone by a testbench in ``tests/units`` that drives its ports and checks
every output against arithmetic written into the bench, or, for the engine, against the reference
model's answers. Every bench ends with ``UNIT PASS`` or ``UNIT FAIL``, and each is also run once with
a planted wrong expectation that it must report. The benches run in Verilator, and the host interface
bench also runs in the four-state simulator. Four runners build and run them:

.. list-table::
   :header-rows: 1

   * - runner
     - testbenches
     - runs
   * - ``run_units.py``
     - ``sync``, ``adc_fifo``, ``nco``, ``mixer``, ``decimator`` (T = 1, 2 and 3), ``cordic``,
       ``phase_diff``
     - two seeds each, and for the NCO, decimators and phase difference also with the reset held
       low from time zero (37 runs)
   * - ``run_mtau.py``
     - ``mtau_square``, ``mtau_bin_bank``, ``mtau_engine``
     - two and three seeds, and 13 engine scenarios that ``mtau_engine_case.py`` writes from the
       reference model (21 runs)
   * - ``run.sh``
     - ``sram_model``, ``host_if``
     - one run of the SRAM model, and twelve of the host interface with three core clock periods,
       eleven from random registers and one from all ones (13 runs)
   * - ``units-four-state`` (rule in ``tools/``)
     - ``host_if``
     - five runs from unknown registers and ten with the host interface's modules started at random
       values, with the same core clock periods (15 runs)

``make units`` (``tests/units/units.mk``) runs the four runners side by side, each with one build
job, through ``tests/units/run_all.py``. It fails when a runner fails or prints no summary, and when a
testbench in the folder belongs to no runner, and it ends with the line ``N passed, N failed``. On 3
threads the 86 runs took 2 min 22 s of wall time on the RTL of e469096 (``build/h5/units``), set by
the data path runner, against 98 s for the engine, 90 s for the host interface in Verilator and 5 s
in four states. The host interface bench reads every word of the restart records,
``STATE.FILL_KEPT`` and the sticky ``STATUS`` bit 6, holds the records read-only and every address
from 0x07C up unmapped, and checks that ``CONTROL.KEEP_FILL`` is not stored and gives its request
only with a start.

Host interface bench from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench holds ``presetn`` and ``core_rst_n`` low from time zero. A reset that starts low has no
falling edge, so in simulation it acts only at the first edge of the clock behind it, and until then
the outputs of a random start state can hold anything. The bench's APB monitor, its check of unknown
outputs and the engine stub's own checks therefore start judging only once each reset has acted,
which the bench takes to be when the reset has been low at 8 rising edges of ``pclk``. That is the
minimum length of both resets in the interface specification (Resets), which covers the two-stage
synchronizers. From that edge on the checks stay on, through every later reset, since a reset in
mid-run asserts from a known state. The unknown-output checks therefore also hold during a reset,
not only after it.

Before this rule, 10 of the 12 Verilator runs failed from random registers, at the first ``pclk``
or core clock edge (``pready outside an access phase``, ``pslverr without pready``, ``KEEP_FILL
request outside the first cycle of RUN``, ``half changed while a swap is pending``), and so did 15
of 20 four-state runs with the modules started at random. With it, besides the runs of ``make units``,
40 more Verilator runs from random registers (bench seeds 1 to 40) and 30 four-state runs with the
modules started at random values (seeds 1 to 30) passed. A copy of the RTL without the reset of
``keep_fill``, which passed the runs from all-zero registers, fails the four-state run from unknown
registers with ``unknown core register control after core reset has acted`` at 155.5 ns, and 4 of
the 12 Verilator runs with ``KEEP_FILL request outside the first cycle of RUN``.

``make units-bad`` copies the RTL, the SRAM model, the reference model and ``tests/units`` to its
build folder and applies two planted faults: ``tests/cases/units_bad/nco_cosine_sign.patch`` (the
cosine takes the sine's sign, so it is wrong in the second and fourth quadrants) and
``tests/cases/units_bad/apb_pready_reset.patch`` (``presetn`` sets ``pready`` instead of clearing
it). It runs the NCO, SRAM model and host interface benches of the copy, the last in both
simulators. It passes only when the NCO bench fails, every Verilator run of the host interface bench
fails on ``pready``, every four-state run fails and reports ``pready during presetn``, and the SRAM
model bench passes beside them. It passed in 83 s. The four NCO runs failed, all 12 host interface
runs in Verilator stopped at 150 ns, the eighth ``pclk`` edge of ``presetn``, and all 15 four-state
runs failed. A copy with the NCO fault alone fails ``make units-bad``, since the host interface runs
then pass.

Results
-------

The figures below are from the whole sign-off run on the layout of commit 63bf52a (RTL of 7a766ab),
which printed SIGNOFF PASS. The sign-off runs the bench in Verilator from all-zero registers, and
runs it again on the synthesized and the routed netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, 12 runs on the RTL
     - all pass, 22 s together (within the 40 s budget)
   * - gate-level runs, synthesized and routed netlists
     - 24 of 24 pass
   * - coverage, lines and branches
     - 99.2% (721 of 727) and 98.8% (325 of 329)
   * - mutants, all modules and control logic
     - 27 of 30 and 19 of 20 caught
   * - workload figures
     - ``throughput_pct`` 100, ``fifo_overflows`` 0, bins equal to the reference model

What no run reaches is the count of ``QUEUE_DROPS`` (no run fills the sample queue), the clamp of a
decimator's output to its range, and the saturation of a bin's sum. The first bench runs, on an earlier RTL, found
five faults: words lost after the power-on reset from an all-zero start, a data path disturbed by
stopping the engine, an ADC reset whose restart left the old run streaming, FIFO samples kept over
a host restart, and registers that a reset did not reach from a random start. Each was fixed in the
RTL or, for the FIFO case, in the specification, and the runs that showed them now pass.

Four-state run
~~~~~~~~~~~~~~

``make bench-four-state`` (the rule is in ``tools/``) runs every run of ``design.json`` in the
four-state simulator on the RTL of 7a766ab, three at a time. Registers, the SRAM models and the
bench's own logic variables start unknown, so an X that reaches a port shows in the port checks
(``phs_valid`` and offered data, ``pready``, ``pslverr``, read data) and in the comparisons, which
all use ``!==``. All 12 runs passed with no unknown at a checked output (``build/t1/bench_four_state``,
16 s of wall time), and again with the simulator's seeds 2 and 3. ``make bench-four-state-bad``
applies the bad case of ``xcheck`` and passes only when the ``backpressure`` run fails on an unknown
phase stream, which it did from 236 ns on.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - ``+test=scenario +case=workload``
     - pass, ``throughput_pct`` 100, ``fifo_overflows`` 0
     - 2.0
   * - ``+test=scenario +case=burst_2p28,burst_2p32,burst_2p36``
     - pass
     - 1.6
   * - ``+test=scenario +case=restart``
     - pass
     - 1.3
   * - ``+test=resets +seed=1``
     - pass
     - 2.2
   * - ``+test=preset_cycles +seed=2``
     - pass
     - 1.3
   * - ``+test=core_reset_cycles +seed=3``
     - pass
     - 0.5
   * - ``+test=adc_reset_burst +seed=4``
     - pass
     - 1.1
   * - ``+test=counter,long_fill +seed=5 +limit_ns=6000000``
     - pass
     - 10.5
   * - ``+test=swap_burst +seed=6``
     - pass
     - 1.6
   * - ``+test=big_difference +seed=7``
     - pass
     - 0.7
   * - ``+test=backpressure +seed=8``
     - pass
     - 0.4
   * - ``+test=apb_errors,capture +seed=9``
     - pass
     - 0.4

The two simulators order the events of one time step differently, so after a reset the first pair of
a run can start a few ADC samples apart (index 16 in the four-state run against 18 in Verilator in
``resets``), and the workload's ``FIGURE cycles`` is 56,208 against 56,219. The bench searches those
alignments, and every word and bin is then held to the references as in Verilator. The short reset
check (``make xcheck``, below) also passes on this RTL.

Sample queue depth
~~~~~~~~~~~~~~~~~~

No stimulus at the ports can fill the 16-entry sample queue, so ``QUEUE_DROPS`` is only ever checked
as zero. The argument compares the worst work that a bank can be given with the rate at which
samples arrive, and it covers every way in which a bank can be held back.

Samples arrive at most once every 16 core cycles. The core pops at most one pair of ADC samples a
cycle, a decimator gives one output per 16 pairs, and the CORDIC and the phase difference have a fixed
latency. Nothing at the ports changes that: with ADC clocks faster than the core, after a stall of
``core_clk`` alone (which stops the engine with the data path and leaves at most 16 pairs in each
FIFO), or in the capture mode where one clock runs everything, samples come exactly 16 cycles apart.
At the specified rates they come 16.5 cycles apart.

Sample n gives the even bank 8 (floor(tz/2) + 1) lag steps and the odd bank 8 ceil(tz/2) steps, or a
single cycle when n is odd. Over a long run that is 10.7 and 5.8 cycles a sample, and the longest
bursts give each bank 128 steps (tz of 32, 31 and, for the even bank, 30). A bank is held back only
in these ways:

.. list-table::
   :header-rows: 1

   * - cause
     - bound
   * - history ports taken by the other bank
     - A bank is refused only when it follows, and it always issues in the next cycle, when it leads.
       An exhaustive search of the arbiter's port rules (every lag, slot and phase of both banks) gives
       at most 4 refused cycles during one octave update of the other bank, and 5 with a stall inside it
   * - host shadow reads
     - One read is open at a time, and it stalls its bank only after 16 cycles of issued steps, so at
       most one stall in 17 cycles. Each costs its cycle and at most one more refusal
   * - a swap
     - No stall. A bank passes the boundary without waiting, and a shadow read that waits for the
       swap is held in the registers and never presented to a bank
   * - a restart
     - No samples are queued until it ends, which needs an empty queue. n keeps counting, so it adds
       no burst
   * - a load of n
     - Only while the engine is stopped and idle (``N`` answers ``pslverr`` while it is busy), and the
       start that follows is a restart, so every load begins with an empty queue and two bursts of tz
       30 or more never meet in one busy period
   * - a stall of ``core_clk`` alone, the data path's rate
     - Covered by the arrival bound above

For a sample to be dropped, one bank must have been busy from the start of its busy period at some
sample b without finishing sample d - 16 when sample d arrives. The M = d - b - 15 samples from b
then take it more than 16 (M + 15) cycles. Their cycles are at most 8 times the bank's octave updates
(at most ceil(M / 2^k) of octave k), plus the odd bank's single cycles, the refusals at 4 for each
octave update of the other bank in the window, and 2 for each host-read stall. That bound stays below
16 (M + 15) for every busy period of more than 49 samples (even bank) or 43 (odd bank), and for every
busy period of any length that holds no sample with tz of 21 or more. A drop could therefore only
come within 65 samples of a sample with tz of 21 or more.

Those windows were run in the engine's cycle model (``model/schedule.py``): 6,240 runs around the
bursts of tz 32 and 31 with every value of n[35:32] and of tz 21 to 30 with either value of the bit
above, each started 0, 1, 2, 3 or 64 samples before the burst from an idle engine (as after a load),
with samples every 16 cycles, every 16.5 and at random every 16 or 17, in both phases of the arbiter,
without host reads and with a new read as soon as the last one ends, on either bank or both in turn.
The peak was 10 entries, at n = 9 after the burst at the wrap of n (n = 0), started at the burst,
with samples every 16 cycles and no host reads. No run dropped a sample. ``python3 tests/units/queue_bound.py`` prints these figures. The engine's unit bench
measures the RTL's own depth through the same bursts, and it is up to one entry above the model's
(10 against 9 at 16.5 cycles a sample, 10 against 10 at 16), so the RTL peaks at 11 at most, 5
entries short of full. The sweep tries these arrival patterns, not every one, and the model asks for
a host read in the cycle after the last one ends, faster than the registers can.

The survivors 10 and 30 of the mutant check therefore change nothing that the ports can show.
Survivor 10 (bit 3 of the odd read pointer stuck at 1 in the odd bank's full test) leaves the test
right whenever bit 3 is 1, and otherwise misses a full queue only when the odd bank is the one 16
samples behind. Survivor 30 (the drop event stuck at 0) loses the count and the restart of a drop.
Both need a full queue. The engine's unit bench fills the queue by offering a word every four cycles
(``overflow``), and it catches survivor 30 (the flood drops nothing and the engine does not restart)
but not survivor 10: the even bank has at least as much work as the odd bank for every sample, and
there it is the even bank that is 16 samples behind first. The ``queue_full`` scenario of that bench
forces one bank's stall input (far longer than a host read stalls it) until the queue is full on that
bank's side alone, with the held read pointer at each of its 16 positions, for the odd bank and then
the even one. In every cycle the bench holds both full flags, the drop event and each word that a
bank reads to counts of the words queued and of the samples each bank has passed, and each fill must
drop exactly one word, restart the engine at the n and count of that moment once the held bank has
drained, and leave the bins equal to the reference model's.

Not covered
-----------

- Bins of octave 11 and above take terms only after starts that keep the fill counts
  (``keep_fill``), whose differences join samples of different runs. An ordinary run would need
  2^(k+4) + 1 samples for the first term of octave k: 16,385 for octave 10 (the ``long_fill``
  test), 32,769 for octave 11 and 2^32 + 1 for octave 28. The positions of j that the kept starts
  do not reach are listed under Restart records and the fill test. The slot arithmetic of every
  octave across 2^32, 2^35 and the wrap is covered by the reference model's own tests.
- A start with ``KEEP_FILL`` that joins a restart already in progress (rather than one that a
  later trigger joins) is run only by the engine's unit testbench, and a second ADC reset before
  the first start after power-up by none. Writes of ones to the unused bits of ``CONTROL`` are not
  checked, but their read value of 0 is.
- Saturation of a bin (2^64 - 1) and the banks' saturation bits need about 100,000 words
  (``tests/cases/saturation``, about 20 ms of simulated time), too long for the sign-off's budget.
- Two updates of one bin closer than eight cycles apart do not occur at the ports (every octave
  update steps through its eight lags in order), so the forwarding of the bank pipeline is covered
  by the protocol model only (design review R5).
- A full sample queue cannot be provoked at the ports (the peak is 11 at most, see Sample queue
  depth), so ``QUEUE_DROPS`` is checked only as zero and as a register that a write sets.
- An ADC sample offered in the first or second edge after an ADC reset is not written; the runs see
  this only where the search finds the first pair of the new run.
- ``tests/cases/saturation`` is not among the runs (see above), and no run loads two swaps between
  reads of ``SWAP_COUNT`` except ``swap_burst``, which searches the first boundary.
- The sign-off's mutant check at RTL freeze caught 27 of the 30 mutants of its draw over all
  modules and 19 of the 20 in control logic. Two of its survivors, the set of the valid bits of
  octave 21 in half 0 and the clear of those of octave 20 in half 0, are now caught by
  ``keep_fill``. On the RTL of e469096, whose new lines move the draw by one place, the check with
  the present bench (``signoff run --only lock,design,bench,mutants``, ``build/t2/signoff-mut2``)
  caught 29 of 30 over all modules and 20 of 20 in control logic, after the two survivors of its
  first pass (``FILL_KEPT`` set during a kept start's restart, and a write of ``STATUS`` clearing
  bit 6) got the last steps of ``restart_retry``. The one that remains is the odd bank's full test
  in the sample queue (number 11), which no port stimulus reaches (see Sample queue depth). The
  drop event (survivor 30 at freeze) is no longer in the draw. Number 11 stays a survivor, since the
  mutant check runs the top-level bench only, but the engine unit bench's ``queue_full`` fails on its
  change and on the even bank's twin in a copy of the RTL (``build/qu``).
- ``scan_en`` is 0 in every run, and ``scan_mode`` is 1 only in the ``capture`` test. Shifting is
  covered by the scan shift check below.
- The capture test of release 1.0's bench can see an extra ``scan_clk`` edge while the capture mode
  ends, which duplicates a sample in some clock phases: 4 of 12 seeds of ``apb_errors,capture``
  failed with it on either RTL. The runs that the sign-off makes pass by their timing. The fix is in
  the bench of release 1.1 only, because ``tb/`` of release 1.0 is frozen.
- In releases 1.0 and 1.1, a write made while a swap is pending to any of the 63 addresses below
  0x800 other than 0x00C whose bits 6:2 equal 3 (0x08C, 0x10C or the unaligned 0x00D, for example),
  with ``pstrb`` bit 0 set and ``pwdata`` bit 0 different from ``HALF.ACTIVE``, waits like a write of
  ``HALF``, ends without ``pslverr`` and toggles ``HALF.ACTIVE``, which then equals ``pwdata`` bit 0
  (design review C22). The defect is in the core registers' decode. The top-level bench of 1.0 and
  1.1 does not catch it. The unit testbench of the register decode (``eco/register_decode_tb.sv``)
  fails on the RTL of 1.1 with 189 failures, three for each address, and passes on release 1.2,
  which fixes the decode. The RTL of 1.0 is frozen, and release 1.1 changes only what review case C7
  needs.

Own checks
----------

Two short checks stand beside the testbench. Each has a bad case that it must be seen to fail on,
and a make target that passes only when it does.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - bad case
   * - ``scan-shift``
     - shift through every chain of a stitched netlist
     - ``scan-shift-bad`` (``tests/cases/scan_shift_bad``)
   * - ``xcheck``
     - no unknown control output of the RTL after reset, in four states
     - ``xcheck-bad`` (``tests/cases/xcheck_bad``)

``scripts/scan_shift.py`` builds the netlist in Verilator with the kit's cell models
(``-DFUNCTIONAL``, ``primitives.v``) and the SRAM model of ``tb/models``, from a random start. It
holds ``scan_mode`` and ``scan_en`` at 1, every reset port inactive, and toggles ``scan_clk`` at
50 ns. Each chain gets its own pseudo-random stream at ``scan_in``, so that a crossed chain also
shows. At every falling edge the bench compares ``scan_out`` of each chain with the bit shifted in
exactly the chain's length in flops earlier (from ``build/flow/scan_chains.txt``, where a lockup latch
adds no cycle), and it compares every flop and every lockup latch of the list with the bit that its
place in the chain should hold. The second comparison is what finds two flops that change places,
because such a pair leaves the length unchanged. Each ``scan_out`` is checked for the 64 bits after
the longest chain has filled. ``SCAN_SHIFT_NETLIST`` selects the netlist (the placed
``build/flow/4_place.v`` by default, or the routed one). The flow names each ``scan_en`` buffer like
the net that it drives, which Verilator refuses, so the script renames those instances in its copy
of the netlist.

The bad case lists faults that the script plants in a copy of the netlist: a swap of two neighbouring
flops in chain 3 and a flop left out of chain 9. ``scan-shift-bad`` passes only when the simulation
ends and exactly those two chains fail.

A reset port has no effect while ``scan_mode`` is 1 (:doc:`interface`, Ports), so the shift must
also work with a reset port held low. The script's option ``--reset-low PORT`` holds one of
``core_rst_n``, ``presetn``, ``adc_a_rst_n`` and ``adc_b_rst_n`` low from time zero for the whole
shift. Given more than once, it runs the shift once for each port on the same build and fails if
any run fails, naming the chains that broke with each port. ``scan-shift-resets`` runs it for all
four ports. A reset synchronizer whose flops are cleared by the port itself holds them at 0, so
every chain that holds one of them fails. The own checks of releases 2.0 and 3.0 run the target
beside ``scan-shift`` on the routed netlist. Releases 1.0 to 1.3 keep synchronizers that clear
their flops from the port in scan mode, so their own checks do not run it. The target has no bad
case of its own. It was seen to fail on 2.0's routed netlist from before the repair of the reset
synchronizers, in exactly the chains that hold their flops (below).

The views check (``scripts/check_views.py``) requires every arc that a mode's hand-off SDC calls for.
In the shift mode of 2.0 and 3.0 ``presetn`` reaches no register, so their shift models have no arc
on it while release 1.0's shift constraints still bound it. Their make passes
``--idle-inputs shift:presetn``, which drops the arcs for that input and instead fails if the model
has any arc on it. On 2.0's repaired views the check fails without the option (``ports without the
setup arcs that the constraints call for: presetn`` in the three shift models) and with
``shift:core_rst_n`` in its place (``idle input core_rst_n has timing arcs``), and passes with it.

``xcheck`` runs ``tests/xcheck/pcmp_xcheck_tb.sv`` on the RTL in the four-state simulator (the rule
is in ``tools/``). The bench starts with every reset low and the clocks running, releases the resets
one after another, and from one ``pclk`` cycle after the last release samples ``phs_valid`` at every
``core_clk`` edge, ``pready`` and ``pslverr`` at every ``pclk`` edge, and the tied ``scan_out``. It then
asserts each reset alone, reads registers after each, and ends with a read that meets a core reset.
Any unknown sample fails the run, as does a read that gets no ``pready``. The bad case is a patch
that removes the reset of the output FIFO's waiting count, applied to a copy of ``rtl/`` under
``build/xcheck``, and ``xcheck-bad`` passes only when the run fails on ``phs_valid``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``scan-shift`` on the placed netlist (16 chains of 420 and 421 flops, six lockups)
     - pass, every chain and every listed flop and latch
     - 2 to 3 minutes, nearly all of it the simulator build
   * - ``scan-shift`` on a routed netlist of an earlier layout, with the chain list of that layout
     - pass (16 chains of 395 flops)
     - 2 minutes
   * - ``scan-shift-bad``
     - chains 3 and 9 fail (400 and 18,091 wrong bits), the other 14 pass
     - 2 minutes
   * - ``scan-shift`` on 2.0's routed netlist of 5793f73, before the repair of the reset
       synchronizers (16 chains of 458 flops)
     - pass
     - 2 minutes
   * - ``scan-shift-resets`` on the same netlist
     - fails with each port low: ``core_rst_n`` in chains 2, 5, 6 and 7, ``presetn`` in chain 0,
       ``adc_a_rst_n`` in chains 5 and 7, ``adc_b_rst_n`` in chains 2 and 6. These are the chains
       that hold the flops of the synchronizers that each port reaches, and the other chains pass.
     - 2 minutes, one build and four runs of under 1 second
   * - ``scan-shift-resets`` on a copy of that netlist with the reset pins of those 12 flops tied
       high
     - pass with each port low
     - 2 minutes
   * - ``xcheck``, seeds 1 to 3
     - pass, 866 core cycles checked, 33 words and 7 APB transfers
     - under 1 second
   * - ``xcheck-bad``
     - fails on ``phs_valid`` from the first sample on
     - under 1 second

The shift runs with zero cell delays, so it shows the connection and order of the chains and the
lockups' function, not hold margins, which are left to the shift mode's timing. A chain list that
does not belong to the netlist (a lockup name that the netlist lacks) stops the build, and the run
fails.

Release 1.1
-----------

Release 1.1 adds the slot grid and the gap registers (:doc:`spec`, Slot grid and restart gaps). Its
testbench is the one above with ``eco/tb.patch`` applied, which ``make eco-source`` does after the
RTL patch in the copy under ``build/eco1/src``, so ``tb/`` stays as released. The sign-off command
runs it with a configuration whose design is ``build/eco1/src/design.json``, and the copy's runs
are the twelve of ``design.json`` with ``slot_grid`` added to the third scenario run and the test
``restart_gap`` to the ``backpressure`` run.

What changes for the runs of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start of the data path now drops pairs until channel A is at the start of a slot, so the first
pair after a restart at a pause is no longer the one at the pause. The bench tries the 16 pairs from
the pause on, with the two channels at the distance at which they stopped, and holds the whole run
to the one whose words match. Runs after a restart in mid-traffic were searched already, and the
search window covers the drop. Every run that the bench places must then start a multiple of 16
samples of channel A after the first run since the core reset. An ADC A reset loses samples that
the block cannot number, so the run after it starts the grid afresh. This check applies to every
run of the bench.

The scenarios are read from ``tests/cases/release_1_1``, which the reference model writes for
release 1.1 (``tests/cases/README.rst``), and every check block compares ``STATE`` bit 7,
``RESTART_GAP``, ``GAP_WORD`` and ``GAP_MISSED`` with the model. The new scenario ``slot_grid`` has
runs that end inside a slot, restarts of every kind after them, two runs that lie wholly in the
drop and one that starts but gives no word. ``apb_errors`` takes 0x07C to 0x084 as read-only
registers and writes each byte lane of ``NCO_STEP``, ``QUEUE_DROPS`` and ``OUTPUT_DROPS`` alone.
``capture`` counts the words from the pairs offered after the start's drop.

The capture test also had a fault of its own, which release 1.0 never showed. The capture mode ends
only when ``scan_clk``, ``core_clk`` and ``pclk`` are low together, and while the bench waited for
that, a further rising edge of ``scan_clk`` could take the sample on the pins a second time. The
1.0 runs happened to see no such edge, but with the timing of the 1.1 runs 4 of 12 seeds of
``apb_errors,capture`` did, on the RTL of either release, and the words after the capture were one
pair off. The bench now takes a new sample at every edge in the capture mode and counts those that
pass while it ends.

The restart gap test
~~~~~~~~~~~~~~~~~~~~

``restart_gap`` restarts the data path while the ADC clocks run and words flow. After each gap it
reads the registers as a host does. It waits until ``RESTART_GAP.OPEN`` is 0, reads ``RESTART_GAP``,
``GAP_WORD`` and ``GAP_MISSED``, and reads ``RESTART_GAP`` again. The expected values come from the
ports alone. The power-up ends ADC A's reset 100 ns after the core reset, so the first sample that
the block numbers is the one at the third ADC A edge after it, and every index of channel A has a
known number. A run's first pair (from the searched segment) then gives the run's first slot, and
the east port's ledger gives the number of its first word, so ``GAP_WORD`` and ``GAP_MISSED`` (slot
minus word) are exact. Words that the output FIFO drops keep their numbers, and the bench adds
``OUTPUT_DROPS`` to the ledger's count. Each read of ``STATE`` bit 7 and of ``RESTART_GAP.OPEN`` that
lies wholly between a gap's opening and the time its first word reached the port must show it open,
and each one after that word and before the next trigger must show it closed.

.. list-table::
   :header-rows: 1

   * - gaps
     - restarts
     - the bench expects
   * - power-up
     - ADC B held in reset 0.5 to 1.2 us after ADC A, while the block numbers and drops ADC A's
       samples
     - ``RESTART_GAP`` 0x10 and the other two 0 before the first word, then ``GAPS`` 1, ``INEXACT``
       (ADC A was in reset), ``GAP_WORD`` 0 and the first run's slot in ``GAP_MISSED``
   * - host restart at a pause
     - ``CONTROL.RESTART`` with the ADC clocks stopped
     - the run starts at the next pair that begins a slot; exact values
   * - host restart, ADC B reset
     - one trigger each, in mid-traffic
     - exact values, and the registers of the gap before, with ``OPEN`` at 1, while the gap is open
   * - ADC A reset
     - one trigger
     - ``INEXACT``, and a ``GAP_MISSED`` that places the run so that ADC A lost at least the samples
       of the reset and its two edges after it, and at most 16 more (FIFO A's words)
   * - joined
     - a host restart while ADC B is held in reset; ADC A and ADC B resets that overlap
     - one gap each, exact for the first and ``INEXACT`` for the second
   * - back to back
     - host restart, then ADC B reset; ADC B reset, then ADC A reset; ADC A reset, then host
       restart. The second trigger follows the end of the first restart and comes before the first
       word of its run
     - one gap each, ``INEXACT`` for the last two. The bench fails the case if a word of the first
       run reached the port before the second trigger
   * - a stop in the cycle of a closing word
     - 40 trials of an ADC B reset released 4 to 7 samples into a slot and a second ADC B reset
       from 35 ns after the run's first word reaches the port to 82 ns before it, in steps of 3 ns,
       with the engine stopped (24 trials from 11 ns after to 58 ns before, until the bench change
       for the restart-gap sweep, below)
     - one gap while the stop comes before that word leaves the data path, and from then on two,
       the word closing the first. ``GAPS`` tells them apart, and the sweep must give both
   * - dropped words
     - a stall of ``phs_ready`` for 20 sample times, then a host restart
     - ``GAP_WORD`` counts the dropped words

In 1.1's sign-off run, with the bench of that release, the 36 groups of restarts close 46 gaps, so
``GAPS`` wraps five times, and the sweep's trials gave one gap 14 times and two gaps 10 times. After the back-to-back cases the bench
checks the indices, restart records and shadow bins against the engine reference, and at the end
every word of every run against the data path reference.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - on the RTL of release 1.1
     - with the 1.1 bench on ``rtl/``
   * - bench, 12 runs (``--only lock,design,bench``)
     - all pass, the runs 41 s in all on a shared machine
     - 8 fail
   * - mutants (``--only mutants``)
     - 29 of 30 over all modules (one more proved equivalent), 20 of 20 in control logic; the
       survivor is number 11 of release 1.0 (see Sample queue depth)
     - not run
   * - mutants, second draw (``--seed 2``)
     - 28 of 30 over all modules, 20 of 20 in control logic
     - not run
   * - coverage (``--only coverage``)
     - 99.3% of lines (817 of 823) and 99.0% of branches (380 of 384); the misses are those of
       release 1.0 (the count of ``QUEUE_DROPS``, a decimator's clamp, a bin's saturation)
     - not run

On ``rtl/`` the three scenario runs and ``apb_errors,capture`` fail at the first read of 0x07C
(``pslverr``), and ``resets``, ``core_reset_cycles``, ``adc_reset_burst`` and
``backpressure,restart_gap`` on the slot grid. The other four place no run after their first
restart at a pause, so the grid has nothing to compare. ``restart_gap`` alone reports 330 faults
there, among them these::

    restart gap: segment host restart starts at ADC A index 4047, off the slot grid of the runs before it (7 modulo 16)
    restart gap: gap 0 (power-up) RESTART_GAP is 0000000000000000, expected 0000000000000009
    restart gap: gap 0 (power-up): the run starts at ADC A index 3383, 94 samples after the first numbered (3289), not at a slot
    restart gap: gap 2 (host restart) GAP_WORD is 0000000000000000, expected 0000000000000025
    restart gap: gap 2 (host restart) GAP_MISSED is 0000000000000000, expected 000000000000000a
    restart gap: 71 reads of STATE bit 7 or RESTART_GAP.OPEN are wrong

The mutant check's first pass left one survivor in the new logic, the inverted closing term in the
start of a new gap, which only a back-to-back case that an ADC A reset opens shows. The case of an
ADC A reset followed by a host restart now catches it. A second draw (``--seed 2``) left the same
term stuck at 0, which only a stop in the cycle of a closing word shows, and two byte strobes held
at 1 (lane 3 of ``QUEUE_DROPS``, lane 1 of ``NCO_STEP``). The sweep and the one-lane writes now
catch all three. Its other two survivors, a clock gate's clock pin and the scan input of the
``pclk`` mux, are in logic of release 1.0 that no functional run reaches. The runs took 41 s in
all, just over the 40 s beyond which the sign-off notes that the gate-level and mutant runs grow
slow. Most of it is ``counter,long_fill`` (18 s), which took 22 s with the 1.0 bench on ``rtl/`` on
the same loaded machine, and ``restart_gap`` adds about 1 s.

Not covered in release 1.1:

- The samples that FIFO A held at an ADC A reset are bounded only by its 16 words, since the
  specification gives no smaller number. The runs saw 2 to 4.
- ``GAP_WORD`` and ``GAP_MISSED`` stay far below 2^32, and every gap spans a few slots. Their wrap
  and a gap longer than 2^32 slots are covered by the reference model's tests alone.
- Whether the first gap after power-up is inexact when ADC A leaves reset before the core is not
  checked. The other tests release ADC A first and do not read the gap registers.
- A gap that a FIFO A overflow shortens is not run. ``apb_errors`` overflows FIFO A only at a
  pause, and holds the runs after it to the grid.
- The gate-level and four-state runs of the 1.1 bench were not made here.

Release 1.2
-----------

Release 1.2 fixes the register decode (design review C22). Its testbench is release 1.1's with
``eco/tb2.patch`` applied after ``eco/tb.patch``, in the copy under ``build/eco2/src``, and its
configuration is ``signoff/pcmp_eco2.toml``. Two tests join existing runs, so the bench keeps twelve
runs: ``register_decode`` joins ``apb_errors,capture`` and ``drop_numbering`` joins
``backpressure,restart_gap``.

The register decode sweep
~~~~~~~~~~~~~~~~~~~~~~~~~

``register_decode`` takes every access's expected ``pslverr`` and read data from :doc:`interface`,
Registers, and keeps a model of the 34 register words. The model starts from the reset values and
the bench's own writes, takes the engine's counts at quiet points (which ``check_indices`` holds to
the engine reference), and masks in each state the bits that the specification lets change on their
own. A refused write carries data with every bit of its register inverted, so a write that lands on
``HALF`` by mistake always asks for the other half. The strobes rotate through all four lanes, one
lane, two, none and random.

The sweep covers each decode class of the address: both values of bit 11, bits 10:7 at zero, one
and another value, every value of bits 6:2 and of bits 1:0. In the bin space, where bits 10:7 are
part of the bin number, they are random.

.. list-table::
   :header-rows: 1

   * - state
     - accesses
     - read back
   * - idle, engine running
     - every class, read and write (1,024 accesses each)
     - every register after each 128 refused accesses and at the end
   * - swap pending
     - every class once, in windows of up to 10 writes that end with one shadow read or one
       ``HALF`` alias write. Swaps come from bursts at n = 2^32, and a window counts only if a read
       of ``HALF`` after it still shows ``PENDING``
     - every register after each window that ends with a ``HALF`` alias write, and ``ACTIVE`` after
       every window
   * - a write of ``HALF`` waiting, a shadow read waiting
     - the waiting access cut by ``presetn``, then one address for each value of bits 6:2
     - after each refused ``HALF`` alias access
   * - the first cycle after a core, ``presetn``, ADC A or ADC B reset
     - one reset for each access, one address for each value of bits 6:2
     - after each refused ``HALF`` alias access

A read-back of all 34 registers takes about 7 us, longer than a pending swap lasts, so the
swap-pending state cannot read back after every refused access. The idle and running sweeps read
back periodically, since a read-back after each alias access there added about 150 us of simulated
time to each. The pending state's shadow read does not prove that the swap was still pending when it
began.

``drop_numbering`` (review case C20) stops the ADC clocks and holds ``phs_ready`` low, offers
16 x (8 + D) pairs and expects exactly 8 words and ``OUTPUT_DROPS`` up by D. After each of three such
stalls a host restart follows, and ``GAP_WORD`` must equal the words received plus the dropped words
that the bench counted itself, never the block's ``OUTPUT_DROPS``. ``GAP_MISSED`` must equal the slot
minus that word number, and the kept words are compared with the data path reference. A planted
fault in a scratch copy, a word counter that skips dropped words, failed it with six lines.

The unit testbench ``register_decode`` (``eco/register_decode_tb.sv``, ``make ECO=2 eco-decode``)
wires the APB slave, the bridge, the core registers, the reset synchronizers and the swap unit as the
top level does, with stand-ins for the bin banks. It reads and writes all 4,096 addresses with random
data and strobes in six engine states (idle, running, ``RUN`` set before the engine runs, busy after
a stop, a restart in progress, a swap held pending), every address during a core reset, accesses on
either side of each reset's end, resets that cut a waiting write of ``HALF`` or a waiting shadow
read, writes in the cycle of an event, ``KEEP_FILL`` and repeated writes of ``HALF``. It takes about
20 s to build and 2 s to run, and ``make ECO=2 eco-decode-bad`` passes only when it fails on release
1.1's RTL. Both run in CI.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - on the RTL of release 1.2
     - on the RTL of release 1.1
   * - bench, 12 runs (``--only lock,design,bench``)
     - all pass, 33.5 s in all (33.4 s with the 1.1 bench under the same load)
     - ``apb_errors,capture,register_decode`` fails, the other 11 pass
   * - unit testbench ``register_decode``
     - passes, 57,909 accesses and 3,073 shadow reads
     - 189 failures in 57,972 accesses, three for each of the 63 addresses of C22
   * - mutants
     - 29 of 30 over all modules, 20 of 20 in control logic; the survivor is number 11 of
       release 1.0
     - not run
   * - coverage
     - 99.27% of lines and 98.96% of branches
     - not run
   * - fault ``old_half_decode`` (the sign-off's ``faults`` check)
     - the decode run fails on release 1.1's decode planted into the 1.2 copy
     -

On release 1.1's RTL the decode run gives 21 ``BENCH FAIL`` lines, among them these::

    BENCH FAIL 1096413.0 ns: swap pending, HALF alias: write of 08d (strobes 0101) ended without pslverr
    BENCH FAIL 1096773.0 ns: swap pending: HALF reads 00000200 once the swap is done, the wanted half is 1

Six are alias writes that ended without ``pslverr``, six a wrong ``HALF`` after the swap, and seven
the engine counts that the swap the host never asked for moved.

Not covered in release 1.2:

- An error access in the first cycle after either reset is swept at the top level for one address
  of each value of bits 6:2 only, and the transfer times of C27 were measured in a scratch copy of
  the unit testbench, not in a project test.
- A write of ``N`` in the first cycle of a restart (C32) and the read-back of ``N_HI`` after a write
  of it (C35) were checked in scratch testbenches only.
- The ``+decode_states`` and ``+decode_group`` plusargs of ``register_decode`` select parts of the
  sweep for debugging. No run uses them.

Release 1.3
-----------

Release 1.3 is a timing ECO and changes no RTL and no bench: its copy under ``build/eco3/src`` is
built from the same four patches as 1.2's, and ``tb/``, ``eco/tb.patch``, ``eco/tb2.patch`` and the
ECOs' unit testbenches are in the locked set. Its sign-off (``signoff/pcmp_eco3.toml``) runs the
bench, coverage, mutants and the gate-level runs on 1.3's copy and routed netlist, with the figures
of 1.2: 12 of 12 runs on the RTL, 24 of 24 at gate level, 99.27% of lines and 98.96% of branches,
29 of 30 and 20 of 20 mutants. Release 1.1's decode is planted into 1.3's own copy
(``tests/cases/faults/old_half_decode_1_3.patch``) and the decode sweep fails on it. A first sign-off
run planted it with 1.2's patch, which names 1.2's copy, so the bench did not see it and the faults
check failed (``SIGNOFF FAIL``, with the frozen list of all 359 free cells failing too). Its figures
were equal to those of the passing run, which wrote them again into ``runs/signoff.csv``.

What 1.3 changes is checked by the layout checks. ``make ECO=3 eco-import-equiv`` proves the imported
netlist equal to 1.2's RTL, and the sign-off's ``equiv`` and ``rtl`` checks prove the routed netlist,
with its moved, removed and resized cells, equal to the synthesis of 1.2's RTL and to the RTL.
``scripts/clock_slews.py --bound``, which ``make ECO=3 eco-margins`` uses, was seen to fail on its
planted case (``tests/cases/clock_slews_bound_bad``, part of ``make backend-check-bad`` in CI).

Release 2.0
-----------

Release 2.0 changes the RTL in two places: its copy under ``build/r2/src`` is built from 1.2's four
patches and the two power patches (``eco/power_sram.patch``, ``eco/power_scheduler.patch``). Its
sign-off (``signoff/pcmp_2.toml``) runs the bench, coverage, mutants and the gate-level runs on 2.0's
copy and netlists.

With the bench as it stood at 60408e5, 22 of the 24 gate-level runs passed. The two that failed were
the same run from an all-ones start on the synthesized and on the final netlist
(``+test=backpressure,restart_gap,drop_numbering +seed=8``): all 24 trials of the restart-gap sweep
made one gap, and the bench's own check that the sweep passed the cycle of a run's first word failed.
The cause was in the bench, not in the design (run record "The restart-gap sweep", ``make
sweep-trace``):

- The design matched the interface's rule (interface, Where requests meet) in every trial of the
  three failing runs and of a passing one.
- The sweep computed each slot's start from a place that the simulator read as 0 after a ``forever``
  loop left by ``break``, so the calibration trial's error differed from the later trials' whenever
  their places in the slot differed, and the sweep's window missed the word.
- A seed's stimulus moved between releases because the bench drew from ``$urandom``, one stream for
  the whole simulation, from which the SRAM model's undefined reads also draw; 2.0's gated macro
  clocks make far fewer of those. With the model on a stream of its own, 1.3's and 2.0's port traces
  are identical over the whole run. An earlier reading of this section said that such a copy still
  parted; that was wrong.

The bench changed for releases 1.1 to 2.0 (Bench change for the restart-gap sweep, below). With the
changed bench the RTL passes all 12 runs (19 of 19 items), and all 24 gate-level runs pass on both
netlists from three random starts and from all ones, in the sign-off run that gave ``SIGNOFF PASS
pcmp_2``. Coverage (99.28% of lines, 98.72% of branches) and mutants (29 of 30, 20 of 20) are those
of the first sign-off.

What the bench does not cover, and what covers it instead:

- The sign-off's mutant draw reached three of the new gates' enables: port 0 of ``hist2`` held open
  (set aside, since it equals an ungated port), ``accessed1`` of ``hist1`` held at 0 (set aside, since
  the model has no word line), and ``accessed0`` of ``hist1`` held at 1 (caught). It reached neither
  scheduler gate. Two planted faults in the sign-off configuration take a load cycle out of a gate's
  enable, ``sample_done`` from the ``sample_n`` gate and the chip select from every port 1 gate, and
  the bench fails on both.
- A core reset held from the first cycle with random start values (design review P1) is in no run
  of the bench. The planted fault that leaves the reset out of the scheduler's gates passed all 19
  bench items in a sign-off faults run. The unit testbench ``tests/r2/scheduler_reset_tb.sv``
  (``make r2-scheduler-reset``, eight seeds) covers it, fails on every seed with that fault
  (``make r2-scheduler-reset-bad``), and is the fault's check in the sign-off configuration.
- The word line that a stopped port clock would hold on (design review P3) is in no model. The unit
  testbench ``tests/r2/sram_gate_tb.sv`` (``make r2-sram-gate``, eight seeds, in CI) asserts the
  clock edges that it needs: one in every cycle with an access, in the cycle after every access and
  while the core reset is held, on both ports. It fails on every seed with the planted fault
  ``sram_gate_after_access``, the gates without the cycle after an access (``make
  r2-sram-gate-bad``), and is that fault's check in the sign-off configuration.
- A clear that reaches some of its sinks later than the stop register is in no run of the bench,
  whose RTL has no wire delays. The unit testbench ``tests/r2/restart_clear_tb.sv`` (``make
  r2-restart-clear``, eight seeds) gives those sinks the clear 1 ns late (Restarts with a late
  clear, below). It fails on every seed with the planted fault ``adc_reset_async_alive``, the read
  side's alive level taken from the ADC reset port without its synchronizer (``make
  r2-restart-clear-bad``), and is that fault's check in the sign-off configuration.

``make r2-equiv-1.2`` proves 2.0's synthesized netlist equal to release 1.2's RTL with 2.0's SRAM
wrapper, the scheduler's gates taken as enables (1,144 points, 62 s). The wrapper's own change, the
gated clock pins of the macros, is not proved: the check compares a macro at its pins, where the
clocks now differ by design. A first run against 1.2's RTL as it stands ended undecided for that
reason, with the 16 macro clock pins among the differing points, and a second with the gates
compared as cells left the scheduler's gated registers without partners. The sign-off's ``equiv``
and ``rtl`` checks prove 2.0's netlists equal to 2.0's RTL.

Restart after a FIFO overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.0's bench adds the test ``overflow_restart`` in ``eco/tb4.patch``, which is applied after
``eco/tb3.patch`` to 2.0's copy alone. Releases 1.1 to 1.3 keep their bench, and release 3.0 and the
4.0 study take the test with 2.0's copy. It restarts the data path ten times after a FIFO overflow
while both ADC clocks run, which is what the host must do after one (:doc:`interface`, Where requests
meet). The sign-off takes at most twelve runs and 2.0's ``design.json`` has twelve, so the test
follows ``adc_reset_burst`` in its run, ``+test=adc_reset_burst,overflow_restart +seed=4``, as
``restart_gap`` joined the ``backpressure`` run in release 1.1. The part of that run that
``adc_reset_burst`` prints is the same as in its own run before, line for line.

After its power-on reset and a first run from a pause, the test writes ``CONTROL.RESTART`` once in
normal operation, with both clocks running and the FIFOs nearly empty, and takes the timing of that
run's words as its reference. Each of the ten rounds then draws its own case.

.. list-table::
   :header-rows: 1

   * - step
     - the bench drives
     - the bench checks
   * - stop
     - ``adc_a_clk`` or ``adc_b_clk`` stops for 300 to 800 sample times
     - The other FIFO's overflow count has moved and its ``STATUS`` bit is set, so the case is made.
   * - both clocks
     - the stopped clock starts again at a random phase, and both run for 20 to 200 of its periods
     - Nothing, since the pairing is lost until the restart (:doc:`spec`, Pairing).
   * - restart
     - ``CONTROL.RESTART``, or a reset of the ADC whose clock stopped for 8 to 16 of its periods
       (100 to 200 ns), with the engine stopped and its queue empty
     -
   * - run
     - 24 sample times with both clocks running and ``phs_ready`` high
     - The count of the FIFO whose clock stopped keeps its value from before the restart, or 0 after
       its reset. The other count keeps its value from the end of the restart. ``STATUS`` bits 0 to
       3 stay clear once cleared. The run's first pair and the timing of its words are checked as
       below, and at the end every word of every run is compared with the data path reference and
       the slot grid.

The first pair is held to the rule of Pairing in :doc:`spec`. The bench logs the ADC edges from the
start of each restart, and for every moment between the restart's trigger and its end it takes the
first sample that each ADC writes after that moment, or the first that a write side takes after its
reset (the third edge after the reset ends). The run's B index minus its A index must be one of the
values that these moments give. A host restart leaves two values, one on each side of an edge, and an
ADC reset five or six, because the flush can come before or after the reset ADC writes again. For an
ADC reset the window opens two core cycles before the reset ends, because a flush keeps the samples
that the pointer synchronizer has not yet passed, and the first of them can have been written that
long before the release.

The FIFOs hold at most a few samples in normal operation (:doc:`spec`, Pairing). For every word of a
run the bench measures the time from the capture of the later sample of the word's sixteenth pair to
the word at the east port. No word of a round may come more than three periods of channel A
(37.5 ns) later than the latest word after the normal restart. Every time in the test follows the
run's clock periods, as in the rest of the bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=overflow_restart``, seeds 1 to 8
     - sign-off bench (``--only lock,design,bench``)
   * - 2.0's copy as released
     - Every seed fails, in all ten rounds of each. In 79 of the 80 rounds the words come 85 to 131 ns
       later than after the normal restart, so the FIFOs hold about 7 to 10 samples more. An overflow
       count rose after the restart in 10 rounds, the first pair broke the rule in 5, and words
       differed from the reference in 10. Four runs started off the slot grid, and one round's run
       was not placed at all (five more runs of that seed then lie off the grid, because the ADC A
       reset of the unplaced round would have set it afresh).
     - The run with ``overflow_restart`` fails. The other 11 runs pass, and their logs are those of
       the bench before the change.
   * - 2.0's copy with ``eco/repair_2_0.patch``
     - Every seed passes, and seeds 9 to 24 pass too. The latest word of a round came at most 23 ns
       later than after the normal restart.
     - All 12 runs pass (19 of 19 items).

On the copy as released the first failure of the sign-off run reads::

    BENCH FAIL 500533.0 ns: round 0 (ADC A stopped for 800 sample times, 188 samples together, ADC A reset for 11 cycles): words of the run reach the port up to 474.6 ns after their last pair, 107.0 ns later than after a normal restart, so the FIFOs hold more than 3 samples

Two bad cases were run once, at seed 1 on scratch copies of the bench with the repair, to see the
test's own checks fail. With every stop cut to the two register reads that follow it, the check
that the other FIFO overflowed failed in all ten rounds. With the edge log switched off, the count
of words with a known latency failed after the normal restart and in all ten rounds.

Not covered by the test:

- The engine stays stopped through every round, so the test compares words and not bins. The bins of
  a run come from its words, which the other runs check against the engine reference.
- The count of the FIFO that overflowed is held only from the end of the restart, because it drops
  samples until the restart has emptied it. A drop right after the flush shows only in the first
  pair and the words, which caught it on the copy as released.
- The two ADC clocks have the same period in every run. The run line was simulated once on each copy
  with 4.0's clock arguments (not through ``make r4-bench``), and it failed as released and passed
  with the repair.
- The stop lasts the drawn number of sample times plus two register reads, about 0.5 us.
- The gate-level runs, coverage, mutants and the planted faults were not run with the test. The
  test alone took 5 to 10 s of wall time on a machine shared with other jobs. Its run took 6.5 s as
  released and 6.1 s with the repair in the last two sign-off runs, where all runs took 59 and 49 s
  together, against 1.3 s for ``adc_reset_burst`` alone and 47 s for all runs before the change.

First gap after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.0's bench adds the test ``core_reset_gap`` in ``eco/tb5.patch``, which is applied after
``eco/tb4.patch``. It joins the shortest run, ``+test=core_reset_cycles,core_reset_gap +seed=3``, so
the bench keeps twelve runs, and the part of that run that ``core_reset_cycles`` prints is the same
as in its own run before, line for line. The test holds the first gap after a core reset to
:doc:`spec` (Slot grid and restart gaps). ADC A's domain is in reset in a cycle after the core reset
has ended only when ADC A's reset ends after the core reset, so only then may that gap have
``RESTART_GAP.INEXACT`` set.

After its power-on reset and a first run from a pause, which decides ``TAPS_PER_BRANCH``, the test
makes ten core resets in mid-traffic. Before each one the data path has run for 2 to 6 sample times
with its gap closed, both ADC clocks running and ``phs_ready`` high, and the reset starts at a drawn
point of that traffic. It ends away from the ADC edges, a drawn 0 to 31 periods of channel A after a
point between them, so its end falls at any phase of ``core_clk``. Over seeds 1 to 8 the ends lay
0.0 to 12.1 ns after a rising edge of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - rounds
     - core reset
     - ADC resets
     - ``RESTART_GAP`` once the gap has closed
   * - 0 and 6
     - 160 ns, and 180 to 800 ns, with ``presetn``
     - both low with the core reset, released 3 or more periods of channel A before it ends, as at
       power-up
     - 0x01
   * - 1, 5 and 2
     - 160 ns twice, then 180 to 800 ns
     - high throughout
     - 0x01
   * - 3, 8 and 7
     - 160 ns twice, then 180 to 800 ns
     - ADC A low with the core reset, released 1 or 2, 3 to 6, and 40 to 56 periods of its clock after
       the core reset ends
     - 0x09
   * - 4 and 9
     - 160 ns, then 180 to 800 ns
     - ADC B low with the core reset, released 1 to 6, and 40 to 56 periods after it ends
     - 0x01

After each reset the host waits until ``RESTART_GAP.OPEN`` is 0, then reads ``RESTART_GAP``,
``GAP_WORD``, ``GAP_MISSED`` and ``RESTART_GAP`` again (:doc:`interface`, Registers). The test
checks:

- ``RESTART_GAP`` reads 0x10 while the gap is open, and ``GAPS`` 1 with ``INEXACT`` as in the table
  once it has closed. ``GAP_WORD`` is 0.
- ``GAP_MISSED`` is the slot of the run's first pair. Channel A is numbered from the sample that its
  write side takes first, at the fifth edge after the core reset ends or at the third after ADC A's
  own reset ends if that comes later (:doc:`interface`, Resets). The first pair is searched among the
  ADC indices and must lie a multiple of 16 samples after that sample. ``GAP_MISSED`` was 0 in every
  round of seeds 1 to 8 but rounds 4 (0 or 1) and 9 (3 or 4), where channel A's samples are numbered
  and dropped while ADC B is in reset.
- ``STATE`` bits 0 to 6 read 0 in the first read after the reset and again after the gap has closed,
  so no restart is in progress and neither ADC is in reset, and ``STATUS`` bit 6 stays clear, since a
  core reset makes no restart (:doc:`spec`, Restart records). In rounds 7 and 9 a read of ``STATE``
  while the ADC reset lasts shows its bit 3 or 4 alone, and ``RESTART_GAP``, ``GAP_WORD`` and
  ``GAP_MISSED`` read 0x10, 0 and 0.
- Every read of ``STATE`` bit 7 and ``RESTART_GAP.OPEN`` from the end of the reset until the first word
  reaches the east port shows the gap open, and every later read shows it closed. Every word of the
  run matches the data path reference.
- Before the reset the data path ran with its gap closed (``RESTART_GAP.OPEN`` 0 and two words or
  more at the port), and the read of ``STATE`` in rounds 7 and 9 ended before the ADC reset did, so
  each case was made.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=core_reset_gap``, seeds 1 to 8
     - sign-off bench (``--only lock,design,bench``)
   * - 2.0's copy with ``eco/repair_2_0.patch`` of ad761be, whose core view of each ADC reset is a
       ``pcmp_sync`` that the core reset clears
     - Every seed fails, from all ones and from random starts, in rounds 0, 1, 2, 4, 5, 6 and 9 of
       each. Each of those rounds reads ``RESTART_GAP`` 0x09 where 0x01 is expected, and no other
       check fails. Rounds 3, 7 and 8 pass. At 4.0's clock periods (random starts) every seed fails
       in the same rounds.
     - The run with ``core_reset_gap`` fails in the same seven rounds (18 of 19 items). The other 11
       runs pass.
   * - 2.0's copy with ``eco/repair_2_0.patch``, whose core view of each ADC reset is a
       ``pcmp_level_sync`` without a reset
     - Every seed passes, from both starts and at 4.0's clock periods.
     - All 12 runs pass (19 of 19 items). ``make r4-bench`` passes too.

On the copy with the patch of ad761be the first failure of the sign-off run reads::

    BENCH FAIL 106593.0 ns: core reset round 0 (160.0 ns, all four resets): gap 0 (core reset round 0 (160.0 ns, all four resets)) RESTART_GAP is 0000000000000009, expected 0000000000000001

Seven bad cases were run once, at seed 1 on scratch copies with the repair, to see the test's own
checks fail:

.. list-table::
   :header-rows: 1

   * - bad case
     - what failed
   * - the closed gap's ``INEXACT`` held at 0 in ``restart_gap``
     - ``RESTART_GAP`` (0x01 where 0x09 is expected) in rounds 3, 7 and 8
   * - ``STATE`` bit 3 inverted in ``core_regs``
     - both ``STATE`` checks after the reset in all ten rounds, and the read while ADC A is held in
       round 7
   * - ``GAPS`` cleared to 1 by the core reset
     - ``RESTART_GAP`` while the gap is open (0x11) and once it has closed (0x02 or 0x0A) in every
       round
   * - the bench's first numbered sample of channel A one edge early
     - the slot check in the seven rounds without a late ADC A reset, whose runs then started off
       the grid
   * - the ADC clocks paused instead of running before each reset
     - the check that the data path ran with its gap closed, in round 0 (the run then ended at the
       watchdog)
   * - the read of ``STATE`` while the ADC reset lasts made in every round with a late ADC reset
     - the check that the read ended before the ADC reset in rounds 3, 4 and 8, and its bits in
       rounds 3 and 4
   * - a ``CONTROL.RESTART`` written once the gap has closed
     - ``STATUS`` bit 6 in every round

Not covered by the test:

- An ADC A reset that ends with the core reset or less than three periods of its clock before it.
  The two reset synchronizers can release a cycle apart there, and the specification allows either
  value of ``INEXACT``.
- The engine is stopped in every round, so the test compares words and not bins.
- The two ADC clocks have the same period in every run.

The test alone simulates 76 to 80 us in 0.5 to 1.0 s of wall time. Its run took 1.2 s in the
sign-off run with the repair, where all runs took 59 s together, against 0.7 s for
``core_reset_cycles`` alone and 75 s for all runs in the sign-off run before the change, on the same
shared machine. The sign-off runs of 2.0 and 3.0 with it passed its run at gate level on both
netlists from all four starts, with coverage, mutants and the seven planted faults as before (run
record "Release 2.0's core view of the ADC resets after a core reset").

Restarts with a late clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

The data path's clear lasts a whole core cycle only when the stop that makes it comes from a core
register. Before the repair of the ADC reset levels, each FIFO passed its read side's reset out as its
alive level, so an ADC reset stopped the data path asynchronously to ``core_clk``. A reset that fell
0.3 ns before a core edge made a clear of 0.3 ns, which the stop register took at that edge and a
sink 1 ns further along the wire never saw. The restart then completed with no gap open and the slot
grid still aligned, and the next run started inside a slot (:doc:`spec`, Restarts, and Slot grid and
restart gaps).

``tests/r2/restart_clear_tb.sv`` holds both FIFOs, the restart control, the flush as in ``pcmp``, the
slot grid and the NCO, with a register each for the mixer stages, the decimators' pair count, the
CORDIC and unwrap pipeline and the unwrap's start. Every sink of the clear but the stop register
takes it through a 1 ns transport delay. The ADC clocks run at 80 MHz with random phases, the core at
82.5 MHz, and the engine drains for 1 to 200 cycles after each restart begins. After power-up each
seed makes 24 restarts: resets of ADC A, of ADC B and of both 0.3 ns before a core edge, a host
restart, eight more fixed offsets from 0.05 to 12 ns and twelve random ones, each reset 100 to
200 ns long. At the edge where the stop register sets, every sink must be cleared and a gap open, and
they must stay so, with no word leaving, until the next run. Exactly one restart must complete. The
next run's first pair must be the first sample of a slot by the bench's own count of FIFO A's pops
and overflow steps. Its first word must close the gap with ``GAPS`` one up, ``GAP_WORD`` the bench's
count of words, ``GAP_MISSED`` the run's first slot minus that count, and ``INEXACT`` set exactly
when ADC A was reset.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make r2-restart-clear``, 2.0's copy with the repair, seeds 1 to 8
     - pass, 24 restarts each (seeds 9 to 80 of the same build pass too)
   * - the same bench with the FIFO and restart control ports of before the repair, on 2.0's copy
       of 5793f73, seeds 1 to 8
     - fails 6 to 8 of the 24 restarts on every seed, exactly those whose reset fell less than 1 ns
       before the edge. NCO, stand-ins and slot grid are not cleared, no gap opens, a word of the
       stopped run leaves after the stop, the next run starts inside a slot, and ``GAPS``,
       ``GAP_WORD`` and ``GAP_MISSED`` keep the gap before.
   * - ``make r2-restart-clear-bad``, seeds 1 to 8
     - pass: every seed fails, on exactly the restarts whose reset fell less than 1 ns before the
       edge (seeds 9 to 80 of the same build fail too)

Four changes to the RTL, made one at a time in a copy, were each caught on seed 1: a closed gap's
``INEXACT`` held at 0, ``GAP_MISSED`` one too high, a restart that never completes, and the gap
record latched at the stop as well as at the close.

FIFO pairing
~~~~~~~~~~~~

``tests/r2/fifo_pairing_tb.sv`` (``make r2-fifo-pairing``, twelve seeds) measures and bounds the
figures of Pairing, Restarts and Slot grid and restart gaps in :doc:`spec` that the top-level bench
sees only through the words. It holds both ``adc_fifo`` instances, the flush register of ``pcmp``,
``mtau_restart`` with the engine stopped and idle, and ``restart_gap``. Both ADC clocks come from one
reference with a random phase between them in each seed, and each ADC data word carries the index of
its sample, so every pair shows which samples it holds. A seed runs 200 trials of each case:
power-up and core resets, host restarts while pairs flow, ADC A and ADC B resets of 100 to 300 ns,
and an overflow recovery (one ADC clock stopped for 300 to 800 samples, both running again for 20 to
200, then a host restart or a reset of the ADC whose clock stopped). Reset edges are kept 50 ps from
every clock edge. ``R2_PAIRING_ARGS`` passes plusargs to every run, ``+core_period=9.697
+adc_period=10.0`` for release 4.0's clocks. The target prints each figure's range over the seeds,
and a figure outside its bound fails its seed with a ``BOUND`` line that names the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - what is counted
     - bound
     - 2.0's clocks
   * - offset
     - channel B's index minus channel A's in the first pair that the slot grid passes
     - 2 either way, 1 after a host restart
     - -2 to 1 after power-up, -1 to 0 after core resets and host restarts, -2 to 0 after ADC A
       resets, -1 to 1 after ADC B resets, -1 to 0 after the recoveries
   * - restart length
     - core cycles from ``restart_begin`` to ``restart_done``, both included
     - 8 to 12 for a host restart, 470 at most in the recovery
     - 8 for host restarts, 9 to 26 for ADC resets, 270 to 332 in the recoveries
   * - held samples lost
     - for an ADC A reset, the ADC A samples that the slot grid does not number, less the edges of
       ``adc_a_clk`` while ``adc_a_rst_n`` is low and the two after it at which the write side does
       not yet write
     - 3 at most
     - 0 to 3 (10 to 28 unnumbered, 8 to 24 edges in reset)
   * - numbering shift
     - the same count across a host restart or an ADC B reset
     - 0
     - 0
   * - pairing breaks
     - pairs of a run whose A index does not follow the last one's or whose offset differs from the
       run's first, except while a clock is stopped
     - 0
     - 0
   * - overflows
     - samples dropped by full FIFOs in a trial, and in the recovery in the 1,000 samples after
       ``restart_done``
     - 0
     - 0

In the recoveries the read sides held at most two samples at the flush. At release 4.0's clocks
every range is the same but for the figures that grow with a reset's length in ADC cycles (ADC reset
restarts of 11 to 32 cycles). The figures come from ``make r2-fifo-pairing`` on the commit that adds
the testbench.

The held samples were first bounded together with the two edges after the reset, at four, and
seeds 3, 4 and 5 failed with five. In the trace of seed 3, trial 196, FIFO A held three samples when
the reset began (one waiting for its channel B partner, one visible to the read side and one still in
the pointer synchronizer), and the write side did not write at the first two edges after the reset,
as :doc:`spec` states. The bound now counts the held samples alone, at the three that the
specification gives.

Run once on 2.0's copy of 5793f73 (before the repair), with the instances' ports of that copy, every
seed fails: up to five held samples lost (479 of 600 ADC A resets over the old bound), offsets of -2
to 1 after host restarts in the recovery, pairing breaks in 144 recoveries and overflows after the
restart in 210, whose restarts last 8 cycles and leave up to 12 samples to the flush. Eight changes
made one at a time in copies were each caught: channel B's data five samples late, FIFO B never
flushed, the 8-cycle minimum cut to 6, stale samples at a flush not numbered, a second restart 10
cycles after the first, and core clocks of 12.45, 12.7 and 14.0 ns.

The testbench leaves out the engine and the words, so no gap closes in it, and tries one ADC phase
a seed, twelve in all.

Release 3.0
-----------

Release 3.0 is 2.0's copy of the sources on a smaller outline, so its RTL and bench are 2.0's, and its
sign-off (``signoff/pcmp_3.toml``) names 2.0's copy as its design. The bench, coverage (99.283% of
lines, 98.724% of branches) and mutants (29 of 30, 20 of 20) come out as 2.0's. What is 3.0's own is
the layout: the 24 gate-level runs on its synthesized and routed netlists pass, and so do the
four-state runs of the routed netlist, scan shift through its 16 chains, the final netlist's proof
against 2.0's RTL (``make r3-equiv-2.0``), and 2.0's six planted faults, which its sign-off plants in
2.0's copy. The bench's runs took 55 s together in its sign-off, with other runs on the machine, over
the sign-off guide's 40 s as for 2.0.

Bench change for the restart-gap sweep
--------------------------------------

The bench of releases 1.1 to 2.0 (``eco/tb.patch``, ``eco/tb2.patch``) changed after 2.0's first
sign-off; release 1.0's bench (``tb/``) and every bench's run list did not. The cause, the change and
the runs are in the run record "The restart-gap sweep". In short:

- The sweep finds the release's place in its slot in a ``do``-``while`` loop, checks it, holds
  ``phs_ready`` high with a check, computes every trial's own slot start, and runs 40 trials from
  35 ns after the measured first word to 82 ns before it (24 from +11 to -58 ns before). A new check
  holds a first run's first word, where it reached the port, to within 37 ns of the calibration.
- The stimulus draws from three streams of the bench's own (SplitMix64, seeded from ``+seed``), the
  register decode sweep's address order included; the SRAM model alone draws from ``$urandom``.
  1.3's and 2.0's RTL give identical port traces for a seed.
- ``make bench-seeds``: the run with the sweep passes 200 seeds from all ones and 200 from random
  starts on 1.3's and on 2.0's RTL; the planted fault ``gap_close_late`` (a gap closed one core cycle
  late) fails all 100 runs of seeds 1 to 50 from both starts, each first in a sweep trial, where the
  bench of 60408e5 let 2 of them pass. ``gap_close_late`` is a planted fault of the sign-off
  configurations of 1.1, 1.2, 1.3 and 2.0.
- A reader with no part in the change read its whole diff (:doc:`design_review`, B1 to B5): no check,
  run, seed or range of stimulus was removed or narrowed. Its two findings, a shuffle on the shared
  stream and a tight first tolerance, were fixed before the runs.

The weaknesses that stayed after this change: the new check of the first word applied only to
trials whose first run reached the port; a loop of the decode sweep read two locals after a ``break``
that a reduced copy of its shape read stale in scratch builds (only a printed figure depends on
them); and the bench's runs took 43 to 51 s together in the four sign-off runs of the changed bench,
with other runs on the machine, over the 40 s that the sign-off's guide asks for, as before the
change (54 s in 2.0's first sign-off). The first two are fixed in the bench of the clock periods
below; the run time is not.

Clock periods of the bench
--------------------------

The bench of releases 1.1 to 3.0 takes the period of every clock as a run argument, so that the same
runs can be made at the clocks of another speed grade. It is release 1.2's bench with
``eco/tb3.patch`` applied after ``eco/tb2.patch`` (releases 1.2, 1.3 and 2.0, and 3.0 through 2.0's
copy), and release 1.1's bench with ``eco/tb3_1_1.patch``, the same patch without the register decode
sweep that 1.1 lacks. ``tb/`` and the run lists stay as they were. Each argument defaults to the
specification's period, so the runs of ``design.json`` need no argument at today's clocks.

.. list-table::
   :header-rows: 1

   * - argument
     - clock
     - default
   * - ``+period_ns``
     - ``core_clk``
     - 12.121 ns (the sign-off adds it to every run, from the first clock of ``design.json``)
   * - ``+adc_a_period_ns``, ``+adc_b_period_ns``
     - ``adc_a_clk``, ``adc_b_clk``
     - 12.5 ns
   * - ``+pclk_period_ns``
     - ``pclk``
     - 20.0 ns
   * - ``+scan_period_ns``
     - ``scan_clk``
     - 50.0 ns

Every run prints the periods that it applies (``clock periods: core 12.121 ns, ...``), and a period
that is not positive fails the run. The simulator's step is 1 ps, so a half period is rounded to it:
the sign-off reads 12.12 ns for the core clock at 12.121 ns and 9.698 ns at 9.697 ns.

What the bench derives from the periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in the bench assumes today's periods. Each time that it used to give in nanoseconds now
comes from one clock, as below. A time that is not a whole number of periods keeps its value at the
specification's clock and scales with the period of the clock that paces it (``core_time`` and
``adc_time`` in ``pcmp_bench_pkg.sv``), so that every run at today's clocks keeps its timing to the
picosecond.

.. list-table::
   :header-rows: 1

   * - time
     - derived from
     - at the specification's clocks
   * - ADC sources, channel B's start delay
     - each ADC's own period; the delay is 0.8% to 99.2% of channel A's period
     - 12.5 ns; 0.1 to 12.4 ns
   * - sample time (``flow_for``, the polls, the stalls of 7 and 20 sample times)
     - 16 periods of the slower ADC clock
     - 200 ns
   * - minimum core reset and ``presetn``
     - 8 ``pclk`` periods (interface, Resets)
     - 160 ns
   * - minimum ADC reset
     - 8 periods of the slower ADC clock (interface, Resets)
     - 100 ns
   * - quiet point between the ADC edges, slot start of the sweep
     - the two ADC periods; channel A's places the slots
     -
   * - waits before a poll (restart, drain, swap, the reads after a reset, the overflow counts), the
       hold of an offered word through a restart, the stalls of the drop numbering
     - the core period
     - 500 to 2,000 ns
   * - the sweep's window, step and tolerance, the time at which a gap is surely open and the margin
       of a back-to-back case
     - the core period
     - +35 to -82 ns, 3 ns and 37 ns, 60 ns, 100 ns
   * - ADC B held at power-up, the delays after a release and between overlapping resets
     - channel A's period
     - 0.5 to 1.2 us, 100 ns, 40 ns
   * - time-out of the decode sweep's burst, wait for a gap to close after a core reset
     - sample times
     - 100 and 10 sample times
   * - watchdog
     - ``+limit_ns`` at the specification's clocks, times the largest ratio of a period to its
       default, and never less
     - 4 ms, and 6 ms for ``counter,long_fill``
   * - APB time-out, the number of polls
     - ``pclk`` cycles and reads, as before
     - 4,000 cycles

The workload's length is counted in pairs (32,768, from the reference model's scenario), and
``throughput_pct`` is the words received after the drain, times 16, over the pairs offered, so its
window follows the clocks. The assertions at the ports are clocked by ``core_clk`` and ``pclk``; the
only fixed time in them is the 1 ps after a reset's edge. The stimulus is defined per sample index,
so its tones are those of ``pcmp_tb_pkg.sv`` at 80 MS/s and the same samples at any rate.

The bench assumes no latency that the interface does not give. The sweep calibrates the first word's
time in its first trial as before, and no check uses the 26 core cycles of :doc:`spec` (Slot grid and
restart gaps). The waits before a poll and the margins of the gap checks are bounds, not latencies
that a result depends on: a data path or engine that is slower than they allow shows as a failure (a
word after a drain, a read of the open flag that disagrees, a case that is not back to back), never as
a pass. They scale with the core period, so a release with more pipeline stages has the same number
of core cycles of margin.

Two fixes of the bench
~~~~~~~~~~~~~~~~~~~~~~

The decode sweep's loop over pending swaps was a ``while`` loop that holds a ``break``, and its
summary line printed two of its locals. It is now a checked ``do``-``while`` loop, the form of the
restart-gap sweep. ``tests/cases/restart_gap_sweep/loop_local.sv`` now holds both shapes, and the
simulator reads 0 windows after the first and 5 after the second where 5 were made (``make
sweep-trace`` prints them). Two more loops left by ``break`` had locals read after them, and they take
the same form: the APB master's, whose count sets the lengths of the ``presetn`` and core reset
sweeps, and the read of the gap registers, whose values ``check_gaps`` compares. The printed figures
of all three were right in every run before the change, and they are the same after it.

The first-word check held a trial's first run to the calibration only where that run's first word
reached the port. In a trial that makes one gap the first run gives no word, and the interface leaves
free when a stop still catches a word before it leaves the data path, since it gives no latency from
the data path to the port. A one-gap outcome would contradict the interface only for a stop later
than the tolerance after the calibrated time, and the window's first trial lies inside it (35 ns
against 37 ns). The bench now also holds the second run of every trial, one gap or two, to the same
tolerance: its slot start follows from its first pair, since channel A runs unbroken through the
trial, and its first word must reach the port within three core cycles of the first trial's time. So
every trial of the sweep has a first word checked, and a sweep whose trials lie elsewhere than the
calibration says fails even when all of its trials make one gap, which was the case of the fault
that the run record "The restart-gap sweep" traced.

A summary line gives the range of the second runs' first words, and a line of the host's term count
(``matches the model in all bins``) is printed only when no bin differs; the bad case below had shown
it after failures.

Trial at release 4.0's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is the speed grade for 100 MS/s ADCs: core 9.697 ns, ADC A and B 10.0 ns, ``pclk``
20.0 ns and ``scan_clk`` 50.0 ns (``signoff/pcmp_4.limits.toml``). Release 2.0's function does not
depend on the rate, so its RTL must pass the whole bench at those clocks. ``make r4-bench`` writes a
copy of 2.0's ``design.json`` with 4.0's periods and every run's arguments for them
(``build/r4/bench-4.0/design.json``, by ``scripts/bench_periods.py``, rule in
``flow/release4.mk``), then runs ``signoff run signoff/pcmp_4_bench.toml --only design,bench --out
build/signoff-bench-4``. The configuration includes 4.0's limits and names the SRAM by the kit's own
views, since design and bench need no layout.

The sign-off reads 9.698, 10.0, 10.0, 20.0 and 50.0 ns applied, all 12 runs pass (19 of 19 items),
and the workload gives ``throughput_pct`` 100, ``fifo_overflows`` 0 and 60,237 core cycles. The sweep
measured its first word 441.5 ns after the slot's first sample (547.7 ns at today's clocks) and made
one gap in 19 trials and two in 21.

Bad case: a core clock slower than the ADC clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the core clock at 10.3 ns against ADC clocks of 10.0 ns the core pops fewer pairs than the ADCs
write, so the FIFOs must overflow and the sustained workload cannot keep up. ``make
r4-bench-slow-core-bad`` runs the workload alone at those clocks (``-D clocks=slow-core``, the copy
``build/r4/bench-slow-core/design.json``) and passes only when the sign-off fails, the bench check
fails, the workload prints ``BENCH FAIL`` lines, ``FIGURE fifo_overflows`` is above 0 and ``FIGURE
throughput_pct`` is under 100. It passed: the workload gave 1,989 of 2,048 words, 1,887 FIFO
overflows and 97.12% throughput, near 10.0 over 10.3 ns, with every index and bin check of the
scenario failing after the first lost pair.

.. code-block:: text

   BENCH FAIL 395111.0 ns: case workload: 1989 east-port words, expected 2048
   r4-bench-slow-core-bad: PASS (the workload failed with 1887 FIFO overflows at 97.12% throughput)

Both targets run in ``make ci``, after release 3.0's flow. They took 35 s and 25 s here on a machine
shared with other jobs (54 s and 31 s on a busier one).

Results of the changed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration of 1.1 to 3.0 ran ``signoff run CONFIG --only
lock,design,bench,gatesim,coverage,mutants,faults`` with the changed bench. Every check passed, and
every item's text (runs, coverage, mutants, the first failure of each planted fault) is the one of the
last whole sign-off runs with the bench before the change. At today's clocks every run log, on the RTL
and on both netlists, is the one of the bench before the change line for line, once the two added
lines are taken out (run record "The bench's clock periods as run arguments").

.. list-table::
   :header-rows: 1

   * - release
     - bench, RTL
     - gate-level runs
     - coverage, lines and branches
     - mutants, all and control
     - planted faults
   * - 1.1
     - 12 of 12
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 1 of 1
   * - 1.2
     - 12 of 12
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 2 of 2
   * - 1.3
     - 12 of 12
     - 24 of 24
     - 99.27%, 98.96%
     - 29 of 30, 20 of 20
     - 2 of 2
   * - 2.0
     - 12 of 12
     - 24 of 24
     - 99.28%, 98.72%
     - 29 of 30, 20 of 20
     - 6 of 6
   * - 3.0
     - 12 of 12
     - 24 of 24
     - 99.28%, 98.72%
     - 29 of 30, 20 of 20
     - 6 of 6

In every restart-gap run of these sign-offs (seed 8, on the RTL and on both netlists from all four
starts) the sweep made one gap in 25 trials and two in 15, as before, and the second runs' first
words lay from -0.4 to +23.7 ns of the first trial's time. The bench's runs took 29.5 to 58.1 s
together, against 42.9 to 57.8 s in the runs before the change, with other jobs on the machine.
