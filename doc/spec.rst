Phase comparator specification
==============================

The phase comparator (``pcmp``) measures the phase of a device under test against a reference
oscillator. Two ADCs deliver 14-bit samples at 80 MS/s, each on its own forwarded clock. The block
mixes both streams down with one NCO, decimates each I/Q stream by 16 to 5 MS/s, turns each
decimated pair into a phase with one shared CORDIC, unwraps the difference of the two phases into a
32-bit word and streams it out to the cross-correlator. The same words feed a multi-tau engine that
accumulates squared second differences into 256 bins of 64 bits, from which the host computes the
Allan deviation for tau from 1.6 us to about 6,400 s. The host controls the block and reads the bins
over APB.

The block is one flat level in sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The
ports, registers and the order of events that the host and the neighbours see are specified in
:doc:`interface`. The floorplan, clock trees and power grid are in :doc:`floorplan`. The results of
the plan's review are in :doc:`design_review`, and the protocol models in :doc:`protocol`.

Data path
---------

The data path runs on ``core_clk`` (82.5 MHz) from the FIFO outputs on. All widths are two's
complement unless a word is called unsigned. ``>>>`` is an arithmetic shift right, which rounds
towards minus infinity.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``adc_fifo``
     - ``u_fifo_a``, ``u_fifo_b``
     - 16 x 14 asynchronous FIFO with Gray pointers, overflow count, and the pairing rule
   * - ``nco``
     - ``u_nco``
     - 32-bit phase accumulator and 16-bit cosine and sine
   * - ``mixer``
     - ``u_mixer_a``, ``u_mixer_b``
     - I and Q products, 18 bits
   * - ``decimator``
     - ``u_dec_ai``, ``u_dec_aq``, ``u_dec_bi``, ``u_dec_bq``
     - polyphase low-pass filter, decimation by 16
   * - ``cordic``
     - ``u_cordic``
     - vectoring CORDIC shared by both channels
   * - ``phase_diff``
     - ``u_phase_diff``
     - difference, unwrap, output FIFO of 8 words
   * - ``mtau``
     - ``u_mtau``
     - multi-tau engine with its eight macros and the restart control
   * - ``apb_slave``, ``reg_bridge``, ``core_regs``
     - ``u_apb``, ``u_bridge``, ``u_regs``
     - host interface

Pairing
~~~~~~~

A pair is popped when both FIFOs hold a sample, at most once per core cycle, and both FIFOs are popped
in the same cycle. The k-th pair after a flush of both FIFOs is therefore made of the k-th sample that
each ADC wrote after the flush, whatever the phases of the two ADC clocks. The first start after the
core reset also flushes both FIFOs, once both ADC domains are out of reset. Because the core runs 3%
faster than the ADCs, the FIFOs hold at most a few samples in normal operation.

While the data path is stopped (see `Restarts`_), every sample that reaches a FIFO output is popped
and dropped, so the FIFOs cannot overflow. From release 1.1 on, the first pairs of a start are popped
and dropped until channel A is at the start of a slot (`Slot grid and restart gaps`_). A FIFO that is
full when its ADC writes drops the new sample, adds one to its overflow count and sets its sticky
status bit. The pairing is then lost, and the host must restart the data path.

NCO
~~~

The phase accumulator ``p`` is 32 bits. It is cleared at a data path restart, and advances by the
register ``NCO_STEP`` after each pair. p advances by the ``NCO_STEP`` in force at each pair, so pair
k is mixed with ``p = k * NCO_STEP mod 2^32`` while the step is constant (it is written only while the
data path is stopped if the host needs a known phase).

The table index is ``a = p[31:22]`` (10 bits), and the quarter-wave table holds 256 words

    ``T[i] = round(32767 * sin(pi * (i + 0.5) / 512))``, for i = 0 to 255.

With ``q = a[9:8]`` and ``i = a[7:0]``, the sine is ``T[i]``, ``T[255 - i]``, ``-T[i]`` and
``-T[255 - i]`` for q = 0, 1, 2 and 3. The cosine is the sine of ``(a + 256) mod 1024``. Both are
16-bit words within plus and minus 32767. The half-step offset in the table makes the quarters mirror
exactly, so no entry is needed for the peak.

Mixers
~~~~~~

For an ADC sample ``x`` (14 bits) and the pair's cosine ``c`` and sine ``s``, each mixer forms

    ``I = (x * c) >>> 11`` and ``Q = (-(x * s)) >>> 11``,

both 18 bits. The products cannot overflow 18 bits because ``|c|`` and ``|s|`` are at most 32767.

Decimators
~~~~~~~~~~

Each of the four streams (AI, AQ, BI, BQ) passes a low-pass filter of ``L = 16 * TAPS_PER_BRANCH``
taps that keeps one output in 16. ``TAPS_PER_BRANCH`` (T) is the sizing parameter and may be 1, 2 or
3. Throughput does not depend on it. With ``x[i]`` the i-th input since the last data path restart,
and ``x[i] = 0`` for i below zero, output m is

    ``acc = sum over k = 0 to L-1 of h[k] * x[16m + 15 - k]``

    ``y[m] = saturate18(acc >>> 15)``,

    (the sum of ``|h[k]|`` times 2^17 exceeds 2^32 for T = 2 and 3, so ``acc`` needs 34 bits)

