"""Hand-off views of the routed block held to its netlist, its keep-out and its corners."""

import argparse
import fnmatch
import os
import re
import struct
import sys

import layout_data as data

# Process corners from slow to fast: each corner's clock-to-output must be shorter than at every slower one.
PROCESS_ORDER = ["ss", "tt", "ff"]
OUTPUT_LOAD_PF = 0.020
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
SHOWN = 3


def corner_conditions(corner):
    """Process, temperature and voltage from a name such as ff_n40C_1v95."""
    match = re.fullmatch(r"([a-z]{2})_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise ValueError(f"corner '{corner}' is not named PROCESS_TEMPERATUREC_VOLTAGE")
    process, minus, degrees, volts, hundredths = match.groups()
    temperature = -float(degrees) if minus else float(degrees)
    return process, temperature, float(f"{volts}.{hundredths}")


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


def check_model(path, corner, ports, clocked_inputs, faults):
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


def corner_files(texts):
    files = {}
    for text in texts:
        corner, _, path = text.partition("=")
        corner_conditions(corner)
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings and the frozen outline")
    parser.add_argument("--views", nargs="+", required=True,
                        help="GDS, netlist, LEF, pin table (_pins.tsv), pin order (.cfg) and SDC files")
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE for each timing model")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE for each parasitics file")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the LEF must obstruct")
    parser.add_argument("--clocked-inputs", nargs="+", default=[], help="PATTERN:CLOCK, inputs that need setup and hold arcs")
    parser.add_argument("--nets", nargs="+", default=[], help="nets that every SPEF must hold")
    parser.add_argument("--report-ports", nargs="+", default=[], help="outputs whose clock-to-output is printed")
    args = parser.parse_args()

    faults = []
    libs = corner_files(args.lib)
    spefs = corner_files(args.spef)
    views = list(args.views) + list(libs.values()) + list(spefs.values())
    present = {path for path in views if os.path.isfile(path) and os.path.getsize(path) > 0}
    faults.extend(f"missing view: {path}" for path in views if path not in present)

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
    view(".cfg")
    for mode in ("func", "shift"):
        view(f"_{mode}.sdc")

    clocked = [tuple(text.rsplit(":", 1)) for text in args.clocked_inputs]
    models = {}
    for corner, path in libs.items():
        if path in present and ports:
            model = check_model(path, corner, ports, clocked, faults)
            if model is not None:
                models[corner] = model
    figures = {}
    if len(models) == len(libs) and len(models) > 1:
        order, figures = compare_corners(models, libs, faults)

    nets = {}
    for corner, path in spefs.items():
        if path in present:
            nets[corner] = check_spef(path, args.nets, faults)

    if lef_figures:
        print(f"LEF: {lef_figures['pins']} signal pins, {lef_figures['supply_pins']} supply pins, "
              f"{lef_figures['obstructions']} obstructions, {lef_figures['bytes']} bytes")
    for corner, count in nets.items():
        if count:
            print(f"SPEF {corner}: {count} nets")
    if figures:
        worst = {corner: max((delays.get(corner, 0.0), pin) for (pin, _), delays in figures.items())
                 for corner in order}
        for corner in order:
            print(f"clock-to-output at {corner}, {1000 * OUTPUT_LOAD_PF:g} fF: longest {worst[corner][0]:.3f} ns "
                  f"({worst[corner][1]})")
        for (pin, clock), delays in sorted(figures.items()):
            if pin in args.report_ports:
                shown = ", ".join(f"{corner} {delays[corner]:.3f}" for corner in order if corner in delays)
                print(f"clock-to-output of {pin} from {clock}: {shown} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"views: {counted(len(faults), 'fault')}")
        return 1
    print(f"views: {len(views)} views pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
