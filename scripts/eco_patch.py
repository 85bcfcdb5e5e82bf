#!/usr/bin/env python3
"""pcmp functional ECO: the fan-in cones of the changed and new registers and clock gates, taken from the patched
netlist, and the edit that brings them into the routed database."""

import argparse
import fnmatch
import random
import re
import sys
from collections import Counter, defaultdict

SCAN_FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$")
CLONE = re.compile(r"^(.*)_clone_[0-9]+$")
CONSTANTS = {"1'b0": "0", "1'b1": "1"}


# Liberty: pin directions and roles, bus bits, and the kind of each cell

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.enable_pins = set()
        self.test_pins = set()
        self.functions = {}
        self.buses = {}
        self.kind = "logic"

    @property
    def base(self):
        """The function's name without the drive strength, nand2_1 and nand2_4 alike."""
        return re.sub(r"_[0-9]+$", "", self.name)

    def polarity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        if function == self.inputs[0]:
            return 0
        if function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
            return 1
        return None


def read_liberty(paths, macro_paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in list(paths) + list(macro_paths):
        stack = []
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                        if path in macro_paths:
                            cell.kind = "macro"
                    elif cell and kind in ("pin", "bus") and stack[-2] in ("cell", "bus"):
                        bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
                        if bits:
                            high, low = int(bits.group(2)), int(bits.group(3))
                            step = -1 if high >= low else 1
                            cell.buses[bits.group(1)] = [f"{bits.group(1)}[{index}]"
                                                         for index in range(high, low + step, step)]
                        elif kind == "pin" and stack[-2] == "cell":
                            pin = name
                        elif kind == "bus":
                            pin = name
                    elif cell and kind in ("ff", "ff_bank") and cell.kind == "logic":
                        cell.kind = "flop"
                    elif cell and kind in ("latch", "latch_bank") and cell.kind == "logic":
                        cell.kind = "latch"
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    closed = stack.pop() if stack else None
                    if closed in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    if closed == "cell":
                        cell = None
                    continue
                found = attribute.match(line)
                if not found or cell is None:
                    continue
                key, value = found.groups()
                if key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif pin and len(stack) == 3:
                    if key == "direction":
                        names = cell.buses.get(pin, [pin])
                        if value == "input":
                            cell.inputs.extend(names)
                        elif value == "output":
                            cell.outputs.extend(names)
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.enable_pins.add(pin)
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.test_pins.add(pin)
                    elif key == "function":
                        cell.functions[pin] = value
    for cell in cells.values():
        if cell.kind == "logic" and not cell.inputs and cell.outputs:
            cell.kind = "tie"
    return cells


# Verilog netlists as written by synthesis and by the layout tool: one flat module of cells

def odb_name(token):
    """The database's spelling of a Verilog name: an escaped name keeps its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)
        vectors = {}
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                sys.exit(f"eco_patch: {path}: '{expected}' expected, '{token}' found")
            return token

        def bits(base, first, last):
            step = -1 if first >= last else 1
            return [f"{base}[{index}]" for index in range(first, last + step, step)]

        def expression():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets.extend(expression())
                    if take() == "}":
                        return nets
            if token in CONSTANTS:
                return [f"<{CONSTANTS[token]}>"]
            if re.fullmatch(r"\d+'.*", token):
                sys.exit(f"eco_patch: {path}: constant {token} wider than one bit")
            name = odb_name(token)
            if tokens[position] == "[":
                take("[")
                first = int(take())
                if tokens[position] == ":":
                    take(":")
                    last = int(take())
                    take("]")
                    return bits(name, first, last)
                take("]")
                return [f"{name}[{first}]"]
            if name in vectors:
                return bits(name, *vectors[name])
            return [name]

        take("module")
        take()
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    first = int(take())
                    take(":")
                    last = int(take())
                    take("]")
                    width = (first, last)
                while True:
                    name = odb_name(take())
                    if width:
                        vectors[name] = width
                    if token != "wire":
                        for bit in (bits(name, *width) if width else [name]):
                            self.ports[bit] = token
                            if token == "input":
                                self.drivers[bit] = ("port", bit)
                            else:
                                self.loads[bit].append(("port", bit))
                    if take() == ";":
                        break
                continue
            if token == "assign":
                sys.exit(f"eco_patch: {path}: assign statements are not read")
            master = token
            name = odb_name(take())
            if master not in cells:
                sys.exit(f"eco_patch: {path}: {name} is of {master}, which no Liberty file describes")
            cell = cells[master]
            pins = {}
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = expression() if tokens[position] != ")" else []
                take(")")
                names = cell.buses.get(pin, [pin])
                if nets and len(nets) != len(names):
                    sys.exit(f"eco_patch: {path}: {name}.{pin} takes {len(names)} bits, given {len(nets)}")
                for bit, net in zip(names, nets):
                    pins[bit] = net
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        sys.exit(f"eco_patch: {path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))

    def cell(self, cells, name):
        return cells[self.instances[name][0]]

    def root(self, cells, net):
        """The driver of a net past buffers and pairs of inverters: (instance or 'port', pin, inverted)."""
        inverted = 0
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return (driver or ("undriven", net)) + (inverted,)
            master, pins = self.instances[driver[0]]
            polarity = cells[master].polarity()
            if polarity is None:
                return driver + (inverted,)
            inverted ^= polarity
            net = pins[cells[master].inputs[0]]
        sys.exit(f"eco_patch: {self.path}: a loop of buffers at {net}")


# Next state of every register on random values, for finding the changed registers

PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


def compile_function(text):
    expression = text.replace("!", " ~").replace("+", "|").replace("*", "&")
    if "'" in expression or re.search(r"\)\s*\(|\w\s+\w", expression):
        sys.exit(f"eco_patch: the Liberty function '{text}' is not read")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    return eval("lambda value: (" + expression + ") & MASK", {"MASK": MASK})


def leaf_value(key):
    return random.Random(key).getrandbits(PATTERNS)


def leaf_key(netlist, cells, net):
    """The name under which a net is a free input of the logic (registers, gates, macros, ports, constants), or
    None where a logic cell drives it. An inverted output reads as the inverse of its register's own."""
    if net.startswith("<"):
        return net
    driver = netlist.drivers.get(net)
    if driver is None:
        return "<0>"
    if driver[0] == "port":
        return "port " + driver[1]
    cell = cells[netlist.instances[driver[0]][0]]
    if cell.kind == "tie":
        return "<1>" if cell.functions.get(driver[1], "").strip("() ") == "1" else "<0>"
    if cell.kind != "logic":
        pin = driver[1]
        return f"~pin {driver[0]} {pin[:-2]}" if pin.endswith("_N") else f"pin {driver[0]} {pin}"
    return None


def evaluate(netlist, cells, nets, value_of, functions, values=None):
    """Values of the given nets and of all logic behind them, from value_of at the free inputs."""
    values = {} if values is None else values
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = leaf_key(netlist, cells, net)
            if key is not None:
                if key.startswith("<"):
                    values[net] = MASK if key == "<1>" else 0
                elif key.startswith("~"):
                    values[net] = ~value_of(key[1:]) & MASK
                else:
                    values[net] = value_of(key)
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            master, pins = netlist.instances[name]
            cell = cells[master]
            waiting = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in functions:
                functions[master, pin] = compile_function(cell.functions[pin])
            values[net] = functions[master, pin]({p: values.get(pins.get(p), 0) for p in cell.inputs})
            stack.pop()
    return values


def simulate(netlist, cells):
    """Values of every net on the same random patterns at registers, gates, macros and ports."""
    return evaluate(netlist, cells, list(netlist.loads), leaf_value, {})


def support(netlist, cells, net, memo):
    """The free inputs that a net depends on through logic."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(netlist, cells, current)
        if key is not None:
            memo[current] = frozenset() if key.startswith("<") else frozenset([key.lstrip("~")])
            stack.pop()
            continue
        master, pins = netlist.instances[netlist.drivers[current][0]]
        inputs = [pins[p] for p in cells[master].inputs if p in pins]
        waiting = [n for n in inputs if n not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        memo[current] = frozenset().union(*(memo[n] for n in inputs))
        stack.pop()
    return memo[net]


def depth(netlist, cells, net, memo):
    """Logic levels from the free inputs to a net, buffers not counted."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if leaf_key(netlist, cells, current) is not None:
            memo[current] = 0
            stack.pop()
            continue
        master, pins = netlist.instances[netlist.drivers[current][0]]
        inputs = [pins[p] for p in cells[master].inputs if p in pins]
        waiting = [n for n in inputs if n not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        memo[current] = max((memo[n] for n in inputs), default=0) + (cells[master].polarity() != 0)
        stack.pop()
    return memo[net]


def truth_table(index):
    """Values of the index-th input over every pattern of PROOF_INPUTS inputs, repeated over all patterns."""
    half = 1 << index
    unit = ((1 << half) - 1) << half
    return unit * (MASK // ((1 << (2 * half)) - 1))


PROOF_INPUTS = 15
REUSE_LEVELS = 6


def next_state(netlist, cells, values, name):
    master, pins = netlist.instances[name]
    cell = cells[master]
    return tuple((pin, values.get(pins.get(pin), 0)) for pin in sorted(cell.inputs)
                 if pin not in cell.clock_pins and pin not in cell.test_pins and not pin.startswith("SC"))


# The edit

def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]\\$:/<>-]+", text) and "{" not in text and "}" not in text:
        return "{" + text + "}" if re.search(r"[\[\]\\$]", text) else text
    sys.exit(f"eco_patch: the name {text} cannot be written as one Tcl word")


def resolve_names(patterns, netlist, cells, registers_tsv):
    """Registers and gates of the patched netlist named by a list: instance names, output nets, the source names
    of the synthesis record, buses by their name alone, and * as a wildcard."""
    plain = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master].kind not in ("flop", "latch", "gate"):
            continue
        keys = [name] + [pins[pin] for pin in cells[master].outputs if pin in pins]
        for key in keys:
            plain.setdefault(key.replace("\\", ""), set()).add(name)
    for source, instance in registers_tsv.items():
        plain.setdefault(source, set()).update(plain.get(instance, set()))
    found, unmatched = set(), []
    for pattern in patterns:
        hits = set()
        for key, names in plain.items():
            if key == pattern or fnmatch.fnmatchcase(key, pattern) or re.sub(r"\[\d+\]$", "", key) == pattern:
                hits |= names
        if not hits:
            unmatched.append(pattern)
        found |= hits
    return found, unmatched


