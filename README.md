# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner.

![Routed layout of pcmp](doc/layout.png)

The picture is the routed and filled layout of release 1.3 (commit 5a0931b): the history macros
along the north edge, turned by 90 degrees, the bin macros along the south edge, and the PLL
keep-out at the top right.

## Release 1.3

Release 1.3 wins back the setup margin that releases 1.1 and 1.2 gave away, with release 1.2's
function. It is a timing ECO on the routed database of release 1.2 (`doc/eco.rst`): the same ECO
stages run with `ECO=3` on a copy of 1.2's sources, no RTL changes, and the netlist is proved equal
to 1.2's RTL. The cause report (`runs/eco_timing_1_3.rst`, `make ECO=3 eco-timing-report`) found that
45 of the 46 setup ends under release 1.0's +0.843 ns pass through cells that release 1.1 added, and
that placement, not logic depth, limits the worst path: 3.4 ns of it lay in 16 repair buffers on hops
of 4,713 um. The route stage frees the 359 cells of 1.1 and 1.2 with under 1.5 ns of setup slack,
removes the 69 buffers among them, and places the 26 that lie 300 um or more off their critical
connections at the slack-weighted means of those connections; the repairs then size and buffer them
(`runs/eco_route_1_3.rst`, `flow/eco_settings_1.3.tcl`). Its sign-off configuration is
`signoff/pcmp_eco3.toml`: the same locked limits, a `[frozen]` table against 1.2's routed DEF that
keeps every cell of release 1.0 and the clock trees, the goals of the estimate, and release 1.1's
decode planted as a fault. `make views` builds the views of 1.3 (`make views-1.2`, `views-1.1` and
`views-1.0` those of the others).

`signoff run signoff/pcmp_eco3.toml --record` on the layout of commit 5a0931b printed `SIGNOFF PASS
pcmp_eco3`, with every goal met: setup at func ss +0.7775 ns (1.2: +0.3405 ns; goal +0.70, aim 1.0's
+0.843 ns), hold +0.106641 ns (goal 1.1's +0.093708 ns), 47 cells added, 69 removed, 24 resized, 33
moved and 819 nets rerouted. Every own check of releases 1.0 and 1.1 passes on its layout. The own
check that holds 1.3's clock trees to 1.2's figures (`make ECO=3 eco-margins`) fails: the core tree
at ss is 3.346 and 0.443 ns against 3.342 and 0.439 ns, and the clock slew 0.432 against 0.429 ns,
all within the specification's targets. No clock cell moved; the moved cells' new wires lie beside
nets upstream of many leaves. Both misses stand in `signoff/pending` as open items of release 1.3,
and `make signoff` ends with that check's failure. One `make signoff` from a clean clone of 5a0931b
rebuilt all four releases, the netlists and routed DEFs byte for byte, and printed `SIGNOFF PASS`
for 1.0, 1.1 and 1.3 (`pcmp_eco3: 32 passed`) and `SIGNOFF OPEN` for 1.2, with every own check of the
four layouts passing, then the failure of `eco-margins` (`runs/release_1_3.rst`, 157 minutes). The
release notes are in `doc/release.rst`. The figures come from the layout of commit 5a0931b, and later
commits change only documents, the sign-off record and the pending list.

Release 1.2 (layout of commit f798355) fixed the register decode (review case C22) as a functional
ECO on release 1.1 and is still built by `signoff/pcmp_eco2.toml`, whose verdict stays `SIGNOFF
OPEN`: it gave away a little of 1.1's margins (`runs/release_1_2.rst`). Release 1.1 (layout of
commit 39b05e1) made the restart gaps countable (review case C7) as a functional ECO on release 1.0,
and is still built and signed off by `signoff/pcmp_eco1.toml` (`runs/release_1_1.rst`). Release 1.0
is commit dea76f8, still built and signed off by `signoff/pcmp.toml` from `rtl/`, `tb/` and the
flow's scripts (`runs/release_1_0.rst`).

## Targets and results

The figures of release 1.3 come from its sign-off run with `--record` (layout of commit 5a0931b) and
its own checks (`make ECO=3 eco-checks`, `make ECO=3 eco-margins`) on the same layout, those of 1.2
from its run of f798355, those of 1.0 from its release run of dea76f8 (1.1's are in
`doc/release.rst`). There is one level, so the flat timing is the block's own. Figures through the
SRAM macros rest on their typical-only Liberty and are estimates.

