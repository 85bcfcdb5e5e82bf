# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner.

![Routed layout of pcmp](doc/layout.png)

The picture is the routed and filled layout of commit fab705a: the history macros along the north
edge, turned by 90 degrees, the bin macros along the south edge, and the PLL keep-out at the top right.

## Release 1.0

The block is signed off and released. Release 1.0 is commit dea76f8 (`doc/release.rst`). `make
signoff` from a clean clone of it, with `build/` a link to an empty folder, printed `SIGNOFF PASS
pcmp: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and `signoff run
signoff/pcmp.toml --release` on that build printed the same verdict and left nothing open
(`runs/release_1_0.rst`). `make views` builds the hand-off views, and
`doc/integration.rst` is the integrator's guide to them.

## Targets and results

The figures come from the release run of dea76f8 and from the project's own checks in the same
`make signoff`. They equal those of the sign-off run after closure (layout of commit fab705a, RTL of
e469096, `runs/signoff_closure.rst`, `runs/signoff.csv`), whose routed layout the release build
reproduced byte for byte. There is one level, so the flat timing is the block's own. Figures through
the SRAM macros rest on their typical-only Liberty and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | `throughput_pct` 100, `fifo_overflows` 0 | met |
| bins against the reference model | exact | all 256 bins equal after each swap | met |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL, 24 of 24 at gate level, 12 of 12 in four states | met |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one more proved equivalent), 20 of 20 | met |
| setup, all clocks at ss_100C_1v60, 5% OCV | no negative slack | +0.843 ns (func), +6.540 ns (shift) | met |
| hold at ss, tt and ff, both modes | no negative slack | worst +0.106 ns (func and shift, ff) | met |
| hold buffers | under 8% of cell area | 0.47% (2,711 um2) | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 3.193 ns, 0.317 ns at ss, from one build | met, with the block's own 0.3 ns margin |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.520 ns, 0.170 ns (ADC B at ss) | met |
| clock network slew | 0.5 ns (the SDC's limit) | 0.322 ns at ss | met |
| static IR drop | 3% per rail or less | 0.86% VDD, 0.82% VSS (estimate, 6 mW per macro) | met |
| routing, antennas, LVS, DRC | clean | 0 router violations, antennas, LVS and DRC pass | met |
| RTL against the final netlist | proved | passes; 832 of 21,981 points rest on random cycles | met |
| cells | about 37,000 | 37,777 logic cells at `TAPS_PER_BRANCH` = 3 | met |
| utilization at the start | 46% | 46.37% (50.90% routed, taps and fill aside) | met |
| outline | frozen at RTL freeze | die 2,692.38 x 1,691.84 um | met |
| power on the workload | reported | 115.3 mW (estimate) | |

## What is closed and what is open

RTL freeze was declared at commit 7a766ab. The one change since, for review cases C1 and C2, is
listed with its reason in the specification's RTL freeze section (commit e469096).

Closed: the specification, interface and review table (`doc/`), the protocol models of the engine's
update ordering and restart records (`make model`), the bit-exact reference model, the RTL at full
size, the testbench, both modes' constraints, synthesis, the floorplan with its keep-out, macro rows,
pins and grid, scan in 16 balanced chains, placement, clock trees built once with the clock gates
split into clones amid their registers, routing, fill and GDS, the hold report by class
(`runs/hold_closure.rst`), the hand-off views (`make views`: abstract LEF with the keep-out open,
stand-alone SDC of each mode and corner, a timing model of each mode and corner, SPEF per corner,
netlist and pin order, with a trial of two instances in a parent, see `doc/integration.rst`), and
the project's own checks (floorplan and scan targets, tree insertion and skew, clock network slew,
hold-buffer share, hold by class, cell count and utilization, scan shift through every chain,
four-state reset check and four-state run of the bench, hand-off views). Review case C1 (two
restarts in one interval) is fixed by a restart record for each half, and C2 (no top-level run
reached the high octaves) by a test start that keeps the fill counts, with which the bench reaches
terms in all 32 octaves.

Open:
- review case C7 of `doc/design_review.rst` (an uncounted gap in the east stream after a restart);
- one mutant survivor, the odd bank's full test in the sample queue, which no stimulus at the ports
  reaches (`doc/verification.rst`, Sample queue depth);
- the history slots of octaves 11 to 30 at other positions than those of the keep-fill test are
  checked by the engine's unit testbench alone;
- the timing models fold the clock latency into their arcs, so a parent's bound with
  `-ignore_clock_latency` on a block path differs by about 3 ns (`doc/integration.rst`); the SPEF
  files of the three corners share one RC model; no parent has been routed against the views;

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and the mutants
through sign-off, the unit testbenches, the reference model's tests, synthesis, the layout flow
through placement with the floorplan and scan check, the bad cases of the project's own checks, the
equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds to the routed layout, GDS and hand-off views, runs the project's own checks and the whole sign-off |
| `make views` | the hand-off views of the routed block into `build/views/` (`make views-check` checks them and runs the parent trial) |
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
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, back end, protocol models, verification, review, integration |
| `runs/` | table of runs and their records |