def read_register_record(path):
    record = {}
    if not path:
        return record
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# generated") or not line.strip():
                continue
            fields = line.rstrip("\n").lstrip("# ").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            if row.get("fate") == "kept":
                record[row["source"]] = row["instance"]
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--changed", help="list of the changed and new registers and gates, one name a line")
    parser.add_argument("--registers", help="the patched synthesis' register record (TSV), for source names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--no-reuse", dest="reuse", action="store_false",
                        help="bring every cone in whole, cut only at registers, gates, macros, ports and constants")
    parser.add_argument("--tcl", required=True, help="edit to write, as Tcl lists for the import stage")
    parser.add_argument("--cones", required=True, help="cone of every register, to write (TSV)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty, args.macro_liberty)
    patched = Netlist(args.patched, cells)
    database = Netlist(args.database, cells)

    def kind(netlist, name):
        return netlist.cell(cells, name).kind

    def owner(name):
        """The patched netlist's name for a database cell: a gate's clones belong to the gate."""
        clone = CLONE.match(name)
        return clone.group(1) if clone and clone.group(1) in patched.instances else name

    sequential = [name for name in patched.instances if kind(patched, name) in ("flop", "latch", "gate")]
    macros = [name for name in patched.instances if kind(patched, name) == "macro"]
    database_sequential = {owner(name) for name in database.instances
                           if kind(database, name) in ("flop", "gate") or kind(database, name) == "macro"}
    new = sorted(name for name in sequential + macros if name not in database.instances)
    gone = sorted(name for name in database_sequential if name not in patched.instances)
    faults = []
    if gone:
        faults.append(f"{len(gone)} registers, gates or macros of the database are not in the patched netlist, "
                      f"such as {', '.join(gone[:5])}")
    if any(kind(patched, name) in ("macro", "latch") for name in new):
        faults.append("new macros or latches: " + ", ".join(n for n in new if kind(patched, n) in ("macro", "latch")))

    # changed registers as listed
    listed = set()
    if args.changed:
        # A plain list of names, or lines of a state (new, changed, gone, sampled), a name and a reason
        patterns = []
        with open(args.changed) as handle:
            for line in handle:
                words = line.split("\t") if "\t" in line else line.split()
                words = [word.strip() for word in words]
                if not words or not words[0] or line.startswith("#"):
                    continue
                if words[0] in ("new", "changed", "gone", "sampled") and len(words) > 1:
                    if words[0] == "gone":
                        faults.append(f"the list has {words[1]} gone from the patched netlist")
                    if words[0] in ("new", "changed"):
                        patterns.append(words[1])
                else:
                    patterns.append(words[0])
        listed, unmatched = resolve_names(patterns, patched, cells, read_register_record(args.registers))
        if unmatched:
            faults.append("names of the list that match no register or gate: " + ", ".join(unmatched))
    # Registers and gates whose next state differs from the database's on random values are brought in whether
    # listed or not. A change that shows only on rare values can escape this, and the equivalence check finds it.
    patched_values = simulate(patched, cells)
    database_values = simulate(database, cells)
    differing = set()
    for name in sequential:
        if name in new or name not in database.instances:
            continue
        if next_state(patched, cells, patched_values, name) != next_state(database, cells, database_values, name):
            differing.add(name)
    if not args.changed:
        print(f"eco_patch: no list of changed registers; {len(differing)} differ from the database on random values")
    else:
        unlisted = sorted(differing - listed)
        if unlisted:
            print(f"eco_patch: {len(unlisted)} registers differ from the database on random values but are not "
                  f"listed, such as {', '.join(unlisted[:8])}; they are brought in too")
        quiet = sorted(listed - differing - set(new))
        if quiet:
            print(f"eco_patch: {len(quiet)} listed registers equal the database's on random values, such as "
                  f"{', '.join(quiet[:8])}")
    changed = sorted((listed | differing) - set(new))
    unlisted_new = sorted(set(new) - listed) if args.changed else []
    if unlisted_new:
        print(f"eco_patch: {len(unlisted_new)} new registers or gates are not listed, such as {', '.join(unlisted_new[:5])}")
    if faults:
        sys.exit("eco_patch: " + "\neco_patch: ".join(faults))

    targets = changed + [name for name in new if kind(patched, name) in ("flop", "gate")]
    new_set = set(new)

    # pins whose drivers come from the patched netlist
    def data_pins(name):
        cell = patched.cell(cells, name)
        if cell.kind == "gate":
            return sorted(cell.enable_pins)
        return [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in cell.test_pins]

    def leaf_of(net):
        """How the database reaches a net that the patched netlist drives from outside every cone."""
        driver = patched.drivers.get(net)
        if net.startswith("<"):
            return ("constant", net[1])
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[0], driver[1])

    copies = defaultdict(list)
    for name in sorted(database.instances):
        copies[owner(name)].append(name)

    # Logic that the database already holds is taken from it: a cone stops at a net whose values equal those of a
    # database net on the random patterns, driven by a cell other than a buffer where one is, and then only where
    # both read the same few inputs and agree on every pattern of them. Nets that a new register reaches are never
    # cut. Random values alone once took a reset for a write strobe that it met only on one address.
    existing = {}
    tainted = set()
    stack = [pins[pin] for name in new for pin in patched.cell(cells, name).outputs
             for pins in [patched.instances[name][1]] if pin in pins]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load, load_pin in patched.loads.get(net, []):
            if load != "port" and kind(patched, load) == "logic":
                load_master, load_pins = patched.instances[load]
                stack.extend(load_pins[p] for p in cells[load_master].outputs if p in load_pins)
    if args.reuse:
        for prefer_buffers in (False, True):
            for name, (master, pins) in database.instances.items():
                cell = cells[master]
                if cell.kind in ("tie", "gate") or (cell.polarity() is not None) != prefer_buffers:
                    continue
                if cell.kind == "latch" or "dly" in master or name.startswith("hold"):
                    continue
                for pin in cell.outputs:
                    net = pins.get(pin)
                    value = database_values.get(net)
                    if net is None or value in (None, 0, MASK):
                        continue
                    existing.setdefault(value, []).append((name, pin))
    patched_support, database_support = {}, {}
    patched_depth, database_depth = {}, {}
    functions = {}

    def proven(net, candidate):
        """Whether a database net equals a patched net on every pattern of their common inputs: they must read
        the same inputs, few enough to try them all, through a few levels of logic at most. The database's cells
        keep their sizes in the ECO, so deeper old logic (such as FIFO A's Gray count, decoded bit by bit) would
        lengthen the new paths behind it, where a copy can be sized."""
        other = database.instances[candidate[0]][1][candidate[1]]
        if depth(database, cells, other, database_depth) > min(REUSE_LEVELS, depth(patched, cells, net, patched_depth) + 1):
            return False
        inputs = support(patched, cells, net, patched_support)
        if inputs != support(database, cells, other, database_support) or len(inputs) > PROOF_INPUTS:
            return False
        table = {key: truth_table(index) for index, key in enumerate(sorted(inputs))}
        value_of = table.__getitem__
        return (evaluate(patched, cells, [net], value_of, functions)[net]
                == evaluate(database, cells, [other], value_of, functions)[other])

    def reuse_of(net):
        for candidate in existing.get(patched_values.get(net), []):
            if proven(net, candidate):
                return candidate
        return None

    reused = set()

    cone_cells = set()
    cone_of = {}
    inputs_of = {}
    leaves = {}
    rewires = []
    unchanged_pins = 0
    for name in targets:
        master, pins = patched.instances[name]
        own = set()
        own_inputs = set()
        for pin in data_pins(name):
            net = pins.get(pin)
            if net is None:
                continue
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = patched.drivers.get(current)
                found = reuse_of(current) if current not in tainted and driver is not None and driver[0] != "port" \
                    and kind(patched, driver[0]) == "logic" else None
                if found and driver is not None and driver[0] != "port" and kind(patched, driver[0]) == "logic":
                    leaves[current] = ("pin",) + found
                    own_inputs.add(current)
                    reused.add(current)
                elif driver is not None and driver[0] != "port" and kind(patched, driver[0]) in ("logic", "tie"):
                    own.add(driver[0])
                    driver_master, driver_pins = patched.instances[driver[0]]
                    stack.extend(driver_pins[p] for p in cells[driver_master].inputs if p in driver_pins)
                else:
                    leaves[current] = leaf_of(current)
                    own_inputs.add(current)

            # A changed register's pin whose driver is the same signal in both keeps its wire.
            if name not in new_set and net in leaves:
                leaf = leaves[net]
                wanted = {"pin": lambda: (leaf[1], leaf[2], 0), "port": lambda: ("port", leaf[1], 0)}.get(
                    leaf[0], lambda: None)()
                same = True
                for clone in copies[name]:
                    current = database.instances[clone][1].get(pin)
                    if current is None or wanted is None or database.root(cells, current) != wanted:
                        same = False
                if same:
                    unchanged_pins += 1
                    continue
            for clone in copies.get(name) or [name]:
                rewires.append((clone, pin, net))
        cone_of[name] = own
        inputs_of[name] = len(own_inputs)
        cone_cells |= own

    # every cell that a new register or gate drives must lie in a cone
    for name in new:
        master, pins = patched.instances[name]
        for pin in patched.cell(cells, name).outputs:
            for load, load_pin in patched.loads.get(pins.get(pin), []):
                if load == "port":
                    faults.append(f"{name} drives the port {load_pin}")
                elif load not in cone_cells and load not in targets:
                    faults.append(f"{name} drives {load}.{load_pin}, which lies in no cone of the list")
    if faults:
        sys.exit("eco_patch: " + "\neco_patch: ".join(sorted(set(faults))[:40]))

    # names in the database
    def short(name):
        return name.lstrip("_").replace("\\", "")

    cell_names = {name: f"{args.prefix}_{short(name)}" for name in cone_cells}
    taken = set(database.instances)
    database_nets = set(database.drivers) | set(database.loads)
    for name, new_name in cell_names.items():
        if new_name in taken:
            sys.exit(f"eco_patch: the new cell name {new_name} is taken in the database")
    net_names = {}
    for name in cone_cells:
        master, pins = patched.instances[name]
        for pin in cells[master].outputs:
            if pin in pins:
                net_names[pins[pin]] = f"{args.prefix}_net_{short(pins[pin])}"
    for name in new:
        master, pins = patched.instances[name]
        for pin in cells[master].outputs:
            if pin in pins:
                net = pins[pin]
                net_names[net] = net if net not in database_nets and net not in database.instances else \
                    f"{args.prefix}_net_{short(net)}"
    for net, name in net_names.items():
        if net not in new_set and name in database_nets and not name.startswith(args.prefix):
            sys.exit(f"eco_patch: the new net name {name} is taken in the database")

    # checks of the inputs against the database's netlist
    missing = []
    inputs = {}
    for net, leaf in sorted(leaves.items()):
        if net in net_names:
            continue
        if leaf[0] == "pin" and leaf[1] in new_set:
            continue
        if leaf[0] == "port" and leaf[1] not in database.ports:
            missing.append(f"port {leaf[1]}")
        elif leaf[0] == "pin" and leaf[1] not in database.instances:
            missing.append(f"instance {leaf[1]} (for {leaf[2]})")
        elif leaf[0] == "pin" and leaf[2] not in database.cell(cells, leaf[1]).outputs:
            missing.append(f"pin {leaf[1]}/{leaf[2]}")
        inputs[net] = leaf
    if missing:
        sys.exit("eco_patch: cone inputs missing in the database:\n  " + "\n  ".join(missing))

    # clocks of the new registers and gates
    clocks = []
    for name in new:
        master, pins = patched.instances[name]
        cell = cells[master]
        for pin in sorted(cell.clock_pins):
            if pin not in pins:
                continue
            driver = patched.root(cells, pins[pin])
            if driver[2]:
                sys.exit(f"eco_patch: the clock of {name} is inverted, which the stage does not build")
            if driver[0] != "port" and kind(patched, driver[0]) == "gate":
                clocks.append((name, pin, "gate", driver[0], ""))
            elif driver[0] == "port" or kind(patched, driver[0]) == "logic":
                clocks.append((name, pin, "tree", driver[0], driver[1]))
            else:
                sys.exit(f"eco_patch: the clock of {name} comes from {driver[0]}/{driver[1]}")

    # the edit
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_patch.py from {args.patched} and {args.database}\n")
        handle.write(f"set eco_prefix {args.prefix}\n")
        handle.write("\n# cone inputs: patched net, then port NAME or pin INSTANCE PIN or constant VALUE\n")
        handle.write("set eco_inputs {\n")
        for net, leaf in sorted(inputs.items()):
            handle.write("    {" + " ".join(tcl_word(word) for word in (net,) + leaf) + "}\n")
        handle.write("}\n")
        handle.write("\n# new nets: patched net, database name\n")
        handle.write("set eco_nets {\n")
        for net, name in sorted(net_names.items()):
            handle.write(f"    {{{tcl_word(net)} {tcl_word(name)}}}\n")
        handle.write("}\n")
        handle.write("\n# new cells: database name, master, role, patched name\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone_cells):
            master = patched.instances[name][0]
            role = "tie" if cells[master].kind == "tie" else "cone"
            handle.write(f"    {{{tcl_word(cell_names[name])} {master} {role} {tcl_word(name)}}}\n")
        for name in new:
            master = patched.instances[name][0]
            if cells[master].kind == "flop":
                scan = SCAN_FLOP.match(master)
                scan_master = None
                if scan:
                    prefix, flavour, drive = scan.groups()
                    for strength in (drive, "1", "2", "4"):
                        if f"{prefix}s{flavour}_{strength}" in cells:
                            scan_master = f"{prefix}s{flavour}_{strength}"
                            break
                if scan_master is None:
                    sys.exit(f"eco_patch: {name} ({master}) has no scan flop of its kind")
                handle.write(f"    {{{tcl_word(name)} {scan_master} register {tcl_word(name)}}}\n")
            else:
                handle.write(f"    {{{tcl_word(name)} {master} gate {tcl_word(name)}}}\n")
        handle.write("}\n")
        handle.write("\n# pins of the new cells: cell, pin, patched net\n")
        handle.write("set eco_pins {\n")
        for name in sorted(cone_cells) + [n for n in new]:
            master, pins = patched.instances[name]
            cell = cells[master]
            database_name = cell_names.get(name, name)
            for pin in cell.inputs + cell.outputs:
                if pin not in pins or pin in cell.clock_pins or pin in cell.test_pins:
                    continue
                if name in new_set and pin in cell.inputs and pin in data_pins(name):
                    continue
                net = pins[pin]
                if pin in cell.outputs and net not in net_names:
                    continue
                handle.write(f"    {{{tcl_word(database_name)} {pin} {tcl_word(net)}}}\n")
        for name, pin, net in rewires:
            if name in new_set:
                handle.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("\n# data pins of existing registers and gates (all clones of a gate) that the cones now drive\n")
        handle.write("set eco_rewires {\n")
        for name, pin, net in rewires:
            if name not in new_set:
                handle.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("\n# clocks of the new registers and gates: cell, pin, gate NAME or tree ROOT PIN\n")
        handle.write("set eco_clocks {\n")
        for name, pin, source, root, root_pin in clocks:
            words = [name, pin, source, root] + ([root_pin] if root_pin else [])
            handle.write("    {" + " ".join(tcl_word(word) for word in words) + "}\n")
        handle.write("}\n")
        handle.write("\n# registers and gates whose cones are brought in: name, changed or new, cells of its own cone\n")
        handle.write("set eco_targets {\n")
        for name in targets:
            handle.write(f"    {{{tcl_word(name)} {'new' if name in new_set else 'changed'} {len(cone_of[name])}}}\n")
        handle.write("}\n")

    with open(args.cones, "w") as handle:
        handle.write("register\tstate\tkind\tcone_cells\tinputs\n")
        for name in targets:
            handle.write(f"{name.replace(chr(92), '')}\t{'new' if name in new_set else 'changed'}\t"
                         f"{kind(patched, name)}\t{len(cone_of[name])}\t{inputs_of[name]}\n")

    kinds = Counter(kind(patched, name) for name in new)
    print(f"eco_patch: {len(changed)} changed and {len(new)} new registers and gates "
          f"({', '.join(f'{count} {name}' for name, count in sorted(kinds.items()))}), "
          f"{len(cone_cells)} cone cells, {len(inputs)} inputs from the database ({len(reused)} of them logic that it "
          f"holds), {len(rewires)} pins rewired, {unchanged_pins} pins kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
