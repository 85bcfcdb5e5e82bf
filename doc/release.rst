Releases
========

Repairs of releases 2.0 and 3.0
-------------------------------

Releases 2.0 and 3.0, and the 4.0 study, which all build 2.0's copy of the sources, carried three
faults of the RTL, which ``eco/repair_2_0.patch`` mends in that copy (run record "Repair of release
2.0's restarts and resets"):

- A data path restart after a FIFO overflow ended after its 8-cycle minimum with the FIFOs still
  nearly full, so one of them could overflow after the flush and pair the wrong samples. Step 3 now
  also waits until each FIFO's read side holds at most two samples (:doc:`spec`, Restarts).
- An ADC reset's asynchronous assertion reached core registers as data, so the one-cycle clear of
  the data path could miss some of its registers. Each ADC reset is now a level that two-stage
  synchronizers take into its ADC domain and into the core, and only the core reset acts
  asynchronously (:doc:`spec`, Clocks, resets and modes). The core's synchronizer has no reset, so
  that the core's view of the ADC reset is true from the first cycle after a core reset.
- A reset port held low during scan shift zeroed the chains through its reset synchronizer's flops.
  The synchronizers' flops are no longer cleared while ``scan_mode`` is 1.

Both layouts were built again from synthesis by their own flows, 2.0 at a placement density of 0.60
in place of 0.50 (``flow/settings_2.0.tcl``), since at 0.50 its clock network read 24.65 mW, over
its bound of 24.5 mW; 3.0 keeps 0.50. The layouts and figures of 2.0 and 3.0 in this document's
sections below are those from before the repair (2.0: layout of 60408e5; 3.0: layout of 67b3501).
The repaired layouts' figures are these (run record "Release 2.0's core view of the ADC resets after a
core reset"); the sources with the core's synchronizer in a file of its own build the same layouts
byte for byte, and their sign-off gives the same figures (run record "Release 2.0's level
synchronizer in a file of its own"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - synthesized cells
     - 39,362
     - 39,362
   * - setup at func ss (goal +0.50 ns)
     - +1.2765 ns
     - +0.6467 ns
   * - hold, worst scene
     - +0.0421 ns
     - +0.0730 ns
   * - power on the workload (estimate)
     - 93.54 mW (goal 96.9 mW)
     - 94.80 mW (goal 94.91 mW)
   * - clock network (estimate)
     - 23.00 mW (bound 24.5 mW)
     - 23.78 mW
   * - core tree at ss
     - 3.068 ns, 0.270 ns
     - 2.942 ns, 0.268 ns
   * - clock network slew at ss
     - 0.310 ns
     - 0.320 ns
   * - hold buffers
     - 0.33% (295 cells)
     - 0.34% (231 cells)
   * - cell area
     - 588,244 um2
     - 588,773 um2

``signoff run signoff/pcmp_2.toml --record`` on the repaired layout printed ``SIGNOFF PASS pcmp_2:
31 passed``, with seven planted faults caught, and with ``--release`` ``SIGNOFF PASS pcmp_2: 32 passed``.
``signoff run signoff/pcmp_3.toml --record`` printed ``SIGNOFF PASS pcmp_3: 31 passed`` and with
``--release`` ``SIGNOFF PASS pcmp_3: 32 passed``. Every own check of both layouts passes (``make
r2-signoff-own``, ``make r3-signoff-own``), the scan shift with each reset port held low among them.

Releases 1.0 to 1.3 are built from ``rtl/`` and the ECO patches, which did not change, so they keep
all three faults.

Release 3.0
-----------

Release 3.0 is release 2.0's function for a die with less room: 2.0's copy of the sources, SDC, port
budgets, clocks, modes, ports, pin edges and pin order, on an outline of 1.6:1 sized at 60%
utilization in place of 46%, with the PLL's keep-out kept at 2.0's size. The floorplan study, its
estimate and its review are in :doc:`floorplan` (Release 3.0) and :doc:`design_review` (D1 to D9), and
the runs in the run record "Flow of release 3.0".

The outline was sized once from 3.0's synthesized netlist, which is 2.0's byte for byte: a core of
2,376.36 x 1,485.12 um, 60.13% utilization, a die of 2,396.60 x 1,506.88 um (3,611,389 um\ :sup:`2`,
79% of 2.0's). The macros keep 2.0's rows, the history row with 42.78-um channels between its macros,
where 2.0 had 60, and the bin row with an APB gap of 256.8 um in place of 400. 3.0 is built by release
1.0's flow into ``build/r3`` (``make r3-TARGET``, ``flow/release3.mk``) with 2.0's settings, then
3.0's (``flow/settings_3.0.tcl``: the fixed keep-out side, the history gap, the APB gap, the clock
entry inside the history row's east channel, and the aims of the setup repairs), and its frozen
outline (``flow/outline_3.0.tcl``). One stage is 3.0's alone: a repair on the routed database
(``flow/8_eco.tcl``). The detailed router took a net of the scan enable tree round a full history
channel and left it over the slew limit, and the stage mends such nets on their own wires and repairs
setup on the extracted routes. The tree stage's setup repair aims at +0.60 ns, the one on the global
routes at +0.30 ns, under the +0.387 ns that they leave, because at a higher aim it sized most cells
of the design and cost 0.69 mW, and the routed repair stage aims at +0.40 ns. With the changed
scripts, the netlists and routed DEFs of releases 1.0 to 2.0 rebuilt byte for byte against the clean
run of c7ae267 (run record "Release run 2.0 with the changed bench").

Its sign-off configuration is ``signoff/pcmp_3.toml``: 3.0's locked limits, 2.0's copy of the sources
and its six planted faults, a ``[frozen]`` table that keeps 2.0's ports and pin order, and the goals of
the die area (within 200 um\ :sup:`2` of the sized die), setup (+0.50 ns at least) and power (2.0's
94.91 mW at most). The own checks run in ``make r3-signoff-own``: 1.0's own checks on 3.0's routed
layout with the floorplan check holding the fixed keep-out and 60%, the check's failing case with the
keep-out at a third of the new height (``make r3-keepout-check-bad``), the synthesized netlist against
2.0's, and the final netlist proved against 2.0's RTL (``make r3-equiv-2.0``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - die
     - 2,692.38 x 1,691.84 um
     - 2,396.60 x 1,506.88 um
   * - setup at ss (func)
     - +0.7171 ns
     - +0.5408 ns
   * - hold (worst scene)
     - +0.0511 ns (func, ff)
     - +0.0808 ns (shift, ff)
   * - standard cell area
     - 594,252 um\ :sup:`2`
     - 586,041 um\ :sup:`2`
   * - routed wire
     - 2,766,711 um
     - 2,871,729 um
   * - core tree at ss, insertion / skew
     - 3.029 / 0.342 ns
     - 3.163 / 0.305 ns
   * - ADC A tree at ss
     - 2.292 / 0.129 ns
     - 2.572 / 0.220 ns
   * - clock network slew at ss
     - 0.309 ns
     - 0.324 ns
   * - hold buffers, share of cell area
     - 0.37%
     - 0.50%
   * - static IR drop (estimate)
     - 0.66%
     - 0.79%
   * - power on the workload (estimate, tt)
     - 94.91 mW
     - 94.54 mW
   * - clock network (``make clock-power``)
     - 24.33 mW
     - 23.96 mW

Every goal is met. On the first routed layout, with the repair on the global routes aimed at +0.60 ns,
the power was 95.38 mW, 0.47 mW over the goal, because that repair had sized up most of the logic;
aimed under the routes' own slack, with setup repaired on the extracted routes instead, the logic
keeps 2.0's cell sizes and the smaller die's clock network saves the rest (run record "Flow of
release 3.0"). ``signoff run signoff/pcmp_3.toml --record`` on the layout of commit 67b3501 gives
``SIGNOFF PASS pcmp_3: 31 passed``, and with ``--release`` ``SIGNOFF PASS pcmp_3: 32 passed``, the
record compared. 2.0 remains the release for a die that has 2.0's room.

Bench change of releases 1.1 to 2.0
-----------------------------------

The top-level bench of releases 1.1 to 2.0 changed after 2.0's first sign-off, with no change of RTL
or layout: release 2.0 is still the layout of commit 60408e5, and releases 1.0 to 1.3 keep theirs.
Release 1.0's bench and every bench's run list are unchanged.

The restart-gap sweep missed the cycle of a run's first word on some stimulus, in every release
from 1.1: its slot start came from a place that the simulator read as 0 after a ``forever`` loop
left by ``break``. The design was right in every trial traced. The sweep now finds the place in a
checked ``do``-``while`` loop, computes each trial's own slot start, holds ``phs_ready`` high with a
check, runs 40 trials over nearly ten core cycles, and checks that a first word which reached the
port came when the calibration said. The stimulus draws from random streams of the bench's own, so
that a seed gives the same stimulus on every release and netlist; before, the SRAM model's undefined
reads moved it (run record "The restart-gap sweep", :doc:`verification`, Bench change for the
restart-gap sweep). A gap closed one core cycle late (``gap_close_late``) is a new planted fault of
1.1, 1.2, 1.3 and 2.0, and fails the changed bench on every seed tried. A reader with no part in the
change found nothing removed or narrowed (:doc:`design_review`, B1 to B5).

Verdicts with the changed bench, each from ``signoff run ... --record`` on the working build:

.. list-table::
   :header-rows: 1

   * - release
     - verdict before the change
     - verdict with the changed bench
   * - 1.1 (``signoff/pcmp_eco1.toml``)
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 31 passed, the planted fault ``gap_close_late`` among them
   * - 1.2 (``signoff/pcmp_eco2.toml``)
     - ``SIGNOFF OPEN``, 31 passed, goals open
     - ``SIGNOFF OPEN``, 30 passed, goals open as listed (``signoff/pending``); both faults caught
   * - 1.3 (``signoff/pcmp_eco3.toml``)
     - ``SIGNOFF PASS``, 32 passed
     - ``SIGNOFF PASS``, 31 passed, both faults caught
   * - 2.0 (``signoff/pcmp_2.toml``)
     - ``SIGNOFF OPEN``, 30 passed, gatesim open
     - ``SIGNOFF PASS``, 31 passed, 24 of 24 gate-level runs, six faults caught

A run with ``--record`` writes the record and does not compare with it (``record`` not applicable),
which takes one passed check off each count; the new planted fault gives 1.1, which had none, its
``faults`` check, and 2.0's ``gatesim`` now passes. Coverage and mutants of 1.1, 1.3 and 2.0 are the recorded figures
(1.1 and 1.3: 99.27% of lines, 98.96% of branches; 2.0: 99.28% and 98.72%; each 29 of 30 and 20 of
20). The workload's stimulus now comes from the bench's own streams, so its figures moved a little:
``bench_cycles`` from 56,724 to 56,712, and the power of 1.1 to 2.0 by 0.01 mW or less (2.0: 94.91
mW, 1.3: 115.91 mW).

Release 2.0
-----------

Release 2.0 is a new implementation of release 1.3's function, from synthesis to GDS, that spends
less clock and macro power, with the same outline, pins and pin order, so that its views drop in
where 1.3's were. The cause report (run record "Power of release 1.3, the cause report of release
2.0") found that the SRAM macros' clocks drew 25.3 mW of the 67.90 mW that the design controls, and
that the Liberty charges a port's clock edge whether or not it is used, while the ports were idle in
62 to 93% of the cycles. The estimate and the levers are in :doc:`backend` ("Power of release 2.0"),
and the review of the plan in :doc:`design_review` (P1 to P3).

Two RTL changes make the release. Each ``pcmp_sram`` gates the clock of each macro port with the
port's chip select, and keeps it open in the cycle after an access and during the core reset, so
that a port always stops in the state of a cycle without access. The scheduler's ``sample_n`` and
fill counts move behind gates with their own enables and the reset. Nothing else changes: the clone
policy, gate size and tree aims are those of release 1.0's flow, and the CORDIC, decimator, mixer
and NCO pipelines stay ungated (the estimate gives the reasons).

2.0's sources are release 1.2's patched copy with two more patches, ``eco/power_sram.patch`` and
``eco/power_scheduler.patch`` (``flow/release2.mk``). We kept ``rtl/`` as release 1.0's, so that
releases 1.0 to 1.3 rebuild from the same checkout byte for byte, and the ECO copies and their
patches already give 1.2's sources. The first patch alone on 1.2's copy is also the reference of
the equivalence check that takes the scheduler's gates as enables. 2.0 is built by release 1.0's
flow into ``build/r2``: ``make r2-TARGET`` runs 1.0's target there, with 2.0's copy, the settings
of ``flow/settings_2.0.tcl`` over the flow's own, and ``signoff/pcmp_2.toml`` as the sign-off
configuration. The one setting of 2.0's own ends the rows 1.38 um short of the PLL keep-out: the
first routed layout of 2.0 left three met1 spacing faults between CORDIC cells flush with the
keep-out and its obstruction, which the router could not clear (run record "Flow of release 2.0").

Its sign-off configuration is ``signoff/pcmp_2.toml``: the specification's limits, both modes at the
three corners as for 1.3, a ``[frozen]`` table against 1.3's routed DEF that keeps ports, pins, pin
order and outline, the goals of the estimate (``power_mw`` at most 96.9 mW, setup at least +0.50 ns),
and six planted faults. ``make r2-clock-power-check`` holds the clock network to the estimate of
24.5 mW, and fails on release 1.3's layout (``make r2-clock-power-check-bad``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - power on the workload (estimates, tt)
     - 115.90 mW
     - 94.90 mW
   * - SRAM macros by their Liberty
     - 25.62 mW
     - 7.09 mW
   * - clock network (``make clock-power``)
     - 25.08 mW
     - 24.33 mW
   * - the rest of the cells
     - 17.25 mW
     - 15.53 mW
   * - setup at func ss
     - +0.7775 ns
     - +0.7171 ns
   * - hold, worst of the corners and modes
     - +0.1066 ns
     - +0.0511 ns
   * - core tree at ss
     - 3.346 ns, 0.443 ns
     - 3.029 ns, 0.342 ns
   * - clock network slew at ss
     - 0.432 ns
     - 0.309 ns
   * - hold buffers
     - 0.46% of cell area
     - 0.37% (277 cells)
   * - standard cells placed, area
     - 58,555, 591,911 um2
     - 57,820, 594,252 um2
   * - static IR drop
     - 0.87%
     - 0.66%

Both power figures hold the sign-off's allowance of 6 mW for each macro (48 mW), and those of the
macros rest on their typical-only Liberty. The saving, 21.0 mW, is 30.9% of the 67.90 mW that the
design controlled in 1.3, against an estimate of 19.0 mW. The macros gave 18.54 mW of it, the
scheduler's gates and the clock network 0.75 mW, and the other cells 1.72 mW. The macros' read
data pins switch a quarter as often as in 1.3 (4.7e9 against 2.0e10 transitions a second in all),
since the bench's macro model drives a random word on a port's output at each clock edge without a
read and a stopped clock gives no such edge. How much of the 1.72 mW that gives was not measured.

The verdict of 2.0 is that of ``signoff run signoff/pcmp_2.toml --record`` on the working build
with the changed bench (Bench change of releases 1.1 to 2.0, above), ``SIGNOFF PASS pcmp_2``, 31
checks passed, the 24 gate-level runs and the six planted faults among them. Its first sign-off,
with the bench before the change, was ``SIGNOFF OPEN`` on two gate-level runs of the sweep. The
power on the workload reads 94.91 mW in that run (94.90 mW before: the workload's stimulus now
comes from the bench's own streams). Run again with ``--release``, the sign-off printed ``SIGNOFF PASS pcmp_2: 32 passed; not
applicable: rebuilt, levels``, with the record compared and no release bar open (``rebuilt`` and
``levels`` have nothing to judge: no committed views and one level). Every own check of release 1.0 passes
on 2.0's layout (``make r2-signoff-own``): the trees and clock slews at every corner and mode, hold
buffers at 0.37% of the cell area, the hold report by class, the floorplan and scan check on the
routed DEF, scan shift through all 16 chains, the four-state reset check and the four-state runs of
the bench, and the 20 views with the parent trial. The unit testbenches of the scheduler and of the
SRAM wrapper pass on eight seeds each and fail on each seed with their planted faults. One ``make
signoff`` from a clean clone of 53bce2e, with the bench before the change, rebuilt 2.0 byte for byte
with 1.0 to 1.3 (run record "Release run 2.0"). One from a clean clone of c7ae267, with the changed
bench and 2.0's record rows, gave ``SIGNOFF PASS pcmp_2: 32 passed`` and rebuilt every release's
netlists and routed DEFs byte for byte (run record "Release run 2.0 with the changed bench").

Open in release 2.0:

- The bench never holds the core reset from the first cycle, so the new gates' reset (review P1)
  is covered by the scheduler's unit testbench alone, and the mutant draw reached neither scheduler
  gate.
- The word line held on by a stopped port clock (review P3) is in no model: the SRAM wrapper's unit
  testbench asserts the clock edges that it needs, and the need rests on reading the macro
  generator's logic.
- The macros' clock pins are not proved equal to 1.2's, since the check compares a macro at its pins
  and the gates change them by design.
- Hold is +0.0511 ns, below 1.3's +0.1066 ns, on a removal check at ff.
- At the placement density of 0.50, 2.0's global placement left 11 cells inside the keep-out's
  placement blockage, which the legalizer moved out. The layout of the repairs places at 0.60 and
  leaves none there.
- The CORDIC, decimator, mixer and NCO pipelines stay ungated (an estimated 1.7 mW net on the
  workload, under 0.5 mW at the specified ADC rate), and the clone policy is 1.0's.

Release 1.3
-----------

Release 1.3 wins back setup margin that releases 1.1 and 1.2 gave away, with 1.2's function. It is a
timing ECO on the routed database of release 1.2 (:doc:`eco`, release 1.3): the stages of 1.1 and 1.2
run with ``ECO=3`` on a copy of 1.2's sources, the import finds nothing to bring in, and the route
stage places again the cells of 1.1 that lay off their critical paths. The cause report (run record
"Timing of release 1.2, the cause report of release 1.3") found that 45 of the 46 setup ends under
1.0's +0.843 ns pass through cells that 1.1 added, and that their placement, not logic depth, limits
the worst path: 3.4 ns of its arrival lay in 16 repair buffers on hops of 4,713 um. No RTL changes,
and the netlist is proved equal to 1.2's RTL.

The route stage frees the 359 cells of 1.1 and 1.2 with under 1.5 ns of setup slack, removes the 69
buffers among them, and places the 26 that lie 300 um or more off their critical connections at the
slack-weighted means of those connections (run record "ECO route of release 1.3"). The repairs size
and buffer the freed and new cells, and the hold repair pads the one end under 0.10 ns. The layout of
release 1.3 is that of commit 5a0931b. Its sign-off configuration is ``signoff/pcmp_eco3.toml``, with
the specification's limits, a ``[frozen]`` table against 1.2's routed DEF that keeps every cell of
1.0 and the clock trees, the goals of the estimate, and release 1.1's decode planted into 1.3's copy.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.0
   * - verdict
     - SIGNOFF OPEN, 30 checks passed, goals open
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func at ss (ns)
     - +0.3405
     - +0.7775
     - +0.843
   * - setup, shift at ss (ns)
     - +6.487
     - +6.482
     - +6.540
   * - hold, worst (ns)
     - +0.093627 (shift, ff)
     - +0.106641 (func and shift, ff)
     - +0.106
   * - routed standard cells, area
     - 58,577, 592,092 um2
     - 58,555, 591,911 um2
     - 
   * - logic cells (the sign-off's size check)
     - 38,531
     - 38,531
     - 37,777
   * - utilization, routed, in the sign-off's count
     - 48.40%
     - 48.40%
     - 
   * - core tree at ss, insertion and skew (ns)
     - 3.342, 0.439
     - 3.346, 0.443
     - 3.193, 0.317
   * - clock network slew at ss (ns)
     - 0.429
     - 0.432
     - 0.322
   * - hold buffers
     - 0.46%
     - 0.46%
     - 0.47%
   * - static IR drop, worst rail (estimate)
     - 0.87%
     - 0.87%
     - 0.86%
   * - power on the workload (estimate)
     - 115.9 mW
     - 115.9 mW
     - 115.3 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 66, 0, 0, 0; 340
     - 47, 69, 24, 33; 819
     - 
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.27% lines, 98.96% branches
     - the same
     - 

The verdict of 1.3 is that of ``signoff run signoff/pcmp_eco3.toml --record`` on the working build,
recorded in ``runs/signoff.csv``. Every own check of releases 1.0 and 1.1 (``make ECO=3
eco-checks``: trees and clock slew at the specification's targets, hold buffers, hold by class,
floorplan and scan targets, scan shift through all 16 chains, the four-state reset check and bench,
the views with their trial) passed on that layout, and ``make ECO=3 eco-import-equiv`` proved the
imported netlist equal to 1.2's RTL. One ``make signoff`` from a clean clone of 5a0931b rebuilt all
four releases byte for byte and gave ``SIGNOFF PASS`` for 1.0, 1.1 and 1.3 (32 checks with the
record check) and ``SIGNOFF OPEN`` for 1.2, with every own check passing, and then the failure of
``make ECO=3 eco-margins`` (``runs/release_1_3.rst``).

Open in release 1.3:

- The clock trees did not keep 1.2's figures: the core tree at ss is 3.346 and 0.443 ns against
  3.342 and 0.439 ns, and the clock slew 0.432 against 0.429 ns, all within the specification's
  targets. No clock cell moved; the moved cells' new wires lie beside nets upstream of many leaves.
  ``make ECO=3 eco-margins`` fails on them, and ``make signoff`` runs it last and so ends with its
  failure. Both stand in ``signoff/pending``.
- Setup is +0.7775 ns against the aim of 1.0's +0.843 ns. The worst end, ``u_apb.addr[5]`` to
  ``u_dec_ai.weight[2][3]``, runs through cells of 1.1 that stayed in place.
- The detailed router moved the wires of 451 nets whose pins did not change; the stage does not hold
  them.
- Release 1.2's four misses of 1.1's margins stand for 1.2, whose verdict is unchanged.
- The decode sweep's read-back, review case C17, the capture test of 1.0's frozen bench, mutant 11
  and the limits of release 1.0 below hold as for 1.2.

Release 1.2
-----------

Release 1.2 fixes the register decode defect of design review C22, which releases 1.0 and 1.1
carry: a write to any of the 63 addresses below 0x800 other than 0x00C whose bits 6:2 equal 3 waited
for a pending swap like a write of ``HALF``, ended without ``pslverr`` and toggled ``HALF.ACTIVE``.
In 1.2 an access that ends with ``pslverr`` never waits for a swap and changes nothing. An audit of
every decoder on the APB path, by reading and by a unit testbench over all 4,096 addresses in each
state, found no other defect in the RTL. It and a fresh reading of the changed text made the
interface precise in the cases C23 to C35 (:doc:`design_review`). The change is a second functional
ECO, made on the routed database of release 1.1 by the same stages (:doc:`eco`): the patches
``eco/rtl2.patch`` and ``eco/tb2.patch`` follow 1.1's in the copy under ``build/eco2/src``, and
``rtl/``, ``tb/``, ``design.json``, 1.1's patches and ``signoff/pcmp_eco1.toml`` still build and sign
off releases 1.0 and 1.1.

The layout of release 1.2 is that of commit f798355. Its sign-off configuration is
``signoff/pcmp_eco2.toml``, with the specification's limits, a ``[frozen]`` table against 1.1's
routed DEF (ports, pins, pin order, outline, placement and clock tree), the ECO's own goals, 1.1's
setup and hold figures as goals, and the old decode planted as a fault that the bench must catch.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 30 checks passed, goals open
   * - setup, func at ss (ns)
     - +0.3518
     - +0.3405
   * - setup, shift at ss (ns)
     - +6.488
     - +6.487
   * - hold, worst (ns)
     - +0.093708 (shift, ff)
     - +0.093627 (shift, ff)
   * - synthesized cells, registers
     - 39,119, 7,305
     - 39,010, 7,305
   * - routed standard cells, area
     - 58,511, 591,701 um2
     - 58,577, 592,092 um2
   * - logic cells (the sign-off's size check)
     - 38,678
     - 38,531
   * - utilization, routed, in the sign-off's count
     - 48.39%
     - 48.40%
   * - core tree at ss, insertion and skew (ns)
     - 3.338, 0.436
     - 3.342, 0.439
   * - clock network slew at ss (ns)
     - 0.426
     - 0.429
   * - hold buffers
     - 0.46% of cell area
     - 0.46%
   * - static IR drop, worst rail (estimate)
     - 0.87%
     - 0.87%
   * - power on the workload (estimate)
     - 115.9 mW
     - 115.9 mW
   * - cells added, removed, moved; nets rerouted
     - 1,834, 293, 0; 3,588
     - 66, 0, 0; 340
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.3% lines, 99.0% branches
     - 29 of 30 and 20 of 20; 99.27% lines, 98.96% branches

The verdict of 1.2 is that of ``signoff run signoff/pcmp_eco2.toml --record`` on the working build,
recorded in ``runs/signoff.csv``. One ``make signoff`` from a clean clone of f798355 then rebuilt all three releases, with routed
DEFs byte for byte those of the working build, and gave ``SIGNOFF PASS`` for 1.0 (30 checks) and
1.1 (31) and ``SIGNOFF OPEN`` for 1.2 (31 passed, goals open), with every own check of the three
layouts passing (``runs/release_1_2.rst``). Every own check of releases 1.0 and 1.1 (``make ECO=2
eco-checks``: trees, clock slew, hold buffers, hold by class, floorplan and scan targets, scan shift
through all 16 chains, the four-state reset check and bench, the views with their trial) passed on
that layout, and ``make ECO=2 eco-import-equiv`` proved the imported netlist equal to the patched
RTL.

Open in release 1.2:

- Release 1.2 is not signed off. It gives away a little of 1.1's margins, all within the
  specification's limits: setup at func ss by 11 ps, hold by 0.08 ps, the core tree's insertion and
  skew by 4 and 3 ps, and the clock slew by 3 ps. No cell on those paths changed; the sign-off's
  extraction gives their nets more capacitance next to the new wires. Three attempts kept the new
  loads off the slow nets and took the route stage from +0.196 to +0.356 ns (run record "ECO route
  of release 1.2"). The four misses stand in ``signoff/pending``.
- Release 1.1's functional setup fell from +0.843 to +0.352 ns on the carry of its new 32-bit slot
  counter (``u_restart_gap.slot_number``), whose cells were placed among held ones. 1.2 keeps 1.1's
  placement, so the path stays.
- The top-level decode sweep reads every register back after each refused access only for the
  aliases of ``HALF`` in the reset and waiting states, and periodically elsewhere
  (:doc:`verification`, Release 1.2).
- Review case C17, the capture test of 1.0's frozen bench, mutant 11 and the limits of release 1.0
  below hold as for 1.1. Review case C20 is now covered at the top level (``drop_numbering``).

Release 1.1
-----------

Release 1.1 makes the gaps that a data path restart leaves in the east stream countable, which
design review C7 had left open in 1.0. Every run of the data path starts at a slot of 16 samples of
ADC A, words are numbered from the core reset, and the registers ``RESTART_GAP``, ``GAP_WORD`` and
``GAP_MISSED`` place each run after a gap (:doc:`spec`, Slot grid and restart gaps). A review of
the changed specification added the cases C15 to C21 (:doc:`design_review`). The change was made as
a functional ECO on the routed database of release 1.0 (:doc:`eco`): the RTL and bench changes are
the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy, and ``rtl/``,
``tb/``, the flow's scripts and ``signoff/pcmp.toml`` still build and sign off release 1.0.

The layout of release 1.1 is that of commit 39b05e1 (ECO import of 1d8edce, RTL patch of 3d4df35).
Its sign-off configuration is ``signoff/pcmp_eco1.toml``, with the specification's limits of 1.0
and the ECO's own goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func at ss (ns)
     - +0.843
     - +0.352
   * - setup, shift at ss (ns)
     - +6.540
     - +6.488
   * - hold, worst (ns)
     - +0.106
     - +0.094 (shift, ff)
   * - synthesized cells, registers
     - 38,285, 7,134
     - 39,119, 7,305
   * - routed standard cells, area
     - 56,966, 575,646 um2
     - 58,511, 591,701 um2
   * - logic cells (the sign-off's size check)
     - 37,777
     - 38,678
   * - utilization, routed, in the sign-off's count
     - 48.03%
     - 48.39%
   * - core tree at ss, insertion and skew (ns)
     - 3.193, 0.317
     - 3.338, 0.436
   * - clock network slew at ss (ns)
     - 0.322
     - 0.426
   * - hold buffers
     - 0.47% of cell area
     - 0.46%
   * - static IR drop, worst rail (estimate)
     - 0.86%
     - 0.87%
   * - power on the workload (estimate)
     - 115.3 mW
     - 115.9 mW
   * - cells added, removed, moved; nets rerouted
     -
     - 1,834, 293, 0; 3,588
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.2% lines, 98.9% branches
     - 29 of 30 and 20 of 20; 99.3% lines, 99.0% branches

The verdict of 1.1 is that of ``signoff run signoff/pcmp_eco1.toml --record`` on the working
build, recorded in ``runs/signoff.csv``. One ``make signoff`` from a clean clone then gave ``SIGNOFF
PASS`` for both configurations, 30 checks for 1.0 and 31 for 1.1 with its record check
(``runs/release_1_1.rst``). Every own check of the ECO (``make eco-checks``: trees,
clock slew, hold buffers, hold by class, floorplan and scan targets, scan shift through all 16
chains, the four-state reset check and bench, the views with their trial) passed on that layout,
and ``make eco-import-equiv`` proved the imported netlist equal to the patched RTL.

Open in release 1.1:

- Review case C17: an ADC A reset shifts the slot grid by a fraction of a slot until the next core
  reset, and the integrator must measure the two blocks' grids again. Numbering ADC A's clock edges
  in its own domain would keep the grid and is left for a later release.
- A write to an address whose bits 6:2 equal 3 while a swap is pending toggles ``HALF.ACTIVE``
  without ``pslverr``, in 1.0 and 1.1 (:doc:`verification`, Not covered).
- The core tree's insertion and skew at ss (3.338 and 0.436 ns) meet the specification's 3.5 and
  0.6 ns but no longer the tighter aims of 3.2 and 0.45 ns that 1.0 met, because the ECO's gate
  clones hang on existing leaves of the tree.
- C20: a word dropped by the output FIFO is not covered at the top level.
- The limits of release 1.0 below still hold, but for C7.

Release 1.0
-----------

Release 1.0 of ``pcmp`` is commit dea76f8. It is the block signed off after closure: the RTL of
commit e469096 (the restart records and the keep-fill start of review cases C1 and C2), the flow of
commit fab705a (clock gates split into clones held as leaves of a tree built once), and the
documents, testbenches and hand-off views as they stand at dea76f8. Later commits change only
documents: this page, the release run's record, the README and notes in ``doc/verification.rst``
and ``runs/``.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of dea76f8, with ``build/`` a link to an empty folder, rebuilt
the block from synthesis to GDS and the views, passed the project's own checks and printed
``SIGNOFF PASS``. ``signoff run signoff/pcmp.toml --release`` on that build printed ``SIGNOFF PASS pcmp: 30 passed`` and left nothing open.
The run and its comparison with the README's target table are recorded in
``runs/release_1_0.rst``. Figures that rest on the SRAM's typical-only Liberty (paths through the
macros, power and IR drop) are estimates.

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

``make views-1.0`` writes the hand-off views of the routed block into ``build/views``, and ``make
views-check-1.0`` checks them and runs the integration trial of two instances in a parent. ``make
signoff`` builds and checks them too, so a release build holds them. :doc:`integration` says how to
use them.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pcmp.gds``
     - the routed and filled layout, streamed with the kit's cell and SRAM layouts
   * - ``pcmp.lef``
     - the abstract, with the PLL keep-out left open on every layer
   * - ``pcmp.v``
     - the routed netlist, without supply pins
   * - ``pcmp_MODE_CORNER.lib``
     - a timing model of each mode (``func``, ``shift``) at each corner, each written in a session of
       its own
   * - ``pcmp_MODE_CORNER.sdc``
     - the stand-alone constraints of each mode at each corner, with port budgets resolved to numbers
       and every exception with its reason
   * - ``pcmp_CORNER.spef``
     - the parasitics at each corner (the three share one RC model)
   * - ``pcmp_pins.tsv``, ``pin_order.cfg``
     - the placed pins and the pin order by edge

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``. The views are not committed;
they are rebuilt from the checkout and the installed tools.

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Review case C7: a data path restart leaves a gap in the east stream that no port or register
  counts, so the cross-correlator must realign after a restart (:doc:`design_review`).
- The mutant check leaves one survivor, the odd bank's full test in the sample queue, which no
  stimulus at the ports reaches. The engine's unit testbench catches it (:doc:`verification`).
- The history slots of octaves 11 to 30 at other positions than those of the keep-fill test are
  checked by the engine's unit testbench alone.
- The timing models fold the clock latency into their arcs, so a parent bound with
  ``-ignore_clock_latency`` on a block path differs from the block's by about 3 ns
  (:doc:`integration`). The three SPEF files share one RC model. No parent has been routed against
  the views.
- The RTL check proves all but 832 of its 21,981 compare points, which rest on random cycles.