where saturate18 clamps to -131072 and 131071. It is emitted after input ``16m + 15``. The
coefficients are

    ``g[k] = sinc((k - (L - 1) / 2) / 16) * w[k]``, with the Blackman window
    ``w[k] = 0.42 - 0.5 cos(2 pi (k + 0.5) / L) + 0.08 cos(4 pi (k + 0.5) / L)``

    ``h[k] = round(32768 * g[k] / (g[0] + ... + g[L-1]))``, 16 bits.

The integers are generated, once for each value of T, by ``model/gen_tables.py`` into the RTL package
``rtl/pcmp_tables_pkg.sv`` and into the model, so that both use the same words.

In the polyphase form each stream has T multipliers and T accumulators. Input ``16b + p`` of block b
adds ``h[16t + 15 - p] * x`` to accumulator t, which collects output ``b + t``. After input ``p = 15``
accumulator 0 is complete and is emitted, the others move down by one place, and the last starts
from zero.

CORDIC
~~~~~~

The CORDIC turns each decimated pair (I, Q) into the phase ``phi = angle(I + jQ)`` as a 16-bit
unsigned word, one turn being 2^16. It serves channel A and then channel B of the same output m, so it
must deliver two phases per 16 core cycles. The arithmetic is exact and fixed, with 21-bit ``x`` and
``y`` and a 16-bit ``z`` taken modulo 2^16:

1. ``x = I``, ``y = Q``, ``z = 0``. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 32768``.
2. For i = 0 to 13: if ``y < 0``, then ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)`` and
   ``z' = z - A[i]``; otherwise ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)`` and ``z' = z + A[i]``.
3. ``phi = z``.

The angles are ``A[i] = round(65536 * atan(2^-i) / (2 pi))``: 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3 and 1. The magnitudes stay below 2^19, so 21 bits leave a guard bit.

Phase difference and unwrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For output m the difference ``d(m) = (phi_A - phi_B) mod 2^16`` is read as a signed 16-bit word. The
unwrapped word is

    ``u(0) = d(0)``, sign-extended, at the first output after a data path restart, and

    ``u(m) = u(m - 1) + ((d(m) - d(m - 1)) mod 2^16, read as signed)``, modulo 2^32.

Each ``u(m)`` goes to the output FIFO of 8 words (the east port) and, while the engine runs, to the
engine's sample queue. A full output FIFO drops the word, counts it in ``OUTPUT_DROPS`` and sets the
sticky status bit; the engine still takes the word. The output FIFO and the word that it offers are
cleared only by a core reset, never by a restart, so a restart never withdraws an offered word.

Multi-tau engine
----------------

Octaves and lags
~~~~~~~~~~~~~~~~

A 36-bit counter ``n`` numbers the samples that the engine takes. Sample n updates octaves 0 to
``tz(n)``, where tz is the number of trailing zeros of ``n[31:0]``; when ``n[31:0]`` is zero all 32
octaves are updated. Octave k sees the samples ``x_k(j) = u(j * 2^k)`` with its own index
``j = n[35:k]``. For each of the lags m = 8 to 15 the update forms

    ``d = x_k(j) - 2 x_k(j - m) + x_k(j - 2m)``, modulo 2^32 and read as signed,

squares the full 32-bit ``d`` (at most 2^62, 63 bits unsigned) and adds the square to the 64-bit bin
``(k, m)``. A bin saturates at 2^64 - 1, and every add that saturates sets that bank's sticky status
bit. Tau is ``m * 2^k * 0.2 us``, from 1.6 us (k = 0, m = 8) to 6,442 s (k = 31, m = 15).

Each octave keeps a 5-bit fill count ``f`` of its updates since the last restart, saturating at 30.
Lag m adds to its bin only when ``f >= 2m``, with f counted before the current update, since only then
does ``x_k(j - 2m)`` belong to the present run. The count does not depend on n, so it survives the
wrap of n and a load of n. Every restart clears it, except a test start that keeps the fill counts
(see `Test start that keeps the fill counts`_).

The 36-bit n gives octave k the history slot ``n[k+4:k]`` for every k up to 31, and wraps every
2^36 samples (3.8 hours) without a break in any octave: at the wrap every octave's j steps from its
largest value to zero, and ``j mod 32`` steps by one. A 32-bit counter would leave octaves 28 to 31
without slots (design review R1). The host may load n while the engine is stopped, so a short
simulation can reach the long bursts at 2^28, 2^32 and the wrap.

A separate 64-bit count of the samples taken since the core reset is never loaded. A swap latches
it and n into ``SWAP_N`` and ``SWAP_COUNT`` and nowhere else. A restart latches them into
``RESTART_N`` and ``RESTART_COUNT`` and into the active half's restart record. With these the host
can work out the number of terms of every bin even across the wrap of n (see `Term counts`_).

History memory
~~~~~~~~~~~~~~

Each octave keeps its last 32 samples. Slot ``s = j mod 32`` lies in macro ``s mod 4`` (``hist0`` to
``hist3``) at address ``{k[4:0], s[4:2]}``. An octave update writes ``x_k(j)`` once and reads
``x_k(j - m)`` and ``x_k(j - 2m)`` for each lag, 16 reads in all. No read of an update touches slot
``j`` itself (the oldest read is ``j - 30``), so the write may go in any of the update's cycles.

