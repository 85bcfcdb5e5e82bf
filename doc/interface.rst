Interface of the phase comparator
=================================

This is what the neighbours and the host see of ``pcmp``: the ports and their timing, the APB
registers, the phase stream, the resets, and the outcome wherever two requests meet on one address or
resource. A testbench can be written from it together with :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``adc_a_clk``, ``adc_b_clk``
     - in
     - 1
     -
     - forwarded ADC clocks, 80 MHz. Both ADC clocks must come from one source: their phases
       are free, their frequencies equal. A difference d fills one FIFO in 16 / (80 MHz x d), and
       it then overflows.
   * - ``adc_a_rst_n``, ``adc_b_rst_n``
     - in
     - 1
     - async
     - ADC domain resets, active low
   * - ``adc_a_data``, ``adc_b_data``
     - in
     - 14
     - own ADC clock
     - samples, two's complement, one per rising edge
   * - ``core_clk``
     - in
     - 1
     -
     - core clock from the PLL, 82.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``phs_data``
     - out
     - 32
     - ``core_clk``
     - unwrapped phase difference ``u``
   * - ``phs_valid``
     - out
     - 1
     - ``core_clk``
     - ``phs_data`` holds a word
   * - ``phs_ready``
     - in
     - 1
     - ``core_clk``
     - the cross-correlator takes the word
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 controls
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes of a write
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - transfer end and error
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 20 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - both 0 in ``func``, both 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains

With ``scan_mode`` at 1 and ``scan_en`` at 0 (capture), every domain runs on ``scan_clk`` and the
block works as in ``func`` at that clock's rate, with the ADC inputs taken on ``scan_clk``. The
synchronized resets are held inactive while ``scan_mode`` is 1, so a reset port has no effect then.
Capture is not timed by the constraints, since only ``func`` and ``shift`` are signed off.

The ADC inputs are source-synchronous: they are valid 5.0 ns after the rising edge of their clock at
the pin. The phase stream has 5.5 ns of output and input delay, and APB 10 ns, both counted from the
mean arrival of their clock at the registers. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and
every output drives 20 fF. Minimum input and output delays are 0 ns.

Phase stream
------------

The east port is a valid/ready stream on ``core_clk``. A word is transferred in a cycle in which both
``phs_valid`` and ``phs_ready`` are 1. While ``phs_valid`` is 1 and ``phs_ready`` is 0, ``phs_valid``
and ``phs_data`` hold. Words leave at 5 MS/s on average. The cross-correlator may hold ``phs_ready``
low for up to 7 sample times (1.4 us) without loss. Longer, the output FIFO of 8 words fills and new
words are dropped and counted (``OUTPUT_DROPS``); the words already queued are kept and sent in order.
A drop in the cycle of a host write of ``OUTPUT_DROPS`` is not counted (see Registers).
Only a core reset clears the output FIFO, and ``phs_valid`` is 0 while ``core_rst_n`` is low.

Registers
---------

