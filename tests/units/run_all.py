#!/usr/bin/env python3
"""Run every unit testbench of tests/units through its runner, the runners side by side."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import run_mtau  # noqa: E402
import run_units  # noqa: E402

SUMMARY = re.compile(r"^(?:units: )?(\d+) passed, (\d+) failed$")


def shell_benches():
    """Testbench tops of run.sh, from its table of benches."""
    return re.findall(r'^\s*"(\w+_tb)\|', (HERE / "run.sh").read_text(), re.MULTILINE)


def runners(build, jobs, only, extra=()):
    """Each runner's command and the testbench tops that it builds; only selects by top, and extra
    adds runners given as (name, top, shell command)."""
    data_path = {name: top for name, (top, _, _) in run_units.TESTS.items()}
    engine = list(run_mtau.BENCHES)
    host = shell_benches()
    if only:
        data_path = {name: top for name, top in data_path.items() if top in only}
        engine = [top for top in engine if top in only]
        host = [top for top in host if top in only]
    table = []
    if data_path:
        table.append(("data path", [sys.executable, str(HERE / "run_units.py"), *data_path,
                                    "--build", str(build / "data_path"), "--jobs", str(jobs)],
                      set(data_path.values())))
    if engine:
        table.append(("engine", [sys.executable, str(HERE / "run_mtau.py"), *engine,
                                 "--build", str(build / "engine"), "--jobs", str(jobs)], set(engine)))
    if host:
        table.append(("host and SRAM", ["bash", str(HERE / "run.sh"), str(build / "host"), str(jobs),
                                        *host], set(host)))
    for name, top, command in extra:
        if not only or top in only:
            table.append((name, ["bash", "-c", command], {top}))
    return table


def run(name, command, folder):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1500)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out"
        code = -1
    seconds = time.time() - started
    (folder / f"{name.replace(' ', '_')}.log").write_text(output)
    counts = [SUMMARY.match(line.strip()) for line in output.splitlines()]
    counts = [match for match in counts if match]
    passed, failed = (int(counts[-1].group(1)), int(counts[-1].group(2))) if counts else (0, 0)
    return name, code, seconds, passed, failed, bool(counts), output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=HERE.parents[1] / "build" / "units")
    parser.add_argument("--threads", type=int, default=3, help="runners at once, one build job each")
    parser.add_argument("--only", nargs="*", help="testbench tops to run (default: all)")
    parser.add_argument("--runner", nargs=3, action="append", default=[], metavar=("NAME", "TOP", "COMMAND"),
                        help="a further runner: a shell command that runs TOP and prints N passed, N failed")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)

    # Every testbench in the folder must belong to a runner
    table = runners(arguments.build, 1, set(arguments.only or []), arguments.runner)
    covered = set().union(*(tops for _, _, tops in runners(arguments.build, 1, set())))
    present = {path.stem for path in HERE.glob("*_tb.sv")}
    missing = sorted(present - covered)
    unknown = sorted(set(arguments.only or []) - present)
    for top in missing:
        print(f"{top}: no runner builds it")
    for top in unknown:
        print(f"{top}: no such testbench")

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda entry: run(entry[0], entry[1], arguments.build), table))

    passes = 0
    failures = len(missing) + len(unknown)
    for name, code, seconds, passed, failed, summarized, output in results:
        good = code == 0 and summarized and failed == 0 and passed > 0
        print(f"{'PASS' if good else 'FAIL'}  {seconds:6.1f} s  {name}: {passed} passed, {failed} failed"
              f"{'' if summarized else ' (no summary line)'}")
        if not good:
            print("\n".join("    " + line for line in output.strip().splitlines()[-25:]))
        passes += passed
        failures += failed + (0 if good or failed else 1)
    print(f"wall time {time.time() - started:.0f} s, logs in {arguments.build}")
    print(f"{passes} passed, {failures} failed")
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
