"""Insertion and skew of each clock tree at every corner, held to the trees' targets."""

import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ["scene", "mode", "corner", "clock", "kind", "pin", "early_ns", "late_ns"]


def parse_target(text):
    try:
        clock, insertion, skew = text.split(":")
        return clock, (float(insertion), float(skew))
    except ValueError:
        raise argparse.ArgumentTypeError(f"a target is CLOCK:INSERTION_NS:SKEW_NS, not '{text}'")


def read_arrivals(path, faults):
    trees = defaultdict(list)
    corners = defaultdict(set)
    try:
        handle = open(path, newline="")
    except OSError as error:
        faults.append(f"cannot read the arrivals: {error}")
        return trees, corners
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            faults.append(f"{path}: header is {header}, not {COLUMNS}")
            return trees, corners
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                faults.append(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
                continue
            entry = dict(zip(COLUMNS, row))
            corners[entry["clock"]].add(entry["corner"])
            if not entry["clock"]:
                faults.append(f"{entry['scene']}: no clock reaches {entry['kind']} pin {entry['pin']}")
                continue
            try:
                late = float(entry["late_ns"])
            except ValueError:
                faults.append(f"{entry['scene']}: no arrival of {entry['clock']} at {entry['pin']}")
                continue
            trees[(entry["clock"], entry["corner"])].append((late, entry["kind"], entry["pin"]))
    return trees, corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="sink arrivals from the clock tree report")
    parser.add_argument("--target", type=parse_target, action="append", required=True,
                        help="CLOCK:INSERTION_NS:SKEW_NS")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--macro-pins", action="append", default=[],
                        help="CLOCK:COUNT, the macro clock pins that the clock's tree must reach")
    args = parser.parse_args()

    faults = []
    trees, corners = read_arrivals(args.arrivals, faults)
    targets = dict(args.target)
    macro_pins = {}
    for text in args.macro_pins:
        clock, count = text.split(":")
        macro_pins[clock] = int(count)

    print(f"{'clock':<12} {'corner':<8} {'sinks':>6} {'macros':>6} {'insertion':>10} {'skew':>7}  "
          f"{'target':>13}  latest sink")
    for clock in sorted({clock for clock, _ in trees} | set(targets)):
        for corner in args.corners:
            sinks = trees.get((clock, corner), [])
            limit = targets.get(clock)
            if not sinks:
                if limit:
                    faults.append(f"{clock} at {corner}: no sinks with an arrival")
                continue
            late = [time for time, _, _ in sinks]
            insertion = max(late)
            skew = insertion - min(late)
            macros = sum(1 for _, kind, _ in sinks if kind == "macro")
            latest = max(sinks)[2]
            shown = f"{limit[0]:.2f} / {limit[1]:.2f}" if limit else "none"
            print(f"{clock:<12} {corner:<8} {len(sinks):>6} {macros:>6} {insertion:>10.3f} {skew:>7.3f}  "
                  f"{shown:>13}  {latest}")
            if clock in macro_pins and macros != macro_pins[clock]:
                faults.append(f"{clock} at {corner}: {macros} macro clock pins, not {macro_pins[clock]}")
            if limit and insertion > limit[0]:
                faults.append(f"{clock} at {corner}: insertion {insertion:.3f} ns over {limit[0]:.2f} ns")
            if limit and skew > limit[1]:
                faults.append(f"{clock} at {corner}: skew {skew:.3f} ns over {limit[1]:.2f} ns")
    for clock in targets:
        missing = [corner for corner in args.corners if corner not in corners.get(clock, set())]
        if missing:
            faults.append(f"{clock}: no arrivals at {', '.join(missing)}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock_trees: {len(faults)} faults")
        return 1
    print("clock_trees: every tree within its targets at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
