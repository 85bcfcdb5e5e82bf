#!/usr/bin/env python3
"""Holds a placed pcmp (DEF) and the layout settings to the floorplan and scan targets; exits 1 on any miss."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import layout_data as data
import pins as pin_order

TURNED = {"R90", "R270", "MXR90", "MYR90"}
UPRIGHT = {"R0", "R180", "MX", "MY"}
SPEC_SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SPEC_GRID_LAYERS = {"met4", "met5"}
RAIL_LAYERS = {"met1"}
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, summary):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     and {len(faults) - 12} more")
        else:
            print(f"PASS {name}: {summary}")


def inside(box, outer):
    return data.covers(outer, box, TOLERANCE)


def row_box(row):
    _, _, x, y, _, sites, _, step, _ = row
    return (x, y, x + sites * step, y + data.ROW_HEIGHT)


def core_of(design):
    boxes = [row_box(row) for row in design.rows]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_box(component, macro):
    width, height = data.placed_size(component.orient, macro.width, macro.height)
    return (component.x, component.y, component.x + width, component.y + height)


def check_outline(report, design, settings, geometry):
    faults = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(design.die, geometry.die)):
        faults.append(f"die {design.die} is not the settings' {geometry.die}")
    core = core_of(design)
    for index, (found, wanted) in enumerate(zip(core, geometry.core)):
        # Rows are cut at the keep-out and the macros, so only the core's west, south and east edges are held exact.
        if index in (0, 1, 2) and abs(found - wanted) > data.SITE_WIDTH:
            faults.append(f"rows span {core}, not the core {geometry.core}")
            break
    width = geometry.core[2] - geometry.core[0]
    height = geometry.core[3] - geometry.core[1]
    ratio = width / height
    if abs(ratio - settings["CORE_ASPECT_RATIO"]) > 0.02 * settings["CORE_ASPECT_RATIO"]:
        faults.append(f"core aspect {ratio:.3f}, not {settings['CORE_ASPECT_RATIO']}")
    report.result("outline", faults, f"die {design.die[2]:g} x {design.die[3]:g} um, core {width:g} x {height:g} um, "
                  f"aspect {ratio:.3f}")


def check_utilization(report, design, settings, geometry, macros, netlist):
    _, instances = data.read_netlist(netlist, "pcmp")
    cells, blocks, counts = data.cell_areas(instances, macros)
    free = geometry.core_area - geometry.keepout_core_area
    utilization = (cells + blocks) / free
    target, tolerance = settings["CORE_UTILIZATION"], settings["CORE_UTILIZATION_TOLERANCE"]
    placed = sum(macros[c.master].width * macros[c.master].height for c in design.components.values()
                 if c.master in macros and macros[c.master].kind != "CORE WELLTAP")
    faults = []
    if abs(utilization - target) > tolerance:
        faults.append(f"{100 * utilization:.2f}% against {100 * target:.0f}% +- {100 * tolerance:.1f}")
    report.result("utilization", faults, f"synthesized cells {cells:.0f} um2 and macros {blocks:.0f} um2 over "
                  f"{free:.0f} um2 of core outside the keep-out: {100 * utilization:.2f}% "
                  f"(placed, with scan and repairs: {100 * placed / free:.2f}%)")


def check_keepout(report, design, settings, geometry):
    box = geometry.keepout
    faults = []
    core = geometry.core
    if settings.get("KEEPOUT_SIDE"):
        side = settings["KEEPOUT_SIDE"] + settings["KEEPOUT_HALO"]
    else:
        side = (core[3] - core[1]) / settings["KEEPOUT_DIVISOR"] + settings["KEEPOUT_HALO"]
    if core[2] - box[0] < side - TOLERANCE or core[3] - box[1] < side - TOLERANCE:
        faults.append(f"keep-out {box} is smaller than {side:.2f} um from the core's corner")
    if abs(box[2] - design.die[2]) > TOLERANCE or abs(box[3] - design.die[3]) > TOLERANCE:
        faults.append("keep-out does not reach the die's north-east corner")
    hard = [rect for kind, _, soft, rect in design.blockages if kind == "placement" and not soft]
    if not any(data.covers(rect, box) for rect in hard):
        faults.append("no hard placement blockage covers the keep-out")
    for layer in SPEC_SIGNAL_LAYERS:
        if not any(data.covers(rect, box) for kind, blocked, _, rect in design.blockages if kind == "layer" and blocked == layer):
            faults.append(f"no {layer} obstruction covers the keep-out")
    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        macro = MACROS.get(component.master)
        if macro and data.overlaps(macro_box(component, macro), box):
            faults.append(f"cell {component.name} ({component.master}) lies in the keep-out")
    for net, layer, rect, _ in design.special_shapes:
        if data.overlaps(rect, box):
            faults.append(f"{net} {layer} shape {tuple(round(v, 2) for v in rect)} lies in the keep-out")
    for net, layer, rect in design.wires:
        if data.overlaps(rect, box):
            faults.append(f"signal wire of {net} on {layer} lies in the keep-out")
    for pin in design.pins.values():
        for _, rect in pin.shapes:
            if data.overlaps(rect, box):
                faults.append(f"pin {pin.name} lies in the keep-out")
    report.result("keep-out", faults, f"({box[0]:g}, {box[1]:g}) to the die's corner, {box[2] - box[0]:.1f} x "
                  f"{box[3] - box[1]:.1f} um: no cell, pin, signal wire or strap, blocked on "
                  f"{', '.join(SPEC_SIGNAL_LAYERS)}")


def pin_edge(rect, die):
    x0, y0, x1, y1 = rect
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= TOLERANCE else None


def named_spans(design, geometry, settings, sram_boxes):
    """The floorplan's named stretches of edge, found again from the placed macros."""
    margin, channel = settings["PIN_MARGIN"], settings["MACRO_CHANNEL"]
    keepout, core = geometry.keepout, geometry.core
    spans = {"below_keepout": ("east", core[1] + margin, keepout[1] - margin)}
    history = sorted(box for name, box in sram_boxes.items() if re.search(settings["HISTORY_PATTERN"], name))
    bins = sorted(box for name, box in sram_boxes.items() if re.search(settings["BIN_PATTERN"], name))
    if history:
        entry = settings["CLOCK_ENTRY_OFFSET"] if settings.get("CLOCK_ENTRY_OFFSET") is not None else channel
        spans["clock_entry"] = ("north", history[-1][2] + entry + margin, keepout[0] - margin)
    if len(bins) == 4:
        spans["apb_gap"] = ("south", bins[1][2] + margin, bins[2][0] - margin)
    return spans