Port 1 of each history macro reads, and port 0 reads or writes. In each cycle the arbiter serves the
lag steps of the two banks in a fixed priority that alternates every cycle. A lag step's reads use
port 1 of their macro first and port 0 second. A step whose ports are not all free waits and keeps
its place. The write of ``x_k(j)`` goes with lag step m = 9, whose reads are in the macros
``(j - 1) mod 4`` and ``(j - 2) mod 4``, and takes port 0 of macro ``j mod 4``. Steps m = 8 and
m = 12 read twice from macro ``j mod 4`` and need both of its ports.

Scheduling
~~~~~~~~~~

The even bank handles octaves 0, 2, ..., 30 and the odd bank 1, 3, ..., 31. Each bank takes the
octaves of a sample in ascending order, and each octave update takes exactly eight lag steps, one per
issue cycle, whether or not its history is full, so the timing does not depend on the data. A step
whose fill count is too small takes its cycle and ports but makes no bin update.

A 16-entry sample queue feeds both banks. Each entry holds ``u``, ``n`` and the active half at the
time it was queued. Each bank has its own read pointer, and an entry is freed when both banks have
taken it. A full queue drops the sample, counts it in ``QUEUE_DROPS``, sets the sticky status bit,
and does not advance n or the 64-bit count. The worst burst, at ``n[31:0] = 0``, gives each bank 16
octave updates (at least 128 cycles). The same burst comes at ``n[31:0] = 2^31``, where tz is 31.
The reference model's cycle model, with the history arbiter and host-read stalls included, gives a
peak of 9 queued samples of 16 at one sample per 16.5 core cycles (10 at one per 16 cycles), reached
just after ``n = 2^32``, and a host read waits at most 17 cycles for its bank's read cycle. The
macro's read and the return to the core registers come on top, so a read takes up to 22 core cycles
from request to acknowledge in the engine's unit test.

Bin memory and the read-add-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The even bank has the macros ``bin_even_lo`` and ``bin_even_hi`` for the low and high words of its
bins, the odd bank ``bin_odd_lo`` and ``bin_odd_hi``. The address is ``{half, k[4:1], m - 8}``, where
``half`` selects the active or the shadow half.

Each bank takes one bin update per core cycle:

1. Issue. The update's address is registered into port 1 of both macros at rising edge t.
2. Read. The macros give the data after the falling edge, and it is registered at edge t + 1.
3. Add. The base is chosen, and ``base + square`` is formed in one 64-bit stage, saturating at
   2^64 - 1, and registered at edge t + 2.
4. Write. The sum and the address are registered into port 0 of both macros at edge t + 3, and the
   macros write in that cycle.

