# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner.

![Routed layout of pcmp](doc/layout.png)

The picture is the routed and filled layout of commit 63bf52a: the history macros along the north
edge, turned by 90 degrees, the bin macros along the south edge, and the PLL keep-out at the top right.

## Targets and results

The block is **signed off**: `make signoff SIGNOFF_FLAGS=--record` on the layout of commit 63bf52a
(RTL frozen at 7a766ab) printed `SIGNOFF PASS pcmp: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`. The figures come from that run and from the project's own checks in the
same `make signoff` (`runs/signoff_freeze.rst`, `runs/signoff.csv`). There is one level, so the flat
timing is the block's own. Figures through the SRAM macros rest on their typical-only Liberty and are
estimates.

| target | specification | measured | status |
|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | `throughput_pct` 100, `fifo_overflows` 0 | met |
| bins against the reference model | exact | all 256 bins equal after each swap | met |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL (22 s), 24 of 24 at gate level | met |
| coverage | 90% lines and branches | 99.2% lines, 98.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | met |
| setup, all clocks at ss_100C_1v60, 5% OCV | no negative slack | +1.147 ns (func), +8.394 ns (shift) | met |
| hold at ss, tt and ff, both modes | no negative slack | worst +0.086 ns (removal, func, ff) | met |
| hold buffers | under 8% of cell area | 0.53% (2,840 um2) | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 3.441 ns, 0.320 ns at ss | met, 0.06 ns to spare |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.427 ns, 0.097 ns (ADC B at ss) | met |
| clock network slew | 0.5 ns (the SDC's limit) | 0.402 ns at ss | met |
| static IR drop | 3% per rail or less | 0.85% VDD, 0.80% VSS (estimate, 6 mW per macro) | met |
| routing, antennas, LVS, DRC | clean | 0 router violations, antennas, LVS and DRC pass | met |
| RTL against the final netlist | proved | passes; 832 of 20,742 points rest on random cycles | met |
| cells | about 37,000 | 36,980 logic cells at `TAPS_PER_BRANCH` = 3 | met |
| utilization at the start | 46% | 46.02% (49.96% routed, taps and fill aside) | met |
| power on the workload | reported | 110.1 mW (estimate) | |

## What is closed and what is open

RTL freeze is declared at commit 7a766ab (see the specification's last section). A later change
to `rtl/` needs a reason from a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the protocol models of the engine's
update ordering (`make model`), the bit-exact reference model, the RTL at full size, the testbench,
both modes' constraints, synthesis, the floorplan with its keep-out, macro rows, pins and grid, scan
in 16 balanced chains, placement, clock trees, routing, fill and GDS, the hand-off views (`make
views`: abstract LEF with the keep-out open, a timing model and SPEF per corner, netlist, pin order
and both SDCs), and the project's own checks (floorplan and scan targets, tree insertion and skew,
clock network slew, hold-buffer share, cell count and utilization, scan shift through every chain,
four-state reset check, hand-off views).

Open:
- the review cases C1 (two restarts in one interval give wrong term counts), C2 (no top-level run
  reaches the octaves from about 11 up) and C7 (an uncounted gap in the east stream after a restart)
  of `doc/design_review.rst`;
- mutant survivors: the sample queue's full test and drop count, which no run can fill, and the
  valid bits of octaves 20 and 21 (`doc/verification.rst`);
- the core tree's margin of 0.06 ns at ss, which moves by more than that between layouts;
- the hand-off views were checked on the signed-off layout, but no parent design has used them yet.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the testbench, coverage and the mutants
through sign-off, the reference model's tests, synthesis, the layout flow through placement with the
floorplan and scan check, the bad cases of the project's own checks, the equivalence of the placed
netlist with the RTL, and the early sign-off of the placed layout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds to the routed layout, GDS and hand-off views, runs the project's own checks and the whole sign-off |
| `make views` | the hand-off views of the routed block into `build/views/` |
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
| `protocol/` | Murphi models of the engine's update ordering |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | synthesis rules, layout stages and their Python helpers, the pin order |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, back end, protocol models, verification, review, integration |
| `runs/` | table of runs and their records |
