Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets. A second reading of the plan added
the cases S1 to S5. The table keeps each fault found, the fix taken, and the test or run that covers
it. The runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 32-bit sample counter gives octaves 28 to 31 no history slot, so the bins from 429 s up
       stay empty, and a fill test taken from n restarts at every wrap.
     - serious
     - 36-bit n with slot ``n[k+4:k]`` and tz over the low 32 bits; a 5-bit fill count per octave,
       cleared at a restart; 36-bit load, swap and restart indices.
     - model test ``test_r1_slots``; bench runs ``counter`` and ``scenario`` (``burst_2p28``,
       ``burst_2p32``, ``burst_2p36``)
   * - R2
     - A swap written just after the longest burst: updates of older samples still reach the old
       half, a shadow read misses terms, a second swap clears valid bits of queued updates.
     - serious
     - The host writes the wanted half; the boundary goes to the queue tail; the view flips only
       when both banks are done with the old half; shadow reads and a further change wait.
     - protocol model of messages; bench runs ``swap_burst`` and ``scenario`` (bursts)
   * - R3
     - A short ADC reset just after a full burst: clearing the history at once lets a second
       difference span the restart, flushing the queue splits the banks' halves, clearing n queues a
       second burst.
     - serious
     - The engine restarts only with the queue and both pipelines empty, then clears the fill counts;
       n keeps counting.
     - bench run ``adc_reset_burst``
   * - R4
     - ``presetn`` inside the acknowledge of a swap write that the core has taken: the host retries,
       and a toggling swap would clear the half that was just finished.
     - serious
     - The swap names the wanted half; a write that reached the core completes there.
     - bench run ``preset_cycles``
   * - R5
     - With the 64-bit add split in two stages, a second update in the shadow of a saturating one
       adds to the unsaturated low word.
     - serious
     - The add stays in one stage, so a forwarded saturated sum is all ones. The split form's fault
       is shown by the protocol model.
     - protocol model of the bank pipeline (``split_add_unflagged``); bank unit testbench
       (saturation at every distance from 1 to 5). The top-level bench cannot reach a saturated bin
       in its time budget.
   * - R6
     - Four history macros in R0 with channels on every pin face need 2,180 um along the north edge,
       where 2,135 um lie west of the keep-out.
     - serious
     - The history macros are turned by 90 degrees, with 40 um channels on every pin face.
     - floorplan check in CI (``make layout-ci``); congestion at the first global route
   * - R7
     - The core clock enters at the north-east corner, about 3.7 mm from the farthest sink; a stock
       tree at ss is estimated at 4 to 5 ns of insertion against 3.5 ns.
     - serious, fixed in part
     - The target is held at every corner. The trunk is designed for ss from the first floorplan.
     - tree script ``scripts/clock_trees.py`` on every clock tree run
   * - R8
     - A core reset during a pending register write: the host gets ``pslverr`` but the write is
       carried out after the reset.
     - minor
     - The core reset, synchronized into pclk, clears the bridge's pending request.
     - bench run ``core_reset_cycles``
   * - R9
     - Bins keep their sums across an ADC reset but miss 2m terms per octave, and the host counts
       terms from the swap index alone.
     - minor
     - Restart indices and a restart flag per half.
     - bench runs ``scenario`` (``restart``) and ``resets``
   * - S1
     - The 36-bit indices wrap within a 5-hour measurement, so the host's term counts are wrong by a
       factor of four.
     - serious
     - A 64-bit count of samples taken, never loaded, latched at each swap and restart.
     - bench run ``counter`` (``COUNT`` across the wrap of n)
   * - S2
     - Second differences saturated at 24 bits (128 turns) clamp long-tau bins without a flag.
     - serious
     - The full 32-bit difference is squared (63 bits); the 64-bit bins saturate and flag.
     - bench run ``big_difference`` (47 terms beyond 2^23)
   * - S3
     - After ``presetn`` alone, a new access can take the late acknowledge of an old one that waits
       in the core for a pending swap.
     - serious
     - After ``presetn`` the bridge starts no new request until the core side reports idle.
     - bench run ``preset_cycles`` (``presetn`` during a long-pending access)
   * - S4
     - A data path restart could withdraw a word offered on the east port.
     - serious
     - A restart leaves the output FIFO and its offered word intact; only a core reset clears them.
     - bench run ``backpressure`` (restart while a word is offered)
   * - S5
     - An engine stop and start, or a load of n, keeps the fill counts, so later differences span the
       gap.
     - serious
     - Every start after a stop is a restart.
     - bench runs ``big_difference`` (stop and start) and ``scenario`` (``restart``)

