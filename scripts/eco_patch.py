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


# Patches at the changed registers
# A changed register whose new next state differs from the old one only inside a few cubes of the free inputs
# keeps its old cone: a multiplexer in front of it selects, inside each cube, the patched cone as it reduces there
# (the cube's inputs held constant, constant and unobservable pins tied off, pass-through cells bypassed).

PATCH_MIN_PATTERNS = 64
PATCH_SPLIT_PATTERNS = 4
MUX = ("sky130_fd_sc_hd__mux2_1", "A0", "A1", "S", "X")
INVERTER = ("sky130_fd_sc_hd__inv_1", "A", "Y")
TIE = ("sky130_fd_sc_hd__conb_1", "HI", "LO")
AND_CELLS = {2: "sky130_fd_sc_hd__and2_1", 3: "sky130_fd_sc_hd__and3_1", 4: "sky130_fd_sc_hd__and4_1"}
NOR_CELLS = {2: "sky130_fd_sc_hd__nor2_1", 3: "sky130_fd_sc_hd__nor3_1", 4: "sky130_fd_sc_hd__nor4_1"}
GATE_PINS = ("A", "B", "C", "D")


def popcount(value):
    return bin(value).count("1")


def check_value(key):
    """A second, independent set of random patterns at the free inputs, for checking a patch."""
    return random.Random(key + "/check").getrandbits(PATTERNS)


def enclosing_cube(mask, keys, value_of):
    """The literals that every pattern of the mask shares: {free input: 0 or 1}."""
    cube = {}
    for key in keys:
        value = value_of(key)
        if mask & value == mask:
            cube[key] = 1
        elif mask & ~value & MASK == mask:
            cube[key] = 0
    return cube


