"""Hold slack by class of endpoint, hold buffers by class and stage, and the worst paths, from the hold stage's tables."""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

CLASSES = [
    ("scan_hop", "scan hops through lockup latches"),
    ("sram", "SRAM input pins"),
    ("adc", "ADC inputs"),
    ("apb_east", "APB and east ports"),
    ("scan_port", "scan ports"),
    ("reset", "reset removal"),
    ("in_domain", "register to register inside a domain"),
    ("cross_domain", "register to register across domains"),
]
LABELS = dict(CLASSES)
PATH_COLUMNS = ["scene", "mode", "corner", "endpoint", "end_kind", "end_domain", "startpoint", "start_kind",
                "start_domain", "check", "slack_ns", "lockup"]
KINDS = {"port", "lockup", "memory", "clock_gate", "register"}
ASYNC_CHECKS = {"removal", "recovery"}


def read_pin_order(path, faults):
    ports = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read the pin order {path}: {error}")
        return ports
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line or re.fullmatch(r"\[\w+ \w+ [\d.]+ [\d.]+\]", line):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            ports += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            ports.append(line)
        else:
            faults.append(f"{path}:{number}: unparsed line '{line}'")
    return ports


def port_groups(specs, pin_order, faults):
    """{port: group} from NAME=PATTERN,PATTERN, every pattern matching some port of the pin order"""
    groups = {}
    for spec in specs:
        name, _, patterns = spec.partition("=")
        for pattern in patterns.split(","):
            matched = [port for port in pin_order if fnmatch.fnmatchcase(port, pattern)]
            if not matched:
                faults.append(f"port pattern {pattern} of {name} matches no port of the pin order")
            for port in matched:
                if groups.get(port, name) != name:
                    faults.append(f"port {port} is in both {groups[port]} and {name}")
                groups[port] = name
    return groups


def read_table(path, columns, faults):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return []
    if not rows or rows[0] != columns:
        faults.append(f"{path}: header is not {' '.join(columns)}")
        return []
    return [(number, row) for number, row in enumerate(rows[1:], 2)]


def parse_path(row, offset, where, faults):
    fields = dict(zip(PATH_COLUMNS, row[offset:]))
    if len(row) != offset + len(PATH_COLUMNS):
        faults.append(f"{where}: unparsed line, {len(row)} fields")
        return None
    try:
        fields["slack_ns"] = float(fields["slack_ns"])
    except ValueError:
        faults.append(f"{where}: unparsed slack '{fields['slack_ns']}'")
        return None
    if fields["end_kind"] not in KINDS or fields["start_kind"] not in KINDS or fields["lockup"] not in ("0", "1"):
        faults.append(f"{where}: unparsed kinds '{fields['start_kind']}', '{fields['end_kind']}', '{fields['lockup']}'")
        return None
    return fields


def classes_of(path, groups):
    """every class whose rule the path meets; exactly one is expected"""
    check = path["check"]
    start_kind, end_kind = path["start_kind"], path["end_kind"]
    start_group = groups.get(path["startpoint"]) if start_kind == "port" else None
    end_group = groups.get(path["endpoint"]) if end_kind == "port" else None
    synchronous = check not in ASYNC_CHECKS
    plain = synchronous and end_kind != "memory" and path["lockup"] == "0"
    registers = (plain and start_kind in ("register", "memory") and end_kind in ("register", "clock_gate")
                 and path["start_domain"] != "-" and path["end_domain"] != "-")
    rules = {
        "reset": check in ASYNC_CHECKS,
        "sram": synchronous and end_kind == "memory",
        "scan_hop": synchronous and end_kind != "memory" and path["lockup"] == "1",
        "adc": plain and start_group == "adc",
        "apb_east": plain and "apb_east" in (start_group, end_group),
        "scan_port": plain and "scan_port" in (start_group, end_group),
        "in_domain": registers and path["start_domain"] == path["end_domain"],
        "cross_domain": registers and path["start_domain"] != path["end_domain"],
    }
    return [name for name, _ in CLASSES if rules[name]]


def classify(path, groups, where, faults):
    for kind, point in (("start_kind", "startpoint"), ("end_kind", "endpoint")):
        if path[kind] == "port" and path[point] not in groups:
            faults.append(f"{where}: port {path[point]} is in no port class of the pin order")
    found = classes_of(path, groups)
    if len(found) == 1:
        return found[0]
    if not found:
        faults.append(f"{where}: unclassed endpoint {path['endpoint']} ({path['check']} from {path['startpoint']}, "
                      f"{path['start_kind']} {path['start_domain']} to {path['end_kind']} {path['end_domain']})")
    else:
        faults.append(f"{where}: endpoint {path['endpoint']} falls in {len(found)} classes: {', '.join(found)}")
    return None


