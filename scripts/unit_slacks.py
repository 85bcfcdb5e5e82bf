#!/usr/bin/env python3
"""Worst setup slack by unit and clock from flow/unit_slacks.tcl's endpoint table: unit_slacks.py TABLE"""

import argparse
import csv
import re
import sys

# The first pattern that matches an endpoint's name gives its unit.
UNITS = [
    ("NCO", r"^u_nco\."),
    ("mixers", r"^u_mixer_[ab]\."),
    ("decimators", r"^u_dec_[ab][iq]\."),
    ("CORDIC", r"^u_cordic\."),
    ("phase difference and unwrap", r"^u_phase_diff\."),
    ("engine square stage", r"^u_mtau\.g_bank\[\d\]\.u_square\."),
    ("bin banks", r"^u_mtau\.(g_bank\[\d\]\.u_bin\.|bin_)"),
    ("scheduler", r"^u_mtau\.g_bank\[\d\]\.u_scheduler\."),
    ("history arbiter", r"^u_mtau\.(u_arbiter|g_history\[\d\]|hist\d)"),
    ("engine queue", r"^u_mtau\.u_queue\."),
    ("engine counters", r"^u_mtau\.u_counters\."),
    ("engine control", r"^u_mtau\."),
    ("restart gap", r"^u_restart_gap\."),
    ("APB and registers", r"^u_(apb|bridge|regs)\."),
    ("FIFO A", r"^u_fifo_a\."),
    ("FIFO B", r"^u_fifo_b\."),
    ("phase stream port", r"^phs_"),
    ("APB port", r"^(paddr|psel|penable|pwrite|pwdata|pstrb|prdata|pready|pslverr)"),
    ("ADC ports", r"^adc_[ab]_data"),
    ("scan lockups and ports", r"^scan_"),
    ("top", r""),
]


def unit_of(name):
    name = name.replace("\\", "")
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    raise ValueError(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    arguments = parser.parse_args()

    with open(arguments.table) as handle:
        cut = handle.readline().strip()
        if not cut.startswith("# scene "):
            sys.exit(f"unit_slacks.py: {arguments.table} does not begin with its scene and cut")
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"unit_slacks.py: {arguments.table} has no endpoint")

    # A path between two clocks is bounded by its maximum delay, not by a period, so crossings are a class of their own.
    worst = {}
    for row in rows:
        launch, capture = row["launch"], row["capture"]
        if launch not in ("-", capture) and capture != "-":
            key = (f"crossing from {launch}", capture)
        else:
            key = (unit_of(row["endpoint"]), capture)
        slack = float(row["slack_ns"])
        entry = worst.setdefault(key, {"slack": slack, "row": row, "ends": 0, "failing": 0})
        entry["ends"] += 1
        entry["failing"] += slack < 0
        if slack < entry["slack"]:
            entry["slack"], entry["row"] = slack, row

    order = [unit for unit, _ in UNITS]
    rank = lambda unit: order.index(unit) if unit in order else len(order)
    print(cut[2:])
    print(f"{'unit':30s} {'clock':10s} {'wns_ns':>8s} {'failing':>8s} {'ends':>6s}  worst path")
    for (unit, clock), entry in sorted(worst.items(), key=lambda item: (rank(item[0][0]), item[0][0], item[0][1])):
        row = entry["row"]
        print(f"{unit:30s} {clock:10s} {entry['slack']:8.3f} {entry['failing']:8d} {entry['ends']:6d}  "
              f"{row['startpoint']} ({unit_of(row['startpoint']) if row['startpoint'] else '-'}) -> {row['endpoint']}")


if __name__ == "__main__":
    main()
