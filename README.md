# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner. Release 3.0 is the
same function on a smaller outline, a core of 2,376 by 1,485 um at 60% utilization, for a die with
less room. Both layouts carry the repair of 2.0's RTL below. Release 4.0, a speed grade for ADCs at
100 MS/s with the core at 103.125 MHz on 2.0's outline, is at its timing study.

<img src="doc/layout.png" alt="Routed layout of release 2.0" width="49%"> <img src="doc/layout_3_0.png" alt="Routed layout of release 3.0" width="44%">

The pictures are the routed and filled layouts of release 2.0 (left) and release 3.0 (right), both
of commit 53bb5ba, which the sources of ba35259 rebuild byte for byte, at the same scale: the
history macros along the north edge, turned by 90 degrees, the bin macros along the south edge, and
the PLL keep-out at the top right, the same square in both.

## The repair of release 2.0's RTL

Release 2.0's RTL, which 3.0 and the 4.0 study build too, carried three faults, and
`eco/repair_2_0.patch` mends them in 2.0's copy of the sources (`runs/repair_2_0.rst`, `doc/release.rst`):

- A data path restart after a FIFO overflow ended after its 8-cycle minimum with the FIFOs nearly
  full, so one could overflow after the flush and pair the wrong samples. Step 3 now waits until each
  FIFO holds at most two samples, up to 470 core cycles after an overflow (`doc/spec.rst`, Restarts).
- An ADC reset's asynchronous assertion reached core registers as data, so the one-cycle data path
  clear could miss some of them. Each ADC reset is now a level that two-stage synchronizers take into
  its ADC domain and into the core, and only the core reset acts asynchronously. The core's
  synchronizer (`pcmp_level_sync`) has no reset, so that the core sees each ADC reset as it is from the
  first cycle after a core reset, and the first gap after a core reset is marked `INEXACT` only when
  ADC A's reset outlasts it (`runs/core_view_2_0.rst`).
- A reset port held low during scan shift broke the chains through the reset synchronizers. Their
  flops are no longer cleared while `scan_mode` is 1.

Each fault has a test that fails on 2.0's RTL before its mend and passes after it: the bench tests
`overflow_restart` (`eco/tb4.patch`) and `core_reset_gap` (`eco/tb5.patch`), the unit testbenches of
the restart clear and of the FIFO pairing (`make r2-restart-clear`, `make r2-fifo-pairing`, with the
planted fault `adc_reset_async_alive`), and the routed netlist's scan shift with each reset port held
low (`make scan-shift-resets`). The layouts of 2.0 and 3.0 were built again from synthesis by their own
flows and are the layouts of commit 53bb5ba; the sources of ba35259, where the core's synchronizer
has a file of its own, synthesize to the same netlist and lay out to the same DEFs
(`runs/one_module_2_0.rst`). 2.0 now places at a density of 0.60 (`flow/settings_2.0.tcl`), since at
0.50 its routed clock network read 24.65 mW, over the bound of 24.5 mW; 3.0 keeps 0.50. `signoff run
signoff/pcmp_2.toml --record` on 2.0's layout printed `SIGNOFF PASS pcmp_2: 31 passed`, with seven
planted faults caught and every goal met, and with `--release` `SIGNOFF PASS pcmp_2: 32 passed`, the record
compared. `signoff run signoff/pcmp_3.toml --record` printed `SIGNOFF PASS pcmp_3: 31 passed`, its
power of 94.80 mW now within its goal of 94.91 mW, and with `--release` `SIGNOFF PASS pcmp_3: 32 passed`.
Releases 1.0 to 1.3 keep the three faults, since their layouts are built from `rtl/` and the ECO
patches, which did not change.

## Release 4.0: the timing study

