"""Cell counts of the synthesized netlist and utilization of the routed layout."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\(")
NOT_LOGIC = re.compile(r"__(buf|clkbuf|conb)_\d+$")
AREA_KEYS = ["core_um2", "keepout_um2", "standard_cells", "cell_um2", "tap_um2", "macro_um2", "utilization_pct"]


def count_cells(path, faults):
    masters = Counter()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return masters
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            masters[match.group(1)] += 1
    if not masters:
        faults.append(f"{path}: no cell instances")
    return masters


def read_area(path, faults):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return figures
    for number, line in enumerate(lines, start=1):
        words = line.split()
        try:
            name, value = words
            figures[name] = float(value)
        except ValueError:
            faults.append(f"{path}:{number}: cannot read '{line}'")
    for key in AREA_KEYS:
        if key not in figures:
            faults.append(f"{path}: no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--area", required=True, help="area figures of the routed layout")
    parser.add_argument("--macro", required=True, help="the SRAM macro's cell name")
    args = parser.parse_args()

    faults = []
    masters = count_cells(args.netlist, faults)
    figures = read_area(args.area, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"design_summary: {len(faults)} faults")
        return 1

    macros = masters[args.macro]
    cells = sum(masters.values()) - macros
    logic = sum(count for master, count in masters.items() if master != args.macro and not NOT_LOGIC.search(master))
    registers = sum(count for master, count in masters.items() if re.search(r"__(s?df|s?edf|dl)\w*_\d+$", master))
    print(f"synthesis: {cells} cells, {logic} of them logic (buffers and ties aside), {registers} registers and "
          f"latches, {macros} macros")
    print(f"routed layout: {int(figures['standard_cells'])} standard cells, {figures['cell_um2']:.0f} um2, "
          f"utilization {figures['utilization_pct']:.2f}% of the core outside the keep-out (macros included, "
          f"taps and fill aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
