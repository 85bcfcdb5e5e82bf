#!/usr/bin/env python3
"""Hand-off constraints of one mode and corner, from the router's writing of the constraints of the routed block."""

import argparse
import csv
import os
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
PORT_DELAYS = ("set_input_delay", "set_output_delay")
DERATED_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


def commands(text):
    """Commands of a Tcl file with the comment lines just above each, continuation lines joined."""
    found = []
    comments = []
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and stripped.startswith("#"):
            comments.append(stripped.lstrip("#").strip())
            continue
        if not pending and not stripped:
            comments = []
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        found.append((pending + stripped, comments))
        pending = ""
        comments = []
    if pending:
        raise ValueError("the file ends inside a continued line")
    return found


def reason_of(comments):
    return " ".join(comments).strip()


# annotate: each exception of the source takes its comment along as -comment, which the writer keeps

def comment_block(lines, index, step):
    """Comment lines next to line index, above (step -1) or below (step 1), in file order."""
    block = []
    index += step
    while 0 <= index < len(lines) and lines[index].strip().startswith("#"):
        block.append(lines[index].strip().lstrip("#").strip())
        index += step
    return block if step > 0 else block[::-1]


def without_label(block):
    """A comment block less a group label such as "# Resets" at its head, which is no reason."""
    if len(block) > 1 and "." not in block[0] and len(block[0].split()) <= 5:
        return block[1:]
    return block


def exception_reason(lines, index):
    """The comment right above an exception, or above the variable that it takes, or right after it."""
    above = comment_block(lines, index, -1)
    if not above and index > 0 and re.match(r"set \w+ ", lines[index - 1].strip()):
        above = comment_block(lines, index - 1, -1)
    return reason_of(without_label(above or comment_block(lines, index, 1)))


def annotate(source, out):
    with open(source) as handle:
        lines = handle.read().splitlines()
    written = []
    missing = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        name = stripped.split()[0] if stripped else ""
        if name in EXCEPTIONS:
            if stripped.endswith("\\"):
                raise ValueError(f"{source}:{number}: an exception continued over several lines")
            reason = exception_reason(lines, number - 1)
            if not reason:
                missing.append(f"{source}:{number}")
            line = line.rstrip() + " -comment {" + reason.replace("{", "(").replace("}", ")") + "}"
        written.append(line)
    if missing:
        raise ValueError("exceptions without a reason next to them: " + ", ".join(missing))
    with open(out, "w") as handle:
        handle.write("\n".join(written) + "\n")


# assemble

def read_arrivals(path):
    """{(clock, pin): (early, late)} of the reference pins that the written constraints name."""
    arrivals = {}
    with open(path) as handle:
        for row in csv.reader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            if row and row[0] != "clock":
                arrivals[(row[0], row[1])] = (float(row[2]), float(row[3]))
    return arrivals


def option(command, name):
    match = re.search(rf"{name} \[get_\w+ \{{([^}}]*)\}}\]", command)
    return match.group(1) if match else None


def resolve(command, arrivals, resolved):
    """A port delay against a reference pin becomes one against the clock, with that pin's arrival added."""
    pin = option(command, "-reference_pin")
    if pin is None:
        return command
    clock = option(command, "-clock")
    if (clock, pin) not in arrivals:
        raise ValueError(f"no arrival of {clock} at the reference pin {pin}")
    early, late = arrivals[(clock, pin)]
    words = command.split()
    value = float(words[1])
    is_max = "-max" in words
    # An input is launched by the late edge in a setup check and the early one in a hold check. An output's
    # external register captures on the other one.
    if words[0] == "set_input_delay":
        latency = late if is_max else early
    else:
        latency = -(early if is_max else late)
    resolved.setdefault(clock, (early, late))
    command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
    return f"{words[0]} {value + latency:.4f} " + command.split(None, 2)[2]


def merge_port_delays(lines):
    """Runs of port delays, loads or drivers that differ only in their port become one command over all those ports."""
    merged = []
    for line in lines:
        match = re.fullmatch(r"((?:set_input_delay|set_output_delay|set_load|set_driving_cell) .*) \[get_ports \{([^}]*)\}\]",
                             line)
        if match and merged and isinstance(merged[-1], list) and merged[-1][0] == match.group(1):
            merged[-1][1].append(match.group(2))
        elif match:
            merged.append([match.group(1), [match.group(2)]])
        else:
            merged.append(line)
    return [f"{item[0]} [get_ports {{{' '.join(item[1])}}}]" if isinstance(item, list) else item for item in merged]