Addresses are byte addresses of 32-bit words. Registers lie from 0x000 to 0x7FF, and the shadow bins
from 0x800 to 0xFFF. An access to an address that holds no register, a write to a read-only register
or to the bins, and a write of ``N`` while the engine is not stopped and idle end with ``pslverr``
and change nothing.
An address that is not a multiple of 4 also ends with ``pslverr``. Every access that ends with
``pslverr`` reads 0 and changes nothing, not even the high words that reads of ``N_LO`` and
``COUNT_LO`` latch (a read of 0x029 leaves ``N_HI`` as it was). Writes apply ``pstrb`` byte by byte.
Bits outside the named fields of a register read 0 and ignore writes. Register values are those
after a core reset unless said otherwise. A write of a drop counter in the same cycle as a drop
takes the bytes whose strobe is high, and every other byte keeps its value from before the drop, so
that drop is not counted. This holds for a write with ``pstrb`` 0000 as well. The drop still sets
its ``STATUS`` bit. A sticky status bit that is cleared in the same cycle as its event stays set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x50434D50
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``: the engine takes samples. Bit 1 ``RESTART``: writing 1 starts a data path
       restart, and the bit reads 0. Bit 2 ``KEEP_FILL``, for test only: a write that sets ``RUN``
       from 0 to 1 with this bit at 1 makes a start that keeps the fill counts (:doc:`spec`, Test
       start that keeps the fill counts). The bit is not stored and reads 0, so only the write that
       sets ``RUN`` uses it.
   * - 0x008
     - ``NCO_STEP``
     - RW
     - 0
     - NCO phase step per pair
   * - 0x00C
     - ``HALF``
     - RW
     - 0x200
     - bit 0 ``ACTIVE``: the wanted active half. Bit 8 ``PENDING`` (RO): a swap is pending. Bit 9
       ``SHADOW`` (RO): the half that the host reads at 0x800.
   * - 0x010
     - ``STATUS``
     - W1C
     - 0
     - sticky: bit 0 FIFO A overflow, bit 1 FIFO B overflow, bit 2 output drop, bit 3 queue drop,
       bit 4 even bank saturated, bit 5 odd bank saturated, bit 6 restart completed (set at step 3
       of every restart)
   * - 0x014
     - ``STATE``
     - RO
     -
     - bit 0 engine running (``RUN`` at 1 and no restart in progress), bit 1 engine busy (queue or bank
       pipelines not empty), bit 2 restart in progress, bit 3 ADC A in reset, bit 4 ADC B in reset, bit
       5 restart flag of the shadow half, bit 6 ``FILL_KEPT``: a start has kept the fill counts since
       the core reset, bit 7 (from release 1.1) a gap in the east stream is open
   * - 0x018
     - ``FIFO_A_OVERFLOWS``
     - RO
     - 0
     - 16-bit count, modulo 2^16, of samples dropped by FIFO A, cleared by a reset of ADC A or of
       the core
   * - 0x01C
     - ``FIFO_B_OVERFLOWS``
     - RO
     - 0
     - the same for FIFO B
   * - 0x020
     - ``OUTPUT_DROPS``
     - RW
     - 0
     - 32-bit count of words dropped by the output FIFO, saturating; a write sets it
   * - 0x024
     - ``QUEUE_DROPS``
     - RW
     - 0
     - 32-bit count of samples dropped by the sample queue, saturating; a write sets it
   * - 0x028
     - ``N_LO``
     - RW
     - 0
     - n[31:0]; a read also latches n[35:32] for ``N_HI``
   * - 0x02C
     - ``N_HI``
     - RW
     - 0
     - bits 3:0 n[35:32] (the latched value on read)
   * - 0x030, 0x034
     - ``SWAP_N_LO``, ``SWAP_N_HI``
     - RO
     - 0
     - n of the first sample after the last swap boundary
   * - 0x038, 0x03C
     - ``RESTART_N_LO``, ``RESTART_N_HI``
     - RO
     - 0
     - n at the last restart of either half
   * - 0x040, 0x044
     - ``COUNT_LO``, ``COUNT_HI``
     - RO
     - 0
     - 64-bit count of samples taken; reading ``COUNT_LO`` latches the high word
   * - 0x048, 0x04C
     - ``SWAP_COUNT_LO``, ``SWAP_COUNT_HI``
     - RO
     - 0
     - the count at the last swap boundary
   * - 0x050, 0x054
     - ``RESTART_COUNT_LO``, ``RESTART_COUNT_HI``
     - RO
     - 0
     - the count at the last restart of either half
   * - 0x058
     - ``RESTARTS``
     - RO
     - 0
     - bits 3:0: the number of restarts that completed while the shadow half was active, stopping at
       15
   * - 0x05C, 0x060
     - ``FIRST_RESTART_N_LO``, ``FIRST_RESTART_N_HI``
     - RO
     - 0
     - n at the first of them (bits 3:0 of the high word hold n[35:32])
   * - 0x064, 0x068
     - ``FIRST_RESTART_COUNT_LO``, ``FIRST_RESTART_COUNT_HI``
     - RO
     - 0
     - the count at the first of them
   * - 0x06C, 0x070
     - ``LAST_RESTART_N_LO``, ``LAST_RESTART_N_HI``
     - RO
     - 0
     - n at the last of them (bits 3:0 of the high word hold n[35:32])
   * - 0x074, 0x078
     - ``LAST_RESTART_COUNT_LO``, ``LAST_RESTART_COUNT_HI``
     - RO
     - 0
     - the count at the last of them
   * - 0x07C
     - ``RESTART_GAP``
     - RO
     - 0
     - from release 1.1: bits 2:0 ``GAPS``, the number of gaps in the east stream closed since the core
       reset, modulo 8. Bit 3 ``INEXACT``: ADC A's domain was in reset in a cycle of the last closed gap
       after the core reset had ended, so the slot count lacks the samples of the reset. Bit 4 ``OPEN``:
       a gap is open, as ``STATE`` bit 7 (:doc:`spec`, Slot grid and restart gaps)
   * - 0x080
     - ``GAP_WORD``
     - RO
     - 0
     - from release 1.1: the number of the word that closed the last gap, counting every word that
       left the data path since the core reset, modulo 2^32
   * - 0x084
     - ``GAP_MISSED``
     - RO
     - 0
     - from release 1.1: the slots that gave no word since the core reset, up to the last closed gap,
       modulo 2^32. Word w from ``GAP_WORD`` on lies in slot ``w + GAP_MISSED``
   * - 0x800 + 8b
     - bin b, low word
     - RO
     - 
     - bits 31:0 of shadow bin ``b = 8k + (m - 8)``
   * - 0x804 + 8b
     - bin b, high word
     - RO
     -
     - bits 63:32 of shadow bin b