The base is the youngest in-flight sum of the same address, half included, among the updates issued
at t - 1, t - 2 and t - 3; otherwise zero when the bin's valid bit is clear; otherwise the read data.
The update issued at t - 3 writes at the edge where the update issued at t reads, and the macro gives
undefined data for a read and a write of one address in one cycle, so that case is forwarded too.
Updates issued at t - 4 and earlier are in the macro when the read happens. The bank keeps the
address and sum of each of the three younger updates in its own registers for this (the sum
register and two stages after it), since the macro's input registers cannot be read. Because the add stays in
one stage, a saturated sum is all ones when it is forwarded, and a later update keeps it there
(design review R5 does not arise, and the protocol model shows the split form's fault).

Note that the engine itself never issues two updates of one bin within four cycles. An octave update
issues eight different bins in a row, so the next update of bin ``(k, m)`` comes eight issue cycles
or more later. The forwarding is kept because the pipeline must not depend on that spacing, and it
is tested at the bank level.

Each bank keeps a valid bit for each bin and half (256 bits a bank, 512 in all). The bit is read and
set at issue and travels with the update, so an update of a bin whose valid bit is clear adds to zero.
Forwarding takes precedence over the valid bit and the read data, compares the full address, and never
takes a step that updates nothing as its source.

Shadow halves and the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bin macro is half active and half shadow. The host reads the shadow half and writes the half
that it wants active (register ``HALF``), so a repeated write does nothing. A change places a boundary
at the tail of the sample queue: samples queued before it update the old half, and later ones the new
half, so queued updates are never redirected. When the queue and both banks are idle the change takes
effect within a few cycles.

A bank passes the boundary as soon as it has taken every sample before it, even if no sample follows,
and then clears the valid bits of the new active half in that bank. A change while the engine is idle
takes the same path, so ``PENDING`` shows for a few cycles. Each bank reports once per swap, when its
last old-half write has been captured by the macro, and holds the report until the swap completes.
The swap is pending until both banks have reported. The host's view flips at the edge that captures
the last old-half write, and a shadow read is captured no earlier than the next edge. Only one
boundary exists at a time. When the view flips, the shadow becomes the old active half, and n and the
64-bit count of the first sample after the boundary, taken when the boundary is placed, become visible
in ``SWAP_N`` and ``SWAP_COUNT``, together with the new shadow half's restart flag and restart record.
While a swap is pending, shadow reads and a further change of half
wait with ``pready`` low. A swap is pending for at most about 150 core cycles after the longest burst.

Host reads
~~~~~~~~~~

A host read of a shadow bin uses port 1 of the bank's low or high macro in a cycle in which that bank
issues no lag step (a step that updates nothing counts as issued). A read that has waited 16 cycles
without such a cycle stalls the bank's issue in the 17th cycle and takes it, so its latency is bounded.
A read that waits for a pending swap is held in the core registers and is not presented to the bank
meanwhile, so its count does not run and it cannot stall a bank that the swap waits for. Only one host
read is open at a time. A shadow bin whose valid bit is clear reads as zero without using the macro's
data.

Restarts
--------

A restart of the data path and the engine is needed after a reset of either ADC domain, and when the
host writes ``CONTROL.RESTART`` (after a FIFO overflow, for example). An engine restart alone follows
every start of the engine after a stop, with or without a load of n.

A data path restart runs as follows:

1. The data path stops. Samples that reach the FIFO outputs are dropped, and the words inside the
   data path pipeline are discarded.
2. The engine finishes every queued sample. The queue and both bank pipelines are then empty, which
   takes at most about 200 core cycles.
3. When both ADC domains are out of reset, the fill counts of all 32 octaves are cleared, n and the
   64-bit count are latched into ``RESTART_N`` and ``RESTART_COUNT`` and into the active half's
   restart record, the active half's restart flag and ``STATUS`` bit 6 are set, the NCO phase, the
   mixers, decimators, CORDIC and unwrap start afresh, and the FIFOs are flushed on their read
   sides. The data path then takes pairs again, from the start of a slot (from release 1.1, see
   `Slot grid and restart gaps`_).

A data path restart lasts at least 8 core cycles from its start, so that the write side of each
FIFO, which sees the space freed by its read side only through a two-stage synchronizer, has seen it
before the flush, provided that its ADC clock runs meanwhile. Step 3 also waits until the read side
of each FIFO holds at most two samples, so that pairing starts again with both FIFOs nearly empty.
In normal operation they hold that few already. A FIFO that was full drains only by the 3% by which
the core outruns its ADC, so a restart after an overflow lasts up to 470 core cycles (5.7 us) at
the specified clocks.

n keeps counting, so a restart never adds a burst, and the bins keep their sums. The output FIFO keeps
its words. An engine restart alone does steps 2 and 3 for the engine only, without waiting for the ADC
domains, and the data path runs on.

A restart stops queueing at once, and the samples that it drops advance neither n nor the 64-bit
count, so the values latched at step 3 are those of the moment the restart began. The fill count of
an octave is read before the octave's first step and counted up after its last. A sample dropped by a
full queue also leaves a gap in the history, so a queue drop starts an engine restart as well.

A trigger that reaches the engine while a restart is in progress, up to the cycle before its step 3,
joins it. An ADC reset during another restart, a start of the engine during a data path restart and a
``CONTROL.RESTART`` written while a restart is in progress all end at the one step 3 and count as one
restart. A trigger that comes in the cycle of step 3 or later makes a restart of its own.

This matters for a ``CONTROL.RESTART`` whose response is lost to ``presetn``. The host can retry only
after the 160 ns of that reset and once the bridge is idle, and a restart with the queue empty, both
ADCs running and no FIFO full has completed by then (8 core cycles, 97 ns). The retry is then a second
restart, with a second gap in the data path. To avoid it the host clears ``STATUS`` bit 6 before the
write and retries only when neither that bit nor ``STATE`` bit 2 shows a restart since
(:doc:`interface`, Registers).

A restart also completes while the engine is stopped (after an ADC reset, for example), and the start
that follows is a second restart with no sample between the two. The record below folds the two into
one.

A restart flag is kept for each half. The active half's flag is set when a restart begins and again
when it completes, and a half that becomes active while a restart is in progress (from its start until
step 3 is done, waiting for the ADC domains included) starts with its flag set. A half's flag is
otherwise cleared when it becomes active at a swap. The flag tells the host that its interval saw a
restart. The term count rests on the restart record below.

Restart records
~~~~~~~~~~~~~~~

Each half keeps a record of the restarts that complete while it is active, whatever started them (an
ADC reset, a ``RESTART`` request, a start of the engine or a queue drop). The record holds the
number of those restarts (4 bits, stopping at 15), and n and the 64-bit count of the first and of the
last of them.

At step 3 n and the count are written as the active half's last restart. Two restarts with no sample
taken between them bound an empty run, so the later one replaces the earlier. A restart that completes
while the active half's number is above zero, with no sample taken since the last step 3, therefore
leaves the number as it is. Otherwise the number goes up by one. The first restart's n and count are
written as well when the number is 1 after step 3, which covers a first restart and one that replaces
the only one. A single flag decides the case. It is set by every sample taken and cleared at every
step 3 and by the core reset.

When a half becomes active at a swap (as its boundary is placed), its number is cleared, and its
first restart after that counts whether or not a sample came between. Its indices keep their old
values until its next restart, and the host uses only as many of them as the number says. A boundary
placed in the cycle in which a restart completes counts as placed after it, so that restart goes to
the old half's record, and the new half starts with a number of zero and its flag set.

The registers show the record of the shadow half, chosen like its restart flag, so they change at the
flip together with ``HALF.SHADOW``. A half's record changes only while the half is active, so the
host reads a closed record from the flip until its next change of half. A restart that begins in one
interval and completes after its boundary is in the next half's record, at the count where the first
interval ended, and it takes no term from the first interval although that interval's flag is set.

``RESTART_N`` and ``RESTART_COUNT`` still hold the last restart of either half for a host that
watches the live interval. The term count does not need them.

Two cases show the rule at work (design review C9):

* Power-up. The ADC resets normally end after the core reset. The data path then simply starts,
  since an ADC reset makes a restart only once both ADC domains have been out of reset together
  after the core reset. The first start of the engine is half 0's first restart, at count 0 and the
  n loaded before it. If an ADC domain is reset again before that start, its restart completes with
  the engine stopped, at count 0, and is half 0's first restart. The first start then follows with
  no sample since and replaces it. Either way the first interval's record begins with one restart,
  at count 0 and the start's n.
* Stop, ADC reset, start. In the middle of an interval the host stops the engine, an ADC reset
  follows, and the host loads n once ``STATE`` bit 2 is clear again and starts the engine. The ADC
  reset's restart completes with the engine stopped. Samples were taken since the last restart, so
  it counts. The start finds no sample since, so it replaces that restart with its own n, and the
  record has gained one restart where it would otherwise have gained two. A load of n while the ADC
  reset's restart is in progress ends with ``pslverr`` and leaves n as it was (:doc:`interface`,
  Registers). A start that comes while the ADC domain is still in reset joins that restart, and the
  record again gains one restart. That restart records the n in force when it began, so a host that
  wants a new n for this case loads it before the ADC reset.

