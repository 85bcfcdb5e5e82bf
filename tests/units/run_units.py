#!/usr/bin/env python3
"""Build and run the unit testbenches of the data path in Verilator."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.ref" / "sky130_fd_sc_hd" / "verilog"

COMMON = ["rtl/pcmp_tables_pkg.sv", "rtl/pcmp_clock_gate.sv", "rtl/pcmp_sync.sv",
          "rtl/pcmp_reset_sync.sv"]

# name: (testbench top, unit file, parameters)
TESTS = {
    "sync": ("sync_tb", [], {}),
    "adc_fifo": ("adc_fifo_tb", ["rtl/adc_fifo.sv"], {}),
    "nco": ("nco_tb", ["rtl/nco.sv"], {}),
    "mixer": ("mixer_tb", ["rtl/mixer.sv"], {}),
    "decimator_1": ("decimator_tb", ["rtl/decimator.sv"], {"TAPS_PER_BRANCH": 1}),
    "decimator_2": ("decimator_tb", ["rtl/decimator.sv"], {"TAPS_PER_BRANCH": 2}),
    "decimator_3": ("decimator_tb", ["rtl/decimator.sv"], {"TAPS_PER_BRANCH": 3}),
    "cordic": ("cordic_tb", ["rtl/cordic.sv"], {}),
    "phase_diff": ("phase_diff_tb", ["rtl/phase_diff.sv"], {}),
}

# Benches that also run with their reset held low from time zero, which gives the reset no
# falling edge: flops behind a clock gate then reset only if the gate opens during the reset
RESET_AT_START = {"nco", "decimator_1", "decimator_2", "decimator_3", "phase_diff"}


def build(name, build_root, jobs):
    top, units, parameters = TESTS[name]
    folder = build_root / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--build-jobs", str(jobs), "-Mdir", str(folder / "obj"), "--top-module", top,
               "-o", top]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(ROOT / path) for path in COMMON + units]
    command += [str(ROOT / "tests" / "units" / f"{top}.sv")]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return folder / "obj" / top


def run(binary, plusargs, seed):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    verdicts = [line for line in lines if line.startswith(("UNIT PASS", "UNIT FAIL"))]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("UNIT PASS") \
        and not any("%Error" in line for line in lines)
    return passed, verdicts[-1] if verdicts else "no verdict", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rtl_units")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=2)
    arguments = parser.parse_args()

    failures = 0
    passes = 0
    for name in arguments.tests:
        binary = build(name, arguments.build, arguments.jobs)
        if binary is None:
            print(f"{name}: build failed")
            failures += 1
            continue
        variants = [[]] + ([["+reset_at_start"]] if name in RESET_AT_START else [])
        for seed in range(1, arguments.seeds + 1):
            for plusargs in variants:
                passed, verdict, lines = run(binary, plusargs, seed)
                print(f"{name} seed {seed}{''.join(' ' + arg for arg in plusargs)}: {verdict}")
                if not passed:
                    print("\n".join(lines[-20:]))
                    failures += 1
                else:
                    passes += 1
        # The checker must catch one corrupted expectation
        missed, verdict, lines = run(binary, ["+inject_fault"], 1)
        if missed:
            print(f"{name}: injected fault was not caught")
            failures += 1
        else:
            print(f"{name}: injected fault caught")
            passes += 1
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