A write of ``N_LO`` or ``N_HI`` while the engine is stopped and idle sets those bits of n. The
engine counts as stopped and idle when ``CONTROL.RUN`` is 0 and ``STATE`` bits 0 to 2 are all 0 in
the core cycle in which the write is carried out. A write of ``N`` just after ``RUN`` is set, before
``STATE`` shows the engine running, or during a restart with the engine stopped (a restart that
waits for an ADC domain to leave reset, for example) therefore ends with ``pslverr``. An ADC domain
in reset with no restart in progress does not lock n. This is the case at power-up, when the ADC
resets end after the core reset (``STATE`` bit 3 or 4 set and bit 2 clear). A write of ``N_LO`` or
``N_HI`` does not change the latch of ``N_HI``, so the bits written to ``N_HI`` read back only after
the next read of ``N_LO``.
``SWAP_*`` and ``RESTART_*`` change only at their events, which the host sees in ``HALF`` and
``STATE``. ``COUNT`` and ``N`` run while the engine takes samples, so their two words are read low
word first. A restart can complete between the two reads of ``RESTART_N`` or ``RESTART_COUNT``, so
the host reads the high word, the low word and the high word again, and repeats if the high word
changed.

``STATUS`` bit 6 tells a host whether a lost write of ``CONTROL.RESTART`` was taken. The host
clears the bit before the write. If the response is lost (to ``presetn``), it reads ``STATUS`` and
``STATE`` once the bridge is idle again, and writes ``RESTART`` again only when neither ``STATUS``
bit 6 nor ``STATE`` bit 2 is set. Either bit shows a restart that has completed since the clear or
is in progress, whatever triggered it, so a retry would only add a second restart. Note that an
engine restart alone sets the bit too, and it restarts neither the data path nor the FIFOs. The host
therefore starts no engine between the clear and its check. The other engine restart, after a
sample queue drop, cannot occur at the data path's rate (see :doc:`verification`, Sample queue depth).

``RESTARTS``, ``FIRST_RESTART_*`` and ``LAST_RESTART_*`` show the restart record of the half named
by ``HALF.SHADOW`` and change with it at the flip. A half's record changes only while that half is
active, so from the flip until the host's next change of ``ACTIVE`` they hold still and their two
words need no repeated read. With a number of 0 the indices are left from an earlier interval, and
with a number of 1 the first and the last restart are the same. The core reset clears both records,
and after it the registers show half 1's empty record.

After each flip (``HALF.PENDING`` back at 0 following a change of ``ACTIVE``), and before its next
change of ``ACTIVE``, the host reads ``SWAP_N``, ``SWAP_COUNT``, ``STATE`` (bits 5 and 6),
``RESTARTS``, and the first and last restart's n and count when ``RESTARTS`` is not 0, then the
shadow bins. The term count of every bin of the closed interval follows from these values and from
the last restart that the host kept from earlier reads (:doc:`spec`, Term counts). While a swap is
pending the record registers already show the half that has just become active, whose number starts
again from 0, so the host reads them only after the flip.

``RESTART_GAP``, ``GAP_WORD`` and ``GAP_MISSED`` place the gaps in the east stream. They change only when
a gap closes, with the first word after a restart (or after the core reset). The host that sees a
restart (``STATUS`` bit 6) waits until ``RESTART_GAP.OPEN`` is 0, then reads ``RESTART_GAP``,
``GAP_WORD``, ``GAP_MISSED`` and ``RESTART_GAP`` again, and repeats if ``GAPS`` changed. The gap spans
the difference of ``GAP_MISSED`` from the value read at the gap before. A change of ``GAPS`` by more
than one shows a gap that closed unread. The correlator numbers the words it receives from the core
reset, adds the words that ``OUTPUT_DROPS`` counts where they were dropped, and so finds word
``GAP_WORD`` in its own count. A drop in the cycle of a write of ``OUTPUT_DROPS`` is not counted, so
a host whose correlator relies on the count must not write ``OUTPUT_DROPS`` while the output FIFO
can be full.