def assemble(written, source, arrivals_path, mode, corner, out):
    with open(written) as handle:
        found = commands(handle.read())
    with open(source) as handle:
        source_commands = commands(handle.read())
    arrivals = read_arrivals(arrivals_path)

    # reasons of the case analysis, by port
    case_reasons = {}
    for command, comments in source_commands:
        if command.split()[0] == "set_case_analysis":
            port = re.search(r"get_ports \{?([\w*]+(?:\[\d+\])?)\}?\]", command)
            reason = reason_of(without_label(comments))
            if not port or not reason:
                raise ValueError(f"{source}: case analysis without a port or a reason: {command}")
            case_reasons[port.group(1)] = reason

    resolved = {}
    body = []
    for command, _ in found:
        name = command.split()[0]
        if name in PORT_DELAYS:
            body.append(resolve(command, arrivals, resolved))
            continue
        if name in EXCEPTIONS:
            match = re.search(r" -comment \{([^}]*)\}", command)
            if not match or not match.group(1).strip():
                raise ValueError(f"{written}: an exception without its reason: {command[:120]}")
            body.append(f"# {match.group(1).strip()}")
            body.append(command.replace(match.group(0), ""))
            continue
        if name == "set_case_analysis":
            port = re.search(r"\[get_ports \{([^}]*)\}\]", command).group(1)
            if port not in case_reasons:
                raise ValueError(f"{source}: no reason for the case analysis on {port}")
            body.append(f"# {case_reasons[port]}")
            body.append(command)
            continue
        if name == "set_timing_derate" and "get_lib_cells" in command:
            # any library that holds the macro, so that a parent's own copy of its view matches too
            command = re.sub(r"\[get_lib_cells \{[^}]*/(\w+)\}\]", r"[get_lib_cells */\1]", command)
            if DERATED_MACRO in command:
                body.append("# the SRAM has a typical view only, so it gets twice the derate of the cells")
        body.append(command)
    for name in ("create_clock", "set_driving_cell", "set_load"):
        if not any(line.startswith(name + " ") for line in body):
            raise ValueError(f"{written}: no {name}")

    header = [
        f"# pcmp hand-off constraints, {mode} mode, {corner}",
        f"# Generated by scripts/handoff_sdc.py (make views) from the constraints of {os.path.basename(source)} as the",
        "# router read them on the routed block with its built clock trees, and wrote them back. Port budgets that",
        "# count from the mean clock arrival at the registers are resolved to numbers for this corner:",
    ]
    for clock, (early, late) in sorted(resolved.items()):
        header.append(f"#   {clock}: early {early:.4f} ns, late {late:.4f} ns")
    header.append("# Not for editing: make views writes it again.")
    header.append("")
    header.append("current_design pcmp")
    lines = []
    for line in merge_port_delays(body):
        if line.startswith("current_design"):
            continue
        lines.append(line)

    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        section = None
        for line in lines:
            name = line.split()[0]
            group = ("Clocks" if name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock")
                     else "Port budgets" if name in PORT_DELAYS
                     else None)
            if group and group != section:
                handle.write(f"\n# {group}\n")
                section = group
            elif group is None and section in ("Clocks", "Port budgets"):
                handle.write("\n# Exceptions, drivers and loads, case analysis, derates and limits\n")
                section = "rest"
            handle.write(line + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("annotate", help="copy of a mode's constraints with each exception's reason as -comment")
    step.add_argument("--sdc", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("assemble", help="the hand-off constraints from the router's written constraints")
    step.add_argument("--written", required=True)
    step.add_argument("--source", required=True)
    step.add_argument("--arrivals", required=True)
    step.add_argument("--mode", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "annotate":
            annotate(args.sdc, args.out)
        else:
            count = assemble(args.written, args.source, args.arrivals, args.mode, args.corner, args.out)
            print(f"{args.out}: {count} commands")
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_sdc: {error}")


if __name__ == "__main__":
    main()