Slot grid and restart gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 on, the east stream keeps a fixed grid of word slots across restarts, and the host
can read where each gap in the stream lies and how many slots it spans. A cross-correlator that has
measured once how two blocks' grids lie against each other can then pair their words slot by slot
after any host restart or ADC B reset.

The block numbers the samples of ADC A in the order in which they reach the core. Every sample that
FIFO A's read side pops counts once, whether it is taken in a pair, dropped while the data path is
stopped, or dropped as stale at a flush, and so does every sample that FIFO A drops because it is
full (each step of its overflow count, counted once the count has crossed into the core). An ADC A
reset clears the overflow count on both sides together, and that clear is no step. The numbering
starts at 0 at the core reset. Slot s holds the samples numbered 16s to 16s + 15, so slots follow
each other at 5 MS/s.

Every start of the data path (the first after the core reset, and the one at step 3 of each data
path restart) takes its first pair into the NCO only when channel A's sample in that pair is the
first of a slot. The pairs popped before it are dropped, at most 15, which takes at most 0.2 us.
From then on every pair that the data path takes goes to the NCO. Pair numbers in the NCO and
decimator rules above count from that first pair. A run is the sequence of words from one start to
the next stop. Its word m is made of the pairs whose channel A samples make up slot ``s0 + m``, where
``s0`` is the slot of the run's first pair. Channel B is paired as before, so its sample in a pair lies
within a few sample times of channel A's (up to two after power-up or an ADC reset, one after a host
restart), never a slot away.

The block also numbers the words that leave the data path, from 0 at the core reset and modulo 2^32.
A word that a full output FIFO then drops keeps its number, and is counted in ``OUTPUT_DROPS``.
Within a run, slot minus word number is the same for every word. We call it the run's missed
slots, M, since it is the number of slots since the core reset that gave no word. A run that starts
after the core reset with its first pair in slot 3, for example, has M = 3.

A gap is the run of slots without a word between the last word of one run and the first word of a
later one. A gap opens at the core reset and at the stop (step 1) of every data path restart, and
the first word of a run that starts after the opening closes it. Words discarded inside the data
path by the stop fall in the gap. A word leaves the data path 26 core cycles after its sixteenth pair
enters the NCO, so at most two words are inside it at a time. A stop while a gap is open adds to that gap, so a restart that
follows another before the first word after it (back to back) makes one gap with it, and restarts
that join make one stop and one gap. The word that leaves the data path in the cycle of a stop was
formed before it and belongs to the run that the stop ends. An engine restart alone stops nothing
and makes no gap.

When a gap closes, the block latches the number of the word that closes it in ``GAP_WORD`` and the new
run's M in ``GAP_MISSED``, copies the inexact flag below into ``RESTART_GAP``, and adds one to the count
of closed gaps in ``RESTART_GAP.GAPS`` (modulo 8). These registers change only then. The gap spans
``GAP_MISSED`` minus the ``GAP_MISSED`` of the gap before (modulo 2^32) slots, and the first gap after
the core reset spans M slots, which is the slot of the first word. Word w of the run lies in slot
``w + GAP_MISSED``. ``RESTART_GAP.OPEN`` and ``STATE`` bit 7 are 1 while a gap is open.

Two cases show the rule. The block has run since the core reset with M = 3, so word 996 lies in slot
999. A ``CONTROL.RESTART`` stops the data path while the words of slots 1,000 and 1,001 are inside it
and slot 1,002 is filling. The restart ends, and the flush and the alignment drop samples up to the
end of slot 1,009, so that the new run's first pair is the first sample of slot 1,010. Its first
word is word 997, so the new run has M = 1,010 - 997 = 13, and the gap spans 13 - 3 = 10 slots
(1,000 to 1,009). If a second restart had stopped the data path while the words of slots 1,010 and
1,011 were inside it, and the run after it had started at slot 1,020, its first word would still be
word 997, M would be 23 and the one gap would span 20 slots.

A host that misses a gap loses only the placement of the words between that gap and the next one it
reads, because the values of the later gap place every word after it. The sum of the two gaps'
lengths is then known, not each. A gap longer than 2^32 slots (859 s) is known only modulo 2^32.