APB transfers
-------------

The slave completes every transfer with one cycle of ``pready``. A register access crosses to the
core through a request and acknowledge handshake, and the bridge holds one request at a time. At
the specified clocks an access that the core answers in the cycle it arrives takes 8 pclk cycles
from its setup phase to its end, or up to 9 when its setup phase follows the previous transfer's end
with no idle cycle. During a core reset an access takes 4 pclk cycles. ``pslverr`` is given with
``pready`` for the errors listed above and for every access while the core is in reset.

Two kinds of access wait for a swap: an aligned read of a bin, and a write of 0x00C with ``pstrb``
bit 0 set and ``pwdata`` bit 0 different from ``HALF.ACTIVE`` as it reads at that time. While a swap
is pending (``HALF.PENDING`` at 1) they wait with ``pready`` low until the flip. An access that ends
with ``pslverr`` never waits for a swap. A read of 0x801, a write of 0x800, and a write of 0x08C or
of the unaligned 0x00D take the time of any other register access and change nothing, whether a swap
is pending or not, so while a swap stays pending longer than that they end with ``HALF.PENDING``
still 1. A waiting read of a bin or write of ``HALF`` that a core reset cuts ends with ``pslverr``
and is not carried out. An access that ends with ``pslverr`` just after ``presetn`` or a core reset
waits for the bridge like any other access (see Resets).

In releases 1.0 and 1.1, a write made while a swap is pending to any of the 63 addresses below
0x800 other than 0x00C whose bits 6:2 are 3, with ``pstrb`` bit 0 set and ``pwdata`` bit 0
different from ``ACTIVE``, waits for the flip like a write of ``HALF``, ends without ``pslverr`` and
toggles ``ACTIVE``, which then equals ``pwdata`` bit 0 (design review C22). With ``pwdata`` bit 0
equal to ``ACTIVE``, with ``pstrb`` bit 0 clear, or with no swap pending, such a write ends with
``pslverr`` in every release.

A read of a shadow bin takes a free read cycle of its bank (at most 16 cycles of waiting,
then one stall of the bank).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 8 pclk cycles (160 ns)
     - Clears the data path, the engine's queue, pipelines, fill counts, n, counts, flags and
       restart records, ``FILL_KEPT``, the core registers and the output FIFO. From release 1.1
       it also clears the numbering of samples and words, ``RESTART_GAP``, ``GAP_WORD`` and
       ``GAP_MISSED``, and opens a gap. Holds both FIFO
       write sides flushed until it ends. APB accesses during it end with ``pslverr`` at once, and
       the bridge's pending request is cleared, so an access answered with ``pslverr`` is never
       carried out later. The bins keep their content but every valid bit is cleared, so the bins
       read as zero. The history keeps its content too.
   * - ``adc_a_rst_n``
     - 8 cycles of 12.5 ns (100 ns)
     - Stops ADC A's writes, and in the core drops what FIFO A holds and clears its overflow count,
       each from the third edge of its domain's clock after the fall. While it is low, the core
       drops the samples of ADC B. When both ADC domains are out of reset, the data path restarts
       (:doc:`spec`, Restarts). The bins keep their sums. From release 1.1 the samples of the
       reset and those that FIFO A held are not numbered, so the slot grid shifts, and the gap of
       the restart has ``RESTART_GAP.INEXACT`` set.
   * - ``adc_b_rst_n``
     - 8 cycles of 12.5 ns (100 ns)
     - The same for FIFO B.
   * - ``presetn``
     - 8 pclk cycles (160 ns)
     - Ends the bridge's pclk side and the APB slave, and leaves the core registers as they were. A
       write that has reached the core side completes there, and only its response is lost. After
       the reset, the bridge starts no new request until the core side reports that it is idle, so a
       late acknowledge of the old request is never taken for a new one.

