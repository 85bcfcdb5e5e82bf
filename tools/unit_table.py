#!/usr/bin/env python3
"""Table of the units' synthesis results, from gatesyn's reports and log."""

import os
import re
import sys


def unit_row(folder, unit):
    figures = {}
    results = os.path.join(folder, unit, "results.txt")
    if os.path.exists(results):
        with open(results) as handle:
            for line in handle:
                match = re.match(r"(cells|registers|area|worst slack)\s+(\S+)", line)
                if match:
                    figures[match.group(1)] = match.group(2)
    estimate = "-"
    spare = "-"
    latest = "-"
    log = os.path.join(folder, unit, "synth.log")
    if os.path.exists(log):
        with open(log) as handle:
            text = handle.read()
        met = re.search(r"FLOW-040\].*?is met with ([\d.]+) ns to spare", text)
        missed = re.search(r"FLOW-04[02]\].*?missed by ([\d.]+) ns", text)
        if met:
            estimate = met.group(1)
        elif missed:
            estimate = "-" + missed.group(1)
        speed = re.search(r"FLOW-041\].*?would have some ([\d.]+) ns to spare", text)
        if speed:
            spare = speed.group(1)
        path = re.search(r"FLOW-046\] the latest path runs from (\S+) to (\S+?);", text)
        if path:
            latest = f"{path.group(1)} -> {path.group(2)}"
    if not figures:
        return f"{unit:<22} failed (see {os.path.join(folder, unit, 'synth.log')})"
    return (f"{unit:<22} {figures.get('cells', '-'):>8} {figures.get('registers', '-'):>8} "
            f"{figures.get('area', '-'):>12} {figures.get('worst slack', '-'):>9} {estimate:>9} {spare:>7}  {latest}")


def main():
    folder, units = sys.argv[1], sys.argv[2:]
    print(f"{'unit':<22} {'cells':>8} {'flops':>8} {'area um2':>12} {'slack':>9} {'estimate':>9} {'speed':>7}  latest path")
    for unit in units:
        print(unit_row(folder, unit))
    print()
    print("slack: ns at ss_100C_1v60, 12.121 ns on every clock, 0.364 ns uncertainty, a 10% late derate on cells,")
    print("ideal clocks and wires by fan-out (gatesyn's report_results).")
    print("estimate: the slack of the same build with gatesyn's estimate of wires, tree and port buffers, which it")
    print("builds to; speed: its guess of the slack of a build for speed, which shows the depth of the logic.")
    print("Paths through the SRAM rest on its typical-only Liberty and are estimates.")


if __name__ == "__main__":
    main()
