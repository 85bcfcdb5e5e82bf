#!/usr/bin/env python3
"""Build and run the unit testbenches of the multi-tau engine in Verilator."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
SRAM_MODEL = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"

ENGINE = ["rtl/pcmp_clock_gate.sv", "rtl/pcmp_sram.sv", SRAM_MODEL, "rtl/mtau_queue.sv",
          "rtl/mtau_scheduler.sv", "rtl/mtau_history_arbiter.sv", "rtl/mtau_square.sv",
          "rtl/mtau_bin_bank.sv", "rtl/mtau_swap.sv", "rtl/mtau_restart.sv", "rtl/mtau_counters.sv",
          "rtl/mtau.sv"]

# testbench: (sources, runs); a run is (name, plusargs, scenario or None)
BENCHES = {
    "mtau_square_tb": (["rtl/pcmp_clock_gate.sv", "rtl/mtau_square.sv"],
                       [("seed 1", ["+verilator+seed+1"], None),
                        ("seed 2", ["+verilator+seed+2"], None)]),
    "mtau_bin_bank_tb": (["rtl/pcmp_clock_gate.sv", "rtl/pcmp_sram.sv", SRAM_MODEL, "rtl/mtau_bin_bank.sv"],
                         [("seed 1", ["+verilator+seed+1"], None),
                          ("seed 2", ["+verilator+seed+2"], None),
                          ("seed 3", ["+verilator+seed+3"], None)]),
    "mtau_engine_tb": (ENGINE,
                       [(name, [], name) for name in ("burst_2p32", "burst_2p32_fast", "burst_2p31",
                                                      "burst_2p36", "burst_preload", "saturation",
                                                      "restarts", "empty_interval", "swap_after_gap",
                                                      "overflow", "queue_full", "records", "keep_fill")]),
}


def build(top, sources, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--build-jobs", str(jobs),
               "-Mdir", str(folder / "obj"), "--top-module", top, "-o", top]
    command += [str(ROOT / path) for path in sources]
    command += [str(ROOT / "tests" / "units" / f"{top}.sv")]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return folder / "obj" / top


def run(binary, plusargs, folder, name):
    command = [str(binary), "+verilator+rand+reset+2"] + plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    (folder / f"{name.replace(' ', '_')}.log").write_text(output)
    lines = output.strip().splitlines()
    verdicts = [line for line in lines if line.startswith(("UNIT PASS", "UNIT FAIL"))]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("UNIT PASS") \
        and not any("%Error" in line for line in lines)
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "mtau" / "units")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    passes = 0
    failures = 0
    for top in arguments.benches:
        sources, runs = BENCHES[top]
        folder = arguments.build / top
        binary = build(top, sources, folder, arguments.jobs)
        if binary is None:
            print(f"{top}: build failed, see {folder / 'build.log'}")
            failures += 1
            continue
        for name, plusargs, scenario in runs:
            if scenario is not None:
                case = folder / "cases" / scenario
                subprocess.run([sys.executable, str(ROOT / "tests" / "units" / "mtau_engine_case.py"),
                                scenario, str(case)], check=True)
                plusargs = plusargs + [f"+case={case}"]
            passed, lines = run(binary, plusargs, folder, name)
            summary = [line for line in lines if line.startswith(top.replace("_tb", "").replace("_", " "))
                       or line.startswith("mtau")]
            print(f"{top} {name}: {'passed' if passed else 'FAILED'}")
            for line in summary[-3:]:
                print(f"    {line}")
            if not passed:
                print("\n".join(lines[-15:]))
                failures += 1
            else:
                passes += 1
        # Each testbench must catch one corrupted expectation
        name, plusargs, scenario = runs[0]
        if scenario is not None:
            plusargs = plusargs + [f"+case={folder / 'cases' / scenario}"]
        missed, _ = run(binary, plusargs + ["+inject_fault"], folder, "inject_fault")
        if missed:
            print(f"{top}: the injected fault was not caught")
            failures += 1
        else:
            print(f"{top}: the injected fault was caught")
            passes += 1
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