def cube_value(cube, value_of):
    value = MASK
    for key, bit in cube.items():
        value &= value_of(key) if bit else ~value_of(key) & MASK
    return value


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
    parser.add_argument("--no-patch", dest="patch", action="store_false",
                        help="bring the cones of changed registers in whole, with no patch in front of their old cones")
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

    # Patches: for each data pin of a changed register, the cubes, the reduced cones and the cells that they need.
    # A reduced cone is a tree of references: ("const", 0 or 1), ("net", patched net) for logic that the cube does
    # not reach, taken as it is, and ("cell", key) for a cell made here, with its master, pins and output pin.
    def cell_function(master, pin):
        if (master, pin) not in functions:
            functions[master, pin] = compile_function(cells[master].functions[pin])
        return functions[master, pin]

    def plain_cone(net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if leaf_key(patched, cells, current) is not None:
                continue
            name = patched.drivers[current][0]
            found.add(name)
            master, pins = patched.instances[name]
            stack.extend(pins[p] for p in cells[master].inputs if p in pins)
        return found

    def reduce(root, cube, tag, made):
        fixed = {key: MASK if bit else 0 for key, bit in cube.items()}
        values = evaluate(patched, cells, [root], lambda key: fixed.get(key, leaf_value(key)), functions, {})
        keys = set(cube)
        memo = {}

        def ref(net):
            if net in memo:
                return memo[net]
            value = values[net]
            if value in (0, MASK):
                found = ("const", int(value == MASK))
            elif not support(patched, cells, net, patched_support) & keys:
                found = ("net", net)
            else:
                name, out = patched.drivers[net]
                master, pins = patched.instances[name]
                inputs = [p for p in cells[master].inputs if p in pins]
                given = {p: values[pins[p]] for p in inputs}
                function = cell_function(master, out)
                live = [p for p in inputs if function({**given, p: ~given[p] & MASK}) != value]
                same = [p for p in live if given[p] == value]
                opposite = [p for p in live if given[p] == ~value & MASK]
                if same:
                    found = ref(pins[same[0]])
                elif opposite:
                    found = ("cell", f"{net}:{tag}:not")
                    made[found[1]] = (INVERTER[0], {INVERTER[1]: ref(pins[opposite[0]])}, INVERTER[2],
                                      f"{name}_{tag}_not", tag)
                else:
                    found = ("cell", f"{net}:{tag}")
                    made[found[1]] = (master, {p: ref(pins[p]) if p in live else ("const", 0) for p in inputs}, out,
                                      f"{name}_{out.lower()}_{tag}", tag)
            memo[net] = found
            return found

        return ref(root)

    leaf_nets = {}
    for net in patched.drivers:
        key = leaf_key(patched, cells, net)
        if key is not None and not key.startswith(("<", "~")):
            leaf_nets.setdefault(key, net)
    nets_by_value = {}
    for net, value in patched_values.items():
        if net not in tainted:
            nets_by_value.setdefault(value, net)
    cube_tags = {}

    def cube_tag(cube):
        return cube_tags.setdefault(tuple(sorted(cube.items())), f"c{len(cube_tags)}")

    def select(cube, tag, made):
        """A net that is 1 exactly inside the cube: one that the patched netlist has, or a few gates made here."""
        known = nets_by_value.get(cube_value(cube, leaf_value))
        if known is not None:
            return ("net", known)
        if any(key not in leaf_nets for key in cube):
            return None
        terms = []
        for bit, cell_kinds in ((0, NOR_CELLS), (1, AND_CELLS)):
            literals = [("net", leaf_nets[key]) for key, value in sorted(cube.items()) if value == bit]
            for start in range(0, len(literals), 4):
                group = literals[start:start + 4]
                if len(group) == 1 and bit:
                    terms.append(group[0])
                    continue
                key = f"cube:{tag}:{bit}:{start}"
                if len(group) == 1:
                    made[key] = (INVERTER[0], {INVERTER[1]: group[0]}, INVERTER[2], f"cube_{tag}_{bit}_{start}", tag)
                else:
                    made[key] = (cell_kinds[len(group)], dict(zip(GATE_PINS, group)), "Y" if bit == 0 else "X",
                                 f"cube_{tag}_{bit}_{start}", tag)
                terms.append(("cell", key))
        level = 0
        while len(terms) > 1:
            joined = []
            for start in range(0, len(terms), 4):
                group = terms[start:start + 4]
                if len(group) == 1:
                    joined.append(group[0])
                    continue
                key = f"cube:{tag}:and{level}:{start}"
                made[key] = (AND_CELLS[len(group)], dict(zip(GATE_PINS, group)), "X", f"cube_{tag}_and{level}_{start}", tag)
                joined.append(("cell", key))
            terms = joined
            level += 1
        return terms[0]

    def ref_value(found, made, net_value, memo):
        if found[0] == "const":
            return MASK if found[1] else 0
        if found[0] in ("net", "old"):
            return net_value(found)
        if found[1] not in memo:
            master, pins, out = made[found[1]][:3]
            memo[found[1]] = cell_function(master, out)(
                {p: ref_value(q, made, net_value, memo) for p, q in pins.items()})
        return memo[found[1]]

    def widen(cube, net, old):
        """The cube without the literals that it does not need. A cube taken around a few rare patterns can hold a
        literal by chance, so each literal is flipped in turn, with the others held and the rest random: where the
        new and old next states still differ there, the literal goes."""
        cube = dict(cube)
        narrowed = True
        while narrowed:
            narrowed = False
            for key in sorted(cube):
                fixed = {other: MASK if bit else 0 for other, bit in cube.items()}
                fixed[key] = 0 if cube[key] else MASK
                value_of = lambda leaf: fixed.get(leaf, check_value(leaf))
                new_value = evaluate(patched, cells, [net], value_of, functions, {})[net]
                old_value = evaluate(database, cells, [old], value_of, functions, {})[old]
                if new_value != old_value:
                    del cube[key]
                    narrowed = True
                    break
        return cube

    patches = {}
    check_patched, check_database = {}, {}
    for index, name in enumerate(targets):
        if not args.patch or name in new_set or kind(patched, name) not in ("flop", "gate"):
            continue
        master, pins = patched.instances[name]
        for pin in data_pins(name):
            net = pins.get(pin)
            old = {database.instances[clone][1].get(pin) for clone in copies.get(name) or [name]}
            if net is None or len(old) != 1 or None in old:
                continue
            old = old.pop()
            differ = patched_values[net] ^ database_values.get(old, 0)
            if popcount(differ) < PATCH_MIN_PATTERNS:
                continue
            # one cube around every differing pattern, or two, split on one input of the patched cone
            keys = support(patched, cells, net, patched_support) | support(database, cells, old, database_support)
            whole = enclosing_cube(differ, keys, leaf_value)
            covers = [[whole]]
            for key in sorted(support(patched, cells, net, patched_support) - set(whole)):
                cover = []
                for part in (differ & leaf_value(key), differ & ~leaf_value(key) & MASK):
                    if popcount(part) < PATCH_SPLIT_PATTERNS:
                        break
                    cube = enclosing_cube(part, keys, leaf_value)
                    cover.append(widen(cube, net, old) if popcount(part) < PATCH_MIN_PATTERNS else cube)
                if len(cover) == 2:
                    covers.append(cover)

            def build(cover):
                made = {}
                arms = []
                for cube in cover:
                    tag = cube_tag(cube)
                    chosen = select(cube, tag, made)
                    if chosen is None:
                        break
                    arms.append((chosen, reduce(net, cube, tag, made), tag))
                if len(arms) < len(cover):
                    return None
                pulled = set()
                for entry in made.values():
                    for found in entry[1].values():
                        if found[0] == "net":
                            pulled |= plain_cone(found[1])
                for chosen, reduced, tag in arms:
                    for found in (chosen, reduced):
                        if found[0] == "net":
                            pulled |= plain_cone(found[1])
                return arms, made, cover, len(made) + len(arms) + len(pulled)

            # the cheapest cover, its cubes widened where they need to be, and only where it costs under half the
            # whole cone, since the old cone stays beside it
            built = [found for found in map(build, covers) if found is not None]
            if not built:
                continue
            best = min(built, key=lambda found: found[3])
            widened = [widen(cube, net, old) for cube in best[2]]
            if widened != best[2]:
                best = build(widened)
            if best is None or best[3] * 2 > len(plain_cone(net)):
                continue
            arms, made, cover, cost = best
            top = ("old", old)
            for number, (chosen, reduced, tag) in enumerate(reversed(arms)):
                key = f"patch:{index}:{pin}:{number}"
                made[key] = (MUX[0], {MUX[1]: top, MUX[2]: reduced, MUX[3]: chosen}, MUX[4],
                             f"patch_{index}_{pin.lower()}_{number}", tag)
                top = ("cell", key)
            # the patch against the patched cone, on the patterns that found it and on a second set
            sound = True
            for pattern_value, patched_memo, database_memo in ((leaf_value, patched_values, database_values),
                                                              (check_value, check_patched, check_database)):
                def net_value(found):
                    if found[0] == "old":
                        return evaluate(database, cells, [found[1]], pattern_value, functions, database_memo)[found[1]]
                    return evaluate(patched, cells, [found[1]], pattern_value, functions, patched_memo)[found[1]]
                if ref_value(top, made, net_value, {}) != net_value(("net", net)):
                    sound = False
            if not sound:
                print(f"eco_patch: the patch of {name}.{pin} fails on random patterns; its cone is brought in whole")
                continue
            patches[name, pin] = (old, top, made, cover)

    cone_cells = set()
    extra_cells = {}
    old_inputs = {}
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
            roots = [net]
            if (name, pin) in patches:
                old, top, made, cover = patches[name, pin]
                roots = sorted({q[1] for entry in made.values() for q in entry[1].values() if q[0] == "net"})
                extra_cells.update(made)
                own |= {key for key in made}
            stack, seen = list(roots), set()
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

            if (name, pin) in patches:
                old_inputs[f"old:{old}"] = old
                for clone in copies.get(name) or [name]:
                    rewires.append((clone, pin, top[1]))
                continue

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
        cone_cells |= {cell for cell in own if cell not in extra_cells}

    # every cell that a new register or gate drives must lie in a cone, or in one that a patch stands for
    replaced = set()
    for (name, pin) in patches:
        replaced |= plain_cone(patched.instances[name][1][pin])
    for name in new:
        master, pins = patched.instances[name]
        for pin in patched.cell(cells, name).outputs:
            for load, load_pin in patched.loads.get(pins.get(pin), []):
                if load == "port":
                    faults.append(f"{name} drives the port {load_pin}")
                elif load not in cone_cells and load not in targets and load not in replaced:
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

    # cells and nets of the patches, with a tie cell for each cube whose reduced cones hold constants
    extra_names = {}
    constants = defaultdict(set)
    for key, (master, cell_pins, out, label, tag) in extra_cells.items():
        extra_names[key] = f"{args.prefix}_{short(label)}"
        net_names[key] = f"{args.prefix}_net_{short(label)}"
        for found in cell_pins.values():
            if found[0] == "const":
                constants[tag].add(found[1])
    tie_cells = {}
    for tag, bits in sorted(constants.items()):
        tie_cells[tag] = (f"{args.prefix}_tie_{tag}", sorted(bits))
        for bit in bits:
            net_names[f"tie:{tag}:{bit}"] = f"{args.prefix}_net_tie_{tag}_{'hi' if bit else 'lo'}"
    for name in list(extra_names.values()) + [name for name, _ in tie_cells.values()]:
        if name in taken:
            sys.exit(f"eco_patch: the new cell name {name} is taken in the database")

    def pin_key(found, tag):
        if found[0] == "const":
            return f"tie:{tag}:{found[1]}"
        if found[0] == "old":
            return f"old:{found[1]}"
        return found[1]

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
    for key, net in sorted(old_inputs.items()):
        driver = database.drivers.get(net)
        if driver is None:
            missing.append(f"driver of {net}")
        else:
            inputs[key] = ("port", driver[1]) if driver[0] == "port" else ("pin", driver[0], driver[1])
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
        for key, (master, cell_pins, out, label, tag) in sorted(extra_cells.items()):
            handle.write(f"    {{{tcl_word(extra_names[key])} {master} cone {tag}}}\n")
        for tag, (name, bits) in sorted(tie_cells.items()):
            handle.write(f"    {{{tcl_word(name)} {TIE[0]} tie {tag}}}\n")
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
        for key, (master, cell_pins, out, label, tag) in sorted(extra_cells.items()):
            for pin, found in sorted(cell_pins.items()):
                handle.write(f"    {{{tcl_word(extra_names[key])} {pin} {tcl_word(pin_key(found, tag))}}}\n")
            handle.write(f"    {{{tcl_word(extra_names[key])} {out} {tcl_word(key)}}}\n")
        for tag, (name, bits) in sorted(tie_cells.items()):
            for bit in bits:
                handle.write(f"    {{{tcl_word(name)} {TIE[1] if bit else TIE[2]} {tcl_word(f'tie:{tag}:{bit}')}}}\n")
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
          f"holds), {len(rewires)} pins rewired, {unchanged_pins} pins kept, {len(patches)} pins patched with "
          f"{len(extra_cells) + len(tie_cells)} cells in front of their old cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