| target | specification | release 1.3 | release 1.2 | release 1.0 | status |
|---|---|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | 100, 0 overflows | 100, 0 | 100, 0 | met |
| bins against the reference model | exact | all 256 bins equal after each swap | same | same | met |
| restart gaps against the ports | exact, but for an ADC A reset | `restart_gap` and `drop_numbering` pass | same | not counted | met (1.1 on) |
| register decode against the interface | exact | `register_decode` passes, top level and unit | same | fails | met (1.2 on) |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL, 24 of 24 at gate level, 12 of 12 in four states | same | same | met |
| coverage | 90% lines and branches | 99.27%, 98.96% | same | 99.2%, 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | same | same | met |
| setup at ss_100C_1v60, 5% OCV | no negative slack | +0.7775 ns (func), +6.482 ns (shift) | +0.3405, +6.487 ns | +0.843, +6.540 ns | met |
| hold at ss, tt and ff, both modes | no negative slack | +0.1066 ns (func and shift, ff) | +0.0936 ns | +0.106 ns | met |
| hold buffers | under 8% of cell area | 0.46% | 0.46% | 0.47% | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 3.346 ns, 0.443 ns at ss | 3.342, 0.439 ns | 3.193, 0.317 ns | met |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.525 ns, 0.168 ns (ADC B at ss) | 2.520, 0.169 ns | 2.520, 0.170 ns | met |
| clock network slew | 0.5 ns (the SDC's limit) | 0.432 ns at ss | 0.429 ns | 0.322 ns | met |
| static IR drop | 3% per rail or less | 0.87% (estimate, 6 mW per macro) | 0.87% | 0.86% | met |
| routing, antennas, LVS, DRC | clean | pass | pass | pass | met |
| RTL against the final netlist | proved | passes (random cycles on the points it cannot prove) | passes | passes | met |
| cells | about 37,000 | 38,531 logic cells at `TAPS_PER_BRANCH` = 3 | 38,531 | 37,777 | met |
| outline | frozen at RTL freeze | die 2,692.38 x 1,691.84 um, unchanged | same | same | met |
| ECO 1.3: setup and hold goals | setup +0.70 ns or more (aim +0.843), hold +0.093708 ns or more | +0.7775, +0.106641 ns | | | met |
| ECO 1.3: cells added, resized, moved, removed; nets rerouted | at most 150, 150, 359, 92; 2,500 | 47, 24, 33, 69; 819 | 66, 0, 0, 0; 340 | | met |
| ECO 1.3: release 1.2's clock trees kept | core tree and clock slew at ss no worse than 1.2's | 3.346/0.443 ns, 0.432 ns, a little worse | | | open |
| ECO 1.2: release 1.1's margins kept | setup, hold, core tree, clock slew no worse | | all four a little worse | | open |
| power on the workload | reported | 115.9 mW (estimate) | 115.9 mW | 115.3 mW | |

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
baseline for a later recovery (`doc/backend.rst`, `make clock-power`).

Open:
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

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and the mutants
through sign-off, the unit testbenches, the reference model's tests, synthesis, the layout flow
through placement with the floorplan and scan check, the bad cases of the project's own checks, the
equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and for
releases 1.1 and 1.2 each patched copy's bench through sign-off on its ECO's configuration, the slot
grid's unit testbench and, for 1.2, the register decode's unit testbench, each with its bad case.
Release 1.3 has 1.2's sources, so CI adds for it only the bad case of the clock slew bound that its
margin check uses (in the bad cases of the own checks). On a clean clone of commit 5a0931b it took 15.1
minutes, with a release run and a sign-off run beside it on the same machine.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds release 1.0 and its ECOs (releases 1.1, 1.2 and 1.3) to the routed layouts, GDS and hand-off views, runs the project's own checks on each and the four sign-off runs, then 1.3's clock trees against 1.2's (`eco-margins`) |
| `make views` | the hand-off views of release 1.3 into `build/eco3/views/` (`make views-check` checks them and runs the parent trial; `views-1.2`, `views-1.1`, `views-1.0` and their checks for the others) |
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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | synthesis rules, layout stages and their Python helpers, the pin order |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of release 1.0 and of its three ECOs, the specification's limits and the pending list |
| `eco/` | the RTL and bench patches of releases 1.1 and 1.2 (1.3 adds none), their helper scripts and the ECOs' unit testbenches |
| `doc/` | specification, interface, floorplan, back end, protocol models, verification, review, integration, ECO, releases |
| `runs/` | table of runs and their records |
