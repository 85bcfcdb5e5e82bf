Sign-off at RTL freeze
======================

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record`` followed the last RTL change, which
declared the sample queue's entries as a packed array (commit 7a766ab). Before it, the sign-off's
RTL reader had left a memory cell for the entries, since each word has its own gated clock and the
reader's memory mapping skips such a memory. The RTL check then passed on the rebuilt layout, and its
pending row was removed. The testbench gained a capture-mode test, an interval of 18,432 samples
that fills octaves 7 to 10 before a swap, a restart and a core reset, and a second overfill of
FIFO A, which took the mutants check from 23 to 27 of 30.

First run: crossings
--------------------

The layout of commit c301258 (flow from synthesis to GDS in about three minutes on 8 threads) passed
28 checks and failed one::

    FAIL  crossings    6 of 8 items passed
            fail reset/core_rst_n: ... stage 1 of 2 (u_core_alive_sync.stage1) must feed one flip-flop
            of its own clock and nothing else, and feeds scan_lockup_0_126, u_core_alive_sync.stage2
            fail synchroniser/u_fifo_a.wr_gray: ... u_fifo_a.u_overflow_sync.stage1[15] ... feeds
            scan_lockup_1_76 ...

The scan stitch had put three synchronizer first stages just before a domain hop. A scan flop's data
input sits behind its scan mux, which the functional mode holds, but the lockup latch after a hop is
transparent, so it counts as a second load on the first stage. Earlier layouts had passed by chance.
The chain planner now swaps such a flop with an earlier flop of its own stretch, and the floorplan
check fails on a first stage before a hop (commit 63bf52a, with a planted case).

Second run: SIGNOFF PASS
------------------------

On the layout rebuilt with that planner (flow of commit 63bf52a, RTL of 7a766ab), the whole run
printed::

    PASS  crossings    8 of 8 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1278 s
    SIGNOFF PASS pcmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 23 minutes, most of it in DRC. The RTL check notes that 832 of its 20,742 compare points,
in the CORDIC's stages, rest on random cycles rather than a proof. The DRC notes that density was not
checked and that the SRAMs are black boxes.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (c301258)
     - second run (63bf52a)
   * - setup slack, func at ss / tt / ff
     - +0.618 / n.r. / n.r. ns
     - +1.147 / +3.844 / +4.712 ns
   * - setup slack, shift at ss
     - n.r.
     - +8.394 ns
   * - hold slack, worst (removal, func at ff)
     - +0.042 ns
     - +0.086 ns
   * - core tree at ss (own script), insertion and skew
     - 3.396, 0.361 ns
     - 3.441, 0.320 ns
   * - clock network slew at ss, worst pin (own script)
     - 0.313 ns
     - 0.402 ns
   * - hold buffers (own script)
     - 0.44%
     - 0.53% (2,840 um2)
   * - static IR drop, VDD / VSS (estimate)
     - 0.85% / 0.80%
     - 0.85% / 0.80%
   * - power on the workload (estimate)
     - 111.3 mW
     - 110.1 mW
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.2% / 98.8%
     - 99.2% / 98.8%
   * - cells (logic), placed cells, cell area
     - 36,980, 55,434, 550,627 um2
     - 36,980, 54,017, 536,735 um2

n.r.: not read from that run's report. Figures through the SRAMs rest on their typical-only Liberty
and are estimates. The own scripts' figures are from ``make signoff``'s own checks on each layout.

The two layouts differ only in the order of a few scan flops, yet setup moved by 0.5 ns and the core
tree by 0.05 ns. The core tree keeps 0.06 ns of its 3.5 ns target at ss, which is the thinnest margin
of the block. The largest clock-gated groups set its depth (see the back-end document).

Not checked here: the hand-off views were built and checked (``make views views-check``, 13 views
pass) on the second layout after the run, outside it, since ``make signoff`` only took them in from
commit 097435e on. Mutant survivors 10 and 30 (the sample queue's full test and its drop count), 27
and 107 (valid bits of octaves 20 and 21) remain, and the reason for each is in the verification
document.
