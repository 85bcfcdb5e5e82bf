# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner.

![Routed layout of pcmp](doc/layout.png)

The picture is the routed and filled layout of release 1.1 (commit 39b05e1): the history macros
along the north edge, turned by 90 degrees, the bin macros along the south edge, and the PLL
keep-out at the top right.

## Release 1.1

Release 1.1 makes the gaps that a data path restart leaves in the east stream countable (review case
C7, open in 1.0). Every run of the data path starts at a slot of 16 samples of ADC A, the words are
numbered from the core reset, and `RESTART_GAP`, `GAP_WORD` and `GAP_MISSED` place each run after a
gap (`doc/spec.rst`, Slot grid and restart gaps). It is a functional ECO on the routed database of
release 1.0 (`doc/eco.rst`): the RTL and bench changes are the patches in `eco/`, which make applies
to a copy under `build/eco1/src`, and the ECO's stages bring the patched logic into 1.0's routed
layout with the outline, pins, pin order and every start cell's place kept. Its sign-off
configuration is `signoff/pcmp_eco1.toml`, with the same locked limits, a `[frozen]` table and its
own goals. `make views` builds the views of 1.1 (`make views-1.0` those of 1.0).

`signoff run signoff/pcmp_eco1.toml --record` on the layout of commit 39b05e1 printed `SIGNOFF PASS
pcmp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record`, and its figures are in
`runs/signoff.csv`. A rebuild from a clean clone gave the same routed DEF byte for byte, for 1.0 and
for the ECO, whose route stage read the parasitics of 1.0's sign-off run. One `make signoff` in that
clone then printed `SIGNOFF PASS pcmp: 30 passed` and `SIGNOFF PASS pcmp_eco1: 31 passed`, with
every own check of both layouts passing (`runs/release_1_1.rst`). The release notes are in
`doc/release.rst`. The figures come from the layout of commit 39b05e1, and later commits change
only documents, the generated list of removed start cells, make's target names and the order of
`make signoff`.

Release 1.0 is commit dea76f8. It is still built and signed off by `signoff/pcmp.toml` from `rtl/`,
`tb/` and the flow's scripts, which the ECO leaves as they were (`runs/release_1_0.rst`).

## Targets and results

The figures of release 1.1 come from the ECO's sign-off run with `--record` (layout of commit
39b05e1) and from its own checks (`make eco-checks`) on the same layout, those of release 1.0 from
its release run of dea76f8. There is one level, so the flat timing is the block's own. Figures
through the SRAM macros rest on their typical-only Liberty and are estimates.

| target | specification | release 1.1 | release 1.0 | status |
|---|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | 100, 0 overflows | 100, 0 | met |
| bins against the reference model | exact | all 256 bins equal after each swap | same | met |
| restart gaps against the ports | exact, but for an ADC A reset | `restart_gap` passes, 36 groups of restarts | not counted | met (1.1) |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL, 24 of 24 at gate level, 12 of 12 in four states | same | met |
| coverage | 90% lines and branches | 99.3%, 99.0% | 99.2%, 98.9% | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| setup at ss_100C_1v60, 5% OCV | no negative slack | +0.352 ns (func), +6.488 ns (shift) | +0.843, +6.540 ns | met |
| hold at ss, tt and ff, both modes | no negative slack | +0.094 ns (shift, ff) | +0.106 ns | met |
| hold buffers | under 8% of cell area | 0.46% | 0.47% | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 3.338 ns, 0.436 ns at ss | 3.193, 0.317 ns | met |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.520 ns, 0.169 ns (ADC B at ss) | 2.520, 0.170 ns | met |
| clock network slew | 0.5 ns (the SDC's limit) | 0.426 ns at ss | 0.322 ns | met |
| static IR drop | 3% per rail or less | 0.87% (estimate, 6 mW per macro) | 0.86% | met |
| routing, antennas, LVS, DRC | clean | pass | pass | met |
| RTL against the final netlist | proved | passes (random cycles on the points it cannot prove) | passes | met |
| cells | about 37,000 | 38,678 logic cells at `TAPS_PER_BRANCH` = 3 | 37,777 | met |
| outline | frozen at RTL freeze | die 2,692.38 x 1,691.84 um, unchanged | same | met |
| ECO: cells added, start cells moved, nets rerouted | at most 2,500, 0, at most 4,000 | 1,834, 0, 3,588 | | met |
| power on the workload | reported | 115.9 mW (estimate) | 115.3 mW | |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the protocol models of the engine's
update ordering and restart records (`make model`), the bit-exact reference model (with the slot
grid of 1.1 behind `--release 1.1`), the RTL at full size, the testbench, both modes' constraints,
synthesis, the floorplan with its keep-out, macro rows, pins and grid, scan in 16 balanced chains,
placement, clock trees, routing, fill and GDS, the hold report by class, the hand-off views with a
trial of two instances in a parent (`doc/integration.rst`), the project's own checks (floorplan
and scan targets, tree insertion and skew, clock network slew, hold-buffer share, hold by class,
cell count and utilization, scan shift through every chain, four-state reset check and four-state
run of the bench, hand-off views), and the functional ECO of release 1.1 with its own sign-off and
the same own checks on its layout. The shift-mode reset path's loss of 1.85 ns is traced
(`runs/shift_reset_path.rst`), and the power of the clock network is given as a baseline for a later
recovery (`doc/backend.rst`, `make clock-power`).

Open:
- review case C17: an ADC A reset shifts the slot grid by a fraction of a slot, so the integrator
  measures the two blocks' grids again after one (`doc/spec.rst`, Slot grid and restart gaps);
- a write to an address whose bits 6:2 equal 3 while a swap is pending toggles `HALF.ACTIVE`
  without `pslverr` (both releases, `doc/verification.rst`, Not covered);
- the capture test of release 1.0's frozen bench can see an extra scan clock edge, fixed in the
  bench of 1.1 only;
- one mutant survivor, the odd bank's full test in the sample queue, which no stimulus at the ports
  reaches (`doc/verification.rst`, Sample queue depth);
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
release 1.1 the patched copy's bench through sign-off on the ECO's configuration and the slot grid's
unit testbench with its bad case.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds release 1.0 and its ECO (release 1.1) to the routed layouts, GDS and hand-off views, runs the project's own checks on both and both sign-off runs |
| `make views` | the hand-off views of release 1.1 into `build/eco1/views/` (`make views-check` checks them and runs the parent trial; `views-1.0` and `views-check-1.0` for release 1.0) |
| `make eco-source eco-synth eco-import eco-route eco-gds` | the ECO's stages: the patched copy, its synthesis, the import into 1.0's routed database, repair, routing and GDS |
| `make eco-checks` | release 1.0's own checks on the ECO's layout |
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
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, and the specification's limits |
| `eco/` | the RTL and bench patches of release 1.1 and their helper scripts |
| `doc/` | specification, interface, floorplan, back end, protocol models, verification, review, integration, ECO, releases |
| `runs/` | table of runs and their records |
