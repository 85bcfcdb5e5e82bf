# pcmp, the phase comparator

`pcmp` is the phase comparator of a cross-spectrum phase-noise and Allan-deviation test set. It takes
two 14-bit ADC streams at 80 MS/s, mixes both down with one 32-bit NCO, decimates each I/Q stream by
16 with polyphase filters, turns each pair into a phase with one shared CORDIC, and streams the
unwrapped phase difference to the cross-correlator at 5 MS/s. A multi-tau engine squares the
overlapping second differences of 32 octaves and 8 lags into 256 bins of 64 bits, held in eight
sky130 SRAM macros, which the host reads over APB. It is one flat sky130hd block of 37,000 cells on a
core of 2,672 by 1,670 um, with the PLL's keep-out in its north-east corner.

![Routed layout of pcmp](doc/layout.png)

The picture is the routed and filled layout of commit a713e41: the history macros along the north
edge, turned by 90 degrees, the bin macros along the south edge, and the PLL keep-out at the top right.

## Targets and results

The block is **not signed off**. The second whole sign-off run (`signoff run --record`, RTL and
flow of commit 00af328, whose layout differs from a713e41 only by an and2_0 swap that cleared npc.2)
passed 26 checks, with the mutants and the RTL reader open as `signoff/pending` lists them. Its
verdict was SIGNOFF FAIL because two rows of that list (npc.2 and the record) no longer matched a
failure; they have been removed, and no run has been made since. The figures come from that run
(`runs/signoff_first.rst`, `runs/signoff.csv`). Figures through the SRAM macros rest on their
typical-only Liberty and are estimates.

| target | specification | measured | status |
|---|---|---|---|
| throughput, sustained workload | 100%, no FIFO overflow | `throughput_pct` 100, `fifo_overflows` 0 | met |
| bins against the reference model | exact | all 256 bins equal after each swap | met |
| bench runs on RTL and netlists | all pass | 12 of 12 on RTL, 24 of 24 at gate level (commit 4046fca) | met |
| coverage | 90% lines and branches | passed (commit 4046fca) | met |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (76.7%), 17 of 20 | open |
| setup, all clocks at ss_100C_1v60, 5% OCV | no negative slack | +1.425 ns (func), +6.917 ns (shift) | met |
| hold at ss, tt and ff, both modes | no negative slack | worst +0.071 ns (func, ff) | met |
| hold buffers | under 8% of cell area | 0.54% (2,879 um2) | met |
| core tree at every corner | insertion 3.5 ns or less, skew 0.6 ns or less | 3.388 ns, 0.451 ns at ss | met |
| ADC and APB trees at every corner | insertion 3.0 ns or less, skew 0.5 ns or less | 2.36 ns, 0.16 ns (ADC B at ss) | met |
| static IR drop | 3% per rail or less | 0.85% (estimate, 6 mW per macro) | met |
| routing, antennas, LVS | clean | 0 router violations, antennas and LVS pass | met |
| DRC | clean | clean (the first run, at a713e41, had 13 npc.2 markers) | met |
| RTL against the final netlist | proved | the sign-off's RTL reader stops on memory cells; the placed netlist is proved equal to the RTL by the project's equivalence job | open |
| cells | about 37,000 | 36,980 logic cells at `TAPS_PER_BRANCH` = 3 | met |
| utilization at the start | 46% | 46.02% | met |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the protocol models of the engine's
update ordering (`make model`), the bit-exact reference model, the RTL at full size, the testbench,
both modes' constraints, synthesis, the floorplan with its keep-out, macro rows, pins and grid, scan
in 16 balanced chains, placement, clock trees, routing, fill and GDS, and the project's own checks
(floorplan and scan targets, tree insertion and skew, hold-buffer share, scan shift through every
chain, four-state reset check).

Open: the mutant survivors, the RTL reader's memory cells, the abstract LEF, Liberty and SPEF views,
RTL freeze, and the review cases C1, C2 and C7 of `doc/design_review.rst`.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the testbench and the mutants through
sign-off, the reference model's tests, synthesis, the layout flow through placement with the floorplan
and scan check (and that check's failure on a bad case), the equivalence of the placed netlist with the
RTL, and the early sign-off of the placed layout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing |
| `make signoff` | rebuilds to the routed layout and GDS, runs the project's own checks and the whole sign-off |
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
