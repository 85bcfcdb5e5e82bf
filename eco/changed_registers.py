#!/usr/bin/env python3
"""Registers and clock gates whose next state or enable differs between two synthesized netlists.

python3 eco/changed_registers.py --liberty CELLS.lib --liberty SRAM.lib OLD.v OLD_REGISTERS.tsv NEW.v NEW_REGISTERS.tsv

Every register and clock gate of both netlists is paired by name. The data, clear and preset pins of each
register and the enable pins of each clock gate are evaluated in both netlists on the same random values
of their leaves (registers paired by name, inputs, macro outputs), and a register is changed when any
pin differs in any pattern or when its clock comes from another gate. A difference is certain. Where
the two cones of a pin read at most EXHAUSTIVE_LEAVES leaves, they are also compared on every value of
those leaves, which proves the agreement; a larger cone that agrees is agreed on random values alone.
"""

import argparse
import concurrent.futures
import random
import re
import subprocess
import sys
import zlib

PATTERNS = 1 << 15
MASK = (1 << PATTERNS) - 1

# A pin whose two cones are small enough (leaves, and gates times patterns) is evaluated on every pattern
EXHAUSTIVE_LEAVES = 26
EXHAUSTIVE_WORK = 1 << 35

DATA_PINS = ("D",)
CONTROL_PINS = ("RESET_B", "SET_B")
GATE_PINS = ("GATE", "SCE")


def read_liberty(paths):
    """Output functions of every cell, and the cells that hold state."""
    functions = {}
    stateful = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            at = match.end() - 1
            for at in range(match.end() - 1, len(text)):
                if text[at] == "{":
                    depth += 1
                elif text[at] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.end():at]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) or "sram" in name:
                stateful.add(name)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", rest)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, stateful


def to_python(function):
    """A Liberty function as a Python expression on bit patterns."""
    return compile(parse(function, PYTHON), function, "eval")


PYTHON = {"not": "(MASK ^ {})", "xor": "({} ^ {})", "and": "({} & {})", "or": "({} | {})",
          "one": "MASK", "zero": "0", "pin": "v['{}']"}
SMT = {"not": "(not {})", "xor": "(xor {} {})", "and": "(and {} {})", "or": "(or {} {})",
       "one": "true", "zero": "false", "pin": "{{{}}}"}


def parse(function, form):
    """A Liberty function in the given form, by Liberty's precedence: ' and !, then ^, then & (or * or
    a space), then | (or +)."""
    tokens = re.findall(r"\w+|[!&|^*+()']", function)
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take()
        if token == "!":
            return form["not"].format(primary())
        if token == "(":
            result = either()
            take()
        elif token == "1":
            result = form["one"]
        elif token == "0":
            result = form["zero"]
        else:
            result = form["pin"].format(token)
        while peek() == "'":
            take()
            result = form["not"].format(result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = form["xor"].format(result, primary())
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = form["and"].format(result, exclusive())
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = form["or"].format(result, both())
        return result

    return either()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, flags=re.S | re.M):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", body))
        cells[name.lstrip("\\").strip()] = (kind, {pin: net.replace("\\", "").strip() for pin, net in pins.items()})
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+?)\s*;", text):
        assigns[left.replace("\\", "").strip()] = right.replace("\\", "").strip()
    return cells, assigns


def read_registers(path):
    by_instance = {}
    header = None
    for line in open(path):
        if line.startswith("# generated") or not line.strip():
            continue
        fields = line.rstrip("\n").lstrip("# ").split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        if row.get("fate") == "kept":
            by_instance[row["instance"]] = row["source"]
    return by_instance


