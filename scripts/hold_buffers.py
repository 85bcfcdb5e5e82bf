"""Area of the hold buffers as a share of the standard-cell area of a placed or routed DEF."""

import argparse
import csv
import fnmatch
import re
import sys


def read_sizes(paths, faults):
    sizes = {}
    classes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            faults.append(f"cannot read {path}: {error}")
            continue
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1).split() if kind else []
    return sizes, classes


def read_components(path, faults):
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return {}
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        faults.append(f"{path}: no COMPONENTS section")
        return {}
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        faults.append(f"{path}: {len(components)} components read of the {section.group(1)} declared")
    return components


def read_records(paths, faults):
    """{instance: repair} of the cells that the timing repairs made"""
    made = {}
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows = list(csv.reader(handle, delimiter="\t"))
        except OSError as error:
            faults.append(f"cannot read the repairs' record {path}: {error}")
            continue
        if not rows or rows[0] != ["instance", "master", "repair"]:
            faults.append(f"{path}: not a record of instance, master and repair")
            continue
        for row in rows[1:]:
            if len(row) != 3 or row[2] not in ("setup", "hold"):
                faults.append(f"{path}: unparsed line {row}")
                continue
            made[row[0].replace("\\", "")] = row[2]
    return made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--records", nargs="+", required=True,
                        help="instances that each timing repair added, as the flow recorded them")
    parser.add_argument("--name", required=True, help="regular expression of the names the hold repair gives")
    parser.add_argument("--not-cells", nargs="*", default=[],
                        help="master patterns left out of the standard-cell area, such as fill and decap")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    faults = []
    sizes, classes = read_sizes(args.lef, faults)
    components = read_components(args.def_file, faults)
    made = read_records(args.records, faults)
    hold_name = re.compile(args.name)

    # The names must tell the hold buffers: every cell that the hold repair made carries such a name, and every
    # cell with such a name was made by a timing repair.
    for instance, repair in sorted(made.items()):
        if repair == "hold" and not hold_name.match(instance):
            faults.append(f"hold repair made {instance}, whose name is not a hold buffer's: the share cannot be told")
    holds = {instance for instance in components if hold_name.match(instance)}
    for instance in sorted(holds - set(made)):
        faults.append(f"{instance} is named like a hold buffer, but no timing repair made it: the share cannot be told")

    cell_area = 0.0
    hold_area = 0.0
    for instance, master in components.items():
        if master not in sizes:
            faults.append(f"no size for {master} of {instance}")
            continue
        kind = classes.get(master, [])
        if kind[:1] != ["CORE"] or "SPACER" in kind or "WELLTAP" in kind:
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in args.not_cells):
            continue
        cell_area += sizes[master]
        if instance in holds:
            hold_area += sizes[master]
    if not components or cell_area == 0.0:
        faults.append("no standard cells found")

    named = [instance for instance in made if hold_name.match(instance)]
    gone = len([instance for instance in named if instance not in components])
    share = 100.0 * hold_area / cell_area if cell_area else float("nan")
    print(f"hold buffers: {len(holds)} cells named as such; the repairs made {len(named)}, {gone} since removed")
    print(f"hold buffer area: {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.2f}%"
          f" (limit {args.limit_pct:g}%)")
    if cell_area and share >= args.limit_pct:
        faults.append(f"hold buffers take {share:.2f}% of the standard-cell area, not under {args.limit_pct:g}%")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        print(f"hold_buffers: {len(faults)} faults")
        return 1
    print("hold_buffers: within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