def check_pins(report, design, settings, geometry, ports, order_path, sram_boxes):
    faults = []
    die = design.die
    plan = {"die": die, "keepout": geometry.keepout, "spans": named_spans(design, geometry, settings, sram_boxes)}
    sections = pin_order.read_pin_order(order_path)
    wanted = {}
    for edge, span, start, end, names in sections:
        low, high = pin_order.edge_span(edge, span, plan)
        for name in names:
            wanted[name] = (edge, low + start * (high - low), low + end * (high - low))
    for port in sorted(ports):
        pin = design.pins.get(port)
        if port not in wanted:
            faults.append(f"{port} is not in the pin order")
            continue
        if pin is None or not pin.shapes:
            faults.append(f"{port} has no placed pin")
            continue
        layer, rect = pin.shapes[0]
        edge = pin_edge(rect, die)
        along = (rect[0] + rect[2]) / 2 if edge in ("north", "south") else (rect[1] + rect[3]) / 2
        wanted_edge, low, high = wanted[port]
        if edge != wanted_edge:
            faults.append(f"{port} is on the {edge} edge, the pin order puts it on the {wanted_edge} edge")
        elif not low - 1.0 <= along <= high + 1.0:
            faults.append(f"{port} at {along:.2f} um lies outside its stretch {low:.2f} to {high:.2f} um")
        if layer not in SPEC_SIGNAL_LAYERS:
            faults.append(f"{port} is on {layer}")
        if data.overlaps(rect, geometry.keepout):
            faults.append(f"{port} lies in the keep-out")
        # the specification's sides
        middle = (die[1] + die[3]) / 2
        centre_y = (rect[1] + rect[3]) / 2
        if port.startswith("adc_a_") and not (edge == "west" and centre_y > middle):
            faults.append(f"{port} is not in the upper half of the west edge")
        if port.startswith("adc_b_") and not (edge == "west" and centre_y < middle):
            faults.append(f"{port} is not in the lower half of the west edge")
        if port in ("core_clk", "core_rst_n") and not (edge == "north" and geometry.keepout[0] - 150 <= rect[0] <= geometry.keepout[0]):
            faults.append(f"{port} is not on the north edge beside the keep-out")
        if port.startswith("phs_") and not (edge == "east" and rect[3] <= geometry.keepout[1]):
            faults.append(f"{port} is not on the east edge below the keep-out")
        if re.match(r"p(clk|resetn|addr|sel|enable|write|wdata|strb|rdata|ready|slverr)|scan_", port) and edge != "south":
            faults.append(f"{port} is not on the south edge")
    counts = defaultdict(int)
    for port in ports:
        pin = design.pins.get(port)
        if pin and pin.shapes:
            counts[pin_edge(pin.shapes[0][1], die)] += 1
    report.result("pins", faults, f"{len(ports)} ports: " + ", ".join(f"{counts[edge]} {edge}" for edge in pin_order.EDGES))