The numbering holds through a FIFO A overflow. The words of a run after an overflow lie off the grid
by the samples dropped, but the host restarts the data path after an overflow in any case, and the
next run is numbered from the samples that really reached the core, so its words lie on the grid.

The block cannot number the samples of an ADC A reset. ADC A writes twice more after ``adc_a_rst_n``
falls and nothing from the third rising edge of ``adc_a_clk`` on. The samples that FIFO A held (at most
three at the specified clocks) and those two are lost with its reset, and the write side starts again at
the third rising edge after the reset ends. The slot count then misses those samples, and from that
reset on, until the next core reset, the grid lies a fraction of a slot away from where it lay before,
since the number of missing samples is seldom a multiple of 16. A gap during which ADC A's domain was in
reset in any cycle after the core reset has ended (its restart's own gap, or a gap that an ADC A reset
joins) has ``RESTART_GAP.INEXACT`` set. The integrator must then measure the two blocks' grids against
each other again, by correlation, as it does after power-up. An ADC B reset alone is counted exactly,
because ADC A's samples are dropped and numbered meanwhile.

Power-up is such a case too. The ADC resets normally end after the core reset, and each block
numbers its samples from its own ADC A write side's start, which can differ by a sample between two
blocks whose ADC A share one clock and one reset. The first gap is then marked inexact too, and it
can be when ADC A leaves reset with the core, since the two reset synchronizers can release a cycle
apart. The
correlator measures that offset once, and the grid keeps it through every host restart and ADC B
reset.

Term counts
~~~~~~~~~~~

A run is the sequence of samples from one restart to the next. Within a run n steps by one per sample,
because a load of n takes effect only at the start that follows it, which is a restart. The fill count
of octave k at a sample is the number of the run's octave-k updates before it (up to 30), so lag m
adds a term from the run's update number 2m + 1 of octave k on. Octave k is updated by every sample
whose n is a multiple of 2^k.

We write ``M_k(a, L)`` for the number of multiples of 2^k among the L integers from a on, which is
``ceil((a + L) / 2^k) - ceil(a / 2^k)``. A run that starts at the restart (``n_r``, ``c_r``) and ends
at count ``d`` gives bin ``(k, m)`` of the interval from count S up to E the terms

    ``max(0, M_k(n_r, d - c_r) - max(2m, M_k(n_r, a - c_r)))``, with ``a = max(c_r, S)`` and ``d <= E``.

The second ``M_k`` counts the run's updates before the interval, so the part of the run's first 2m
updates that falls in the interval is taken off. n is used as a plain integer here. The wrap of n does
not change the result, because 2^k divides 2^36.

The interval of a half runs from S, the ``SWAP_COUNT`` read at the flip that opened it, up to E, the
``SWAP_COUNT`` read at the flip that closed it (the samples with counts S to E - 1). Its runs are
these:

* The run carried in, from the last restart before the interval (the last restart of the latest
  earlier record with a number above zero) to the interval's first restart, or to E if it has none.
  The host keeps that restart from its earlier reads.
* With ``RESTARTS`` at 1, the run from the first restart to E.
* With ``RESTARTS`` at 2, the run from the first restart to the last, and the run from the last to E.

The sum over these runs is the bin's exact term count, and the reference model gives the same count
for every bin. With ``RESTARTS`` at 3 or more the runs between the first and the last restart are not
known, and the interval's term counts are not exact. The host then leaves the interval out or marks
it as inexact. Only the runs before the first and after the last restart are still known. The number
stops at 15, and the host reads 15 as 15 or more. Nothing else follows from it, since three already
make the interval inexact. The last restart is always kept, so the run carried into the next
interval is known and a disturbed interval does not spoil the ones after it.

``SWAP_N`` is not needed for the count. Whenever the run carried in reaches S, ``SWAP_N`` equals
``n_r + (S - c_r)`` modulo 2^36 of that run, which the host may check. When the interval's first
restart lies at S (a swap while the engine was stopped, then a load of n and a start, for example), the
run carried in is empty and n follows the restart's own ``n_r`` (design review C5).

The first start after a core reset is a restart at count 0 with the n loaded before it (0 unless
loaded). It lies in half 0's record, and the host starts its own record at the core reset with S = 0
and no run carried in. These rules hold while ``STATE.FILL_KEPT`` is 0, which it always is in an
instrument (see `Test start that keeps the fill counts`_).

Worked example
~~~~~~~~~~~~~~

The block has run since a core reset, started at n = 0 and count 0 with no load of n, so n is the
count modulo 2^36 throughout. The host changes half every hour. The fifth hour's interval began at
S = 71,999,999,990, and two ADC resets fell in it. After the flip that closes it the host reads the
following registers.

.. list-table::
   :header-rows: 1

   * - register
     - high word, low word
     - value
   * - ``SWAP_COUNT``
     - 0x00000014, 0xF46B03E7
     - 89,999,999,975 (E)
   * - ``RESTARTS``
     -
     - 2
   * - ``FIRST_RESTART_N``
     - 0x1, 0xD6EEC933
     - 7,900,940,595
   * - ``FIRST_RESTART_COUNT``
     - 0x00000011, 0xD6EEC933
     - 76,620,417,331
   * - ``LAST_RESTART_N``
     - 0x3, 0x94E735AC
     - 15,383,082,412
   * - ``LAST_RESTART_COUNT``
     - 0x00000013, 0x94E735AC
     - 84,102,559,148