Release 4.0 will be 2.0's function, ports, pins and pin order at a core clock of 103.125 MHz (9.697
ns) and ADC clocks of 100 MHz, on 2.0's outline. Its constraints are release 1.0's with the periods,
uncertainties (3% of each period) and 9.5 ns crossing bound of 4.0's limits, written by
`scripts/release_sdc.py` (`make r4-constraints`; CI checks them). The timing study ("Release 4.0:
the 100 MS/s speed grade", `doc/speed_grade.rst`) built 2.0's sources at those clocks on 2.0's
floorplan (`make r4-TARGET` into `build/r4`, figures of commits caf987b and 0a6551c, rebuilt byte for
byte from a clean checkout of a8db1f4):

| figure | 2.0's RTL at 103.125 MHz | 2.0 at 82.5 MHz |
|---|---|---|
| synthesized cells | 41,837 | 38,846 |
| setup at global route, functional mode at ss | +0.326 ns (aim +0.30), no overflow | +0.678 ns |
| worst core unit at global route | +0.655 ns (bin banks' read-add-write) | |
| routed trial at sign-off (timing checks) | +0.294 ns (ADC ports), hold +0.049 ns | +0.717 ns, +0.051 ns |
| after the ADC ports' hold cell trim (`make r4-hold-trim`) | +0.793 ns (`phs_ready` budget), hold +0.049 ns | |
| the same with the spare cells | +0.515 ns; one net 31 ps over the slew limit | |
| trees at ss (core, ADC A) | 3.134/0.273 ns, 2.338/0.172 ns | 3.029/0.342, 2.292/0.129 ns |
| power on the workload at each release's periods, IR drop (estimates) | 117.04 mW, 0.82% (7.5 mW a macro) | 94.91 mW, 0.66% |

The decision is go: every unit meets, the engine's loop has +0.83 ns on the routed trial, and no
pipeline stage is needed, so the interface's latencies stay as they are in cycles. The block's worst
paths were the ADC ports, whose delay cells from the tree stage's hold repair were about 1.3 ns
longer at ss than hold needs; an ECO that takes them out where every scene keeps its hold
(`flow/8_hold_trim.tcl`) moves the margin to the phase stream's port budget and the engine's loop.
The study's review (`doc/design_review.rst`, S6 to S17) found that ADC margin, the unmeasured power,
and the missing margin for 4.0's RTL serious; each has its run in the study. Power was measured
once the bench could run the workload at 4.0's periods (below).

The figures above are those of 2.0's RTL before its repair. The same study build with the repair
(`make r4-global-route`, `make r4-hold-trim`, then the sign-off's timing checks on `8_trim`) reads
+0.225 ns at global route, worst at the ADC ports, with the decimators the worst core unit at
+0.426 ns, and +0.4895 ns after the trim (a CORDIC stage), hold +0.052 ns. That is 11 ps under the
+0.50 ns goal of 2.0 and 3.0, and after the trim the `scan_mode` net is over the slew limit at the
two ADC clock muxes (0.93 ns at ss), which 4.0's flow must buffer.

Spare cells for metal-only ECOs (`doc/spare_cells.rst`, `SPARE_CELLS` in `flow/settings.tcl`, off by
default): 48 groups of 13 cells, 5,044.8 um² (0.85% of 2.0's routed cell area), tied low and kept out
of scan. On 2.0's copy the sign-off's structure, equiv, rtl and electrical checks accept them as they
stand, without counting the idle spares.

## Release 3.0

This section tells how 3.0 was closed, with the figures of its layout before the repair (commit
67b3501). The repaired layout's figures are in the table of targets and results.

Release 3.0 is 2.0's function, clocks, modes, constraints, ports and pin order on an outline of
1.6:1 sized at 60% utilization instead of 46%, with the PLL's keep-out at 2.0's size. The floorplan
study (`doc/floorplan.rst`, Release 3.0) sized the core from 3.0's synthesized netlist, which is
2.0's byte for byte (`make r3-synth-compare`): 2,376.36 x 1,485.12 um at 60.13%, die 2,396.60 x
1,506.88 um. 60% fits at 1.6:1 because the turned history row needs 1,790 um of the 1,799.52 west of
the keep-out with channels of 40 to 42.78 um (2.0's 60-um channels would allow only 57.4%). The
study's estimate at placement and global route ended with go, and its review (`doc/design_review.rst`,
D1 to D9) found that the power estimate came before the global route's repair, that the history
channels' vertical layers are full at their mouths, and that the trees read 1 ns short before routing;
each was settled on the routed layout. 3.0 is built by release 1.0's flow into `build/r3` (`make
r3-TARGET`, `flow/release3.mk`, `flow/settings_3.0.tcl`, `flow/outline_3.0.tcl`), with a repair
stage on the routed database (`flow/8_eco.tcl`) for one scan enable net that the detailed router
took round a full channel (`runs/flow_3_0.rst`). With 3.0's changes to the floorplan scripts and the
back end, the synthesized netlists, imports, routed DEFs and routed netlists of releases 1.0 to 2.0
rebuilt byte for byte against the clean run below, which ran on c7ae267, before 3.0's flow.

`signoff run signoff/pcmp_3.toml --record` on the layout of commit 67b3501 printed
`SIGNOFF PASS pcmp_3: 31 passed; not applicable: rebuilt, levels, record`. Setup is +0.5408 ns
(goal +0.50 ns), hold +0.0808 ns, the power on the workload 94.54 mW (goal 2.0's 94.91 mW), the die
3,611,389 um² within its goal, IR drop 0.79% (estimate), and the 24 gate-level runs and six planted
faults pass. With `--release` it printed `SIGNOFF PASS pcmp_3: 32 passed` (the record compared),
with no release bar open. The first routed layout had missed the power goal at 95.38 mW: the repair on the global routes, aimed at +0.60 ns, sized up most of the
logic, and the smaller die's full history channels had sent one scan enable net round a macro. 3.0
now aims that repair under the routes' own slack and repairs the rest on the extracted routes, in a
repair stage on the routed database (`flow/8_eco.tcl`, `runs/flow_3_0.rst`). Every own check passes
(`make r3-signoff-own`): the floorplan check with the fixed keep-out and 60%, and its failing case
with the keep-out at a third of the new height, trees (core 3.163/0.305 ns at ss), clock slew
(0.324 ns), hold buffers (0.50%), hold classes, scan shift through 16 chains, the four-state runs,
the 20 views with their parent trial, and the final netlist proved equal to 2.0's RTL. The
integration notes give 3.0's outline, pins and keep-out (`doc/integration.rst`, Release 3.0 on the
smaller outline).

One `make signoff` from a clean clone of 05e7d0d, with build/ linked to an empty folder, took 234
minutes and gave `SIGNOFF PASS` for 1.0, 1.1, 1.3, 2.0 and 3.0, each with its record compared (3.0
shows 32 checks, where its `--record` run showed 31), `SIGNOFF OPEN` for 1.2 on its listed goals, and
then the listed failure of `eco-margins`; every own check of the six layouts passed, and the 24
netlists and DEFs of the six releases are the working build's byte for byte (`runs/release_3_0.rst`).

## Release 2.0

This section tells how 2.0 was closed, with the figures of its layout before the repair (commit
60408e5). The repaired layout's figures are in the table of targets and results.

Release 2.0 is a new implementation of release 1.3's function, from synthesis to GDS, that spends
less clock and macro power, with the same outline, pins and pin order. The cause report
(`runs/power_2_0.rst`, `make power-report`) found that the SRAM macros' clocks drew 25.3 mW of the
67.90 mW that the design controls (the rest of 1.3's 115.90 mW is the sign-off's fixed 6 mW for
each macro), that the macros' Liberty charges every clock edge of a port whether it is used or not,
and that the ports were idle in 62 to 93% of the cycles. The estimate (`doc/backend.rst`, Power of
release 2.0) took two levers, 19.0 mW in all, and its review (`doc/design_review.rst`, P1 to P3)
added the reset to the new enables and an open cycle after every access, since the macro holds a
port's word line on while its clock stands after an access.

Each `pcmp_sram` gates each port's clock with the port's chip select, open in the cycle after an
access and during the core reset, and the scheduler's `sample_n` and fill counts sit behind gates
with their own enables. 2.0's sources are release 1.2's patched copy with `eco/power_sram.patch` and
`eco/power_scheduler.patch`, built by release 1.0's flow into `build/r2` (`make r2-TARGET`,
`flow/release2.mk`), with one setting of its own, rows 1.38 um short of the keep-out
(`runs/flow_2_0.rst`). `rtl/` stays release 1.0's, and releases 1.0 to 1.3 rebuild byte for byte.
The netlist is proved equal to release 1.2's RTL with 2.0's SRAM wrapper, the scheduler's gates
taken as enables (`make r2-equiv-1.2`). Its sign-off configuration is `signoff/pcmp_2.toml`: the
same locked limits, a `[frozen]` table against 1.3's routed DEF for ports, pins, pin order and
outline, the estimate's goals (power at most 96.9 mW, setup at least +0.50 ns) and six planted
faults. `make views` builds 2.0's views (`views-1.3` to `views-1.0` those of the others).

`signoff run signoff/pcmp_2.toml --record` on the layout of commit 60408e5, with the changed bench
below, printed `SIGNOFF PASS pcmp_2` (31 checks passed, the 24 gate-level runs and six planted
faults among them), and with `--release` `SIGNOFF PASS pcmp_2: 32 passed`, no release bar open. The
power on the workload is 94.91 mW against 1.3's 115.91 mW, 21.0 mW
less, or 30.9% of the power that the design controls, with setup +0.7171 ns and hold +0.0511 ns. Both
goals are met. Every own check of release 1.0 passes on 2.0's layout, and its clock network,
24.33 mW, is within the estimate's 24.5 mW (`make r2-clock-power-check`). The release notes are in
`doc/release.rst`. The figures come from the layout of commit 60408e5; later commits change the
bench, the CI's floorplan stage, the own checks that `make signoff` runs, documents, the sign-off
record and the pending list, and no RTL or layout.

The first sign-off of 2.0 stayed open on one bench run from the all-ones start, on both netlists:
the restart-gap sweep missed the cycle of a run's first word. The cause was in the bench
(`runs/restart_gap_sweep.rst`, `make sweep-trace`): the design matched the interface's rule in every
trial traced, and the sweep's slot start came from a place that the simulator read as 0 after a
`forever` loop left by `break`, so the calibration trial's error differed from the later trials'.
A seed's stimulus moved between 1.3 and 2.0 because the bench drew from `$urandom`, which the SRAM
model's undefined reads also draw from, and 2.0's gated macro clocks make fewer of those. The bench
of releases 1.1 to 2.0 changed (`eco/tb.patch`, `eco/tb2.patch`; release 1.0's `tb/` and the run
lists did not): a checked loop, each trial's own slot start, `phs_ready` held high with a check, 40
trials over nearly ten core cycles, a check of the first word against the calibration, and random
streams of the bench's own. The sweep's run now passes 200 seeds from all ones and 200 from random
starts on 1.3's and 2.0's RTL, and the failing seeds on both netlists (`make bench-seeds`,
`make bench-seeds-netlists`); a gap closed one core cycle late fails it on every seed tried and is a
planted fault of 1.1 to 2.0. A reader with no part in the change found nothing removed or narrowed
(`doc/design_review.rst`, B1 to B5). With the changed bench, 1.1 and 1.3 stay `SIGNOFF PASS` and 1.2
`SIGNOFF OPEN` on its four listed margins (`doc/release.rst`, Bench change of releases 1.1 to 2.0).
One `make signoff` from a clean clone of c7ae267, with the changed bench and 2.0's record rows,
took 252 minutes with other runs beside it and gave `SIGNOFF PASS` for 1.0, 1.1, 1.3 and 2.0 (2.0
with its record, 32 passed), `SIGNOFF OPEN` for 1.2 on its listed goals, and then the listed failure
of `eco-margins`; its netlists and routed DEFs are the working build's byte for byte
(`runs/release_2_0_bench.rst`). The bench of 1.1 to 3.0 later took every clock's period as a run
argument (`eco/tb3.patch`, `eco/tb3_1_1.patch`). At today's clocks every log on the RTL and both
netlists is the one before the change but for two added lines, the five configurations pass their
bench, gate-level runs, coverage, mutants and planted faults, and 2.0's RTL passes the whole bench at
release 4.0's clocks (`make r4-bench`, `runs/bench_periods.rst`). Its review (`doc/design_review.rst`,
B6 to B14) found that the lost-response restart case failed 2.0's RTL at 4.0's clocks on some seeds,
since it timed its cut from a CONTROL write whose length the interface fixes only at today's clocks;
the case now retries its cut (d1c2b72), and the scenario run passes seeds 1 to 16 at 4.0's clocks with
today's logs unchanged. The bench of commit d1c2b72 is the one for 4.0's work.

| part (mW, tt, on the workload) | release 1.3 | release 2.0 |
|---|---|---|
| SRAM macros by their Liberty | 25.62 | 7.09 |
| clock gates | 4.32 | 4.23 |
| clock tree buffers, inverters and muxes | 2.97 | 3.02 |
| clock nets' switching | 8.05 | 8.16 |
| register clock pins | 9.74 | 8.93 |
| registers' data side and other cells | 17.25 | 15.53 |
| sign-off's allowance, 6 mW a macro | 48.00 | 48.00 |
| block | 115.95 | 94.94 |

The parts come from `make clock-power` on each layout with its sign-off run's files (1.3: layout of
5a0931b; 2.0: layout of 60408e5) with the files of the sign-off runs before the bench change, and
their totals lie within 0.05 mW of those runs' 115.90 and 94.90 mW; with the changed bench the
sign-off reads 115.91 and 94.91 mW, and 2.0's clock network 24.332 mW (`make r2-clock-power-check`). The macros' figures rest on their typical-only Liberty and are estimates.

Release 1.3 (layout of commit 5a0931b) won back setup margin as a timing ECO on release 1.2 and is
still built and signed off by `signoff/pcmp_eco3.toml`, with its clock trees a little worse than
1.2's (`runs/release_1_3.rst`). Release 1.2 (layout of commit f798355) fixed the register decode
(review case C22) as a functional ECO on release 1.1 and is still built by `signoff/pcmp_eco2.toml`,
whose verdict stays `SIGNOFF OPEN`: it gave away a little of 1.1's margins (`runs/release_1_2.rst`).
Release 1.1 (layout of commit 39b05e1) made the restart gaps countable (review case C7) as a
functional ECO on release 1.0, and is still built and signed off by `signoff/pcmp_eco1.toml`
(`runs/release_1_1.rst`). Release 1.0 is commit dea76f8, still built and signed off by
`signoff/pcmp.toml` from `rtl/`, `tb/` and the flow's scripts (`runs/release_1_0.rst`).

## Targets and results

The figures of releases 2.0 and 3.0 are those of their repaired layouts of commit 53bb5ba, built
again byte for byte from the sources of ba35259: their sign-off runs with `--record` at b3b5a08 and
their own checks (`make r2-signoff-own`, `make r2-clock-power-check`, `make r3-signoff-own`, `make
r3-clock-power`) on those layouts. Those of 1.3
come from its run with `--record` and the bench of 78496d4 (layout of 5a0931b), those of 1.0 from its release run of dea76f8 (1.1's and 1.2's are in
`doc/release.rst`). There is one level, so the flat timing is the block's own. Figures
through the SRAM macros rest on their typical-only Liberty and are estimates.

| target | specification | release 3.0 | release 2.0 | release 1.3 | release 1.0 | status |
|---|---|---|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | 100, 0 | 100, 0 overflows | 100, 0 | 100, 0 | met |
| bins against the reference model | exact | same | all 256 bins equal after each swap | same | same | met |
| restart gaps against the ports | exact, but for an ADC A reset | same | `restart_gap` and `drop_numbering` pass on the RTL | same | not counted | met (1.1 on) |
| restarts after a FIFO overflow, ADC resets near a core edge | the k-th pair of a run from the k-th samples after the flush, no overflow after it; every stage cleared and a gap opened | same | `overflow_restart`, `r2-restart-clear` and `r2-fifo-pairing` pass | not run, fault kept | not run, fault kept | met (2.0, 3.0) |
| first gap after a core reset | `INEXACT` only if ADC A's reset outlasts the core reset | same | `core_reset_gap` passes (fails before the mend) | not run | not run | met (2.0, 3.0) |
| scan shift with a reset port held low | every chain unchanged | same | `scan-shift-resets` passes on the routed netlist | not run, fault kept | not run, fault kept | met (2.0, 3.0) |
| register decode against the interface | exact | same | `register_decode` passes | same | fails | met (1.2 on) |
| bench runs on RTL and netlists | all pass | 12, 24 of 24, 12 | 12 of 12 on RTL, 24 of 24 at gate level, 12 of 12 in four states | 12, 24 of 24, 12 | same as 1.3 | met |
| coverage | 90% lines and branches | 99.29%, 98.74% | 99.29%, 98.74% | 99.27%, 98.96% | 99.2%, 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | same | met |
| setup at ss_100C_1v60, 5% OCV | no negative slack | +0.6467 ns (func), +8.561 ns (shift) | +1.2765 ns (func), +8.637 ns (shift) | +0.7775, +6.482 ns | +0.843, +6.540 ns | met |
| hold at ss, tt and ff, both modes | no negative slack | +0.0730 ns (func, ff) | +0.0421 ns (func, ff) | +0.1066 ns | +0.106 ns | met |
| hold buffers | under 8% of cell area | 0.34% | 0.33% | 0.46% | 0.47% | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 2.942, 0.268 ns | 3.068 ns, 0.270 ns at ss | 3.346, 0.443 ns | 3.193, 0.317 ns | met |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.302, 0.142 ns (ADC A) | 2.153 ns, 0.139 ns (ADC A at ss) | 2.525, 0.168 ns | 2.520, 0.170 ns | met |
| clock network slew | 0.5 ns (the SDC's limit) | 0.320 ns | 0.310 ns at ss | 0.432 ns | 0.322 ns | met |
| static IR drop | 3% per rail or less | 0.80% (estimate) | 0.67% (estimate, 6 mW per macro) | 0.87% | 0.86% | met |
| routing, antennas, LVS, DRC | clean | pass | pass | pass | pass | met |
| RTL against the final netlist | proved | passes (2.0's RTL) | passes | passes | passes | met |
| cells | about 37,000 | 38,878 (2.0's netlist) | 38,878 logic cells at `TAPS_PER_BRANCH` = 3 | 38,531 | 37,777 | met |
| outline | frozen at RTL freeze; 3.0: 1.6:1 at 60% with 2.0's keep-out | die 2,396.60 x 1,506.88 um at 60.13%, 2.0's ports and order | die 2,692.38 x 1,691.84 um, 1.3's ports, pins and order | same | same | met |
| power on the workload | 2.0: 96.9 mW or less (the estimate); 3.0: 2.0's 94.91 mW or less | 94.80 mW (estimate) | 93.54 mW (estimate) | 115.91 mW | 115.3 mW | met |
| 2.0 and 3.0: setup goal | +0.50 ns or more | +0.6467 ns | +1.2765 ns | | | met |
| clock network power | 2.0: 24.5 mW or less (the estimate) | 23.78 mW | 23.00 mW | 25.08 mW | 24.59 mW | met |
| ECO 1.3: release 1.2's clock trees kept | core tree and clock slew at ss no worse than 1.2's | | | 3.346/0.443 ns, 0.432 ns, a little worse | | open |
| ECO 1.2: release 1.1's margins kept | setup, hold, core tree, clock slew no worse | | | | | open (1.2) |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the protocol models of the engine's
update ordering and restart records (`make model`), the bit-exact reference model (with the slot
grid of 1.1 behind `--release 1.1`), the RTL at full size, the testbench, both modes' constraints,
synthesis, the floorplan with its keep-out, macro rows, pins and grid, scan in 16 balanced chains,
placement, clock trees, routing, fill and GDS, the hold report by class, the hand-off views with a
trial of two instances in a parent (`doc/integration.rst`), the project's own checks (floorplan
and scan targets, tree insertion and skew, clock network slew, hold-buffer share, hold by class,
cell count and utilization, scan shift through every chain, four-state reset check and four-state
run of the bench, hand-off views), the functional ECO of release 1.1 with its own sign-off, and the
functional ECO of release 1.2 (the register decode, review case C22) with the audit of the APB
decoders, its tests and the same own checks on its layout, and the timing ECO of release 1.3 (the
slot counter's setup) with its cause report, estimate and sign-off. The shift-mode reset path's loss of
1.85 ns is traced (`runs/shift_reset_path.rst`), and the power of the clock network is given as a
baseline (`doc/backend.rst`, `make clock-power`). Release 2.0, the power recovery, is closed: its
cause report, estimate, review, RTL patches, flow, sign-off with every goal met, own checks,
equivalence with 1.2, views, and the unit testbenches of the scheduler and of the SRAM wrapper's
gates (design review P3) with their bad cases. The restart-gap sweep's miss is traced to the bench
and fixed there, with the bench's own random streams and the runs over 400 seeds a release.
Release 3.0, the derivative on the smaller outline, is closed: the floorplan study with its
estimate and review, the flow with its routed repair stage, every own check, the views with their
trial, the equivalence with 2.0's RTL, and its sign-off with every goal met. The bench of 1.1 to 3.0
takes every clock's period as a run argument, with the two listed weaknesses of the decode sweep's
loop and the first-word check fixed (`runs/bench_periods.rst`). Release 4.0's timing study is closed
with go: its constraints, the study build by unit, the ADC ports' hold cell trim, the margins and
budgets for 4.0's RTL, power and IR drop at 4.0's periods, the spare cells, and its review. The repair
of 2.0's RTL is closed for 2.0 and 3.0: the three mends and the core's view of the ADC resets after a
core reset, their tests with a planted fault, the crossing entries, both new layouts with every own
check, and both sign-offs with every goal met. Every RTL file of `rtl/` and of each patched copy holds
one module or package, which the copies and CI check (`scripts/one_module.py`).

Open:
- releases 1.0 to 1.3 keep the three faults that the repair mends in 2.0's copy, since their layouts
  are built from `rtl/` and the ECO patches;
- 2.0's and 3.0's shift constraints are release 1.0's and still bound `presetn`, which reaches no
  register in their shift mode, so the views check names it as an idle input by hand; the reset
  comment of `constraints/func.sdc` describes 1.0's resets, while 2.0's ADC resets enter two-stage
  synchronizers (the 12 ns bound and the missing hold hold for both);
- the repair's tests model what no routed run measured: the restart clear's late sinks by a 1 ns
  delay, and the FIFO pairing at one ADC phase a seed (twelve); the bench test `overflow_restart`
  shares the run of `adc_reset_burst`, since the sign-off takes at most twelve runs, and uses equal
  ADC periods; `core_reset_gap` has no case of an ADC A reset that ends less than three of its periods
  before the core reset, where the specification allows either value of `INEXACT`, and it compares
  words, not bins;
- the 4.0 study's build with the repair (RTL of 3e1f59c, before the mend of the core's view of the ADC
  resets, placed at 0.50) reads +0.225 ns at global route (ADC ports) and +0.4895 ns
  after the hold cell trim (a CORDIC stage), 11 ps under the +0.50 ns goal of 2.0 and 3.0, and after
  the trim the `scan_mode` net is over the slew limit at the two ADC clock muxes (0.93 ns at ss);
  the study's other figures are those of the RTL before the repair; the study and the spare cells'
  trial take 2.0's settings, so their next build places at 0.60;
- release 4.0's RTL, layout and sign-off are not begun; its interface and integration notes must
  restate the figures in time at 4.0's rate (6.25 MS/s, `phs_ready` low 1.12 us, tau from 1.28 us),
  and a bench case of the `phs_ready` stall at that rate is to come with it (design review S15);
- at 4.0's clocks the macros' margins rest on their typical-only Liberty (2.7 ns on the read, 1.1 ns
  on the input setup); no slow view of the macro exists here (design review S10);
- the ADC ports' hold cell trim (`flow/8_hold_trim.tcl`) is a trial on the study's layout, not yet a
  stage of a release's flow, and no hold class report was made on the study's layouts;
- the spare cells: the sign-off's checks pass idle spares without counting them; placed after global
  placement on 2.0 they moved the core tree by 0.44 ns (31 ps under its limit), placed after the tree
  they cost 0.27 ns of setup (+0.4452 ns, under 2.0's +0.50 ns goal), and at 4.0's clocks the trimmed
  trial with spares has +0.515 ns and one net 31 ps over the slew limit; no ECO has been routed to a
  spare (`doc/spare_cells.rst`);
- `make r2-power-clocked` reads release 1.0's SRAM views and does not make them, so in a build folder
  without 1.0's synthesis it needs `make sram-views` first;
- the bench's stimulus is defined per sample index, so every rate gets the same samples, and no run
  has different periods for ADC A and ADC B; its check of the held gap registers can skip at some
  pclk periods with 4.0's core and ADC clocks, a pclk faster than the ADC clocks stops its reset
  sequence, and the first-word check does not hold each trial's own slot start (design review B7,
  B8, B11); after the fix of B6 the gate-level runs, coverage, mutants and faults ran again on 2.0
  alone (all pass), and the other releases' bench logs were compared for 1.1 only;
- release 3.0's channels between history macros are full on their vertical layers at their mouths,
  so an ECO there has no track to spare; two ADC A pins and six phase stream pins stand beside a
  macro's channel, and ADC B's lowest pin is 9.4 um above the bin row, since moving the stretches
  cost 0.3 ns of setup (design review D7);
- release 2.0's bench has no run that holds the core reset from the first cycle, so the new gates'
  reset (design review P1) is covered by the scheduler's unit testbench alone; the sign-off's mutant
  draw reached three of the new enables and neither scheduler gate, which two planted faults cover;
- the word line that a stopped macro clock would hold on (design review P3) is in no model: the SRAM
  wrapper's unit testbench asserts the clock edges that it needs, and the need rests on reading the
  macro generator's control logic;
- the bench's runs take 43 to 58 s together in the sign-off, over the 40 s that the sign-off's guide
  asks for; its waits before a poll and the margins of its gap checks are bounds counted in core
  cycles, not calibrated, so a release with a much longer pipeline fails them
  (`runs/bench_periods.rst`);
- release 2.0's hold, +0.0421 ns, is below 1.3's +0.1066 ns, a removal check at ff at FIFO B's
  overflow count; no goal asked for 1.3's figure;
- release 2.0 leaves the CORDIC, decimator, mixer and NCO pipelines ungated (an estimated 1.7 mW
  net on the workload, under 0.5 mW at the specified ADC rate) and keeps release 1.0's clone policy;
- release 1.3's clock trees are a little worse than 1.2's: the core tree at ss by 4 ps in insertion
  and skew, the clock slew by 3 ps, all within the specification's targets; `make ECO=3 eco-margins`
  fails on them, so `make signoff` ends with that failure (`signoff/pending`, `runs/eco_route_1_3.rst`);
- release 1.3's setup, +0.7775 ns, is short of the aim of 1.0's +0.843 ns: the worst end,
  `u_apb.addr[5]` to `u_dec_ai.weight[2][3]`, runs through cells of 1.1 that stayed in place;
- the detailed router of release 1.3 moved the wires of 451 nets whose pins did not change; its
  stage does not hold them;
- release 1.2 is not signed off: it misses release 1.1's setup and hold margins by 11 ps and 0.08 ps,
  and its core tree and clock slew are 3 to 4 ps over 1.1's, all within the specification's limits
  (`signoff/pending`, `runs/eco_route_1_2.rst`); release 1.3 recovers its setup and hold;
- review case C17: an ADC A reset shifts the slot grid by a fraction of a slot, so the integrator
  measures the two blocks' grids again after one (`doc/spec.rst`, Slot grid and restart gaps);
- the capture test of release 1.0's frozen bench can see an extra scan clock edge, fixed in the
  bench of 1.1 to 1.3 only;
- one mutant survivor, the odd bank's full test in the sample queue, which no stimulus at the ports
  reaches (`doc/verification.rst`, Sample queue depth);
- the top-level decode sweep reads every register back after each refused access only for the
  `HALF` aliases in the reset and waiting states; elsewhere it reads back periodically
  (`doc/verification.rst`, Release 1.2);
- the history slots of octaves 11 to 30 at other positions than those of the keep-fill test are
  checked by the engine's unit testbench alone;
- the timing models fold the clock latency into their arcs, so a parent's bound with
  `-ignore_clock_latency` on a block path differs by about 3 ns (`doc/integration.rst`); the SPEF
  files of the three corners share one RC model; no parent has been routed against the views.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It makes 2.0's copy of the sources, which stops
where a file of the copy's `rtl/` holds more than one module or package, as every patched copy does
(`scripts/one_module.py`), then runs two streams side by side: release 2.0's testbench, coverage and
mutants through sign-off; and, in order, the same check on `rtl/` and 2.0's copy with its bad case
(`make one-module one-module-bad`), the unit testbenches, the reference model's tests, 2.0's synthesis and layout flow through legal
placement with the floorplan and scan check, the bad cases of the project's own checks, the
equivalence of 2.0's placed netlist with its RTL, the early sign-off of the placed layout, the unit
testbenches of 2.0's scheduler, SRAM wrapper and restart clear with their bad cases and of its FIFO
pairing, and for releases 1.1 and 1.2,
whose sources differ from 2.0's, each patched copy's bench through sign-off on its ECO's
configuration, the slot grid's unit testbench and, for 1.2, the register decode's unit testbench,
each with its bad case. Release 1.3 has 1.2's sources, so CI adds for it only the bad case of the
clock slew bound that its margin check uses. Then CI runs release 3.0's flow through legal placement
with its floorplan and scan check and the check's failing case with the keep-out at a third of the
new height, release 4.0's constraints against their generator, and last 2.0's bench at release 4.0's
clocks (`make r4-bench`) with its bad case. On a clean clone of b3b5a08 it passed in 25.8 minutes
(1,547 s), with two sign-off runs beside it; later commits change only documents and records.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds releases 1.0 to 1.3, 2.0 and 3.0 to the routed layouts, GDS and hand-off views, runs the project's own checks on each and the six sign-off runs, then the bounds against the release before: 1.3's clock trees against 1.2's (`eco-margins`) and 2.0's clock network against its estimate |
| `make views` | the hand-off views of release 2.0 into `build/r2/views/` (`make views-check` checks them and runs the parent trial; `views-3.0` and `views-1.3` to `views-1.0` and their checks for the others) |
| `make r3-TARGET` | release 1.0's TARGET on 2.0's sources with 3.0's settings and outline into `build/r3` (`r3-layout-ci`, `r3-backend-gds`, `r3-signoff-own`) |
| `make r3-global-route`, `make r3-estimate`, `make r3-congestion-map`, `make r3-power-clocked` | 3.0's floorplan study: the flow through global route, the trees, clock slews and hold buffers there for 2.0 and 3.0, the congestion maps, and the power of the clocked database |
| `make r3-synth-compare`, `make r3-equiv-2.0`, `make r3-keepout-check-bad` | 3.0's synthesized netlist against 2.0's, its final netlist against 2.0's RTL, and the floorplan check's failing case |
| `make r4-TARGET` | release 1.0's TARGET on 2.0's sources at 4.0's clocks into `build/r4` (`r4-global-route`, `r4-backend-route`, `r4-backend-checks`, `r4-unit-slacks-STAGE` for slack by unit, `r4-hold-trim` for the ADC ports' hold cell trim, `r4-spare-TARGET` with the spare cells) |
| `make r4-constraints`, `make r4-constraints-check` | 4.0's SDCs from 1.0's and 4.0's limits, and their check against the generator |
| `make spare-TARGET`, `make spare-signoff`, `make spare-tree-signoff` | the spare cell trials on 2.0's copy and the sign-off's structure, equivalence and electrical checks on them |
| `make r2-TARGET` | release 1.0's TARGET on release 2.0's sources into `build/r2` (`r2-synth`, `r2-layout-place`, `r2-backend-gds`, `r2-signoff-own`) |
| `make r2-equiv-1.2` | 2.0's netlist against release 1.2's RTL with 2.0's SRAM wrapper, the scheduler's gates as enables |
| `make r2-power-clocked`, `make r2-clock-power-check` | 2.0's power on its clocked database before routing, and its routed clock network against the estimate |
| `make r2-scheduler-reset`, `make r2-sram-gate`, `make r2-restart-clear` | the unit testbenches of 2.0's scheduler, SRAM wrapper and restart clear (`-bad`: on the planted fault, where each must fail) |
| `make r2-fifo-pairing` | the unit testbench of 2.0's FIFO pairing, restarts and slot numbering, bounded by the specification's figures (`R2_PAIRING_ARGS` for other clocks) |
| `make scan-shift-resets` | the scan shift with each reset port held low in turn (in 2.0's and 3.0's own checks) |
| `make bench-seeds`, `make bench-seeds-netlists` | the bench's restart-gap run over 200 seeds from all ones and 200 from random starts on 1.3's and 2.0's RTL, on the planted late gap close, with the bench before the change, and at the seeds that failed on 2.0's netlists |
| `make sweep-trace` | the restart-gap sweep of the bench before the change, trial by trial against the interface's rule |
| `make r4-bench`, `make r4-bench-slow-core-bad` | 2.0's bench at release 4.0's clocks by sign-off (`signoff/pcmp_4_bench.toml`), and its bad case, a core clock slower than the ADC clocks, which passes only when the workload fails with FIFO overflows and under 100% throughput |
| `make power-report` | power by unit, the ungated registers, the clock gates and the macros' accesses (`CLOCK_POWER_DEF`, `CLOCK_POWER_SIGNOFF`) |
| `make ECO=N eco-source eco-synth eco-import eco-route eco-gds` | an ECO's stages (N = 1 for release 1.1, 2 for 1.2, 3 for 1.3): the patched copy, its synthesis, the import into the routed database of the release before, repair, routing and GDS; `make eco2-STAGE` and `make eco3-STAGE` bring the releases before up to date first |
| `make ECO=N eco-checks` | the own checks of release 1.0 on the ECO's layout |
| `make ECO=3 eco-timing-report` | the cause report of release 1.3: 1.2's setup ends by class against 1.0, the worst paths stage by stage and the slot counter's cone over the layout |
| `make ECO=3 eco-margins` | 1.3's core tree and clock slew at ss against release 1.2's figures |
| `make ECO=2 eco-decode` | the register decode's unit testbench on the 1.2 copy (`eco-decode-bad` runs it on 1.1's RTL, where it must fail) |
| `make clock-power` | the clock network's power on the workload, by part and domain |
| `make backend-hold-report` | hold slack by class of endpoint at every corner of both modes, on the routed layout |
| `make units` | the unit testbenches of `tests/units/` |
| `make synth` | synthesis at ss_100C_1v60 into `build/synth/` |
| `make layout-place` | floorplan to legal placement into `build/flow/`, with its picture |
| `make model` | the protocol models (needs Rumur; not part of CI) |
| `make model-tests` | the reference model's own tests |

The project needs the sign-off command `signoff`, which is the only judge of sign-off; only its
verdict SIGNOFF PASS signs the block off. Synthesis, place and route, simulation and equivalence use
the tools listed in `tools/README.rst`, and OpenROAD, KLayout, Verilator and Python 3.11 with NumPy do
the rest. `build/` is meant to be a link to a folder outside the checkout.

## Where things are

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pcmp.sv` is the top |
| `tb/`, `tests/` | top-level testbench, unit testbenches, own checks, test cases |
| `model/` | bit-exact reference model and the vector generator |
| `protocol/` | Murphi models of the engine's update ordering and restart records |
| `constraints/` | `func.sdc` and `shift.sdc`, and 4.0's generated `func_4.0.sdc` and `shift_4.0.sdc` |
| `flow/`, `scripts/` | synthesis rules, layout stages and their Python helpers, the pin order |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of releases 1.0 to 1.3, 2.0 and 3.0, the trial configurations of 4.0's study and of the spare cells, the specification's limits (3.0's without the base outline's area, 4.0's at its clocks) and the pending list |
| `eco/` | the RTL and bench patches of releases 1.1 and 1.2 (1.3 adds none), 2.0's power patches, its repair of the FIFO drain, ADC resets and reset synchronizers and its bench patches, their helper scripts and the ECOs' unit testbenches |
| `doc/` | specification, interface, floorplan, back end, protocol models, verification, review, integration, ECO, releases |
| `runs/` | table of runs and their records |