def pin_faces(macro, orient):
    """Faces of a placed macro that carry signal pins."""
    width, height = data.placed_size(orient, macro.width, macro.height)
    faces = set()
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, rect in pin.shapes:
            x0, y0, x1, y1 = data.transform_rect(orient, macro.width, macro.height, rect)
            if x0 <= TOLERANCE:
                faces.add("west")
            if y0 <= TOLERANCE:
                faces.add("south")
            if x1 >= width - TOLERANCE:
                faces.add("east")
            if y1 >= height - TOLERANCE:
                faces.add("north")
    return faces


def channel_width(box, face, obstacles, core):
    """Free distance from one face of a box to the core's edge or the nearest obstacle in front of it."""
    x0, y0, x1, y1 = box
    if face == "west":
        limit = x0 - core[0]
        for o in obstacles:
            if o[2] <= x0 + TOLERANCE and o[1] < y1 and y0 < o[3]:
                limit = min(limit, x0 - o[2])
    elif face == "east":
        limit = core[2] - x1
        for o in obstacles:
            if o[0] >= x1 - TOLERANCE and o[1] < y1 and y0 < o[3]:
                limit = min(limit, o[0] - x1)
    elif face == "south":
        limit = y0 - core[1]
        for o in obstacles:
            if o[3] <= y0 + TOLERANCE and o[0] < x1 and x0 < o[2]:
                limit = min(limit, y0 - o[3])
    else:
        limit = core[3] - y1
        for o in obstacles:
            if o[1] >= y1 - TOLERANCE and o[0] < x1 and x0 < o[2]:
                limit = min(limit, o[1] - y1)
    return limit