No port accepts a transfer while the logic behind it is in reset: ``pready`` is 0 while ``presetn`` is
low and until the bridge is idle after it; an ADC sample is written only from the third rising edge of
its clock after its reset ends (the fifth after a core reset that ends later); ``phs_valid`` is 0 during
a core reset. A transfer attempted in the first cycle after a reset ends waits (APB) or is not taken
(ADC) until the logic behind it has left reset. The eight-cycle minimum lengths cover the two-stage
synchronizers of every domain that a reset reaches, and the bridge's handshake, with margin.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A host read and an update of the same bin
     - They never meet: the host reads only the shadow half, and no update writes it except while a
       swap is pending, when the read waits.
   * - A change of half while updates are queued or in flight
     - Queued and in-flight updates go to the old half. The view flips after the last of them is
       written. A second change waits, and a write of the half that was active before the first
       change is such a second change: after the flip it starts a swap back.
   * - A write of ``HALF`` with ``pstrb`` bit 0 clear, or with ``pwdata`` bit 0 equal to
       ``HALF.ACTIVE`` as it reads at that time
     - Nothing happens, and the write does not wait, also while a swap is pending.
   * - Two updates of one bin in consecutive cycles
     - Each takes the earlier one's sum, in the order of the samples, then of the octaves.
   * - A read and a write of one SRAM address in one cycle
     - Never used: the bank pipeline forwards the in-flight sum instead of the read data.
   * - A host access during a core reset
     - Ends with ``pslverr`` and is never carried out.
   * - A host access during or just after ``presetn``
     - Waits with ``pready`` low until the bridge is idle.
   * - A full sample queue
     - The new sample is dropped, counted and flagged. n does not advance. A write of
       ``QUEUE_DROPS`` in the cycle of the drop replaces the count, and the drop is not counted.
   * - A full output FIFO
     - The new word is dropped, counted and flagged; the engine still takes it. A write of
       ``OUTPUT_DROPS`` in the cycle of the drop replaces the count, and the drop is not counted.
   * - A full ADC FIFO
     - The new sample is dropped, counted and flagged; the host must restart the data path.
   * - A data path restart that begins before the first word after an earlier one (from release
       1.1)
     - Both stops fall in one gap, and ``RESTART_GAP.GAPS`` goes up by one when it closes.
   * - A word that leaves the data path in the cycle of a stop (from release 1.1)
     - The word belongs to the run that the stop ends, the engine takes it, and the gap follows it.
   * - A stop in the cycle in which a word closes a gap (from release 1.1)
     - The gap closes with that word and its values are latched, and a new gap opens. The
       registers keep the closed gap's values until the new gap closes.
   * - An ADC clock that stops while its FIFO is full
     - The write side keeps its full view until two of its clock edges after the clock resumes, so
       it drops and counts the first two samples then, even after a restart. A restart made while
       the clock runs (the normal case) is not affected; otherwise the host restarts again.
   * - An ADC reset while updates are queued
     - The queued updates complete before the engine restarts. The bins keep their sums.
   * - A restart trigger while a restart is in progress (a ``RESTART`` write, a second ADC reset,
       a start of the engine), up to the cycle before its step 3
     - It joins the restart in progress, which completes once and counts once in ``RESTARTS``.
   * - A restart trigger in the cycle of step 3 or later (a ``RESTART`` retried after its response
       was lost to ``presetn``, for example)
     - It makes a restart of its own. ``STATUS`` bit 6 shows the host whether the first write was
       taken.
   * - A restart that completes with no sample taken since the last one, while the active half's
       record holds a restart (a stop, an ADC reset and a start, for example)
     - It replaces the active half's last restart, and its first restart as well when the number
       is 1. The number does not change.
   * - A restart that completes in the cycle in which a change of half places its boundary
     - The restart counts in the old half's record. The new half starts with ``RESTARTS`` at 0 and
       its restart flag set.
   * - A start with ``KEEP_FILL`` that joins a restart in progress, or whose restart another trigger
       joins before it completes
     - The fill counts are cleared as at any restart, and ``FILL_KEPT`` is not set by it.
   * - A write of ``NCO_STEP`` while pairs flow
     - The step changes between two pairs; which pair is first to use it is free.
   * - A write of ``N`` while the engine is not stopped and idle (``CONTROL.RUN`` or one of
       ``STATE`` bits 0 to 2 set)
     - Ends with ``pslverr``; n is unchanged.
   * - A write of ``N`` in the core cycle in which an ADC reset begins a restart, with the engine
       stopped and idle
     - The write is taken, since ``STATE`` bit 2 is set only from the next cycle, and the restart
       records the written n at its step 3. A write one cycle later ends with ``pslverr``. Either
       way the write ends with ``pslverr`` exactly when n is unchanged, and ``RESTART_N`` after the
       restart equals n as it reads after the write.