No earlier record held a restart after the first start, so the run carried in starts at n = 0 and
count 0. Octave 27 is updated at every multiple of 2^27 = 134,217,728, and lag 15 skips the first 30
updates of each run. Bin (27, 15) then counts as follows.

.. list-table::
   :header-rows: 1

   * - run
     - starts at n, count
     - samples in the interval
     - octave-27 updates in the interval
     - updates before the interval
     - terms
   * - carried in
     - 0, 0
     - 4,620,417,341
     - 34 (j = 25 to 58)
     - 537
     - 34
   * - first restart
     - 7,900,940,595, 76,620,417,331
     - 7,482,141,817
     - 56 (j = 59 to 114)
     - 0
     - 26
   * - last restart
     - 15,383,082,412, 84,102,559,148
     - 5,897,440,827
     - 44 (j = 115 to 158)
     - 0
     - 14

The bin holds 74 terms of the interval's 134 octave-27 updates, where the last restart alone would
give 104 (design review C1). The reference model's host-side count (``expected_terms`` in
``model/engine.py``) gives the same 74 from these indices. Had the interval before ended 1,188,493,040 samples (about 4 minutes)
after a restart, 9 updates of that run would lie before S, its window would take 21 of the 34 in this
interval, and the bin would hold 53 terms.

Test start that keeps the fill counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Octave k takes its first term after 16 updates, which is 16 * 2^k samples after a restart, so no
top-level simulation reaches a term in octaves 11 and up with ordinary runs (design review C2). For
test, ``CONTROL.KEEP_FILL`` makes a start that keeps the fill counts. Its terms join samples of two
runs in one difference and mean nothing as a measurement, so an instrument never sets it.

A start whose write of ``CONTROL`` sets ``RUN`` from 0 to 1 with ``KEEP_FILL`` at 1 makes an engine
restart like any other, except that step 3 leaves the fill counts as they are. It latches n and the
count into ``RESTART_*`` and the active half's record, sets the flag, and takes a load of n made while
the engine was stopped. When the start joins a restart already in progress, or another trigger joins
its restart before step 3, the fill counts are cleared as usual. A start that kept the fill counts sets
``STATE.FILL_KEPT``, which only a core reset clears. While it is set the term counts above do not hold,
because a run after such a start has no fill window. The reference model follows the same rule, so
the bins stay exact against it.

A kept start after a load of n breaks the sequence of consecutive j that a fill count otherwise
guarantees, so a difference can read a history slot that the present run never wrote. A slot written
since the core reset holds a sample of an earlier run, which the model keeps as well. A slot that no
sample wrote since the core reset holds whatever the macro held, since neither a core reset nor a
restart clears the history. Every slot that a lag step reads after a kept start, in a step that adds
to its bin, must therefore have been written since the core reset (design review C8 and C11). A step
that adds nothing reads its slots too, but their content reaches no bin.

A test that fills every octave runs in three steps:

1. Write the slots. Ordinary starts at loaded values of n, each followed by a few samples, write
   every slot that the differences of steps 2 and 3 read before those steps write it. A sample at n
   writes slot ``n[k+4:k]`` of every octave k up to ``tz(n)``, so an odd slot of octave k needs a
   sample of its own with ``tz(n) = k``. These starts clear the fill counts, so their samples add no
   terms. The loads are the test's own.
2. Fill the counts. Thirty kept starts, each at a loaded n = h * 2^31 - 1 (h = 1 to 30) and followed
   by two samples. The first sample is odd and updates octave 0 alone. The second has ``n[31:0]`` at
   0 or 2^31 and updates all 32 octaves.
3. Take terms. Each further kept start (h = 31, 32, 1, 2 and so on) adds a term to every bin of
   octaves 1 to 31 and two terms to every bin of octave 0.

For an octave whose fill count step 1 leaves at zero the figures are these. Octaves 1 to 31 gain one
update a start, so lag m takes its first term at start 2m + 1 of step 2 (lag 8 at the seventeenth,
lag 15 at the first start of step 3), and the count reaches 30 with the thirtieth start. Octave 0
gains two updates a start, so lag m takes its first two terms at start m + 1 (lag 8 at the ninth,
lag 15 at the sixteenth), and its count reaches 30 with the fifteenth start. The last start of step 1
leaves the octaves that its samples updated above zero, and each of them reaches these figures one
start earlier when that start is followed by two samples (octave 0 then stands at 2, and octaves 1 to
``tz(X)`` of its second sample X at 1).

Loads of the form M * 2^32 - 1 give only 16 values below 2^36, which is why the steps use h * 2^31.
h = 32 loads 2^36 - 1, whose next sample wraps n to 0 and is again an all-octave sample. With these
loads, and every fill count at zero after step 1, the adding steps of step 2 and of 34 starts of step
3 (h = 31 and 32, then 1 to 32) read 530 slots before steps 2 and 3 write them: 24 of octave 0 (slots
1 to 24), 16 of each of octaves 1 to 26 (slots 2, 4, ..., 16 and 17 to 24), and 22, 28, 24 and 16 of
octaves 27, 28, 29 and 30. Octave 31 writes every slot that it reads first. Step 1 writes all of
these.