def check_macros(report, design, settings, geometry, sram_boxes):
    faults = []
    sram = MACROS[settings["SRAM_MASTER"]]
    core = geometry.core
    pitch, offset = settings["SRAM_TOP_PITCH"], settings["SRAM_TOP_OFFSET"]
    components = {c.name: c for c in design.components.values() if c.master == sram.name}
    if len(components) != 8:
        faults.append(f"{len(components)} SRAM macros, not 8")
    history = {}
    widths = []
    for name, component in components.items():
        box = sram_boxes[name]
        if component.status not in ("FIXED", "COVER"):
            faults.append(f"{name} is {component.status}, not fixed")
        if not inside(box, core):
            faults.append(f"{name} lies outside the core")
        top_phase = (box[3] - offset) % pitch
        if min(top_phase, pitch - top_phase) > TOLERANCE:
            faults.append(f"{name}'s top edge {box[3]:g} um is not {offset} um above a multiple of {pitch} um")
        history_match = re.search(settings["HISTORY_PATTERN"], name)
        if history_match:
            history[int(history_match.group(1))] = box
            if component.orient not in TURNED or component.orient != settings["HISTORY_ORIENT"]:
                faults.append(f"{name} is {component.orient}, not turned by 90 degrees ({settings['HISTORY_ORIENT']})")
            if core[3] - box[3] > settings["MACRO_CHANNEL"] + pitch:
                faults.append(f"{name} is not along the north edge")
            if box[2] > geometry.keepout[0]:
                faults.append(f"{name} is not west of the keep-out")
        elif re.search(settings["BIN_PATTERN"], name):
            if component.orient not in UPRIGHT or component.orient != settings["BIN_ORIENT"]:
                faults.append(f"{name} is {component.orient}, not {settings['BIN_ORIENT']}")
            if box[1] - core[1] > settings["MACRO_CHANNEL"] + pitch:
                faults.append(f"{name} is not along the south edge")
        else:
            faults.append(f"{name} belongs to neither macro row")
        obstacles = [other for other_name, other in sram_boxes.items() if other_name != name] + [geometry.keepout]
        for face in sorted(pin_faces(sram, component.orient)):
            width = channel_width(box, face, obstacles, core)
            widths.append(width)
            if width < settings["MACRO_CHANNEL"] - TOLERANCE:
                faults.append(f"{name}'s {face} face has pins and a channel of {width:.1f} um")
        for other_name, other in sram_boxes.items():
            if other_name < name and data.overlaps(box, other):
                faults.append(f"{name} overlaps {other_name}")
    if sorted(history) != list(range(len(history))) or any(
            history[index][2] > history[index + 1][0] for index in range(len(history) - 1)):
        faults.append("the history macros are not in index order from west to east")
    for row in design.rows:
        box_of_row = row_box(row)
        if box_of_row[2] - box_of_row[0] < settings["ROW_MIN_WIDTH"] - TOLERANCE:
            faults.append(f"row {row[0]} is {box_of_row[2] - box_of_row[0]:.2f} um long, under {settings['ROW_MIN_WIDTH']} um")
        if any(data.overlaps(box_of_row, box) for box in sram_boxes.values()):
            faults.append(f"row {row[0]} runs under a macro")
    report.result("macros", faults, f"{len(components)} macros, history row {settings['HISTORY_ORIENT']}, bin row "
                  f"{settings['BIN_ORIENT']}, narrowest channel on a pin face {min(widths, default=0):.1f} um")


def connectivity(design):
    pins = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            pins[(instance, pin)] = net
    return pins


def driver_of(net, design, directions):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                return ("PIN", pin)
            continue
        component = design.components.get(instance)
        if component and directions.get((component.master, pin)) == "OUTPUT":
            return (instance, pin)
    return None


def clock_domain(instance, clock_pin, design, pins, directions, mux_pattern):
    net = pins.get((instance, clock_pin))
    for _ in range(100):
        if net is None:
            return None
        driver = driver_of(net, design, directions)
        if driver is None or driver[0] == "PIN":
            return None
        if fnmatch.fnmatch(driver[0], mux_pattern):
            return driver[0].rsplit(".", 1)[0]
        master = design.components[driver[0]].master
        step = next((pin for pin in ("CLK", "A") if (master, pin) in directions), None)
        if step is None:
            return None
        net = pins.get((driver[0], step))
    return None


def repeater(master):
    """'buffer' or 'inverter' for a one-input cell that repeats its input, else None."""
    pins = {name for name, pin in MACROS[master].pins.items() if pin.use not in ("POWER", "GROUND")} if master in MACROS else set()
    # In this library every cell with A and X alone is a buffer or a delay, every one with A and Y an inverter.
    if pins == {"A", "X"}:
        return "buffer"
    if pins == {"A", "Y"}:
        return "inverter"
    return None