class Netlist:
    def __init__(self, path, registers_path, functions, stateful):
        self.cells, self.assigns = read_netlist(path)
        self.functions = functions
        self.stateful = stateful
        self.sources = read_registers(registers_path)
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in functions.get(kind, {}) or (kind in stateful and pin in ("Q", "Q_N", "GCLK")) \
                        or (kind not in functions and pin.startswith("dout")):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.compiled = {}

    def register_name(self, instance):
        return self.sources.get(instance, instance)

    def leaf(self, key):
        seed = zlib.crc32(key.encode())
        return random.Random(seed).getrandbits(PATTERNS)

    def leaf_key(self, net):
        """The name under which a leaf net is shared by both netlists, or None for a logic cell's output."""
        if net in self.driver:
            name, pin = self.driver[net]
            kind, _ = self.cells[name]
            if kind in self.stateful or kind not in self.functions:
                return f"{self.register_name(name)}/{pin}"
            return None
        return "port:" + net

    def cone(self, net):
        """Leaf keys of the cone of a net, and its number of logic cells."""
        leaves = set()
        cells = 0
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            seen.add(current)
            if current in self.assigns:
                stack.append(self.assigns[current])
                continue
            key = self.leaf_key(current)
            if key is not None:
                leaves.add(key)
                continue
            name, _ = self.driver[current]
            kind, pins = self.cells[name]
            cells += 1
            stack.extend(pins[pin] for pin in pins if pin not in self.functions[kind])
        return leaves, cells

    def evaluate(self, net, assignment, mask):
        """The net on given values of its leaves (Q_N as the complement of its register's Q)."""
        values = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key.endswith("/Q_N"):
                    values[current] = mask ^ assignment[key[:-2]]
                else:
                    values[current] = assignment[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            inputs = [input_pin for input_pin in pins if input_pin not in self.functions[kind]]
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (kind, pin)
            if key not in self.compiled:
                self.compiled[key] = to_python(self.functions[kind][pin])
            local = {input_pin: values[pins[input_pin]] for input_pin in inputs}
            values[current] = eval(self.compiled[key], {"MASK": mask}, {"v": local}) & mask
            stack.pop()
        return values[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                self.values[current] = self.leaf("port:" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            if kind in self.stateful or kind not in self.functions:
                if pin == "Q_N":
                    self.values[current] = MASK ^ self.leaf("reg:" + self.register_name(name))
                elif pin == "Q":
                    self.values[current] = self.leaf("reg:" + self.register_name(name))
                else:
                    self.values[current] = self.leaf(f"cell:{name}/{pin}")
                stack.pop()
                continue
            inputs = [input_pin for input_pin, net_in in pins.items() if input_pin not in self.functions[kind]]
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (kind, pin)
            if key not in self.compiled:
                self.compiled[key] = to_python(self.functions[kind][pin])
            values = {input_pin: self.values[pins[input_pin]] for input_pin in inputs}
            self.values[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.values[net]

    def clock_source(self, net):
        """The clock gate, port or register that drives a clock pin, through buffers and inverters."""
        seen = 0
        while net in self.driver or net in self.assigns:
            if net in self.assigns:
                net = self.assigns[net]
                continue
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            if kind in self.stateful or kind not in self.functions:
                return self.register_name(name)
            inputs = [input_pin for input_pin in pins if input_pin not in self.functions[kind]]
            if len(inputs) != 1:
                return f"{kind}:{name}"
            net = pins[inputs[0]]
            seen += 1
        return "port:" + net


def smt_cone(netlist, prefix, net, defined, out):
    """Definitions of a net's cone in SMT-LIB, leaves declared once under their shared keys."""
    stack = [net]
    while stack:
        current = stack[-1]
        symbol = netlist_symbol(netlist, prefix, current)
        if symbol in defined:
            stack.pop()
            continue
        if current in netlist.assigns:
            source = netlist.assigns[current]
            source_symbol = netlist_symbol(netlist, prefix, source)
            if source_symbol not in defined:
                stack.append(source)
                continue
            out.append(f"(define-fun {symbol} () Bool {source_symbol})")
            defined.add(symbol)
            stack.pop()
            continue
        key = netlist.leaf_key(current) if current not in CONSTANTS else None
        if current in CONSTANTS:
            defined.add(symbol)
            stack.pop()
            continue
        if key is not None:
            base = key[:-2] + "/Q" if key.endswith("/Q_N") else key
            leaf = "|leaf:" + base + "|"
            if leaf not in defined:
                out.append(f"(declare-const {leaf} Bool)")
                defined.add(leaf)
            out.append(f"(define-fun {symbol} () Bool {'(not ' + leaf + ')' if key.endswith('/Q_N') else leaf})")
            defined.add(symbol)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        kind, pins = netlist.cells[name]
        inputs = [input_pin for input_pin in pins if input_pin not in netlist.functions[kind]]
        missing = [pins[input_pin] for input_pin in inputs
                   if netlist_symbol(netlist, prefix, pins[input_pin]) not in defined]
        if missing:
            stack.extend(missing)
            continue
        body = parse(netlist.functions[kind][pin], SMT)
        body = body.format(**{input_pin: netlist_symbol(netlist, prefix, pins[input_pin]) for input_pin in inputs})
        out.append(f"(define-fun {symbol} () Bool {body})")
        defined.add(symbol)
        stack.pop()


CONSTANTS = {"1'b0": "false", "1'h0": "false", "1'b1": "true", "1'h1": "true"}


def netlist_symbol(netlist, prefix, net):
    if net in CONSTANTS:
        return CONSTANTS[net]
    return "|" + prefix + ":" + net.replace("|", "_") + "|"


def prove(old, new, pairs, seconds):
    """Each pair of nets proved equal by z3: {index: 'unsat' | 'sat' | 'unknown'}."""
    out = ["(set-logic QF_UF)", f"(set-option :timeout {int(seconds * 1000)})"]
    defined = set()
    for index, (old_net, new_net) in enumerate(pairs):
        smt_cone(old, "old", old_net, defined, out)
        smt_cone(new, "new", new_net, defined, out)
        out.append("(push 1)")
        out.append(f"(assert (not (= {netlist_symbol(old, 'old', old_net)} {netlist_symbol(new, 'new', new_net)})))")
        out.append("(check-sat)")
        out.append("(pop 1)")
    result = subprocess.run(["z3", "-in"], input="\n".join(out) + "\n", capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        sys.exit(f"changed_registers.py: z3 gave {len(answers)} answers for {len(pairs)} points: {result.stdout[-500:]}"
                 f"{result.stderr[-500:]}")
    return answers


def points(netlist):
    """Compare points by register or gate: {name: {pin: net}}, and each one's clock."""
    found = {}
    clocks = {}
    for name, (kind, pins) in netlist.cells.items():
        if kind not in netlist.stateful or "sram" in kind:
            continue
        wanted = GATE_PINS if "GCLK" in netlist.functions.get(kind, {}) or "dlclkp" in kind else DATA_PINS + CONTROL_PINS
        key = netlist.register_name(name)
        found[key] = {pin: pins[pin] for pin in wanted if pin in pins}
        clock = pins.get("CLK") or pins.get("GATE_N")
        if clock:
            clocks[key] = netlist.clock_source(clock)
    return found, clocks


def exhaustive(old, old_net, new, new_net):
    """True when both nets agree on every value of their leaves, None when they read too many."""
    old_leaves, old_cells = old.cone(old_net)
    new_leaves, new_cells = new.cone(new_net)
    keys = sorted({key[:-2] + "/Q" if key.endswith("/Q_N") else key for key in old_leaves | new_leaves})
    if len(keys) > EXHAUSTIVE_LEAVES or (old_cells + new_cells) << len(keys) > EXHAUSTIVE_WORK:
        return None
    width = 1 << len(keys)
    mask = (1 << width) - 1
    assignment = {}
    for index, key in enumerate(keys):
        block = 1 << index
        word = ((1 << block) - 1) << block
        length = 2 * block
        while length < width:
            word |= word << length
            length *= 2
        assignment[key] = word & mask
    return old.evaluate(old_net, assignment, mask) == new.evaluate(new_net, assignment, mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("old")
    parser.add_argument("old_registers")
    parser.add_argument("new")
    parser.add_argument("new_registers")
    parser.add_argument("--batch", type=int, default=200, help="pins a solver run takes")
    parser.add_argument("--seconds", type=float, default=5, help="solver time for each pin; 0 leaves the solver out")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
    arguments = parser.parse_args()

    functions, stateful = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, arguments.old_registers, functions, stateful)
    new = Netlist(arguments.new, arguments.new_registers, functions, stateful)
    old_points, old_clocks = points(old)
    new_points, new_clocks = points(new)

    lines = []
    for name in sorted(set(new_points) - set(old_points)):
        lines.append(f"new\t{name}\tnew register or clock gate")
    for name in sorted(set(old_points) - set(new_points)):
        lines.append(f"gone\t{name}\tonly in the old netlist")

    # Random patterns, then every pattern where the cones are small
    reasons = {}
    open_pins = []
    for name in sorted(set(old_points) & set(new_points)):
        found = reasons.setdefault(name, [])
        for pin in sorted(set(old_points[name]) | set(new_points[name])):
            if pin not in old_points[name] or pin not in new_points[name]:
                found.append(f"{pin} pin in one netlist only")
                continue
            old_value = old.value(old_points[name][pin])
            new_value = new.value(new_points[name][pin])
            if old_value != new_value:
                found.append(f"{pin} differs in {bin(old_value ^ new_value).count('1')} of {PATTERNS} random patterns")
                continue
            agreed = exhaustive(old, old_points[name][pin], new, new_points[name][pin])
            if agreed is False:
                found.append(f"{pin} differs on some value of its leaves")
            elif agreed is None:
                open_pins.append((name, pin))
        if old_clocks.get(name) != new_clocks.get(name):
            found.append(f"clock from {new_clocks.get(name)}, was {old_clocks.get(name)}")

    # The larger cones by the solver, in batches side by side
    unproved = set()
    batches = [open_pins[at:at + arguments.batch] for at in range(0, len(open_pins), arguments.batch)]
    if arguments.seconds <= 0:
        batches = []
        unproved = {name for name, _ in open_pins}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(
            lambda batch: prove(old, new, [(old_points[name][pin], new_points[name][pin]) for name, pin in batch],
                                arguments.seconds), batches))
    for batch, answers in zip(batches, results):
        for (name, pin), answer in zip(batch, answers):
            if answer == "sat":
                reasons[name].append(f"{pin} differs (solver)")
            elif answer == "unknown":
                unproved.add(name)

    counts = {"changed": 0, "unchanged": 0, "unproved": 0}
    for name in sorted(reasons):
        if reasons[name]:
            counts["changed"] += 1
            lines.append(f"changed\t{name}\t{'; '.join(reasons[name])}")
        elif name in unproved:
            counts["unproved"] += 1
            lines.append(f"unproved\t{name}\tagreed on {PATTERNS} random patterns, not proved")
        else:
            counts["unchanged"] += 1
    header = [
        f"# Registers and clock gates of {arguments.new} whose next state or enable differs from {arguments.old},",
        "# or that are new, paired by name. Each data, clear and preset pin of a register and each enable pin of a",
        f"# clock gate is evaluated in both netlists on {PATTERNS} random values of the leaves of its cones, then on",
        "# every value of those leaves where the cones are small, and by the solver where they are not. A register",
        "# is also changed when its clock comes from another gate. A line 'unproved' agreed on the random values",
        "# alone. Written by eco/changed_registers.py.",
        "# kind\tregister or clock gate\twhy",
    ]
    sys.stdout.write("".join(line + "\n" for line in header + lines))
    print(f"changed_registers.py: {len(old_points)} registers and clock gates before, {len(new_points)} after; "
          f"{len(set(new_points) - set(old_points))} new, {len(set(old_points) - set(new_points))} gone, "
          f"{counts['changed']} changed, {counts['unchanged']} proved unchanged ({len(batches and open_pins)} pins by the solver), "
          f"{counts['unproved']} unproved", file=sys.stderr)
    return 1 if counts["unproved"] else 0


if __name__ == "__main__":
    sys.exit(main())
