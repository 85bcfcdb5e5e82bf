Protocol models of the multi-tau engine
=======================================

The multi-tau engine keeps its bins in order through three mechanisms that meet on one address: the
read-add-write pipeline of each bank, the swap of the active and shadow halves, and the restart after
an ADC reset. We checked all three in two small Murphi models before the engine's bank RTL was
written. ``protocol/messages.m`` models the units that exchange samples, reports and host requests.
``protocol/bank_pipeline.m`` models one bank's pipeline cycle by cycle at narrow word widths. This
document lists what the models contain, what they check and leave out, the rules that their writer
had to decide, and the tests that their counterexamples call for.

Running the models
------------------

``make model`` runs every model and every deliberate fault listed in ``protocol/runs.txt``. It needs
Rumur (``apt-get install rumur``) and a C compiler, and it stops with a message when Rumur is missing.
For each run the model is copied into ``build/protocol/`` with its constants changed, Rumur generates
the verifier, ``cc -O2 -mcx16 ... -lpthread`` compiles it, and the verifier runs with a limit of
300 s. A design run passes only when Rumur reports no error. A fault run passes only when Rumur
reports exactly the error named in the table. Any other outcome, a time-out included, fails the
target. The summary is written to ``build/protocol/summary.txt``, and each run's trace to its own
log. The target is not part of CI.

Design runs use four threads. Fault runs use one, so that the breadth-first search reports the same
shortest counterexample every time.

The message model
-----------------

Contents
~~~~~~~~

The model is a set of units that pass messages. A message that a unit's state does not expect is an
error, and the model checks this at every receiver.

.. list-table::
   :header-rows: 1

   * - unit
     - state
     - messages in and out
   * - sample source
     - sample index n (modulo 4)
     - queues a sample with its half and n while the queue has room, and none during a restart
       drain
   * - sample queue
     - 2 entries, a read position per bank, one boundary position
     - an entry is freed when both banks have taken it
   * - even and odd bank
     - own half, boundary state, up to 2 updates in flight, fill count per octave, bin and valid
       bit per half, a waiting host read and its wait count
     - takes samples, writes bins, reports its last old-half write, answers host reads
   * - register block
     - wanted half, host view, pending, reports received, restart flag and number of restarts
       per half, a sample taken since the last restart, one host read in progress
     - takes host requests, holds them while pending, passes shadow reads to a bank
   * - restart control
     - draining, and whether the restart keeps the fill counts
     - starts on an ADC reset or on a start that keeps the fill counts, which a later ADC reset
       joins, and completes when the queue and both banks are empty
   * - host
     - one request at a time
     - writes the wanted half (0 or 1), reads the shadow bin of either bank

Sample n updates octaves 0 to tz(n), so a burst gives the even bank one or two octave updates and the
odd bank none or one. The model has three octaves (0 and 2 in the even bank, 1 in the odd bank) and
counts n modulo 4, which gives every burst pattern of the design in miniature. Each octave update is
one step into one bin per bank and half. A bin counts the steps that add to it, saturating at 2.
A step adds when the octave's fill count before it is at least 1, which stands for ``f >= 2m``.

Each half keeps the number of restarts that completed while it was active, stopping at 2, which
stands for the specification's 15. A restart with no sample taken since the last one replaces it and
leaves the number as it is. A start that keeps the fill counts begins a restart like an ADC reset,
and it stands for the stop and the start of the engine. An ADC reset that comes while it drains
joins it, and the restart then clears the fill counts after all.

A reference written from the specification runs alongside. It knows the half that was active when
each sample was queued, the fill count that each step should see, the sum that each shadow bin must
hold after a swap, whether a restart fell in each interval, and each interval's number of restarts.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - every update lands in the half of its sample
     - assertion at each write
   * - a bank got a sample of the other half
     - unexpected message
   * - the host view flips only after the last old-half write
     - assertion when pending clears
   * - a shadow read returns the whole last interval
     - assertion at each read
   * - the restart flag belongs to the shadow interval
     - assertion at each read
   * - the restart record belongs to the shadow interval
     - assertion at each read (the number of the half that the host reads)
   * - a change of half waits until the last one is complete
     - assertion when a boundary is placed
   * - the host view is the shadow half
     - invariant (a repeated write does nothing)
   * - a restart waits for an empty queue and empty banks
     - assertion when a restart completes
   * - a restart leaves the sample index alone
     - assertion at each queued sample (no added burst)
   * - a step adds exactly when its history is from after the last restart
     - assertion at each step
   * - a host read waits at most the stall limit
     - invariant (stall limit 2)
   * - a bank report that no swap waits for, read data that no request waits for
     - unexpected messages
   * - deadlock
     - Rumur's check that some rule changes the state
   * - every sample and every host request completes
     - liveness: from every state a state with an empty queue and empty banks, no swap pending and
       no host request open can be reached

