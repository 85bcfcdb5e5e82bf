"""Slew at every clock network pin, at each corner of each mode, held to the limit that the mode's SDC sets."""

import argparse
import csv
import re
import shlex
import sys
from collections import defaultdict

COLUMNS = ["scene", "mode", "corner", "pin", "rise_ns", "fall_ns"]


def sdc_limit(path, faults):
    """The tightest set_max_transition of an SDC that covers clock paths: the whole design, or -clock_path."""
    limit = None
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.strip().startswith("set_max_transition"):
            continue
        words = shlex.split(line.split("#")[0].replace("[", " [ ").replace("]", " ] "))
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        if len(values) != 1:
            faults.append(f"{path}:{number}: cannot read the value of '{line.strip()}'")
            continue
        covers_clocks = "current_design" in words or "-clock_path" in words
        if covers_clocks and "-data_path" not in words:
            value = float(values[0])
            limit = value if limit is None else min(limit, value)
    if limit is None:
        faults.append(f"{path}: no set_max_transition covers the clock paths")
    return limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slews", required=True, help="clock network slews from the routed layout")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float,
                        help="a bound in ns under the SDCs' limits, at every corner: the worst of a release before")
    args = parser.parse_args()

    faults = []
    limits = {}
    for text in args.mode:
        mode, _, path = text.partition("=")
        limits[mode] = sdc_limit(path, faults)
        if args.bound is not None and limits[mode] is not None:
            limits[mode] = min(limits[mode], args.bound)

    worst = {}
    pins = defaultdict(int)
    try:
        handle = open(args.slews, newline="")
    except OSError as error:
        handle = None
        faults.append(f"cannot read the slews: {error}")
    if handle:
        with handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                faults.append(f"{args.slews}: header is {header}, not {COLUMNS}")
                reader = []
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    faults.append(f"{args.slews}:{number}: {len(row)} fields, not {len(COLUMNS)}")
                    continue
                entry = dict(zip(COLUMNS, row))
                key = (entry["mode"], entry["corner"])
                try:
                    slew = max(float(entry["rise_ns"]), float(entry["fall_ns"]))
                except ValueError:
                    faults.append(f"{entry['scene']}: no slew at {entry['pin']}")
                    continue
                pins[key] += 1
                limit = limits.get(entry["mode"])
                if limit is not None and slew > limit:
                    faults.append(f"{entry['scene']}: slew {slew:.3f} ns at {entry['pin']} over {limit:.3f} ns")
                if key not in worst or slew > worst[key][0]:
                    worst[key] = (slew, entry["pin"])

    print(f"{'mode':<6} {'corner':<7} {'pins':>6} {'worst':>7} {'limit':>6}  pin")
    for mode in limits:
        for corner in args.corners:
            key = (mode, corner)
            if not pins[key]:
                faults.append(f"{mode} at {corner}: no clock network pins")
                continue
            limit = limits[mode]
            shown = f"{limit:.3f}" if limit is not None else "none"
            print(f"{mode:<6} {corner:<7} {pins[key]:>6} {worst[key][0]:>7.3f} {shown:>6}  {worst[key][1]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock_slews: {len(faults)} faults")
        return 1
    print("clock_slews: every clock network pin within its mode's limit at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