NUMBER = r"-?\d+\.\d+"
LINE_SHAPES = [
    ("start", re.compile(r"^Startpoint: (\S+)(?: \(.+\))?$")),
    ("end", re.compile(r"^Endpoint: (\S+)(?: \(.+\))?$")),
    ("note", re.compile(r"^\s+\(.+\)$")),
    ("group", re.compile(r"^Path Group: (\S+)$")),
    ("type", re.compile(r"^Path Type: (min|max)$")),
    ("mode", re.compile(r"^Mode: (\S+)$")),
    ("corner", re.compile(r"^Corner: (\S+)$")),
    ("heading", re.compile(r"^\s+Delay\s+Time\s+Description$")),
    ("rule", re.compile(r"^-+$")),
    ("blank", re.compile(r"^$")),
    ("step", re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v] )?(.+)$")),
    ("total", re.compile(rf"^\s+({NUMBER})\s+(?:[\^v] )?(.+)$")),
]


def read_paths(path, faults):
    """[{header, lines, values}] of the report's paths, every line of it parsed"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return []
    paths = []
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"== (\w+) (min|max) (\S+) (\d+)", line)
        if header:
            paths.append({"scene": header.group(1), "delay": header.group(2), "group": header.group(3),
                          "rank": int(header.group(4)), "lines": [], "where": f"{path}:{number}"})
            continue
        if not paths:
            faults.append(f"{path}:{number}: unparsed line before the first path '{line}'")
            continue
        for shape, pattern in LINE_SHAPES:
            match = pattern.match(line)
            if match:
                paths[-1]["lines"].append((shape, match.groups(), line))
                break
        else:
            faults.append(f"{path}:{number}: unparsed line '{line}'")
    for entry in paths:
        summarize(entry, faults)
    return paths


def summarize(entry, faults):
    """start, end, slack and where the time goes, from one path's lines"""
    values = {"launch_clock": 0.0, "capture_clock": 0.0, "uncertainty": 0.0, "crpr": 0.0, "external": 0.0}
    side = "launch"
    first_pin = None
    largest = None
    for shape, groups, line in entry["lines"]:
        if shape in ("start", "end", "group", "type"):
            values[shape] = groups[0]
        elif shape == "step":
            increment, time, text = float(groups[0]), float(groups[1]), groups[2]
            if text.startswith("clock network delay"):
                values[f"{side}_clock"] += increment
            elif text == "clock uncertainty":
                values["uncertainty"] = increment
            elif text == "clock reconvergence pessimism":
                values["crpr"] = increment
            elif text.startswith("library "):
                values["library"] = (text, increment)
            elif text in ("input external delay", "output external delay"):
                values["external"] += increment
            elif re.fullmatch(r"\S+ \((\S+|in|out)\)", text):
                if side == "launch":
                    if first_pin is None:
                        first_pin = time
                    elif largest is None or increment > largest[0]:
                        largest = (increment, line.strip())
            elif not (re.fullmatch(r"clock \S+ \((rise|fall) edge\)", text) or text == "clock source latency"
                      or text.startswith("time borrowed")):
                faults.append(f"{entry['where']}: unparsed step '{line.strip()}'")
        elif shape == "total":
            time, text = float(groups[0]), groups[1]
            if text == "data arrival time" and side == "launch":
                values["arrival"] = time
                side = "capture"
            elif text == "data required time":
                values["required"] = time
            elif text.startswith("slack ("):
                values["slack"] = time
            elif text != "data arrival time" and not re.fullmatch(r"\S+ \((\S+|in|out)\)", text):
                faults.append(f"{entry['where']}: unparsed total '{line.strip()}'")
    for key in ("start", "end", "type", "arrival", "required", "slack"):
        if key not in values:
            faults.append(f"{entry['where']}: path without its {key}")
            entry["values"] = None
            return
    if first_pin is None:
        faults.append(f"{entry['where']}: path without a pin")
    if values["type"] != entry["delay"]:
        faults.append(f"{entry['where']}: a {values['type']} path under a {entry['delay']} heading")
    values["data"] = values["arrival"] - first_pin if first_pin is not None else float("nan")
    values["largest"] = largest[1] if largest else "-"
    entry["values"] = values