Nothing else changes. The slot ``n[k+4:k]`` and the wrap of n are those of any sample, the valid bits
and the halves do not see a start, and a sample still brings at most 16 octave updates to each bank.
Kept starts count in the active half's record like any other restart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 12.121 ns
     - data path, engine, core registers, the eight macros, FIFO read sides
   * - ``adc_a_clk``, ``adc_b_clk``
     - 12.5 ns
     - FIFO write sides
   * - ``pclk``
     - 20.0 ns
     - APB slave and the bridge's pclk side
   * - ``scan_clk``
     - 50.0 ns
     - every domain in the shift mode

Each domain's clock passes a clock mux (``pcmp_clock_mux``) that selects ``scan_clk`` when
``scan_mode`` is 1. Clock gates are ``pcmp_clock_gate`` wrappers around ``sky130_fd_sc_hd__sdlclkp``,
with ``scan_en`` on the test enable. Every crossing between domains goes through a two-stage
synchronizer (``pcmp_sync``, or ``pcmp_level_sync`` for the ADC resets' levels in the core) or a
Gray-coded pointer into one.

Each domain has its own active-low reset port. The core reset and ``presetn`` are asserted
asynchronously and released through a two-stage synchronizer (``pcmp_reset_sync``) in each domain that
they reset, the core reset in the core and in both FIFO write sides. An ADC reset acts on no register
asynchronously. It is a level that a two-stage synchronizer (``pcmp_sync``) takes into its ADC domain,
where it stops the writes, and another into the core, where it stops the data path and drops what the
FIFO holds. The core's synchronizer (``pcmp_level_sync``) has no reset and samples the port during the
core reset too, so that the core's view of each ADC reset is true from the first cycle after the core
reset. Only the core reset clears registers whose multi-bit values another domain reads, the FIFOs'
pointers and counts, and it clears their readers too. The levels that ``presetn`` clears reach the core
through single-bit synchronizers. In the shift mode the reset ports have no effect, and every
synchronized reset is held inactive. What each reset does alone, and its minimum length, is in
:doc:`interface`. Every clock that a reset reaches must run while it is asserted.

There are two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
and ``scan_clk`` shifts 16 chains of equal length (within one flop) that cross domains, with a lockup
latch (``sky130_fd_sc_hd__dlxtn``) at each hop between domains. Every flop is a scan flop.

Sizing
------

``TAPS_PER_BRANCH`` is set after the first synthesis to come nearest to the planned 37,000 cells.
The whole block gave 33,705 cells with two taps per branch and 37,763 with three, so it is 3. Each
step of T moves the count by about 4,000 cells (about 1,000 in each decimator), not the 6,500 that the
plan estimated.

The signed-off layout (commit fab705a, RTL of e469096) is built from a synthesized netlist of 38,285
cells besides the eight macros. Of these, 37,777 are logic cells (buffers and ties aside), the
figure that the sign-off's size check holds, and 7,134 are registers and latches. Placement, the
clock trees and the timing repairs bring the routed layout to 56,966 standard cells (575,646 um2,
fill and taps aside).

Each unit synthesized alone at ss_100C_1v60 (registers kept) gives the counts below. Units alone
do not add up to the whole, since synthesis shares logic across their boundaries.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - registers each
   * - ``adc_fifo``
     - 2
     - 738
     - 322
   * - ``nco``
     - 1
     - 1,369
     - 154
   * - ``mixer``
     - 2
     - 1,287
     - 109
   * - ``decimator`` (T = 3)
     - 4
     - 3,045
     - 315
   * - ``cordic``
     - 1
     - 2,812
     - 529
   * - ``phase_diff``
     - 1
     - 860
     - 332
   * - ``mtau`` (with its eight macros)
     - 1
     - 14,847
     - 3,285
   * - ``apb_slave``, ``reg_bridge``, ``core_regs``
     - 1 each
     - 124, 101, 1,070
     - 84, 10, 185

The engine is about half again the plan's estimate of 10,000 cells, mainly for its two 32-bit
squarers (2,773 cells each) and two bin banks (1,874 each), and the data path at two taps per branch was
about 16,500 cells against the plan's 25,600. The unit counts date from the choice of T and were
not repeated since. The restart records (e469096) alone added 866 cells and 413 registers to the
whole block, 400 of the registers in the engine's record groups.

RTL freeze
----------

The RTL is frozen at commit 7a766ab, after the first full pass to a routed layout and its sign-off
run. The outline and utilization of :doc:`floorplan` are fixed with it. The last change before the
freeze declared the sample queue's entries as a packed array, so that the sign-off's RTL reader
finds registers there and no memory. A later change to ``rtl/`` needs a reason from a sign-off or
layout report, a review finding or a failing test, and is listed here with that reason.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - e469096
     - Restart records per half (``RESTARTS``, ``FIRST_RESTART_*``, ``LAST_RESTART_*``) with the
       fold of a restart that follows no sample, ``CONTROL.KEEP_FILL`` and ``STATE.FILL_KEPT``, and
       ``STATUS`` bit 6. The first and the last restart of each half are four clock-gated groups of
       100 registers, beside the existing groups of ``RESTART_*`` and ``SWAP_*``. Synthesis gives
       38,293 cells and 7,134 registers, against 37,427 and 6,721 at the freeze.
     - Design review C1 and C2, and C9, C10 and C12 of the reading that followed them.

The cell counts in this table are those of the synthesized netlist with its eight macros. The
layout was rebuilt with this change on the frozen outline and signed off on commit fab705a, so the
sizes above describe the RTL of e469096. The figures of that sign-off are in the run record
"Sign-off after closure".
