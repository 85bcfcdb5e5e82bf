"""Readers for the layout's settings, LEF, DEF and netlist, and the floorplan's geometry."""

import math
import re
from dataclasses import dataclass, field


# settings

def read_settings(*paths):
    """Values of the 'set NAME VALUE' lines of Tcl settings files; later files win."""
    values = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.fullmatch(r"set\s+(\w+)\s+(.+?)\s*(;\s*#.*)?", line)
                if not match:
                    raise ValueError(f"{path}:{number}: not a plain 'set NAME VALUE' line")
                values[match.group(1)] = tcl_value(match.group(2))
    return values


def tcl_value(text):
    if text.startswith("{") and text.endswith("}"):
        inner = text[1:-1].strip()
        if re.search(r"[\[\]()*+?|\\]", inner):
            return inner
        return [number_or_text(word) for word in inner.split()]
    return number_or_text(text.strip('"'))


def number_or_text(word):
    try:
        return int(word)
    except ValueError:
        pass
    try:
        return float(word)
    except ValueError:
        return word


# orientations, as LEF and DEF define them

def transform(orient, width, height, x, y):
    """Point (x, y) of a cell of the given size in the frame of its placed bounding box."""
    if orient in ("R0", "N"):
        return x, y
    if orient in ("R90", "W"):
        return height - y, x
    if orient in ("R180", "S"):
        return width - x, height - y
    if orient in ("R270", "E"):
        return y, width - x
    if orient in ("MX", "FS"):
        return x, height - y
    if orient in ("MY", "FN"):
        return width - x, y
    if orient in ("MXR90", "FE"):
        return y, x
    if orient in ("MYR90", "FW"):
        return height - y, width - x
    raise ValueError(f"unknown orientation {orient}")


def transform_rect(orient, width, height, rect):
    x0, y0 = transform(orient, width, height, rect[0], rect[1])
    x1, y1 = transform(orient, width, height, rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def placed_size(orient, width, height):
    if orient in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FE", "FW"):
        return height, width
    return width, height


DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


# LEF

@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def read_lef(*paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = None
        layer = None
        in_obs = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                continue
            if key == "END" and len(words) > 1 and words[1] == macro.name:
                macros[macro.name] = macro
                macro = pin = None
                continue
            if pin is None and not in_obs:
                if key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = Pin(words[1])
                elif key == "OBS":
                    in_obs = True
                continue
            if in_obs:
                if key == "END":
                    in_obs = False
                continue
            if key == "END" and len(words) > 1 and words[1] == pin.name:
                macro.pins[pin.name] = pin
                pin = None
            elif key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin.shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return macros


# netlist

def read_netlist(path, top=None):
    """Ports and instances (master, name) of one module of a flat structural netlist."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    for name, body in modules:
        if top is None or name == top:
            break
    else:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for port in names.split(","):
            port = port.strip()
            if not port:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    instances = []
    for master, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, flags=re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.append((master, instance.lstrip("\\")))
    return ports, instances


def cell_areas(instances, macros):
    """Standard-cell and block areas of a netlist's instances, by their LEF sizes."""
    cells = blocks = 0.0
    counts = {"cells": 0, "blocks": 0}
    for master, _ in instances:
        if master not in macros:
            raise ValueError(f"no LEF view of {master}")
        macro = macros[master]
        area = macro.width * macro.height
        if macro.kind == "BLOCK":
            blocks += area
            counts["blocks"] += 1
        else:
            cells += area
            counts["cells"] += 1
    return cells, blocks, counts


# floorplan geometry

def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


@dataclass
class Outline:
    die: tuple
    core: tuple
    keepout: tuple

    @property
    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    @property
    def keepout_core_area(self):
        """Part of the keep-out that lies in the core."""
        x0, y0 = max(self.keepout[0], self.core[0]), max(self.keepout[1], self.core[1])
        x1, y1 = min(self.keepout[2], self.core[2]), min(self.keepout[3], self.core[3])
        return max(0.0, x1 - x0) * max(0.0, y1 - y0)


SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def keepout_square(settings):
    """Side of the PLL's square: a share of the core height, or the fixed side that KEEPOUT_SIDE gives (release
    3.0, whose PLL keeps its size on a smaller outline)."""
    if settings.get("KEEPOUT_SIDE"):
        return settings["KEEPOUT_SIDE"]
    return settings["CORE_HEIGHT"] / settings["KEEPOUT_DIVISOR"]


def outline(settings):
    """Die, core and keep-out boxes in microns from the frozen outline and the settings."""
    margin_x, margin_y = settings["CORE_MARGIN_X"], settings["CORE_MARGIN_Y"]
    width, height = settings["CORE_WIDTH"], settings["CORE_HEIGHT"]
    core = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))
    # The square and its halo are counted from the core's corner and run out to the die's corner.
    side = keepout_square(settings) + settings["KEEPOUT_HALO"]
    left = snap_down(core[2] - side, SITE_WIDTH, core[0])
    bottom = snap_down(core[3] - side, ROW_HEIGHT, core[1])
    keepout = (round(left, 3), round(bottom, 3), die[2], die[3])
    return Outline(die, core, keepout)


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class DefPin:
    name: str
    net: str
    direction: str
    use: str
    shapes: list
    status: str = ""