def follow_buffers(net, design, pins, directions, limit=100000):
    """Nets that carry a net's value through buffers and pairs of inverters."""
    reached = []
    frontier = [(net, 0)]
    seen = set()
    while frontier and len(seen) < limit:
        current, inverted = frontier.pop()
        if current is None or (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        if not inverted:
            reached.append(current)
        for instance, pin in design.nets.get(current, []):
            component = design.components.get(instance)
            if component is None or pin != "A":
                continue
            kind = repeater(component.master)
            if kind == "buffer":
                frontier.append((pins.get((instance, "X")), inverted))
            elif kind == "inverter":
                frontier.append((pins.get((instance, "Y")), 1 - inverted))
    return reached


def check_scan(report, design, settings, chains_path):
    faults = []
    directions = {(name, pin_name): pin.direction for name, macro in MACROS.items() for pin_name, pin in macro.pins.items()}
    pins = connectivity(design)
    scan_flops = {c.name for c in design.components.values() if (c.master, "SCD") in directions}
    plain_flops = [c.name for c in design.components.values()
                   if re.search(r"__e?df[a-z]+_\d+$", c.master)]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")

    # Spare flops stay out of the chains, but only while they are idle: every input on a tie cell, no output loaded.
    # A spare that an ECO has put to use is held to the chains like any other flop.
    spares = set()
    for name in sorted(scan_flops):
        if not name.startswith(settings["SPARE_PREFIX"]):
            continue
        master = design.components[name].master
        busy = []
        for pin, view in sorted(MACROS[master].pins.items()):
            net = pins.get((name, pin))
            if view.direction == "INPUT" and view.use not in ("POWER", "GROUND"):
                driver = driver_of(net, design, directions) if net else None
                if driver is None or driver[0] == "PIN" or design.components[driver[0]].master != settings["TIE_CELL"]:
                    busy.append(f"{pin} is not tied")
            elif view.direction == "OUTPUT" and net is not None and len(design.nets.get(net, [])) > 1:
                busy.append(f"{pin} has a load")
        if busy:
            faults.append(f"spare {name} is not idle: {', '.join(busy)}")
        else:
            spares.add(name)
    scan_flops -= spares

    chains = defaultdict(list)
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            number, position, kind, instance = line.split()
            chains[int(number)].append((int(position), kind, instance))
    if sorted(chains) != list(range(settings["SCAN_CHAINS"])):
        faults.append(f"{len(chains)} chains, not {settings['SCAN_CHAINS']}")
    lengths = {number: sum(1 for _, kind, _ in chain if kind == "flop") for number, chain in chains.items()}
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")

    seen = defaultdict(int)
    hops = lockups = 0
    mux = settings["CLOCK_MUX_PATTERN"]
    for number, chain in sorted(chains.items()):
        chain.sort()
        net = pins.get(("PIN", f"scan_in[{number}]"))
        previous_domain = None
        previous_flop = None
        flops_only = [instance for _, kind, instance in chain if kind == "flop"]
        for index, (_, kind, instance) in enumerate(chain):
            component = design.components.get(instance)
            if component is None:
                faults.append(f"chain {number}: {instance} is not in the layout")
                net = None
                continue
            data_pin = "SCD" if kind == "flop" else "D"
            if net is None or pins.get((instance, data_pin)) not in follow_buffers(net, design, pins, directions):
                faults.append(f"chain {number}: {instance}/{data_pin} is not driven by the chain's previous cell")
            if kind == "flop":
                seen[instance] += 1
                domain = clock_domain(instance, "CLK", design, pins, directions, mux)
                if domain is None:
                    faults.append(f"chain {number}: {instance} reaches no clock mux")
                if previous_domain is not None and domain != previous_domain:
                    hops += 1
                    if chain[index - 1][1] != "lockup":
                        faults.append(f"chain {number}: no lockup latch between {previous_domain} and {domain} "
                                      f"before {instance}")
                    # A lockup latch is transparent in the functional mode, unlike a scan flop's data mux.
                    if fnmatch.fnmatch(previous_flop, settings["SCAN_FIRST_STAGE_PATTERN"]):
                        faults.append(f"chain {number}: a synchronizer's first stage, {previous_flop}, "
                                      f"feeds the hop to {domain}")
                previous_domain = domain
                previous_flop = instance
            else:
                lockups += 1
                if component.master != settings["SCAN_LOCKUP_CELL"]:
                    faults.append(f"chain {number}: lockup {instance} is a {component.master}")
            net = pins.get((instance, "Q"))
        if flops_only and fnmatch.fnmatch(flops_only[-1], settings["SCAN_FIRST_STAGE_PATTERN"]):
            faults.append(f"chain {number} ends on a synchronizer's first stage, {flops_only[-1]}")
        if net is None or not any(("PIN", f"scan_out[{number}]") in design.nets.get(reached, [])
                                  for reached in follow_buffers(net, design, pins, directions)):
            faults.append(f"chain {number} does not reach scan_out[{number}]")

    missing = sorted(scan_flops - set(seen))
    repeated = sorted(name for name, count in seen.items() if count > 1)
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    if repeated:
        faults.append(f"{len(repeated)} flops are in more than one chain, such as {repeated[0]}")

    # scan_en reaches every scan flop through a buffer tree within its fanout
    tree = follow_buffers(pins.get(("PIN", "scan_en")), design, pins, directions, limit=100000)
    fanout = settings["SCAN_ENABLE_FANOUT"]
    widest = max((len(design.nets.get(net, [])) - 1 for net in tree), default=0)
    reached = {instance for net in tree for instance, pin in design.nets.get(net, []) if pin == "SCE"}
    if scan_flops - reached:
        faults.append(f"{len(scan_flops - reached)} scan flops get scan_en by no buffer tree")
    if widest > fanout:
        faults.append(f"a scan_en net has {widest} loads, over {fanout}")
    report.result("scan", faults, f"{len(seen)} flops in {len(chains)} chains of "
                  f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}, {hops} domain hops, "
                  f"{lockups} lockup latches, scan_en on {len(tree) - 1} buffers with at most {widest} loads a net"
                  + (f", {len(spares)} idle spare flops left out" if spares else ""))


