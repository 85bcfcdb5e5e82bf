#!/usr/bin/env python3
"""Run one of the top-level bench's runs over many seeds, from all-ones and from random start values.

The bench is built as the sign-off's gate-level runs build it (every register and memory starts
from a value, not from X), on the RTL that a design.json names. A run passes as the sign-off's bench
check says: exit code 0, BENCH PASS as the last line apart from the simulator's own (and those of the
sign-off's probe, in its gate-level builds), and no BENCH FAIL. With --expect fail, every run must fail instead (a planted fault), and the runs that passed are
listed; --expect none only counts them. The summary also gives the restart-gap sweep's outcomes where
the run prints them.
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
SWEEP = re.compile(r"restart gap: (\d+) sweep trials made one gap and (\d+) two")


def build(design_path, folder, jobs):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale") or "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--build-jobs", str(jobs), "-Mdir", str(folder / "obj"), "--top-module", bench["top"],
               "-o", bench["top"]]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / include}")
    command += [str(ROOT / path) for path in design["files"] + bench["files"]]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("bench_seeds: build failed")
    return folder / "obj" / bench["top"], design["clocks"][0]["period_ns"]


def run(binary, folder, plusargs, period_ns, start, seed):
    if start == "ones":
        start_args = ["+verilator+rand+reset+1", "+verilator+seed+1"]
    else:
        start_args = ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    command = [str(binary)] + start_args + plusargs.split() + [f"+seed={seed}", f"+period_ns={period_ns}"]
    log = folder / f"{start}.{seed}.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out"
        code = -1
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    # the simulator's own lines, and those of the sign-off's probe in its gate-level builds
    printed = [line for line in lines if not line.startswith(("- ", "SIGNOFF "))]
    passed = code == 0 and bool(printed) and printed[-1] == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    sweep = None
    for line in lines:
        match = SWEEP.search(line)
        if match:
            sweep = (int(match.group(1)), int(match.group(2)))
    first_fail = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    return start, seed, passed, sweep, first_fail


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds += list(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, required=True, help="design.json of the copy to run")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="folder for the build and the logs")
    parser.add_argument("--plusargs", required=True, help="the run's plusargs without +seed")
    parser.add_argument("--seeds", default="1-200", help="seeds, as 1-200 or 7,8,35")
    parser.add_argument("--starts", default="ones,random")
    parser.add_argument("--expect", choices=["pass", "fail", "none"], default="pass")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--binary", type=pathlib.Path,
                        help="a bench built elsewhere, such as a gate-level build of the sign-off, instead of a build")
    arguments = parser.parse_args()

    folder = arguments.build
    started = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    if arguments.binary or arguments.no_build:
        binary = arguments.binary or folder / "obj" / json.loads(arguments.design.read_text())["bench"]["top"]
        period_ns = json.loads(arguments.design.read_text())["clocks"][0]["period_ns"]
        if not binary.exists():
            sys.exit(f"bench_seeds: {binary} does not exist")
    else:
        binary, period_ns = build(arguments.design, folder, arguments.jobs)
    jobs = [(start, seed) for start in arguments.starts.split(",") for seed in seed_list(arguments.seeds)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(binary, folder, arguments.plusargs, period_ns, *job), jobs))

    summary = []
    wrong = []
    for start in arguments.starts.split(","):
        mine = [r for r in results if r[0] == start]
        passed = [r for r in mine if r[2]]
        sweeps = [r[3] for r in mine if r[3] is not None]
        line = f"{start}: {len(passed)} of {len(mine)} runs passed"
        if sweeps:
            line += (f"; sweep one-gap trials {min(s[0] for s in sweeps)} to {max(s[0] for s in sweeps)},"
                     f" two-gap trials {min(s[1] for s in sweeps)} to {max(s[1] for s in sweeps)}")
        summary.append(line)
        for result in mine:
            if arguments.expect != "none" and result[2] != (arguments.expect == "pass"):
                wrong.append(result)
    summary.append(f"{len(jobs)} runs in {time.time() - started:.0f} s, expected to {arguments.expect}")
    for start, seed, passed, sweep, first_fail in wrong[:20]:
        summary.append(f"  {'passed' if passed else 'failed'}: {start} +seed={seed} {first_fail}")
    if len(wrong) > 20:
        summary.append(f"  and {len(wrong) - 20} more")
    verdict = "BENCH SEEDS PASS" if not wrong else \
        f"BENCH SEEDS FAIL: {len(wrong)} of {len(jobs)} runs did not {arguments.expect}"
    summary.append(verdict)
    text = "\n".join(summary) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    sys.exit(0 if not wrong else 1)


if __name__ == "__main__":
    main()