What it leaves out
~~~~~~~~~~~~~~~~~~

The model carries no data values and only one bin per bank and half. It does not model rates, so
the source offers a sample only while the queue has room, and the queue depth against the longest
burst is left to the reference model's cycle count. The queue has 2 entries instead of 16, and a bank
has at most 2 updates in flight. The history macros and their port conflicts are left out, but the
banks step independently in any order, which covers every pattern of stalls. The APB bridge, its
clock crossing, ``presetn`` and the core reset are left out. The host's restart write, an ordinary
engine start after a stop and a load of n take the same path as an ADC reset and are not modeled
apart. The swap when the engine is idle takes the same path as any other, with an empty queue in
front of the boundary. The swap and restart indices, the first and last restart of each record and
the 64-bit count are left out, and ``STATE.FILL_KEPT`` with them. The liveness property is checked
at a smaller size (bins saturating at 1, one update in flight), because its pass takes far longer
than the search. The restart records are checked with bins saturating at 1 (``messages_records``),
because with bins to 2 the search runs past five minutes. The full-size run and the liveness runs
leave the records out (``RECORDS`` false), and the liveness runs the start that keeps the fill counts
as well (``KEPT_STARTS`` false), since neither changes when a sample or a request completes.

The bank pipeline model
-----------------------

Contents
~~~~~~~~

One rule is one rising edge of ``core_clk``. At each edge the bank may issue an update (a bin of the
active half and a square of 0 to 3), issue a step that updates nothing (its fill count is too low),
or leave the cycle free. A host read of a shadow bin may be presented, and the bank may pass a swap
boundary. The pipeline holds every register of the design:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle of an update issued at t
     - contents
   * - read
     - t to t + 1
     - address and square; the valid bit, read and set at edge t
   * - add
     - t + 1 to t + 2
     - read data registered at t + 1; the base is chosen and the sum formed
   * - sum
     - t + 2 to t + 3
     - sum registered at t + 2; port 0 captures it at t + 3
   * - write
     - t + 3 to t + 4
     - the macro writes; a copy of address and sum stays for forwarding
   * - done
     - t + 4 to t + 5
     - a copy of address and sum for the update issued three cycles later

An update in the add stage takes its base from the sum, write and done stages in that order of
priority, comparing the full address, then zero if its valid bit was clear, then the read data.
The bin RAM gives undefined data for a read captured at the edge that captures a write of the same
address. The model represents it as an undefined value, and Rumur reports any use of one. Stale
contents of a half whose valid bits are cleared are undefined too. Idle stages are undefined, which
keeps the state count down.

Bins are 2 bits wide and saturate at 3. There are three addresses: two bins in half 0 and one in
half 1, so that forwarding sees both a different bin and a different half. A host read waits at most
2 busy cycles before the bank stalls for one cycle (16 in the design). A host read captured at an
edge returns its data at the next edge, with zero for a clear valid bit. The bank's pending swap
clears, and the host view flips, once no old-half write is still to be captured.

With ``SPLIT_ADD`` the add takes two stages, the low word (1 bit) and then the high word with the
registered carry, and forwarding covers four older updates. ``SATURATED_FLAG`` adds the flag that
keeps an update all ones when its forwarded base had saturated. The design uses the single stage.
The split form is checked at two addresses (one bin per half), because at three it runs past five
minutes.

Checks
~~~~~~