def check_layers(report, design, settings):
    faults = []
    routing = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    if routing != [SPEC_SIGNAL_LAYERS[0], SPEC_SIGNAL_LAYERS[-1]]:
        faults.append(f"the flow routes signals on {routing[0]}-{routing[1]}, not met1-met4")
    grid = set(settings["GRID_LAYERS"])
    if grid - RAIL_LAYERS != SPEC_GRID_LAYERS:
        faults.append(f"the flow's grid layers are {sorted(grid)}, not met4 and met5 with met1 rails")
    # Straps and rails are held to their layers; the via stacks between them leave small patches on met2 and met3.
    strap_layers = defaultdict(int)
    for net, layer, rect, shape in design.special_shapes:
        if shape in ("STRIPE", "RING") and not layer.startswith("via:"):
            strap_layers[layer] += 1
            if layer not in SPEC_GRID_LAYERS:
                faults.append(f"{net} has a strap on {layer}")
        elif shape == "FOLLOWPIN" and layer not in RAIL_LAYERS:
            faults.append(f"{net} has a rail on {layer}")
    for layer in SPEC_GRID_LAYERS:
        if not strap_layers[layer]:
            faults.append(f"the grid has no {layer} straps")
    for net, layer, rect in design.wires:
        if layer not in SPEC_SIGNAL_LAYERS and not layer.startswith("via:"):
            faults.append(f"signal net {net} is routed on {layer}")
    report.result("layers", faults, f"signals on {routing[0]}-{routing[1]}, straps on "
                  + ", ".join(f"{layer} ({strap_layers[layer]})" for layer in sorted(strap_layers)))


MACROS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--order", required=True, help="pin order file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = data.read_settings(*args.settings)
    MACROS.update(data.read_lef(*args.lef))
    design = data.read_def(args.def_file)
    geometry = data.outline(settings)
    ports, _ = data.read_netlist(args.netlist, "pcmp")
    sram_boxes = {c.name: macro_box(c, MACROS[c.master]) for c in design.components.values()
                  if c.master == settings["SRAM_MASTER"]}

    report = Report()
    check_outline(report, design, settings, geometry)
    check_utilization(report, design, settings, geometry, MACROS, args.netlist)
    check_keepout(report, design, settings, geometry)
    check_pins(report, design, settings, geometry, ports, args.order, sram_boxes)
    check_macros(report, design, settings, geometry, sram_boxes)
    check_scan(report, design, settings, args.chains)
    check_layers(report, design, settings)
    if report.failures:
        print(f"check_floorplan: {report.failures} of 7 checks failed")
        sys.exit(1)
    print("check_floorplan: all 7 checks passed")


if __name__ == "__main__":
    main()
