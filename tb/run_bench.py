#!/usr/bin/env python3
"""Build the top-level testbench in Verilator and run its runs as design.json lists them."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.ref" / "sky130_fd_sc_hd" / "verilog"


def build(design, folder, jobs):
    bench = design["bench"]
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale") or "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--build-jobs", str(jobs), "-Mdir", str(folder), "--top-module", bench["top"],
               "-o", bench["top"]]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / include}")
    command += [str(ROOT / path) for path in design["files"] + bench["files"]]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("build failed")
    print(f"built in {time.time() - started:.0f} s")
    return folder / bench["top"]


def run(binary, plusargs, period_ns, folder):
    name = plusargs.replace("+", "").replace(" ", ",") or "default"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out"
        code = -1
    seconds = time.time() - started
    (folder / f"{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    printed = [line for line in lines if not line.startswith("- ")]
    passed = code == 0 and bool(printed) and printed[-1] == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    return name, passed, seconds, figures, failures[:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", help="plusargs of one run (default: design.json's)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tb" / "verilator")
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    runs = arguments.run or design["bench"]["plusargs"]
    binary = arguments.build / design["bench"]["top"]
    if not arguments.no_build:
        binary = build(design, arguments.build, arguments.jobs)

    total = 0.0
    passed_all = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period_ns, arguments.build), runs))
    for name, passed, seconds, figures, failures in results:
        total += seconds
        passed_all &= passed
        print(f"{'PASS' if passed else 'FAIL'}  {seconds:6.1f} s  {name}")
        for line in figures + failures:
            print(f"      {line}")
    print(f"{len(runs)} runs, {total:.1f} s together")
    sys.exit(0 if passed_all else 1)


if __name__ == "__main__":
    main()
