"""Hand-off views of the routed block held to its netlist, its keep-out and its corners."""

import argparse
import fnmatch
import os
import re
import struct
import sys

import layout_data as data
from handoff_sdc import commands
from pins import read_pin_order

# Process corners from slow to fast: each corner's clock-to-output must be shorter than at every slower one.
PROCESS_ORDER = ["ss", "tt", "ff"]
OUTPUT_LOAD_PF = 0.020
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
SETUP_ARCS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_ARCS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
TREE_ARCS = ("max_clock_tree_path", "min_clock_tree_path")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing")
# a hand-off slack may read lower than the project's own by the common-path credit of its reference pin, never higher
SLACK_TOLERANCE_NS = 0.0005
SHOWN = 3


def corner_conditions(corner):
    """Process, temperature and voltage from a name such as ff_n40C_1v95."""
    match = re.fullmatch(r"([a-z]{2})_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise ValueError(f"corner '{corner}' is not named PROCESS_TEMPERATUREC_VOLTAGE")
    process, minus, degrees, volts, hundredths = match.groups()
    temperature = -float(degrees) if minus else float(degrees)
    return process, temperature, float(f"{volts}.{hundredths}")


def view_set(key):
    """Mode and corner of a key such as shift_ff_n40C_1v95."""
    mode, _, corner = key.partition("_")
    corner_conditions(corner)
    return mode, corner


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def listed(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


# GDS

def gds_structures(path):
    names = []
    with open(path, "rb") as handle:
        header = handle.read(4)
        if len(header) < 4 or header[2] != 0x00:
            raise ValueError("no GDS header record")
        handle.seek(0)
        while True:
            head = handle.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HB", head[:3])
            if length < 4:
                raise ValueError(f"record of {length} bytes at {handle.tell() - 4}")
            if kind == 0x06:
                names.append(handle.read(length - 4).rstrip(b"\0").decode("ascii", "replace"))
            else:
                handle.seek(length - 4, os.SEEK_CUR)
            if kind == 0x04:
                break
    return names


# LEF abstract

def read_abstract(path, top):
    size = None
    pins = {}
    obstructions = []
    macro = pin = None
    in_obstructions = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO" and len(words) > 1 and words[1] == top:
                    macro = top
                continue
            if key == "END" and len(words) > 1 and words[1] == top:
                break
            if in_obstructions:
                if key == "END":
                    in_obstructions = False
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    obstructions.append((layer, tuple(float(value) for value in words[1:5])))
                continue
            if pin is not None:
                if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pins[pin["name"]] = pin
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif key == "USE":
                    pin["use"] = words[1].upper()
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                continue
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif key == "OBS":
                in_obstructions = True
    if macro is None:
        raise ValueError(f"no MACRO {top}")
    return size, pins, obstructions


def overlap(rect, box):
    return min(rect[2], box[2]) > max(rect[0], box[0]) and min(rect[3], box[3]) > max(rect[1], box[1])


def check_lef(path, ports, outline, layers, faults):
    try:
        size, pins, obstructions = read_abstract(path, "pcmp")
    except (OSError, ValueError) as error:
        faults.append(f"{path}: cannot be read: {error}")
        return
    name = os.path.basename(path)
    die = (outline.die[2] - outline.die[0], outline.die[3] - outline.die[1])
    if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        faults.append(f"{name}: SIZE {size} is not the die's {die[0]:g} x {die[1]:g}")

    signals = {pin["name"]: pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")}
    extra = set(signals) - set(ports)
    missing = set(ports) - set(signals)
    if extra:
        faults.append(f"{name}: pins that are no port of the netlist: {listed(extra)}")
    if missing:
        faults.append(f"{name}: ports of the netlist without a pin: {listed(missing)}")
    turned = [pin for pin in set(signals) & set(ports) if signals[pin]["direction"] != ports[pin]]
    if turned:
        faults.append(f"{name}: pins whose direction differs from the netlist's: {listed(turned)}")
    shapeless = [pin["name"] for pin in pins.values() if not pin["shapes"]]
    if shapeless:
        faults.append(f"{name}: pins without a shape: {listed(shapeless)}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            faults.append(f"{name}: no {use.lower()} pin")

    for layer in layers:
        if not any(obstruction_layer == layer for obstruction_layer, _ in obstructions):
            faults.append(f"{name}: no obstruction on {layer}")
    inside = [(layer, rect) for layer, rect in obstructions if overlap(rect, outline.keepout)]
    if inside:
        shown = "; ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in inside[:SHOWN])
        more = f" and {len(inside) - SHOWN} more" if len(inside) > SHOWN else ""
        faults.append(f"{name}: obstructions in the PLL keep-out {' '.join(f'{value:g}' for value in outline.keepout)}: "
                      f"{shown}{more}")
    pinned = [pin["name"] for pin in pins.values() if any(overlap(rect, outline.keepout) for _, rect in pin["shapes"])]
    if pinned:
        faults.append(f"{name}: pins inside the PLL keep-out: {listed(pinned)}")
    return {"pins": len(signals), "supply_pins": len(pins) - len(signals), "obstructions": len(obstructions),
            "bytes": os.path.getsize(path)}


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def lists(self, name):
        return [args for attribute, args in self.complex if attribute == name]


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 30]!r}")
        position = match.end()
        if match.group(1) is not None:
            found.append(("string", match.group(1)))
        elif match.group(2):
            found.append(("mark", match.group(2)))
        elif match.group(3):
            found.append(("word", match.group(3)))
    return found


def parse_liberty(text):
    items = tokens(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "mark" and value == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced '}'")
            index += 1
            continue
        if kind != "word":
            raise ValueError(f"statement starts with {value!r}")
        name = value
        index += 1
        mark = items[index][1] if index < len(items) else ""
        if mark == ":":
            words = []
            index += 1
            while index < len(items) and items[index] != ("mark", ";"):
                if items[index][0] == "mark" and items[index][1] in "{}":
                    break
                words.append(items[index][1])
                index += 1
            if index < len(items) and items[index] == ("mark", ";"):
                index += 1
            stack[-1].attributes[name] = " ".join(words)
        elif mark == "(":
            args = []
            index += 1
            while items[index] != ("mark", ")"):
                if items[index] != ("mark", ","):
                    args.append(items[index][1])
                index += 1
            index += 1
            if index < len(items) and items[index] == ("mark", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.append((name, args))
                if index < len(items) and items[index] == ("mark", ";"):
                    index += 1
        else:
            raise ValueError(f"'{name}' is followed by {mark!r}")
    if len(stack) != 1:
        raise ValueError("a group is not closed")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extended linearly beyond its ends."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(table, templates, point):
    """A delay table's value at a point given by variable name; axes of other variables are taken at their start."""
    template = templates.get(table.args[0] if table.args else "", Group("template", []))
    rows = [numbers([row]) for row in (table.lists("values")[0] if table.lists("values") else [])]
    if not rows or not rows[0]:
        raise ValueError(f"{table.kind} has no values")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}", "")
        own = table.lists(f"index_{number}") or template.lists(f"index_{number}")
        if own:
            axes.append((variable, numbers(own[0])))
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    first = axes[0] if axes else ("", [0.0])
    second = axes[1] if len(axes) > 1 else ("", [0.0])
    along = [interpolate(second[1], row, point.get(second[0], second[1][0])) for row in rows]
    return interpolate(first[1], along, point.get(first[0], first[1][0]))


def read_model(path):
    with open(path) as handle:
        root = parse_liberty(handle.read())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    cells = [cell for cell in library.children("cell") if cell.args == ["pcmp"]]
    if len(cells) != 1:
        raise ValueError("no cell pcmp")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return library, templates, pins


def clock_to_output(pin, templates):
    """Longest arc from a clock edge to this output at the outputs' load, by clock."""
    point = {"total_output_net_capacitance": OUTPUT_LOAD_PF}
    arcs = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") not in CLOCK_TO_OUTPUT:
            continue
        clock = timing.attributes.get("related_pin", "")
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                arcs[clock] = max(arcs.get(clock, float("-inf")), table_value(table, templates, point))
    return arcs


def check_model(path, corner, ports, clocked_inputs, faults, pins_out=None):
    name = os.path.basename(path)
    try:
        library, templates, pins = read_model(path)
    except (OSError, ValueError, IndexError) as error:
        faults.append(f"{path}: cannot be read: {error}")
        return None
    _, temperature, voltage = corner_conditions(corner)
    written = (float(library.attributes.get("nom_temperature", "nan")), float(library.attributes.get("nom_voltage", "nan")))
    if abs(written[0] - temperature) > 0.01 or abs(written[1] - voltage) > 0.001:
        faults.append(f"{name}: written at {written[1]:g} V and {written[0]:g} C, not at {corner}'s "
                      f"{voltage:g} V and {temperature:g} C")

    extra = set(pins) - set(ports)
    missing = set(ports) - set(pins)
    if extra:
        faults.append(f"{name}: pins that are no port of the netlist: {listed(extra)}")
    if missing:
        faults.append(f"{name}: ports of the netlist without a pin: {listed(missing)}")
    turned = [pin for pin in set(pins) & set(ports) if pins[pin].attributes.get("direction") != ports[pin]]
    if turned:
        faults.append(f"{name}: pins whose direction differs from the netlist's: {listed(turned)}")
    if pins_out is not None:
        pins_out.update(pins)

    for pattern, clock in clocked_inputs:
        matched = [pin for pin in pins if fnmatch.fnmatchcase(pin, pattern)]
        if not matched:
            faults.append(f"{name}: no pin matches {pattern}")
        for kinds, check in ((SETUP, "setup"), (HOLD, "hold")):
            bare = [pin for pin in matched
                    if not any(timing.attributes.get("timing_type") in kinds
                               and timing.attributes.get("related_pin") == clock
                               for timing in pins[pin].children("timing"))]
            if bare:
                faults.append(f"{name}: inputs without a {check} arc to {clock}: {listed(bare)}")

    try:
        return {pin: clock_to_output(group, templates) for pin, group in pins.items()
                if group.attributes.get("direction") == "output"}
    except (ValueError, IndexError) as error:
        faults.append(f"{name}: a clock-to-output table cannot be read: {error}")
        return None


def compare_corners(models, files, faults):
    """Every corner's clock-to-output below that of each slower corner, output by output."""
    order = sorted(models, key=lambda corner: PROCESS_ORDER.index(corner_conditions(corner)[0]))
    figures = {}
    for corner in order:
        if not any(models[corner].values()):
            faults.append(f"{os.path.basename(files[corner])}: no clock-to-output arcs")
    for slow_index, slow in enumerate(order):
        for fast in order[slow_index + 1:]:
            name = os.path.basename(files[fast])
            not_faster = []
            compared = 0
            for pin, arcs in models[slow].items():
                for clock, slow_delay in arcs.items():
                    fast_delay = models[fast].get(pin, {}).get(clock)
                    if fast_delay is None:
                        not_faster.append((float("inf"), pin, clock, slow_delay, fast_delay))
                        continue
                    compared += 1
                    if fast_delay >= slow_delay:
                        not_faster.append((fast_delay - slow_delay, pin, clock, slow_delay, fast_delay))
            if not_faster:
                _, pin, clock, slow_delay, fast_delay = max(not_faster)
                shown = "none" if fast_delay is None else f"{fast_delay:.3f} ns"
                faults.append(f"{name}: clock-to-output not faster than at {slow} on {counted(len(not_faster), 'output')} "
                              f"({pin} from {clock}: {shown} at {fast}, {slow_delay:.3f} ns at {slow})")
    for corner in order:
        for pin, arcs in sorted(models[corner].items()):
            for clock, delay in arcs.items():
                figures.setdefault((pin, clock), {})[corner] = delay
    return order, figures


# SPEF

def check_spef(path, nets, faults):
    name = os.path.basename(path)
    wanted = set(nets)
    codes = {}
    found = set()
    count = 0
    design = None
    in_map = False
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    count += 1
                    net = line.split()[1]
                    net = codes.get(net, net.replace("\\", ""))
                    if net in wanted:
                        found.add(net)
                    continue
                if count:
                    continue
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line[1:2].isdigit():
                    in_map = False
                elif in_map and line.strip():
                    code, net = line.split(None, 1)
                    net = net.strip().replace("\\", "")
                    if net in wanted:
                        codes[code] = net
    except OSError as error:
        faults.append(f"{path}: cannot be read: {error}")
        return
    if design != "pcmp":
        faults.append(f"{name}: design {design!r}, not pcmp")
    if not count:
        faults.append(f"{name}: no *D_NET")
    absent = wanted - found
    if absent:
        faults.append(f"{name}: nets without a *D_NET: {listed(absent)}")
    return count


# pins as placed

def check_pin_table(path, ports, faults):
    name = os.path.basename(path)
    edges = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if not rows or rows[0] != ["pin", "direction", "edge", "layer", "x_um", "y_um"]:
        faults.append(f"{name}: not a table of pin, direction, edge, layer and position")
        return
    for row in rows[1:]:
        if len(row) != 6:
            faults.append(f"{name}: unreadable row {row}")
            continue
        edges.setdefault(row[0], set()).add(row[2])
    missing = set(ports) - set(edges)
    extra = set(edges) - set(ports)
    inside = [pin for pin, sides in edges.items() if sides - {"west", "north", "east", "south"}]
    if missing:
        faults.append(f"{name}: ports not listed: {listed(missing)}")
    if extra:
        faults.append(f"{name}: pins that are no port of the netlist: {listed(extra)}")
    if inside:
        faults.append(f"{name}: pins on no edge: {listed(inside)}")


# hand-off constraints

def sdc_ports(command, option=None):
    """Ports that a command names, after an option or anywhere."""
    text = command
    if option:
        match = re.search(rf"{option} (\[list .*?\]\]|\[get_\w+ \{{[^}}]*\}}\])", command)
        text = match.group(1) if match else ""
    return [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text) for name in group.split()]


def sdc_clocks(command, option):
    match = re.search(rf"{option} \[get_clocks \{{([^}}]*)\}}\]", command)
    return match.group(1).split() if match else []


def check_handoff_sdc(path, ports, faults):
    """Faults of a hand-off SDC that must stand alone, and what its model must hold: {port: {need: clocks}}."""
    name = os.path.basename(path)
    try:
        with open(path) as handle:
            text = handle.read()
        found = commands(text)
    except (OSError, ValueError) as error:
        faults.append(f"{path}: cannot be read: {error}")
        return None
    if "Generated by" not in "\n".join(text.splitlines()[:5]):
        faults.append(f"{name}: no header that names its generator")
    for word, why in (("source ", "sources another file"), ("clock_tree_built", "depends on the tree flag"),
                      ("-reference_pin", "counts a budget from a reference pin"),
                      ("get_cells", "names instances"), ("get_pins", "names instance pins")):
        lines = [command for command, _ in found if word in command]
        if lines:
            faults.append(f"{name}: {why} ({counted(len(lines), 'command')}, first: {lines[0][:60]})")
    bare = [command for command, comments in found if command.split()[0] in EXCEPTIONS and not comments]
    if bare:
        faults.append(f"{name}: exceptions without a reason above them ({counted(len(bare), 'command')}, "
                      f"first: {bare[0][:60]})")
    for needed in ("create_clock", "set_driving_cell", "set_load"):
        if not any(command.startswith(needed + " ") for command, _ in found):
            faults.append(f"{name}: no {needed}")

    clock_ports = {}
    for command, _ in found:
        if command.startswith("create_clock"):
            clock = re.search(r"-name (\S+)", command)
            for port in sdc_ports(command):
                clock_ports[clock.group(1) if clock else port] = port
    need = {}
    free_hold = set()
    named = set()
    for command, _ in found:
        words = command.split()
        if words[0] not in ("set_driving_cell", "set_load"):
            named.update(sdc_ports(command))
        if words[0] in ("set_input_delay", "set_output_delay"):
            clocks = [clock_ports.get(clock, clock) for clock in sdc_clocks(command, "-clock")]
            kind = ("setup" if "-max" in words else "hold") if words[0] == "set_input_delay" else "output"
            if kind == "hold" or "-min" not in words:
                for port in sdc_ports(command):
                    need.setdefault(port, {}).setdefault(kind, set()).update(clocks)
        elif words[0] == "set_max_delay":
            for port in sdc_ports(command, "-from"):
                need.setdefault(port, {}).setdefault("setup", set())
            for port in sdc_ports(command, "-to"):
                need.setdefault(port, {}).setdefault("output", set())
        elif words[0] == "set_false_path" and "-hold" in words:
            free_hold.update(sdc_ports(command, "-from"))
    for port in free_hold:
        need.get(port, {}).pop("hold", None)
    for port in clock_ports.values():
        need.setdefault(port, {})["tree"] = set()
    unknown = sorted(set(need) - set(ports)) if ports else []
    if unknown:
        faults.append(f"{name}: budgets on ports that the netlist lacks: {listed(unknown)}")
    return {"need": need, "named": named | set(clock_ports.values())}


def check_arcs(name, pins, expected, faults, idle=()):
    """Every arc that the mode's hand-off constraints call for is in the model."""
    kinds = {"setup": SETUP_ARCS, "hold": HOLD_ARCS, "output": CLOCK_TO_OUTPUT, "tree": TREE_ARCS}
    missing = {}
    for port in idle:
        group = pins.get(port)
        if group is None:
            faults.append(f"{name}: idle input {port} is not a pin of the model")
        elif group.children("timing"):
            faults.append(f"{name}: idle input {port} has timing arcs")
    for port, needs in expected["need"].items():
        if port in idle:
            continue
        group = pins.get(port)
        arcs = [(timing.attributes.get("timing_type"), timing.attributes.get("related_pin"))
                for timing in (group.children("timing") if group else [])]
        for kind, clocks in needs.items():
            related = {clock for arc, clock in arcs if arc in kinds[kind]}
            if not related and not (kind == "tree" and any(arc in kinds[kind] for arc, _ in arcs)):
                missing.setdefault(kind, []).append(port)
            elif clocks and not clocks & related:
                missing.setdefault(kind, []).append(port)
    words = {"setup": "setup arcs", "hold": "hold arcs", "output": "clock-to-output arcs", "tree": "clock tree arcs"}
    for kind, found in sorted(missing.items()):
        faults.append(f"{name}: ports without the {words[kind]} that the constraints call for: {listed(found)}")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if len(row) >= 2:
                figures[tuple(row[:-1])] = row[-1]
    return figures


def compare_figures(key, source_path, handoff_path, arrivals, faults):
    """The hand-off constraints time every port as the project's own do, or tighter by at most the clock's spread."""
    try:
        source, handoff = read_figures(source_path), read_figures(handoff_path)
    except OSError as error:
        faults.append(f"{key}: figures cannot be read: {error}")
        return None
    if not source or source.keys() != handoff.keys():
        faults.append(f"{key}: the two readings cover different ports "
                      f"({listed([' '.join(item) for item in set(source) ^ set(handoff)]) or 'none at all'})")
        return None
    spread = max([late - early for early, late in arrivals] or [0.0])
    optimistic, loose, absent = [], [], []
    worst_gap = 0.0
    for item, value in source.items():
        other = handoff[item]
        if item == ("check_setup",):
            if value != other:
                faults.append(f"{key}: check_setup warns on {other} lines with the hand-off constraints, {value} with the own")
            continue
        if (value == "none") != (other == "none"):
            absent.append(" ".join(item[1:3]))
            continue
        if value == "none":
            continue
        gap = float(value) - float(other)
        worst_gap = max(worst_gap, gap)
        if gap < -SLACK_TOLERANCE_NS:
            optimistic.append((gap, " ".join(item[1:3])))
        elif gap > spread + SLACK_TOLERANCE_NS:
            loose.append((gap, " ".join(item[1:3])))
    if absent:
        faults.append(f"{key}: paths timed by only one of the two readings: {listed(absent)}")
    if optimistic:
        gap, port = min(optimistic)
        faults.append(f"{key}: the hand-off constraints are looser on {counted(len(optimistic), 'port')} "
                      f"({port}: {-gap:.4f} ns)")
    if loose:
        gap, port = max(loose)
        faults.append(f"{key}: the hand-off constraints are tighter than the clock's spread of {spread:.4f} ns allows "
                      f"on {counted(len(loose), 'port')} ({port}: {gap:.4f} ns)")
    return worst_gap


def read_arrivals(path):
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith(("#", "clock"))]
        return [(float(row[2]), float(row[3])) for row in rows if len(row) == 4]
    except (OSError, ValueError):
        return []


# integration trial

# the face that an edge of the block turns to in the parent, by orientation
TURNS = {"R0": {}, "MX": {"north": "south", "south": "north"}, "MY": {"west": "east", "east": "west"},
         "R180": {"north": "south", "south": "north", "west": "east", "east": "west"},
         "R90": {"west": "south", "south": "east", "east": "north", "north": "west"},
         "R270": {"west": "north", "north": "east", "east": "south", "south": "west"}}


def check_trial_faces(path, order, ports, faults):
    """Each instance's pins on the faces that the pin order gives, turned as the instance is placed."""
    name = f"trial {os.path.basename(path)}"
    try:
        sides = {port: edge for edge, _, _, _, members in read_pin_order(order) for port in members}
    except (OSError, ValueError) as error:
        faults.append(f"{order}: cannot be read: {error}")
        return 0
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith(("#", "instance"))]
    except OSError as error:
        faults.append(f"{path}: cannot be read: {error}")
        return 0
    seen = {}
    wrong = []
    for row in rows:
        if len(row) != 4 or row[1] not in TURNS:
            faults.append(f"{name}: unreadable row {row}")
            continue
        instance, orientation, pin, face = row
        seen.setdefault(instance, set()).add(pin)
        wanted = TURNS[orientation].get(sides.get(pin), sides.get(pin))
        if face != wanted:
            wrong.append(f"{instance}/{pin} {face} not {wanted}")
    if len(seen) < 2:
        faults.append(f"{name}: {counted(len(seen), 'instance')} placed, not two")
    for instance, found in sorted(seen.items()):
        if set(ports) - found:
            faults.append(f"{name}: {instance} lacks pins: {listed(set(ports) - found)}")
    if wrong:
        faults.append(f"{name}: pins off the face of the pin order: {listed(wrong)}")
    return len(seen)