A review of the changed specification (the fixes above, the one-stage add and the queue-drop
restart) added the cases C1 to C7. Working the fixes of C1 and C2 through the specification added
C8, and a reading of the changed specification for C1 and C2 added C9 to C13. The RTL change for
C1 and C2 added C14.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Two restarts in one interval (two ADC resets, or a restart request retried after a lost
       response): only the last restart is kept, so bin (27, 15) is counted with 104 terms where it
       holds 74.
     - serious
     - Each half keeps a restart record of its interval: the number of restarts completed while it
       was active (4 bits, stopping at 15) and n and the 64-bit count of the first and the last of
       them, read for the shadow half from the flip on (``RESTARTS``, ``FIRST_RESTART_*``,
       ``LAST_RESTART_*``). Term counts are exact with up to two restarts in an interval, and a
       number of 3 or more tells the host that they are not. The specification gives the rule and
       works bin (27, 15) through (74 terms). About 410 registers and 900 cells more (413 and 866
       in synthesis).
     - bench run ``scenario`` (``two_resets``, ``restart_retry``: records and the host's term
       count against the model); the record in every index check of ``resets`` and
       ``adc_reset_burst``; model test ``test_restart_records`` (the example by enumeration);
       engine unit testbench (``records``: a restart that ends while a swap is pending, and one in
       the cycle of the boundary); protocol model run ``messages_records``
   * - C2
     - Every start of the engine clears the fill counts, so no bench run within its time reaches a
       term in the octaves from 11 up, and a wrong history slot there passes the top-level runs.
     - serious
     - ``CONTROL.KEEP_FILL``, for test only: a start after a stop with it set keeps the fill
       counts, and latches the restart indices and sets the flag as any restart does. It sets
       ``STATE.FILL_KEPT``, under which the term-count rule does not apply. After the history
       slots are written (C8), thirty kept starts at n = h * 2^31 - 1 with two samples each fill
       every octave, and each further one adds a term to all 256 bins. The reference model keeps
       the same rule.
     - bench run ``scenario`` (``keep_fill``: all 256 bins in both halves); engine unit testbench
       (``tests/units/mtau_engine_tb.sv``) for the positions of j that the kept starts do not reach,
       and its ``keep_fill`` scenario for a kept start that an ADC reset joins; protocol model fault
       run ``keep_after_join``
   * - C3
     - The restart flag's rule read in two ways; a swap while an ADC is still in reset could leave
       the new half unflagged.
     - minor
     - The specification now states that a half made active at any time before the restart
       completes starts flagged, as the RTL does.
     - bench run ``scenario`` (``restart``)
   * - C4
     - ``RESTART_COUNT`` read torn when a restart completes between its two words.
     - minor
     - The interface gives the high, low, high read rule.
     - none
   * - C5
     - ``SWAP_N`` after a load of n that follows an idle swap does not give the interval's first n.
     - minor
     - The specification states that ``RESTART_N`` governs from a restart at or above
       ``SWAP_COUNT``.
     - none
   * - C6
     - The forwarding sources of t - 2 and t - 3 were not named as registers.
     - minor
     - The specification names the two stages after the sum register.
     - bank unit testbench (every distance from 1 to 5)
   * - C7
     - A data path restart leaves a gap in the east stream that no port or register counts, so the
       two blocks' streams stay misaligned.
     - minor
     - Release 1.1 (functional ECO): a slot grid on channel A's samples, every run of the data path
       started at a slot, and the word number and missed slots of each run latched when its gap
       closes (``RESTART_GAP``, ``GAP_WORD``, ``GAP_MISSED``). Release 1.0 leaves it open.
     - release 1.1 bench run ``restart_gap`` (mid-traffic restarts by host write and by each ADC
       reset, alone, joined and back to back); unit testbench ``eco-unit``; model tests of the
       slot grid
   * - C8
     - A start that keeps the fill counts after a load of n lets a difference read history slots
       that no sample wrote since the core reset. At n = h * 2^31 octaves 1 to 26 write only slot 0
       and read slots 2 to 24, so the macros' power-up content enters their bins, and the bench
       fails against the model at gate level, where memories start random.
     - minor (test only)
     - The specification requires every slot that a difference reads after a kept start to be
       written since the core reset, and the test writes them first with ordinary starts, which
       add no terms.
     - bench run ``scenario`` (``keep_fill``, also passed with the SRAM model started at random
       words); model test ``test_restart_records`` (an unwritten slot is refused)
   * - C9
     - Restarts with no sample between them use up the record. At power-up the ADC resets end after
       the core reset, so a data path restart completes with the engine stopped (n 0, count 0), and
       the first start is a second restart at count 0. One ADC reset in the first hour then makes
       ``RESTARTS`` 3 and the hour inexact, although its runs are known (bin (27, 15) holds 38 + 37
       = 75 terms with the reset at count 9,000,000,000 and E at 18,000,000,000). A stop, an ADC
       reset while stopped and a start do the same in any interval.
     - minor
     - The specification (Restart records) now has a restart that completes with no sample taken
       since the active half's last restart replace that restart's n and count (and the first
       restart's when the number is 1) without counting, because the run between them is empty. One
       flag, set by every sample taken and cleared at step 3 and by the core reset, decides it. The
       power-up case and a stop, ADC reset and start are worked through there, and both leave one
       restart in the record.
     - bench run ``scenario`` (``restart_retry``: a stop, ADC reset, load and start, and a repeated
       write; ``two_resets``: the first interval); model test ``test_restart_records``; engine unit
       testbench (``records``); protocol model fault run ``restart_without_sample_counts``
   * - C10
     - A ``CONTROL.RESTART`` whose response is lost to ``presetn`` can be retried only after 160 ns
       and an idle bridge. With the queue empty and both ADCs running the restart has completed by
       then (8 core cycles, 97 ns), so the retry is a second restart, with a second gap in the data
       path and a second count in the record, where Restarts and Where requests meet say that it
       joins and counts once. The host cannot tell whether the lost write was taken either, since
       ``RESTART_COUNT`` does not move when no sample was taken since the last restart and the
       active half's number is not readable.
     - minor
     - The specification (Restarts) and the interface (Where requests meet) now say that a trigger
       joins only when it reaches the engine before the cycle of step 3, and that a later retry is
       a restart of its own, which the record folds when no sample came between. ``STATUS`` bit 6,
       sticky and cleared by writing 1, is set at every step 3. The host clears it before the write
       and retries only when neither it nor ``STATE`` bit 2 is set (interface, Registers).
     - bench run ``scenario`` (``restart_retry``: ``STATUS`` bit 6 after a lost write, the repeated
       write, and both writes during an ADC reset)
   * - C11
     - The fill test still reads slots that no sample wrote. At n = h * 2^31 - 1 octave 0 has
       ``j mod 32 = 31`` and reads the odd slots 1 to 15 from the eighth or ninth kept start on. At
       n = h * 2^31 octaves 27 to 30 have j at multiples of 16, 8, 4 and 2 and read 22, 28, 24 and
       16 slots that steps 2 and 3 never write (octave 30 every odd slot, from lag 9 on). Step 1
       must write 530 octave and slot pairs, but is given as one start of two samples, which writes
       one slot an octave. An odd slot of octave k needs a start with tz(X) = k, so step 1 takes at
       least 160 such starts, and neither their number nor their X is given. Octave 0 is updated
       twice a start, so its lag 8 takes terms from the eighth or ninth start, not the seventeenth, and its
       bins take two terms a start in step 3.
     - minor (test only)
     - The specification (Test start that keeps the fill counts) now gives the rule for every
       slot that an adding step reads after a kept start, leaves step 1's loads to the test, and
       gives the recomputed figures: the first term of each lag for octave 0 (two updates a start,
       lag 8 at the ninth start) and for octaves 1 to 31 (lag 8 at the seventeenth) when step 1
       leaves their counts at zero, one start earlier for those that its last start updated, and
       the 530 slots (24 of octave 0, 16 of each of octaves 1 to 26, 22, 28, 24 and 16 of octaves
       27 to 30) that steps 2 and 3 read before writing them.
     - bench run ``scenario`` (``keep_fill``, with one sample a kept start and 522 slots written
       first)
   * - C12
     - The register map gives no read value for the bits above the named fields (``RESTARTS``
       bits 31:4, the high words of the restart n registers bits 31:4, ``STATE`` bits 31:7,
       ``CONTROL`` bits 31:3), nor whether ``KEEP_FILL`` is stored. If it reads back, a host that
       starts with a read, modify and write of ``CONTROL`` after a test makes every later start keep
       the fill counts. If it does not, a test that sets it in one write and ``RUN`` in the next
       makes an ordinary start. A testbench can check neither.
     - minor
     - The interface (Registers) now says that bits outside the named fields read 0 and ignore
       writes, and that ``KEEP_FILL`` is not stored and reads 0, like ``RESTART``, so only the write
       that sets ``RUN`` uses it.
     - bench run ``scenario`` (every check reads ``CONTROL``, ``STATE`` and the record words whole);
       writes of the unused bits are not checked
   * - C13
     - Octaves and lags says that n and the 64-bit count are latched at each swap and at each
       restart into the active half's restart record, while Restart records writes the record only
       at step 3. A testbench written from the first expects a swap without a restart to leave
       ``SWAP_N`` and ``SWAP_COUNT`` in the record.
     - minor
     - The sentence in Octaves and lags now names the registers of each event: ``SWAP_N`` and
       ``SWAP_COUNT`` alone at a swap, ``RESTART_N``, ``RESTART_COUNT`` and the active half's record
       at a restart.
     - bench run ``scenario`` (``two_resets``, an interval with no restart)
   * - C14
     - ``STATUS`` bit 6 is set by every restart's step 3, engine restarts alone included. If an
       engine restart completes between the host's clear and its check after a lost
       ``CONTROL.RESTART``, the host takes its data path restart as done, and the FIFOs and the data
       path are not restarted.
     - minor
     - The interface now says that the host starts no engine between the clear and its check. The
       other engine restart, after a queue drop, is ruled out by the sample queue's bound.
     - none (a property of the host's procedure); the queue bound in :doc:`verification`

The change for C7 in release 1.1 was read by a reviewer who had only the requirements, the changed
specification and interface, and the ECO's estimate. The first draft counted each gap in one running
register. The reading found the cases C15 to C21, and the specification was changed before the RTL
was finished.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C15
     - Nothing places a gap in the east stream. With six words queued in the output FIFO behind a
       low ``phs_ready``, the words after a restart leave back to back with those before it, so the
       correlator cannot tell which word follows the gap from the port or from a gap length.
     - serious
     - Every word that leaves the data path is numbered from the core reset. When a gap closes,
       ``GAP_WORD`` holds the number of its first word and ``GAP_MISSED`` the run's slot minus word
       number, so word w lies in slot ``w + GAP_MISSED``.
     - bench run ``restart_gap`` (``GAP_WORD`` against the words counted at the port);
       ``eco-unit``
   * - C16
     - The draft's gap count ran while a gap was open. A stop between the host's check of the open
       bit and its read returned a running count as if closed, and a stop in the cycle of a closing
       word overwrote the closed gap's length at once.
     - serious
     - The registers change only when a gap closes, ``RESTART_GAP.OPEN`` sits in the same word as
       ``GAPS``, and the host reads ``RESTART_GAP`` before and after the other two and repeats on a
       change. A close and a stop in one cycle latch the closed gap and open the next.
     - ``eco-unit`` (a stop in the cycle of a closing word); bench run ``restart_gap`` (back to
       back)
   * - C17
     - An ADC A reset loses a number of samples that the block cannot count (the reset's length
       and the up to 3 that FIFO A held), so the grid moves by a fraction of a slot until the next
       core reset. Resetting ADC A of both blocks together does not cure it, because the samples
       held depend on each block's own ADC B phase.
     - serious
     - Partly fixed. The specification states the shift, marks the gap ``INEXACT``, and has the
       integrator measure the two grids against each other again by correlation, as after
       power-up. Numbering ADC A clock edges in ADC A's own domain would keep the grid, but it
       changes FIFO A's write side and adds a crossing, and is left for a later release.
     - bench run ``restart_gap`` (``INEXACT`` and the bound on an ADC A reset's count); open
   * - C18
     - After a FIFO A overflow the draft's count depended on how far the filling slot had got, so
       the run after the restart sat at one of two slot numbers.
     - minor
     - The missed slots are taken in the word frame at the start of the run, from the slot numbers
       that include the dropped samples, so the next run is placed exactly. The reset of the
       overflow count by an ADC A reset clears both sides of the count together and is no step.
     - ``eco-unit`` (overflow steps); model tests
   * - C19
     - ``INEXACT`` was set when ADC A went into reset during an open gap, but its own stop comes two
       cycles after the reset is asserted, so the main case was left out.
     - minor
     - ``INEXACT`` is set when ADC A's domain is in reset in any cycle while the gap is open, which
       every ADC A reset of at least 8 cycles reaches.
     - bench run ``restart_gap`` (ADC A resets); ``eco-unit``
   * - C20
     - A word dropped by a full output FIFO keeps its slot but never reaches the correlator, so its
       own count of words drifts from the block's.
     - minor
     - Word numbers include dropped words, and the correlator adds ``OUTPUT_DROPS`` where they
       occurred.
     - ``drop_numbering`` in the bench of release 1.2 (three stalls of ``phs_ready``, each followed by a
       restart, checked against the bench's own count of dropped words); not covered at the top level
       in release 1.1
   * - C21
     - The draft's 28-bit gap count saturated after 53.7 s, with no rule for the host.
     - minor
     - Word and slot numbers run modulo 2^32, and the specification says that a gap longer than
       859 s is known modulo 2^32 only.
     - model tests (the wraps)

The figures that the readings recomputed and found to hold are the cell estimate (37,100), the
macro area (1.53 mm2), the outline (about 2,725 by 1,703 um at 46%), the tau end points, the CORDIC
and decimator rates, the port budgets, the half-cycle SRAM read (an estimate on the typical-only
Liberty), the read-add-write loop at about 6.4 ns at ss, and a first IR estimate of about 1% per
rail. The output FIFO of 8 words just covers ``phs_ready`` low for 7 sample times.

An audit of release 1.1's host interface checked every decoder on the APB path (the APB slave, the
bridge, the core registers, the shadow reads through the engine, the read-out of the slot grid and the
byte strobes) against the register table, by reading the RTL and by the unit testbench
``eco/register_decode_tb.sv``. That bench reads and writes all 4,096 byte addresses in each engine
state, with a swap held pending, in a core reset, around each reset's end and with a waiting access
cut by either reset. It found the defect C22 and the three gaps in the interface C23 to C25.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C22
     - With a swap pending and ``ACTIVE`` at 0, a write of 0x08C with ``pwdata`` 1 waits until the
       flip like a write of ``HALF``, ends without ``pslverr`` and sets ``ACTIVE`` to 1. This starts a
       swap that the host never asked for, and the shadow half that it was about to read becomes
       active and loses its bins. The decode of a change of half looks at address bits 6:2 alone, so
       the same holds for every one of the 63 addresses below 0x800 other than 0x00C with those bits
       at 3 (0x08C to 0x78C in steps of 0x80, the unaligned 0x00D to 0x00F, 0x08D and so on),
       whenever ``pstrb`` bit 0 is set and ``pwdata`` bit 0 differs from ``ACTIVE``. The write
       toggles ``ACTIVE`` at the flip, which gives it the value of ``pwdata`` bit 0. With ``pwdata``
       bit 0 equal to ``ACTIVE``, or with no swap pending, these writes end with ``pslverr`` at once,
       as specified.
     - serious
     - Release 1.2 (functional ECO): a write waits for a swap only when it ends without error, so
       these writes end at once with ``pslverr`` and change nothing. One term in the decode of the
       core registers, no register added. The interface now says that an access that ends with
       ``pslverr`` never waits for a swap. Releases 1.0 and 1.1 leave it open.
     - decode sweep of the 1.2 bench (``register_decode``); unit testbench ``register_decode``
       (every address with a swap held pending: 189 failures on release 1.1, three for each of the
       63 addresses)
   * - C23
     - The interface refused a write of ``N`` while the engine runs and took it while the engine is
       stopped and idle, but did not say what a write of ``N_LO`` gets just after ``CONTROL.RUN`` is
       set and before ``STATE`` bit 0 follows, or during a restart with the engine stopped and its
       queue empty (``STATE`` bit 2 alone, with an ADC in reset). The RTL refuses both with
       ``pslverr``, and a testbench that read "runs or is busy" would expect the load.
     - minor
     - The interface now defines stopped and idle as ``CONTROL.RUN`` and ``STATE`` bits 0 to 2 all
       at 0, as the RTL does, and a write of ``N`` at any other time ends with ``pslverr``.
     - unit testbench ``register_decode`` (sweeps with ``RUN`` set before the engine runs, busy
       after a stop, and a restart in progress)
   * - C24
     - A write of ``QUEUE_DROPS`` with ``pstrb`` 0101 in the cycle of a queue drop. The interface
       said that the write takes the written value and that strobes apply byte by byte, but not
       what the two bytes without a strobe hold. The RTL keeps them as they were before the drop, so
       the drop is not counted, and a write with no strobe loses the drop.
     - minor
     - The interface now says that a byte whose strobe is low keeps its value from before the drop.
     - unit testbench ``register_decode`` (writes of both counters in the cycle of a drop)
   * - C25
     - A read of 0x801, or a write of 0x800, while a swap is pending. The interface let shadow reads
       wait for the swap and ended unaligned accesses and writes of the bins with ``pslverr``, without
       saying which rule comes first. The RTL ends both at once with ``pslverr``.
     - minor
     - The interface now says that only an aligned read of a bin and a write of ``HALF`` that
       changes ``ACTIVE`` wait for a swap, and that an access that ends with ``pslverr`` never waits
       for one.
     - unit testbench ``register_decode`` (every address with a swap held pending)

The audit found no other divergence. The shadow read path through the engine (bank chosen by bit 3 of
the bin index, macro address ``{half, k[4:1], m - 8}``, word chosen by address bit 2, zero for a clear
valid bit) was checked by reading only, since the unit testbench stands in for the engine's banks.
The RTL also answers with ``pslverr`` a write that the core side carried out just before a core reset
began, but the reset clears everything that the write changed, so the host cannot see it (found by
reading, not simulated).

A fresh reading of the changed register text for release 1.2 found the cases C26 to C35. None of
them needs a change of the RTL. Each was settled against the RTL of release 1.2 by reading it, by
the unit testbench ``register_decode``, and where that was not enough by one-off simulations of the
same modules with added accesses, which are not part of the project's tests. The
transfer times below come from one of these, at 50 and 82.5 MHz, with 1,500 transfers outside a core
reset and 200 during one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C26
     - The interface said that an access that ends with ``pslverr`` never waits. A write of 0x08C in
       the first pclk cycle after ``presetn`` waits until the bridge is idle and then ends with
       ``pslverr``, and an access in the first cycle after a core reset waits as the resets table
       says and then ends with ``pslverr``. An aligned read of
       0x800 that waits for a swap when ``core_rst_n`` falls ends with ``pslverr`` after its wait.
     - minor
     - The rule now says that such an access never waits for a swap. The interface adds that a
       waiting read of a bin or write of ``HALF`` that a core reset cuts ends with ``pslverr`` and is
       not carried out, and that an error access after either reset waits for the bridge like any
       other.
     - unit testbench ``register_decode`` (a waiting write of ``HALF`` and a waiting shadow read cut
       by a core reset). An error access just after either reset is not covered by a test, and none
       of the case is covered at the top level.
   * - C27
     - "Ends at once" had no bound. A testbench that writes 0x08C while a swap is pending cannot tell
       an answer at once from a short wait, since every register access takes several pclk cycles
       through the handshake, and the core reset's answer was called "at once" too.
     - minor
     - The interface now gives the times at the specified clocks: 8 pclk cycles from the setup phase
       to the end of an access that the core answers in the cycle it arrives, up to 9 when the setup
       phase follows the previous transfer with no idle cycle, and 4 during a core reset. An access that
       ends with ``pslverr`` takes the same time with a swap pending, so it ends with
       ``HALF.PENDING`` still 1 while the swap stays pending longer.
     - unit testbench ``register_decode`` checks only a bound of 30 pclk cycles and that a waiting
       access still waits after 80. The cycle counts were seen in a one-off simulation and are not
       checked by a test.
   * - C28
     - "A new ``ACTIVE``" did not say what it is compared with. With ``ACTIVE`` at 0 and
       ``SHADOW`` at 1 the host writes 1, which starts a swap. A write of 0 with ``pstrb`` 0001 while
       that swap is pending differs from ``HALF.ACTIVE`` (1) and waits, and after the flip it starts
       a swap back, which clears half 0's valid bits before the host has read the interval just
       closed. Compared with the host's own view, it would be a repeated write that does nothing.
     - minor
     - The RTL compares ``pwdata`` bit 0 with ``HALF.ACTIVE`` as it reads when the write is carried
       out. The interface now says so, in the rule and in the row of a repeated write, and the row of
       a change of half names the write back as a second change.
     - unit testbench ``register_decode`` (in the sweep with a swap pending, the write of 0x00C asks
       for the half that was active before the pending change, and must wait and then change
       ``ACTIVE``; the repeated write and the write with ``pstrb`` bit 0 clear must end without a
       wait)
   * - C29
     - The sentence on releases 1.0 and 1.1 left out that the fault needs a pending swap, that the
       write ends without ``pslverr``, and the set of addresses. It said "change", the verification
       notes "toggles" and row C22 "sets ``ACTIVE`` to 1", which seem to differ for a write of 0x08C
       with ``pwdata`` 0 while ``ACTIVE`` is 0.
     - minor
     - In 1.1 the waiting write toggles ``ACTIVE`` when the swap ends, and it waits only when
       ``pwdata`` bit 0 differs from ``ACTIVE``, so the toggle gives ``pwdata`` bit 0 and the three
       words agree. A write with ``pwdata`` 0 while ``ACTIVE`` is 0 ends with ``pslverr`` at once in
       every release. The interface sentence, row C22 and the verification notes now give the pending
       swap, the 63 addresses, the conditions on ``pstrb`` and ``pwdata`` and the missing
       ``pslverr``.
     - unit testbench ``register_decode`` on release 1.1 (189 failures, three for each of the 63
       addresses) and on 1.2 (passes). The write with ``pwdata`` bit 0 equal to ``ACTIVE`` at these
       addresses was settled by reading the RTL only.
   * - C30
     - The example "an ADC in reset" reads wider than the rule. After power-up the core reset ends
       with ADC A still in reset, and no restart is in progress (``STATE`` bit 3 alone), so a write of
       ``N_LO`` is taken. A testbench led by the example would expect ``pslverr`` whenever an ADC is in
       reset.
     - minor
     - The example is now a restart that waits for an ADC domain to leave reset, and the interface
       says that an ADC domain in reset with no restart in progress, as at power-up, does not lock n.
     - unit testbench ``register_decode`` (the idle sweep draws ``STATE`` bits 3 and 4 before every
       access and expects writes of ``N`` to be taken). That an ADC reset before both domains have
       been out of reset together makes no restart was read in the restart logic, not simulated.
   * - C31
     - The specification's case of a stop, an ADC reset and a start has the host load n between the
       ADC reset and the start. While the reset's restart is in progress (``STATE`` bit 2) the load
       now ends with ``pslverr``, and when the start joins that restart the record holds the old n,
       although the case reads as if the loaded n is recorded.
     - minor
     - The specification now has the host load n once ``STATE`` bit 2 is clear again, says that a
       load during the restart ends with ``pslverr``, and that a joined restart records the n in
       force when it began.
     - unit testbench ``register_decode`` (writes of ``N`` in the sweep with a restart in progress).
       The whole sequence is not covered at the top level.
   * - C32
     - The outcome of a write of ``N_LO`` that reaches the core in the cycle in which an ADC reset
       begins a restart, with the engine stopped and idle, was not given. ``RESTART_N`` at step 3
       holds the old n or the written one depending on which cycle's ``STATE`` applies.
     - minor
     - ``STATE`` of the cycle in which the write is carried out decides. Bit 2 is a register set in
       the cycle after the restart begins, so the write is taken and the restart records it, and a
       write one cycle later ends with ``pslverr``. The interface now states this, with the check
       that a testbench can make without placing the cycle: ``pslverr`` exactly when n is unchanged,
       and ``RESTART_N`` equal to n as read after the write.
     - not covered by a test (the unit testbench drives ``STATE`` bit 2 as a level). Seen in a
       one-off simulation of the core registers with the restart logic and the counters, with the
       write two cycles before to two cycles after the first cycle of the reset.
   * - C33
     - A write of ``OUTPUT_DROPS`` in the core cycle of a drop, while ``phs_ready`` is low for more
       than 7 sample times, loses that drop, even with ``pstrb`` 0000, which the byte rule makes look
       like no write. The rows of a full output FIFO and a full sample queue said "dropped, counted
       and flagged", and a correlator that adds the words that ``OUTPUT_DROPS`` counts comes out one
       word short and matches ``GAP_WORD`` one word off.
     - minor
     - The exception now stands in both rows and in the phase stream text, with ``pstrb`` 0000
       named. The interface says that the drop still sets its ``STATUS`` bit, and that a host whose
       correlator relies on ``OUTPUT_DROPS`` must not write it while the output FIFO can be full.
     - unit testbench ``register_decode`` (writes of both counters in the cycle of a drop, with every
       strobe and with ``pstrb`` 0101, and the ``STATUS`` bits set by the same drops). The write with
       ``pstrb`` 0000 was settled by reading only, and the correlator's count is not covered at the
       top level.
   * - C34
     - "Changes nothing" was not said of every access that ends with ``pslverr``. With the engine
       running, the host reads ``N_LO``, n then passes 2^32, and the host reads the unaligned 0x029.
       Whether that read latches ``N_HI`` again was not said, nor for 0x041 and ``COUNT_HI``.
     - minor
     - The latches take a new value only on a read of ``N_LO`` or ``COUNT_LO`` that ends without
       error, so the read of 0x029 leaves ``N_HI`` as it was. The interface now says that every
       access that ends with ``pslverr`` reads 0 and changes nothing, the two latches included.
     - unit testbench ``register_decode`` (the sweeps draw n and the count anew before every access
       and check ``N_HI`` and ``COUNT_HI`` against the last aligned read of the low word). A copy of
       the core registers that latched on an error read failed it with 10 failures.
   * - C35
     - ``N_HI`` reads the value latched by the last read of ``N_LO``, but the interface did not say
       what it reads after a write. After a write of 5 to ``N_HI`` with no read of ``N_LO`` since,
       ``N_HI`` reads the old latched value.
     - minor
     - A write of ``N_LO`` or ``N_HI`` does not change the latch, so the written bits read back only
       after the next read of ``N_LO``. The interface now says so. The RTL is as intended and not
       changed.
     - not covered by a test (the sweeps always read ``N_LO`` before ``N_HI``). Seen in a one-off
       simulation.

Release 2.0's power plan (doc/backend.rst, "Power of release 2.0") was read before its RTL change by
a reviewer with no part in it, who had the requirements, the specification, the plan and its cause
report. The reading worked the gates' enables against the register bodies, the restart after an ADC
reset, each sequence of port 0 and port 1 accesses against the bench's macro model, the four-state
start, the shift mode and the power arithmetic, and found those sound. It found P1 and P2, and raised
the question that became P3, which the macro generator's control logic settled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The planned gates of ``sample_n`` and of the fill counts open only on ``n_load`` or
       ``sample_done`` and on ``fill_clear`` or ``octave_done``, so they stay shut through a core
       reset. In a simulation from random values where the reset synchronizer starts at 0, no flop
       sees a falling reset, and a gated flop resets only if its gate opens. A scratch run of the
       scheduler kept ``sample_n`` at 0x070a73ad7 and ``fill[0]`` at 8 through the reset (seed 1),
       the banks then missed octaves of the first sample, and the bins differed from the model.
     - serious
     - Both enables also take ``!rst_n``, as every other gate on a reset register does.
     - the bench's runs from random starts by sign-off; the four-state runs of the whole bench; the
       planted fault ``scheduler_gate_reset`` in the sign-off configuration of 2.0
   * - P2
     - The plan gave a macro gate's enable the chip select's path. The history macros' chip selects
       come from the arbiter's grant, the cone of the worst core setup paths of an earlier layout
       (+0.778 ns), and now end at the gate's latch, whose clock is ahead of the macro's by the
       gate's delay. That leaves about +0.58 ns less the latch's setup against the +0.50 ns goal.
     - minor
     - The enables of the 16 macro gates are timed as a group on the clocked database before routing,
       and on the routed one.
     - the run record of release 2.0 (the macro gates' enables at ss); an estimate, since the
       macros' Liberty is typical only
   * - P3
     - The plan stopped port 1's clock right after a read, and port 0's after a read. The macro
       generator's control logic (OpenRAM as installed) enables the word line with the inverted
       clock and the registered chip select, so a clock stopped low after an access holds the
       accessed row's word line and sense enable on until the port's next access. The bench's
       macro model does not show this.
     - serious
     - Every port's gate opens in a cycle with its chip select low, in the cycle after it, and during
       the core reset. The estimate falls from 20.2 to 19.0 mW and the power goal moves from 95.7 to
       96.9 mW with it, before the change.
     - the unit testbench of ``pcmp_sram`` (``make r2-sram-gate``, in CI), which asserts a rising
       edge of each port's clock in the cycle after every access and while the core reset is held,
       and fails on every seed on the planted fault ``sram_gate_after_access`` of 2.0's sign-off
       configuration. The word line itself is in no model; the need for those edges rests on
       reading the generator's control logic, not the macro's own netlist. A reading of every chip
       select's driver, with scratch simulations from random starts, found each one inactive
       throughout a core reset and at its last edge, so the reset term and the cycle after an access
       cover the case of an access at the reset's end.

The change of the top-level bench for the restart-gap sweep (run record "The restart-gap sweep") was
read by a reader with no part in it, against the bench of commit 60408e5, for releases 1.1 and 1.2
to 2.0. The reading went through every hunk, compared the run lists, checked the new random streams
against a reference SplitMix64 and their ranges over 200,000 draws, and audited every loop of the
bench with a timing control and a ``break`` in scratch builds and their generated C++. It found no
check, run, seed or range of stimulus removed or narrowed, no loop of the changed bench that reads
a stale local, and the items below.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - id
     - finding
     - severity
     - answer
   * - B1
     - The register decode sweep's address order came from the queue's ``shuffle()``, which draws
       from the simulator's shared stream: one seed gave three orders on three starts.
     - serious
     - A Fisher-Yates shuffle on the bench's own test stream.
   * - B2
     - The new check of a first run's first word allowed 25 ns; the run list's seed 8 reached
       +22.0 ns, and one run spread over about 1.75 core cycles.
     - minor
     - 37 ns, three core cycles, with the reason in the bench.
   * - B3
     - The fixed seeds of the run list now give other stimulus, so the planted faults and the mutant
       draw, shown on the old stimulus, must be shown again.
     - minor
     - The sign-off runs of 1.1 to 2.0 run every planted fault and the mutant draw on the changed
       bench (:doc:`release`).
   * - B4
     - Each gate-level start of a seed now replays the same stimulus, where the shared stream gave
       each start other stimulus.
     - note
     - Intended: a seed gives the same stimulus on every release, netlist and start.
   * - B5
     - ``decode_pending`` reads two locals after a ``while`` loop left by ``break``; a reduced copy
       of that loop's shape read them stale in scratch builds, the bench's own does not (its
       generated C++ keeps them). Only a printed figure depends on them.
     - note
     - Left as it is, and listed.

The change that makes every clock period a run argument of the bench of 1.1 to 3.0 (commit 8fe6bbf,
run record "The bench's clock periods as run arguments") was read by a reader with no part in it. The
reading applied the patches in scratch copies, compared every assertion, tolerance and window before
and after at today's periods, ran the comparison of the 540 logs again, and ran the bench in scratch
builds at 4.0's clocks over more seeds than the run list holds, with doubled periods, with a pclk of
10 ns, with misspelt arguments, and with mutants of the sweep's slot start. It found nothing removed,
narrowed or loosened at today's clocks, the logs' claim supported (108 of 108 for each release, the
netlists' hashes unchanged), the rewritten loops equivalent to the old ones, every planted fault still
failing at 4.0's clocks, and the items below. B5 is answered by the change: the decode sweep's loop
is a checked ``do``-``while`` loop.

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - id
     - finding
     - severity
     - answer
   * - B6
     - The lost-response restart case cut ``presetn`` one pclk cycle before the length of an earlier
       CONTROL write. The interface fixes that length only at the specified clocks, and at 4.0's the
       RESTART write can be a cycle shorter, so 2.0's RTL failed on seeds 3, 4, 6 and 7 of 1 to 8 and
       on 13 of 11 to 16; ``make r4-bench`` passed only on the run list's seed.
     - serious
     - A write that ends before the cut asks for a plain restart, which is let finish, and the cut
       comes a cycle earlier, three attempts at most (commit d1c2b72). The scenario run passes seeds
       1 to 16 at 4.0's clocks (the bench before the fix: 4 of 8), at today's clocks the RTL logs of 2.0
       and 1.1 are those before the fix, and 2.0's gate-level runs, coverage, mutants and planted
       faults pass again.
   * - B7
     - The check of the held gap registers reads three registers in turn and skips silently when the
       first shows the gap closed; with 4.0's core and ADC clocks it fails at pclk periods of 23 to
       28 ns, which no run applies.
     - minor
     - Listed. The interface's read rule (read RESTART_GAP again and compare only while it shows the
       same open gap) is to go into the check with 4.0's bench.
   * - B8
     - With a pclk faster than the ADC clocks the reset sequence asks for a negative delay and the
       simulator stops.
     - minor
     - Listed; it fails, not passes. No release has such clocks.
   * - B9
     - A misspelt period argument falls back to its default without notice.
     - minor
     - ``make r4-bench`` now requires every run's log to show the 4.0 limits' periods, and fails on a
       run list with a wrong ADC A period (seen once). A hand run is not checked.
   * - B10
     - The slow-core bad case could pass for another reason, such as a core period not applied
       (82.52% throughput, 11,449 overflows).
     - minor
     - The rule now requires the workload to show the 10.3 ns core and the throughput over 96.5%
       (10.0 / 10.3 = 97.09%); both were seen to fail, on a 12.121 ns core.
   * - B11
     - The first-word fix holds each trial's second run to the calibration, so it catches an error
       that trial 0 shares, but not a slot start that is wrong in the trials alone (mutants of +2, -2
       and -3 samples passed).
     - minor
     - Listed; the check of each trial's own slot start against its second run is to go into 4.0's
       bench.
   * - B12
     - Half periods are rounded to 1 ps, so the clocks run at 12.122 and 9.698 ns.
     - note
     - Listed; the sign-off accepts both within its 1%.
   * - B13
     - Both ADC resets take 8 periods of the slower ADC clock, where each needs 8 of its own.
     - note
     - Listed; no run has unequal ADC periods.
   * - B14
     - The run record names sign-off folders of another build.
     - note
     - The record says which build held them.

Release 3.0's floorplan study
-----------------------------

The floorplan study of release 3.0 (:doc:`floorplan`, "Release 3.0: the derivative outline") was read
by a reviewer with no part in it, against the requirements, the plan, the plan's review and 2.0's
floorplan. The reading covered the three commits of the study, 3.0's settings and frozen outline, the
floorplan, pin and check scripts, the congestion map scripts and the build results of 3.0 and 2.0
(slack, area and figure files of every stage, the floorplan plans, the estimate folders, the
congestion tables, the clocked power tables and 2.0's sign-off report). Nothing was rebuilt. The
review ran its own read-only analyses. It recomputed the outline, the keep-out, the channels and
the track counts, read the pin positions from the legal placement, summed the global route's
congestion tables by layer and direction, summed the tree tables of the estimate and of the routed
layout, and ran the project's clock power script in a copy outside the repository, on 3.0's clocked
layout and on both releases' globally routed layouts, each with its own release's workload activity
from the clocked power run. The IR drop was
not run, and the keep-out's contents were taken from the floorplan check's report, not checked again.

These figures were recomputed and found to hold: the sizing (H = 1,486.33, 546 rows and 5,166
sites, 60.13% of 3,194,982 um\ :sup:`2`, where 547 rows would give 59.90%), the keep-out at 2.0's
snapped size from (1,809.64, 916.64), the history row's need of 1,790 against 1,799.52, the channel
widths in the floorplan plan (40.00, three of 42.78, 41.18, and an APB gap of 256.8), the 108 nets
of a channel between history macros with their 44 inputs, the track count of 0.83 against 0.59, the
dismissal of the upright history row and of the turned bin row, and every slack, area, tree, slew and
hold buffer figure of the estimate table against the build files that it names. The clocked power of
95.45 mW was reproduced exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 22 43 8 22

   * - id
     - read or run
     - finding
     - severity
     - what should show it
   * - D1
     - The clock power script, run on 3.0's and 2.0's globally routed layouts with wires estimated
       from the placement and the workload activity of each clocked run. The 1,721 and 1,623 pins
       that the activity does not name (cells added after the tree stage, and antenna diodes) were
       left to the timer's propagated activity. Area files of both stages.
     - The power estimate and the goal taken from it rest on 3.0's clocked layout, which predates
       the global route's repair. At the margin of 0.60 ns that repair resized 5,617 cells (5,477
       up), and the stage added 18,898 um\ :sup:`2` of cells, where 2.0's added 4,558. On the globally routed
       layouts the block comes to 96.33 mW for 3.0 and 96.27 mW for 2.0, so 3.0 is not under 2.0.
       The study's own projection then gives 95.01 mW, above 2.0's signed-off 94.91 mW. The goal of
       94.13 mW is likely to fail at sign-off, and even 2.0's figure is at risk.
     - serious
     - The power on the routed layout with extracted wires, by sign-off's power check or the clock
       power script, set against 94.91 mW before any goal below it is written down.
   * - D2
     - The congestion tables of both global routes, summed by layer over the gcells that lie wholly
       inside each channel between history macros. The congestion map scripts.
     - The map adds usage and capacity of met1 to met4 together. A channel between history macros
       runs north to south, and only met2 and met4 can carry its nets along it, so the map halves
       what it shows there. In the channel between ``hist1`` and ``hist2`` the vertical layers are at
       0.87 to 1.00 of their capacity in every gcell of its width over its lowest 150 (y = 973 to
       1,118), and at 0.78 on average over its length, where the map shows about 0.65. In 2.0's
       channels the worst row of gcells was at 0.74.
       The budget of 0.83 of the tracks is thus used up in practice, and the claim that no gcell is
       over its capacity holds only for the layers summed. Hold buffers, a later ECO or a change to
       the scheduler's placement have no vertical track left at that channel's mouth.
     - serious
     - A map per routing direction (met2 and met4 apart from met1 and met3) of 3.0's global route,
       and the router's violations and wire detours in the three channels on the routed layout.
   * - D3
     - The tree tables of both estimates and of both routed layouts, summed per clock at ss in the
       functional mode.
     - The estimate reads every tree about 1 ns short of the routed layout. The core tree is 2.073 ns
       in the estimate and 3.175 ns on 3.0's routed layout (2.0 2.002 and 3.029 ns). ADC A's is 1.706
       and 2.564 ns. Against the target of 3.5 ns the core tree has 0.33 ns left, not the room that
       the decision claims, and 3.0's routed trees are longer than 2.0's (ADC A by 0.27 ns, core by
       0.15 ns), although the die is smaller.
     - serious
     - The project's tree script on 3.0's routed layout at every corner, with the figures in the
       study beside the estimate and the offset stated.
   * - D4
     - Slack files of both runs and of 2.0, the global route's log of the second run, 2.0's timing
       of the macro gates' enables.
     - The setup of +1.458 ns follows a repair that resized about a tenth of the cells at a margin of
       0.60 ns. 2.0's +0.678 ns in the same row had the margin of 0.05 ns. Like for like before that
       repair, 3.0 has +0.387 ns (first run +0.329) against 2.0's +0.678, so the outline costs about
       0.3 ns, and the repair buys it back with area and power (D1). The worst path, the enable of
       ``hist1``'s port 1 gate up the channel, is left as it was. The macros flipped north to south
       were dismissed on 2.0's figures, although there the port 1 enable was the worse in three of
       the four history macros (by 0.11, 0.34 and 1.00 ns).
     - minor
     - The setup at global route before repair, in the table beside 2.0's, and the enables of the 16
       macro gates on 3.0's routed layout.
   * - D5
     - The study's arithmetic, recomputed.
     - With 2.0's 60 between history macros the core would be 2,426.84 x 1,516.78 (1,516.80 is not a
       whole number of rows), and utilization 57.4%, not 56.8%. In the mirrored history row the
       channels carry 34, 148, 68, 148 and 34 nets (432 in all), not 74 in the east channel (472).
       With 34 there, the east channel would be left to the clock entry and trunk. The conclusion is
       unchanged, since the two channels of 148 still carry 3.3 nets a micron.
     - minor
     - The study's figures corrected.
   * - D6
     - The IR paragraph and 2.0's sign-off report.
     - The IR drop was not run. The scaling uses the block's mean load per area (1.29 times 2.0's),
       while half of it is the macros' fixed 6 mW each. The logic's own power now sits in a middle
       band of 520.7 against 707, about 1.5 times 2.0's density, so the scale factor is low there.
       The margin to 3% is wide, so no miss is expected. A static analysis of the grid can be run on
       the placed or globally routed database with currents from the placement's power, which does
       not need routed signal wires.
     - minor
     - The grid analysis on 3.0's routed layout, with the drop at the middle band and beside the
       keep-out set against 2.0's 0.661%.
   * - D7
     - The pin positions of both legal placements against the macros in the floorplan plans.
     - The pin stretches are shares of each edge, so the smaller die moves pins beside the macros.
       ``adc_a_data[12]`` and ``[13]`` come out beside ``hist0`` (y = 974.8 and 987.7 above its foot
       at 970.0), and ``phs_data[0]`` to ``[5]`` beside ``bin_odd_hi`` or within 5 of its top (from
       y = 382.5). In 2.0 every ADC and phase stream pin was level with the middle band, as the pins
       section says. The study calls the pins unchanged and does not look at this. Their wires run in
       40-wide channels that also carry macro nets.
     - minor
     - The floorplan check's rule of 10 clear of macros applied across the edge to the macros' faces,
       or the stretches chosen so that the pins stay level with the middle band.
   * - D8
     - 3.0's limits and sign-off configuration, and the working tree.
     - 3.0's limits have no die area goal after the outline was frozen (the sized die of
       3,611,389 um\ :sup:`2` gives 3,611,189 to 3,611,589) and no power goal. 3.0's sign-off
       configuration, its power sources file and its layout picture, which the study's make targets
       need, are not in the three commits, so the study cannot be rebuilt from them.
     - minor
     - A clean checkout of the commits that runs the study's targets, and the goals in 3.0's limits.
   * - D9
     - The detailed route stage files of 3.0.
     - A detailed route of 3.0 already exists and the study does not cite it. The router ends with no
       violation, setup +1.301 ns and hold +0.103 ns, which settles part of the risk that the
       decision leaves open. The router also reports two nets that miss the layers or lengths
       required of them. The tree figures of D3 come from that route.
     - note
     - The routed figures in the study, and the two nets named and checked against their layer rule.

The decision to go is supported on the outline, the keep-out, the history row's fit and the hold
budget. It is not supported on power (D1) and is weaker than stated on the history channels (D2) and
the core tree (D3). Those three should be settled on the routed layout before the power goal is
written into 3.0's limits.

The runs that answer D1 to D9 on the routed layout, and what changed after them, are in the study
(:doc:`floorplan`, Release 3.0, After the review) and the run record "Flow of release 3.0".

Release 4.0's timing study
--------------------------

The timing study of release 4.0 (:doc:`speed_grade`) was read by a reviewer with no part in it,
against 4.0's limits, the generated constraints and their generator, the study's make targets and
scripts, the trial configuration, the study build's stage files, endpoint and unit tables, and the
trial sign-off's reports and per-endpoint timing, beside 2.0's build and sign-off. The reviewer
regenerated both SDCs, read every endpoint of the sign-off's timing at the three corners, and ran
one what-if timing session on the sign-off's database and parasitics with four delay cells swapped
in memory. Nothing was rebuilt, and power and IR drop were not run. Its ids continue the S series of
the plan's second reading.

Found sound: both SDCs are what the generator writes, and none is easier than 4.0's limits; the
trial sign-off's items and figures; every stage and unit figure against its file, the re-route's
4 ps, the ADC path listing with its hold figures, 2.0's +1.41 ns, the loop's arithmetic, the trees,
slews, hold buffers and utilization; the read margin into the history and bin registers; the frozen
ports and pins; clock gate enables and macro pins in the unit table; hold positive in all six scenes.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - id
     - finding
     - severity
     - what answers it
   * - S6
     - Each ADC bit's words hang on two branches, and the setup-limited branch carries a second hold
       chain, so the "1.3 ns at ss" came from the wrong branch. The +0.29 ns margin is less than one
       delay cell, and a smaller hold margin can return at most 0.05 ns. Removing the branch cells in
       a what-if gave +2.35 and +1.93 ns with hold unchanged.
     - serious
     - The ECO trial ``make r4-hold-trim`` (``flow/8_hold_trim.tcl``): 91 of 156 hold cells removed,
       62 nets routed again, 0 violations; the sign-off's timing checks pass on it, the worst ADC path
       at +1.779 ns and the block at +0.793 ns, hold unchanged. The study's text now describes the
       branches and drops the smaller margin.
   * - S7
     - Power at 4.0's rate is neither measured nor stated in the study; scaled from 2.0's parts it is
       about 120 mW, before the extra sizing (5,656 cells sized up on the global routes, 12,510 at
       the tree). The bench fixes the ADC period, so the workload cannot run at 4.0's periods.
     - serious
     - The bench took its periods as arguments, and the sign-off's power and IR checks ran on the
       trimmed trial with the workload at 4.0's periods: 117.04 mW (estimate), 1.23 times 2.0's
       94.91 mW, part by part in the study's Power and IR drop section.
   * - S8
     - IR drop with 7.5 mW a macro was not run (2.0: 0.661%).
     - minor
     - The same run as S7: 0.82% (14.8 mV, estimate), within 3%.
   * - S9
     - The study leaves no margin for 4.0's RTL changes or spare cells, and the +0.30 ns aim is the
       study's, not a setting of this build (its repairs aim at 0.05 ns). Like for like the core
       starts at -0.859 ns after the tree's electrical repair where 2.0 had +0.174, and the loop's
       +0.83 ns owes about 2 ns to sizing.
     - serious
     - The study's new section Margin for 4.0's RTL: the +0.50 ns goal of 2.0 and 3.0 is held by the
       trimmed trial (+0.79 ns), with budgets for the five tightest paths. The loop's figure is
       stated as this layout's. Spare cells: the study's own section.
   * - S10
     - The macro margins at 4.0 rest on typical views and some rows are not marked; what access time
       at ss the margin tolerates is not said.
     - minor
     - The study's section The macros gives the tolerated figures (2.7 ns on the read, 1.1 ns on the
       input setup) and marks the macro rows. A slow view of the macro is not made; it stays listed.
   * - S11
     - The tree stage's -8.260 ns is taken before its electrical repair, not "behind the clock
       gates"; the FIFO B read side recovered through sizing of a 16-bit serial Gray-to-binary chain,
       not through clock arrivals.
     - minor
     - Corrected in the study, with the figures after the electrical repair for both releases.
   * - S12
     - 2.0's +0.717 ns sign-off path is the square stage (its ADC path +0.731); the add takes
       5.19 ns after the select's buffers; the trial's +0.049 ns is a removal check (hold proper
       +0.114 ns); the APB row's path is a counter increment.
     - minor
     - Corrected in the study.
   * - S13
     - The make target's default cut of 2.0 ns drops rows that the tables show; crossings are spread
       over the capture units; the shift mode is not tabulated.
     - minor
     - The cut is 10 ns by default and printed in each table; crossings are their own class; the
       shift mode's worst path and its cause (the reset bound) are in the study. A hold class report
       of the study build is not run.
   * - S14
     - The Gray-pointer argument from "9.5 < 9.697" leaves out skew and uncertainty.
     - note
     - The study quotes the measured crossings (1.44 ns at most).
   * - S15
     - The interface's figures in time change at 4.0's rate (6.25 MS/s, ``phs_ready`` low 1.12 us,
       tau from 1.28 us to 5,154 s).
     - minor
     - The study's section What the rate changes at the ports; 4.0's interface and integration
       notes, and a bench stall case at 4.0's rate, come with 4.0's RTL.
   * - S16
     - The thinnest hold is a removal check at +0.049 ns (ff), as in 2.0 (+0.051).
     - note
     - Listed; 4.0's layout must keep it.
   * - S17
     - The run record was not committed and has no table row; the study's figures are said to come
       from a commit whose files are newer than the build; the trial sign-off used 2.0's design
       description at 12.121 ns.
     - minor
     - The run record and its row are committed; the study build is rebuilt from a clean checkout
       of the study's commit and compared byte for byte (run record); the power run uses a design
       description at 4.0's periods.