@dataclass
class Design:
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_shapes: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.units = int(match.group(1))
    scale = 1.0 / design.units
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design.die = tuple(int(value) * scale for value in match.groups())

    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, flags=re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((name, site, int(x) * scale, int(y) * scale, orient,
                            int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[0]), words[1]
        status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            status = placed.group(1)
            x, y = int(placed.group(2)) * scale, int(placed.group(3)) * scale
            orient = placed.group(4)
        design.components[name] = Component(name, master, status, x, y, DEF_ORIENT.get(orient, orient))

    for statement in section(text, "PINS"):
        words = statement.split()
        name = unescape(words[0])
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", statement):
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not placed:
                continue
            px, py = int(placed.group(2)), int(placed.group(3))
            orient = DEF_ORIENT.get(placed.group(4), placed.group(4))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [rotate_offset(orient, int(x0), int(y0)), rotate_offset(orient, int(x1), int(y1))]
                xs = [px + corner[0] for corner in corners]
                ys = [py + corner[1] for corner in corners]
                shapes.append((layer, (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)))
        status = "PLACED" if shapes else "UNPLACED"
        design.pins[name] = DefPin(name, unescape(net.group(1)) if net else "", direction.group(1) if direction else "",
                                   use.group(1) if use else "SIGNAL", shapes, status)

    for statement in section(text, "BLOCKAGES"):
        rects = [tuple(int(value) * scale for value in rect)
                 for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layer = re.match(r"LAYER\s+(\S+)", statement)
        kind = "layer" if layer else "placement"
        soft = bool(re.search(r"\+\s+SOFT\b", statement))
        for rect in rects:
            design.blockages.append((kind, layer.group(1) if layer else "", soft, rect))

    # Special wires end at their points; signal wires run on by half their width, taken here as the least width.
    for statement in section(text, "SPECIALNETS"):
        net = unescape(statement.split()[0])
        for layer, width, points, via, shape in route_elements(statement):
            design.special_shapes.extend((net, layer, rect, shape) for rect in route_rects(points, width, 0, scale))
            if via:
                design.special_shapes.append((net, f"via:{via}", via_rect(points, scale), shape))
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                statement):
            design.special_shapes.append((net, layer, tuple(int(value) * scale for value in (x0, y0, x1, y1)), "RECT"))

    for statement in section(text, "NETS"):
        net = unescape(statement.split()[0])
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", statement)[0]
        design.nets[net] = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer, width, points, via, _ in route_elements(statement):
            design.wires.extend((net, layer, rect) for rect in route_rects(points, 140, 70, scale))
            if via:
                design.wires.append((net, f"via:{via}", via_rect(points, scale)))
    return design


def rotate_offset(orient, x, y):
    width, height = 0, 0
    return transform(orient, width, height, x, y)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, flags=re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in re.split(r"^\s*-\s+", match.group(1), flags=re.M) if statement.strip()]


def route_elements(statement):
    """(layer, width, points, via, shape) of each piece of a routed wire statement."""
    elements = []
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(?=[a-z]\w*\s)", statement)[1:]:
        words = re.match(r"(\S+)\s+(\d+)?", piece)
        if not words:
            continue
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", piece)
        tail = re.sub(r".*\)", "", piece, flags=re.S).split()
        via = tail[0] if tail and tail[0] not in ("+", ";", "-") else None
        shape = re.search(r"\+\s+SHAPE\s+(\w+)", piece)
        elements.append((words.group(1), int(words.group(2) or 0), points, via, shape.group(1) if shape else ""))
    return elements


def route_points(points):
    coordinates = []
    for x, y in points:
        last = coordinates[-1] if coordinates else (0, 0)
        coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return coordinates


def via_rect(points, scale):
    x, y = route_points(points)[-1]
    return ((x - 100) * scale, (y - 100) * scale, (x + 100) * scale, (y + 100) * scale)


def route_rects(points, width, extension, scale):
    coordinates = route_points(points)
    half = max(width, 140) / 2
    rects = []
    for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
        if y0 == y1:
            rects.append(((min(x0, x1) - extension) * scale, (y0 - half) * scale,
                          (max(x0, x1) + extension) * scale, (y0 + half) * scale))
        else:
            rects.append(((x0 - half) * scale, (min(y0, y1) - extension) * scale,
                          (x0 + half) * scale, (max(y0, y1) + extension) * scale))
    return rects


def overlaps(a, b):
    """Boxes share area (touching edges do not count)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=1e-6):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)