def check_trial_pins(key, path, ports, expected, pins, faults):
    """Every block pin of the trial is a clock, a constant or timed, except one that the mode leaves unused."""
    name = f"trial {key}"
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith(("#", "instance"))]
    except OSError as error:
        faults.append(f"{path}: cannot be read: {error}")
        return None
    states = {}
    slacks = {"max": [], "min": []}
    for row in rows:
        if len(row) != 6 or row[3] not in ("clock", "constant", "timed", "open"):
            faults.append(f"{name}: unreadable row {row}")
            continue
        instance, pin, _, state, max_slack, min_slack = row
        states.setdefault(instance, {})[pin] = state
        for side, value in (("max", max_slack), ("min", min_slack)):
            if value != "none":
                slacks[side].append((float(value), f"{instance}/{pin}"))
    if len(states) < 2:
        faults.append(f"{name}: {counted(len(states), 'instance')} timed, not two")
    unconstrained = []
    for instance, found in sorted(states.items()):
        if set(ports) - set(found):
            faults.append(f"{name}: {instance} lacks pins: {listed(set(ports) - set(found))}")
        for pin, state in found.items():
            if state != "open":
                continue
            arcs = pins.get(pin).children("timing") if pins.get(pin) else []
            # A pin that the mode's constraints never name and the model gives no arc is unused in that mode.
            if expected is None or pin in expected["named"] or arcs:
                unconstrained.append(f"{instance}/{pin}")
    if unconstrained:
        faults.append(f"{name}: block pins unconstrained in the parent: {listed(unconstrained)}")
    return {side: min(values) if values else None for side, values in slacks.items()}, \
        sum(1 for found in states.values() for state in found.values() if state == "open")