The reference applies the updates in issue order as each write is captured: at every write, the
written sum must equal the saturated sum of the bin's previous write (or zero after its half was
cleared) and the update's own square ("every write carries the in-order sum"). A host read must be
captured only when no update of its bin is still to be written ("a shadow read comes after the last
write to its bin"), and its data must be defined. Given the write check, a read that passes these
returns the in-order sum. A waiting host read must be taken within the stall limit.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out the word widths, the sticky saturation flag, the sample queue, the order of
octaves and lags, the history macros, and the low and high word reads of the host (one read returns
the whole bin). Its update stream is free, so it issues updates of one bin closer together than the
engine ever does. The engine issues eight different bins per octave update, so one bin is updated
at most every eight issue cycles, and the forwarding and the same-edge hazard are only exercised by
the bank's own testbench.

Results
-------

Measured on the development machine with Rumur 2025.02.02, three threads for design runs and one for
fault runs, after the restart records and the start that keeps the fill counts were added.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - result
     - states
     - time (s)
   * - ``messages``
     - bins to 2, 2 in flight, no records
     - no error
     - 24,235,228
     - 116
   * - ``messages_records``
     - bins to 1, 2 in flight, with records
     - no error
     - 24,213,516
     - 124
   * - ``messages_progress``
     - bins to 1, 1 in flight, liveness
     - no error
     - 2,198,296
     - 46
   * - ``bank_pipeline``
     - single-stage add, 3 addresses
     - no error
     - 4,492,107
     - 82
   * - ``bank_pipeline_split``
     - split add with the flag, 2 addresses
     - no error
     - 894,340
     - 10

The 27 fault runs each report their error, in under 3 s except ``clear_on_next_sample`` (23 s),
``clear_after_issue`` (20 s) and ``report_dropped`` (147 s, most of it the liveness pass). A full
``make model`` takes about 12 minutes.

Rules for the specification
---------------------------

The models rest on these rules. Each was a choice that the RTL must make the same way, and most have
a fault run that shows what happens otherwise.

1. Both banks read one sample queue, each at its own position, and an entry is freed when both have
   taken it.
2. Each queue entry carries the half that was active when it was queued. A bank's own half changes
   only when it passes the boundary, and it must equal the half of every sample that the bank takes
   (``boundary_not_moved``, ``half_from_register``).
3. There is one boundary at a time. It holds the queue position of the tail when the change was
   accepted, and that position moves with the queue head (``boundary_not_moved``).
4. A bank passes the boundary as soon as it has taken every sample before it, even when no sample
   follows. It then clears the valid bits of the new active half. Passing on the first sample of the
   new half leaves an interval without samples showing the data of two intervals back
   (``clear_on_next_sample``).
5. A change of half when the engine is idle takes the same path, with nothing in front of the
   boundary. ``PENDING`` is then set for a few core cycles.
6. Each bank reports once per swap, when it has passed the boundary and the write of its last
   old-half update has been captured. The report is held until the swap completes, so that the
   register block cannot miss it (``report_dropped``), and a second report is an error
   (``report_twice``, ``report_at_boundary``).
7. The host view flips at the edge that captures the last old-half write, and a shadow read may be
   captured at port 1 no earlier than the next edge (``view_flips_at_sum``).
8. While a swap is pending, a shadow read and a write of the other half wait in the register block
   with ``pready`` low. The held read is not presented to the bank, and its wait count does not run
   (``read_stalls_pending_bank``). A write of the wanted half completes at once and does nothing,
   pending or not (``swap_toggles``).
9. One host read is open at a time, and the register block stays busy until its data returns
   (``read_slot_freed_early``).
10. A host read counts the cycles in which it has been presented and its bank used port 1, steps
    that update nothing included. After 16 such cycles the bank issues nothing in the next cycle,
    and the read takes port 1 (``no_read_stall``, ``no_host_stall``).
11. A restart stops the queueing of samples at once. Dropped samples advance neither n nor the 64-bit
    count, so the restart indices also give the index at which the drop began. The restart completes
    only when the queue and every stage of both bank pipelines are empty. It then clears the fill
    counts and leaves n alone (``restart_not_drained``, ``restart_clears_index``).
12. The fill count of an octave is read before its first step and counted up after its last, and
    only the completion of a restart clears it (``restart_keeps_fill``).
13. The restart flag of the active half is set when a restart begins. A half that becomes active
    while a restart is draining starts with its flag set, and otherwise with it clear. Setting the
    flag only when the restart completes misses the half whose interval lost the dropped samples
    (``restart_flag_at_end``).
14. The valid bit of a bin is read and set at the issue edge and travels with the update. An update
    issued at the edge at which its bank passes the boundary sees the new half's bits clear
    (``clear_after_issue``).
15. The base is the youngest match among the updates issued at t - 1, t - 2 and t - 3, compared on
    the full address, before the valid bit and the read data (``oldest_forward_wins``,
    ``no_forward_from_t3``, ``valid_bit_ignored``). A step that updates nothing writes nothing, sets
    no valid bit, and is never a forwarding source.
16. A shadow bin whose valid bit is clear reads as zero without using the macro data.
17. Should the add ever be split, forwarding must cover four older updates and carry the saturated
    flag (``split_add_three_deep``, ``split_add_unflagged``).
18. A restart counts in the record of the half that is active when it completes. A half's number is
    cleared when its boundary is placed, not when the view flips, because a restart can complete
    while the swap is pending (``record_cleared_at_flip``).
19. A restart that completes with no sample taken since the last restart replaces it and does not
    count, unless the active half's number is zero. One flag, set by each sample taken and cleared
    at each completion, decides it (``restart_without_sample_counts``).
20. A start keeps the fill counts only when no other trigger joins its restart. The restart control
    keeps the choice from the start to the completion, and any trigger that joins clears it
    (``keep_after_join``).

Counterexamples and their tests
-------------------------------

Each fault run's shortest trace gives a test. Tests marked *bank* need the bank testbench with a free
update stream, because the engine never issues one bin within four cycles. Tests marked *engine* run
in the top-level testbench and compare every shadow bin and index with the reference model.

.. list-table::
   :header-rows: 1

   * - test
     - level
     - the model's trace
     - steps at full size and check
   * - ``restart_not_drained``
     - engine
     - a restart completes with a sample still queued
     - Load n = 2^32 - 2 and start. Pulse ``adc_a_rst_n`` for its minimum length in the cycle after
       the sample with ``n[31:0] = 0`` is queued. ``RESTART_N`` must be latched only after the queue
       and both banks are empty, and the bins must match the reference.
   * - ``report_at_boundary``
     - engine
     - the banks report on passing, and the view flips while an old-half write is in flight
     - Write ``HALF`` in the cycle after a sample with odd n is queued (the odd bank has nothing
       to do and passes at once). Read every shadow bin as soon as ``pready`` rises. Each must hold
       the last octave-0 update.
   * - ``read_not_held``
     - engine
     - a shadow read during the pending swap returns the half just made active
     - During the burst at ``n[31:0] = 0``, write ``HALF`` and read a shadow bin and ``STATUS`` at
       once. The read must wait, and return the finished interval's sum and restart flag.
   * - ``change_not_held``
     - engine
     - a second change is accepted while the first is pending
     - Write ``HALF`` = 1 and then 0 back to back during the burst. The second write must wait until
       ``PENDING`` clears, and both intervals must match the reference.
   * - ``swap_toggles``
     - engine
     - a write of the wanted half changes the half
     - Write the wanted half twice, the second time also with ``presetn`` pulsed during the first
       write's acknowledge. The second write must complete at once, ``PENDING`` must stay clear, and
       the shadow must read as before.
   * - ``clear_on_next_sample``
     - engine
     - three swaps with no sample between them, and the shadow shows data of two intervals back
     - Run samples into half 1 and swap to 0, run samples and stop the engine. Swap to 1 and to 0
       with no sample in between. Every shadow bin (half 1) must read zero.
   * - ``half_from_register``
     - engine
     - a queued sample is written to the half made active after it was queued
     - Write ``HALF`` while the burst at ``n[31:0] = 0`` is queued. Every update of a sample before
       ``SWAP_N`` must land in the old half and every later one in the new half.
   * - ``restart_flag_at_end``
     - engine
     - an ADC reset starts a drain, the host swaps during it, and the old half's flag stays clear
     - Assert ``adc_b_rst_n`` and write ``HALF`` while the engine drains. After ``PENDING`` clears,
       the restart flag of the shadow half and of the new active half must both read set.
   * - ``read_stalls_pending_bank``
     - engine
     - a read handed to the busy bank during the swap stalls it, and nothing completes
     - Write ``HALF`` during the burst and read a shadow bin of the even bank at once. The read must
       complete after ``PENDING`` clears, with a time-out in the testbench.
   * - ``no_read_stall``
     - engine
     - a read waits beyond the limit while the bank issues every cycle
     - Read shadow bins of both banks during the burst at ``n[31:0] = 0``. Each must take port 1
       within 17 core cycles of being presented to its bank.
   * - ``restart_clears_index``
     - engine
     - the restart sets n to zero
     - After an ADC reset right after the burst, n and the 64-bit count must continue from their
       values at the drop, and no second burst may follow.
   * - ``restart_keeps_fill``
     - engine
     - a step adds after a restart with its history from before it
     - After an ADC reset, the first ``2m`` updates of every octave must add nothing to bin
       ``(k, m)``.
   * - ``report_dropped``
     - engine
     - a report that comes before the other bank has passed is lost, and the swap never completes
     - Swap with the banks finishing their old half in either order and in the same cycle (after a
       sample with odd n, with n = 2 mod 4, and at the burst). ``PENDING`` must clear every time.
   * - ``record_cleared_at_flip``
     - engine
     - an ADC reset begins a restart, the host changes half, the restart completes while the swap is
       pending, and the flip clears the record of the half that it counted in
     - With an ADC domain in reset, write ``HALF`` and let the domain leave reset in the next core
       cycle. After the next change of half the record must show that restart. In the same cycle as
       the write, the restart must count in the old half instead (engine unit testbench,
       ``records``).
   * - ``restart_without_sample_counts``
     - engine
     - two restarts with no sample between them, and the record shows two
     - Stop the engine, reset an ADC domain, load n and start. The record must gain one restart, at
       the loaded n (engine unit testbench, ``records``, and the top-level case ``restart_retry``).
   * - ``keep_after_join``
     - engine
     - a start that keeps the fill counts, joined by an ADC reset, keeps them, and a step adds with
       history from before the restart
     - Start with ``KEEP_FILL`` while an ADC domain is in reset. The fill counts must be cleared,
       so the first ``2m`` updates of every octave add nothing (engine unit testbench,
       ``keep_fill``).
   * - ``report_twice``, ``boundary_not_moved``, ``read_slot_freed_early``
     - engine
     - a second report, a bank taking a sample of the other half, read data with no read open
     - Assertions in the testbench on the engine's internal signals, during every test above.
   * - ``no_forward_from_t3``
     - bank
     - an update reads its bin at the edge at which the update three cycles older writes it
     - Issue bin (0, 8) at t, another bin at t + 1, none at t + 2 and bin (0, 8) at t + 3. Repeat
       with spacings of 1, 2 and 4. Every sum must match the in-order reference.
   * - ``oldest_forward_wins``
     - bank
     - three in-flight updates of one bin, and the oldest is forwarded
     - Issue bin (0, 8) at t, t + 1, t + 2 and t + 3 with squares 1, 2, 4 and 8. The bin must end
       at 15.
   * - ``view_flips_at_sum``
     - bank
     - a shadow read is captured at the edge that captures the last old-half write of its bin
     - Write the last old-half update of bin (0, 8), pass the boundary, and present a read of shadow
       bin (0, 8) at the first edge allowed. It must return the final sum.
   * - ``no_host_stall``
     - bank
     - a read waits while the bank issues every cycle
     - Present a host read while the bank issues 40 updates back to back. The bank must stall in
       exactly one cycle, the 17th, and the read must take port 1 in it.
   * - ``valid_bit_ignored``
     - bank
     - an update of a cleared half adds to its old content
     - After a swap, the first update of each bin of the new active half must add to zero.
   * - ``clear_after_issue``
     - bank
     - the first update of the new half issues at the boundary edge and sees the old valid bit
     - Swap back to a half that holds data, and issue bin (0, 8) at the edge at which the bank
       passes the boundary. It must add to zero.
   * - ``split_add_unflagged``, ``split_add_three_deep``
     - bank
     - with a split add, a saturating update followed one cycle later by another ends below all ones
       (bin 1, +3, +0 gives 2); and a four-cycle spacing reads undefined data
     - Only if the add is split: bin (0, 8) at 0xFFFFFFFF_00000000, add 2^32 and one cycle later 5.
       The bin must read all ones. Repeat the spacing test with a spacing of 4.