def read_sdc(spec, faults):
    mode, _, path = spec.partition("=")
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return mode, [], {}, []
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    hold = dict((clock, float(value)) for value, clock in
                re.findall(r"^set_clock_uncertainty -hold (\S+) \[get_clocks (\S+)\]", text, re.M))
    derates = re.findall(r"^set_timing_derate -(early|late) (\S+) -cell_delay \[get_lib_cells \*/(\S+)\]", text, re.M)
    for clock in clocks:
        if clock not in hold:
            faults.append(f"{path}: no hold uncertainty for {clock}")
    if not clocks:
        faults.append(f"{path}: no clocks")
    return mode, clocks, hold, derates


def read_setting(path, name, faults):
    try:
        match = re.search(rf"^set {name} (\S+)$", open(path).read(), re.M)
    except OSError as error:
        faults.append(f"cannot read {path}: {error}")
        return None
    if not match:
        faults.append(f"{path}: no {name}")
        return None
    return float(match.group(1))


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--area", required=True)
    parser.add_argument("--hold-paths", required=True)
    parser.add_argument("--setup-paths", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="CLASS=PATTERN,PATTERN of the port classes")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--paths", type=int, required=True, help="worst paths of each kind that the report holds")
    parser.add_argument("--near-ns", type=float, required=True)
    parser.add_argument("--budget-pct", type=float, required=True)
    parser.add_argument("--table", help="class table written as TSV")
    args = parser.parse_args()

    faults = []
    groups = port_groups(args.ports, read_pin_order(args.pin_order, faults), faults)
    modes = [read_sdc(spec, faults) for spec in args.sdc]
    scenes = [f"{mode}_{corner}" for mode, *_ in modes for corner in args.corners]

    # endpoints by class
    worst = defaultdict(dict)
    near = defaultdict(lambda: defaultdict(int))
    counts = defaultdict(lambda: defaultdict(int))
    seen = set()
    for number, row in read_table(args.endpoints, PATH_COLUMNS, faults):
        where = f"{args.endpoints}:{number}"
        path = parse_path(row, 0, where, faults)
        if path is None:
            continue
        scene = path["scene"]
        if scene not in scenes:
            faults.append(f"{where}: scene {scene} is not one of {', '.join(scenes)}")
            continue
        if (scene, path["endpoint"]) in seen:
            faults.append(f"{where}: endpoint {path['endpoint']} twice in {scene}")
            continue
        seen.add((scene, path["endpoint"]))
        name = classify(path, groups, where, faults)
        name = name or "unclassed"
        counts[scene][name] += 1
        worst[scene][name] = min(worst[scene].get(name, float("inf")), path["slack_ns"])
        if path["slack_ns"] < args.near_ns:
            near[scene][name] += 1
    for scene in scenes:
        if not counts[scene]:
            faults.append(f"no hold endpoints in {scene}")

    print(f"Hold endpoints by class: worst slack (ns) / endpoints under {args.near_ns:g} ns")
    header = ["class"] + scenes
    rows = []
    for name, label in CLASSES + [("unclassed", "unclassed")]:
        if name == "unclassed" and not any(counts[scene][name] for scene in scenes):
            continue
        cells = []
        for scene in scenes:
            cells.append(f"{worst[scene][name]:.3f} / {near[scene][name]}" if counts[scene][name] else "-")
        rows.append([label] + cells)
    rows.append(["endpoints"] + [str(sum(counts[scene].values())) for scene in scenes])
    print(table(rows, header))
    print()
    print("Endpoints in each class")
    print(table([[LABELS.get(name, name)] + [str(counts[scene][name]) for scene in scenes]
                 for name, _ in CLASSES + [("unclassed", "")] if any(counts[scene][name] for scene in scenes)],
                header))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("class\tscene\tendpoints\tworst_ns\tunder_near\n")
            for name, _ in CLASSES:
                for scene in scenes:
                    if counts[scene][name]:
                        handle.write(f"{name}\t{scene}\t{counts[scene][name]}\t{worst[scene][name]:.4f}\t"
                                     f"{near[scene][name]}\n")

    # hold buffers by class and by the stage that made them
    try:
        area_text = open(args.area).read()
    except OSError as error:
        faults.append(f"cannot read {args.area}: {error}")
        area_text = ""
    area_match = re.search(r"^cell_area_um2 ([\d.]+)$", area_text, re.M)
    if not area_match:
        faults.append(f"{args.area}: no cell_area_um2")
    cell_area = float(area_match.group(1)) if area_match else float("nan")
    buffers = defaultdict(lambda: [0, 0.0])
    stages = []
    removed = 0
    by_setup = 0
    columns = ["buffer", "master", "stage", "repair", "area_um2"]
    for number, row in read_table(args.buffers, columns + PATH_COLUMNS, faults):
        where = f"{args.buffers}:{number}"
        if len(row) == len(columns) and row[-1] == "removed":
            removed += 1
            continue
        if len(row) == len(columns):
            faults.append(f"{where}: no hold path runs through hold buffer {row[0]}, so it cannot be classed")
            continue
        path = parse_path(row, len(columns), where, faults)
        try:
            area = float(row[4])
        except ValueError:
            faults.append(f"{where}: unparsed area '{row[4]}'")
            continue
        if path is None:
            continue
        if row[3] == "setup":
            by_setup += 1
        name = classify(path, groups, where, faults) or "unclassed"
        stage = row[2]
        if stage not in stages:
            stages.append(stage)
        for key in ((name, stage), (name, "all"), ("all", stage), ("all", "all")):
            buffers[key][0] += 1
            buffers[key][1] += area
    print()
    print("Hold buffers by class of the worst hold path through them, and by the stage that made them: count, um2")
    header = ["class"] + stages + ["all", "share of cell area"]
    rows = []
    for name, label in CLASSES + [("unclassed", "unclassed"), ("all", "all")]:
        if name == "unclassed" and not buffers[(name, "all")][0]:
            continue
        cells = [f"{buffers[(name, stage)][0]}, {buffers[(name, stage)][1]:.1f}" for stage in stages + ["all"]]
        rows.append([label] + cells + [f"{100.0 * buffers[(name, 'all')][1] / cell_area:.3f}%"])
    print(table(rows, header))
    share = 100.0 * buffers[("all", "all")][1] / cell_area
    print(f"hold buffers: {buffers[('all', 'all')][0]} cells, {buffers[('all', 'all')][1]:.1f} um2 of "
          f"{cell_area:.1f} um2 of standard cells, {share:.2f}% (budget under {args.budget_pct:g}%); "
          f"{by_setup} of them made by a setup repair, {removed} made and since removed")
    if not share < args.budget_pct:
        faults.append(f"hold buffers take {share:.2f}% of the standard-cell area, not under {args.budget_pct:g}%")

    # worst paths
    for title, path_file, expected in (
            ("Worst hold paths of each mode at ff", args.hold_paths,
             [(f"{mode}_ff", "min", "all") for mode, *_ in modes]),
            ("Worst setup paths of each clock at ss", args.setup_paths,
             [(f"{mode}_ss", "max", clock) for mode, clocks, *_ in modes for clock in clocks])):
        paths = read_paths(path_file, faults)
        print()
        print(f"{title} (ns)")
        rows = []
        for key in expected:
            found = [entry for entry in paths if (entry["scene"], entry["delay"], entry["group"]) == key]
            if len(found) != args.paths:
                faults.append(f"{path_file}: {len(found)} paths for {' '.join(key)}, not {args.paths}")
            for entry in found:
                values = entry["values"]
                if values is None:
                    continue
                library = values.get("library", ("-", 0.0))
                rows.append([entry["scene"], entry["group"], str(entry["rank"]), values["start"], values["end"],
                             f"{values['launch_clock']:.3f}", f"{values['external']:.3f}", f"{values['data']:.3f}",
                             f"{values['capture_clock']:.3f}", f"{values['uncertainty']:.3f}",
                             f"{values['crpr']:.3f}", f"{library[1]:.3f}", f"{values['slack']:.3f}"])
        print(table(rows, ["scene", "group", "rank", "startpoint", "endpoint", "launch clock", "external",
                           "data", "capture clock", "uncertainty", "CRPR", "library", "slack"]))
        for entry in paths:
            if entry["rank"] == 1 and entry["values"]:
                print(f"{entry['scene']} {entry['group']} worst step: {entry['values']['largest']}")

    # margins as set
    print()
    print("Hold margins as set")
    for mode, clocks, hold, derates in modes:
        print(f"{mode}: hold uncertainty " + ", ".join(f"{clock} {hold.get(clock, float('nan')):.3f} ns"
                                                        for clock in clocks))
        for edge, factor, cell in derates:
            print(f"{mode}: cell delay derate {edge} {factor} on {cell}")
    for name in ("HOLD_MARGIN", "SETUP_MARGIN"):
        value = read_setting(args.settings, name, faults)
        if value is not None:
            print(f"repair {name.lower().replace('_', ' ')}: {value:.3f} ns")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        print(f"hold_classes: {len(faults)} faults")
        return 1
    print("hold_classes: every endpoint in exactly one class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