def keyed_files(texts, corner_only=False):
    """{KEY: PATH} from KEY=PATH words, each key a corner or a mode and corner."""
    files = {}
    for text in texts:
        key, _, path = text.partition("=")
        if corner_only:
            corner_conditions(key)
        else:
            view_set(key)
        files[key] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings and the frozen outline")
    parser.add_argument("--views", nargs="+", required=True,
                        help="GDS, netlist, LEF, pin table (_pins.tsv) and pin order (.cfg)")
    parser.add_argument("--lib", nargs="+", required=True, help="MODE_CORNER=FILE for each timing model")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE_CORNER=FILE for each hand-off SDC")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE for each parasitics file")
    parser.add_argument("--sdc-figures", nargs="+", required=True,
                        help="MODE_CORNER=OWN,HANDOFF: port slacks with the project's own and the hand-off SDC")
    parser.add_argument("--trial-faces", required=True, help="faces of the block pins in the trial's parent")
    parser.add_argument("--trial-pins", nargs="+", required=True, help="MODE_CORNER=FILE: block pins in the trial")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the LEF must obstruct")
    parser.add_argument("--clocked-inputs", nargs="+", default=[],
                        help="PATTERN:CLOCK, inputs that need setup and hold arcs in the functional models")
    parser.add_argument("--nets", nargs="+", default=[], help="nets that every SPEF must hold")
    parser.add_argument("--report-ports", nargs="+", default=[], help="outputs whose clock-to-output is printed")
    parser.add_argument("--idle-inputs", nargs="+", default=[],
                        help="MODE:PORT, inputs that reach no register in that mode and must have no arc there")
    args = parser.parse_args()

    faults = []
    libs = keyed_files(args.lib)
    sdcs = keyed_files(args.sdc)
    spefs = keyed_files(args.spef, corner_only=True)
    figure_files = {key: tuple(paths.split(",", 1)) for key, paths in keyed_files(args.sdc_figures).items()}
    trials = keyed_files(args.trial_pins)
    views = list(args.views) + list(libs.values()) + list(sdcs.values()) + list(spefs.values())
    trial_files = [path for pair in figure_files.values() for path in pair] + [args.trial_faces] + list(trials.values())
    present = {path for path in views + trial_files if os.path.isfile(path) and os.path.getsize(path) > 0}
    faults.extend(f"missing view: {path}" for path in views if path not in present)
    faults.extend(f"missing result: {path}" for path in trial_files if path not in present)

    def view(suffix):
        paths = [path for path in args.views if path.endswith(suffix)]
        if len(paths) != 1:
            faults.append(f"{counted(len(paths), 'view')} named *{suffix}, not one")
            return None
        return paths[0] if paths[0] in present else None

    outline = data.outline(data.read_settings(*args.settings))
    ports = {}
    netlist = view(".v")
    if netlist:
        try:
            ports, _ = data.read_netlist(netlist, "pcmp")
        except (OSError, ValueError) as error:
            faults.append(f"{netlist}: cannot be read: {error}")
        supplies = sorted(port for port in ports if port in ("VDD", "VSS", "VPWR", "VGND", "vccd1", "vssd1"))
        if supplies:
            faults.append(f"{os.path.basename(netlist)}: supply ports {', '.join(supplies)}")
        with open(netlist) as handle:
            if re.search(r"\.(VPWR|VGND|VPB|VNB|vccd1|vssd1)\s*\(", handle.read()):
                faults.append(f"{os.path.basename(netlist)}: supply pins are connected")
        if not ports:
            faults.append(f"{os.path.basename(netlist)}: no ports")

    gds = view(".gds")
    if gds:
        try:
            if "pcmp" not in gds_structures(gds):
                faults.append(f"{os.path.basename(gds)}: no structure pcmp")
        except (OSError, ValueError) as error:
            faults.append(f"{gds}: cannot be read: {error}")

    lef = view(".lef")
    lef_figures = check_lef(lef, ports, outline, args.layers, faults) if lef and ports else None
    table = view("_pins.tsv")
    if table and ports:
        check_pin_table(table, ports, faults)
    order = view(".cfg")

    # hand-off constraints, each mode's models against them, and the two readings of every port
    expected = {}
    for key, path in sdcs.items():
        if path in present:
            expected[key] = check_handoff_sdc(path, ports, faults)
    clocked = [tuple(text.rsplit(":", 1)) for text in args.clocked_inputs]
    idle = {}
    for text in args.idle_inputs:
        mode, _, port = text.partition(":")
        if not port:
            faults.append(f"--idle-inputs {text}: not MODE:PORT")
        idle.setdefault(mode, set()).add(port)
    models = {}
    model_pins = {}
    for key, path in libs.items():
        if path in present and ports:
            mode, corner = view_set(key)
            pins = {}
            model = check_model(path, corner, ports, clocked if mode == "func" else [], faults, pins)
            model_pins[key] = pins
            if model is not None:
                models[key] = model
            if expected.get(key) and pins:
                check_arcs(os.path.basename(path), pins, expected[key], faults, idle.get(mode, set()))
            elif key not in sdcs:
                faults.append(f"{os.path.basename(path)}: no hand-off SDC of its mode and corner")
    figures = {}
    orders = {}
    for mode in sorted({view_set(key)[0] for key in libs}):
        keyed = {view_set(key)[1]: models[key] for key in models if view_set(key)[0] == mode}
        files = {view_set(key)[1]: libs[key] for key in libs if view_set(key)[0] == mode}
        if len(keyed) == len(files) and len(keyed) > 1:
            orders[mode], figures[mode] = compare_corners(keyed, files, faults)
    gaps = {}
    for key, (source, handoff) in figure_files.items():
        if source in present and handoff in present:
            arrivals = read_arrivals(source.replace(".source.tsv", ".arrivals.tsv"))
            gaps[key] = compare_figures(key, source, handoff, arrivals, faults)

    nets = {}
    for corner, path in spefs.items():
        if path in present:
            nets[corner] = check_spef(path, args.nets, faults)

    # integration trial
    placed = 0
    if args.trial_faces in present and order and ports:
        placed = check_trial_faces(args.trial_faces, order, ports, faults)
    trial_figures = {}
    for key, path in trials.items():
        if path in present and ports:
            trial_figures[key] = check_trial_pins(key, path, ports, expected.get(key), model_pins.get(key, {}), faults)

    if lef_figures:
        print(f"LEF: {lef_figures['pins']} signal pins, {lef_figures['supply_pins']} supply pins, "
              f"{lef_figures['obstructions']} obstructions, {lef_figures['bytes']} bytes")
    for corner, count in nets.items():
        if count:
            print(f"SPEF {corner}: {count} nets")
    for mode, mode_figures in figures.items():
        order_of_mode = orders[mode]
        worst = {corner: max((delays.get(corner, 0.0), pin) for (pin, _), delays in mode_figures.items())
                 for corner in order_of_mode}
        for corner in order_of_mode:
            print(f"{mode} model at {corner}, {1000 * OUTPUT_LOAD_PF:g} fF: longest clock-to-output "
                  f"{worst[corner][0]:.3f} ns ({worst[corner][1]})")
        for (pin, clock), delays in sorted(mode_figures.items()):
            if pin in args.report_ports:
                shown = ", ".join(f"{corner} {delays[corner]:.3f}" for corner in order_of_mode if corner in delays)
                print(f"{mode} model, clock-to-output of {pin} from {clock}: {shown} ns")
    for key, gap in sorted(gaps.items()):
        if gap is not None:
            print(f"hand-off SDC {key}: ports read at most {gap:.4f} ns tighter than with the own constraints")
    if placed:
        print(f"trial: {placed} instances placed from the abstract")
    for key, result in sorted(trial_figures.items()):
        if result:
            slack, unused = result
            shown = ", ".join(f"{side} {value:.3f} ns ({pin})" for side, (value, pin) in
                              ((side, slack[side]) for side in ("max", "min") if slack[side]))
            print(f"trial {key}: worst slack at a block pin {shown}; {unused} pins unused in this mode")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: {counted(len(faults), 'fault')}")
        return 1
    print(f"views: {len(views)} views and the trial pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
