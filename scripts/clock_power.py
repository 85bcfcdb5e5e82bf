#!/usr/bin/env python3
"""Table of the clock network's power by part and clock domain, against the block's total."""

import argparse
import collections
import csv
import pathlib
import sys
import tomllib

DOMAINS = ["core_clk", "adc_a_clk", "adc_b_clk", "pclk", "scan_clk"]

PARTS = [
    ("gates", "clock gates, internal and leakage"),
    ("tree", "tree buffers and inverters, internal and leakage"),
    ("muxes", "clock muxes, internal and leakage"),
    ("wire", "clock nets' switching, wire"),
    ("pins", "clock nets' switching, pin loads"),
    ("clock_pins", "register clock pins, internal"),
]

REST = [
    ("register_data", "registers, data side (internal, switching, leakage)"),
    ("macros", "SRAM macros, Liberty (typical only)"),
    ("macro_allowance", "SRAM macros, allowance of the sign-off"),
    ("logic", "other cells"),
]


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def figure(row, column):
    return float(row[column]) if row[column] else 0.0


def split(cells):
    """Watts by (part, domain), with the counts of cells behind each part."""
    power = collections.defaultdict(float)
    counts = collections.Counter()
    for row in cells:
        role, domain = row["role"], row["domain"]
        own = figure(row, "internal_w") + figure(row, "leakage_w")
        switching = figure(row, "switching_w")
        if role in ("gate", "tree", "mux"):
            part = {"gate": "gates", "tree": "tree", "mux": "muxes"}[role]
            power[part, domain] += own
            counts[part, domain] += 1
            # Switching goes with the capacitance that it charges: the net's wire and the pins on it.
            load = figure(row, "wire_f") + figure(row, "pin_f")
            wire_share = figure(row, "wire_f") / load if load > 0 else 0.0
            power["wire", domain] += switching * wire_share
            power["pins", domain] += switching * (1.0 - wire_share)
        elif role == "register":
            clock = figure(row, "clock_internal_w")
            if clock > figure(row, "internal_w") * 1.001:
                raise SystemExit(f"clock_power: {row['instance']} draws more by its clock than in all")
            power["clock_pins", domain] += clock
            counts["clock_pins", domain] += 1
            power["gated_clock_pins", domain] += clock if row["clock_from"] == "gate" else 0.0
            counts["gated_clock_pins", domain] += row["clock_from"] == "gate"
            power["register_data", domain] += own + switching - clock
        elif role == "macro":
            power["macros", domain] += own + switching
            counts["macros", domain] += 1
    return power, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=pathlib.Path, required=True, help="folder of the power run's tables")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="the specification's limits (TOML)")
    parser.add_argument("--out", type=pathlib.Path, help="also write the table here")
    parser.add_argument("--bound", type=float, help="fail when the clock network draws more than this (mW)")
    arguments = parser.parse_args()

    cells = read_table(arguments.dir / "clock_power_cells.tsv")
    totals = {row["group"]: row for row in read_table(arguments.dir / "clock_power_totals.tsv")}
    ports = read_table(arguments.dir / "clock_power_ports.tsv")
    allowance = tomllib.loads(arguments.limits.read_text())["power"]["macro_mw"]

    power, counts = split(cells)
    macros = collections.Counter(row["cell"] for row in cells if row["role"] == "macro")
    unknown = sorted(set(macros) - set(allowance))
    if unknown:
        raise SystemExit(f"clock_power: no allowance for {', '.join(unknown)}")
    for part, _ in PARTS:
        if not any(power[part, domain] for domain in DOMAINS):
            raise SystemExit(f"clock_power: the tables hold no {part}")
    stray = sorted({row["domain"] for row in cells} - set(DOMAINS))
    if stray:
        raise SystemExit(f"clock_power: cells of unknown domains {', '.join(stray)}")

    # The block's total is the cells' own, as the timer sums them, and the sign-off's allowance for each macro.
    cells_total = float(totals["total"]["total_w"])
    allowed = sum(count * allowance[cell] * 1e-3 for cell, count in macros.items())
    block = cells_total + allowed
    power["macro_allowance", "core_clk"] = allowed
    power["logic", "core_clk"] = block - sum(power[part, domain] for part, _ in PARTS + REST for domain in DOMAINS)

    lines = []
    width = 52
    header = f"{'part (mW)':{width}s}" + "".join(f"{domain:>10s}" for domain in DOMAINS) + f"{'all':>10s}{'share':>8s}"
    lines.append(header)
    clock_total = collections.Counter()
    for part, label in PARTS:
        row = [power[part, domain] * 1e3 for domain in DOMAINS]
        for domain, value in zip(DOMAINS, row):
            clock_total[domain] += value
        lines.append(f"{label:{width}s}" + "".join(f"{value:10.3f}" for value in row)
                     + f"{sum(row):10.3f}{100 * sum(row) / (block * 1e3):7.1f}%")
    row = [clock_total[domain] for domain in DOMAINS]
    lines.append(f"{'clock network':{width}s}" + "".join(f"{value:10.3f}" for value in row)
                 + f"{sum(row):10.3f}{100 * sum(row) / (block * 1e3):7.1f}%")
    for part, label in REST:
        value = sum(power[part, domain] for domain in DOMAINS) * 1e3
        lines.append(f"{label:{width}s}" + " " * 10 * len(DOMAINS) + f"{value:10.3f}{100 * value / (block * 1e3):7.1f}%")
    lines.append(f"{'block':{width}s}" + " " * 10 * len(DOMAINS) + f"{block * 1e3:10.3f}{100.0:7.1f}%")

    lines.append("")
    gates = sum(counts["gates", domain] for domain in DOMAINS)
    tree = sum(counts["tree", domain] for domain in DOMAINS)
    muxes = sum(counts["muxes", domain] for domain in DOMAINS)
    registers = sum(counts["clock_pins", domain] for domain in DOMAINS)
    lines.append(f"cells: {gates} clock gates, {tree} tree buffers and inverters, {muxes} clock muxes, "
                 f"{registers} registers and latches, {sum(macros.values())} macros")
    lines.append("registers by domain: " + ", ".join(f"{domain} {counts['clock_pins', domain]}" for domain in DOMAINS))
    gated = sum(counts["gated_clock_pins", domain] for domain in DOMAINS)
    gated_power = sum(power["gated_clock_pins", domain] for domain in DOMAINS) * 1e3
    lines.append(f"registers behind clock gates: {gated}, whose clock pins draw {gated_power:.3f} mW of the "
                 f"{sum(power['clock_pins', domain] for domain in DOMAINS) * 1e3:.3f} mW")
    outside = sum(float(row["switching_w"]) for row in ports) * 1e3
    lines.append(f"cells' own total {cells_total * 1e3:.3f} mW, macro allowance {allowed * 1e3:.3f} mW; "
                 f"the port nets of the clocks add {outside:.4f} mW outside the total")
    network = sum(row)
    if arguments.bound is not None:
        verdict = "over" if network > arguments.bound else "within"
        lines.append(f"clock_power: clock network {network:.3f} mW, {verdict} the bound of {arguments.bound:.3f} mW")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        arguments.out.write_text(text + "\n")
    return 1 if arguments.bound is not None and network > arguments.bound else 0


if __name__ == "__main__":
    sys.exit(main())
