#!/usr/bin/env python3
"""Equivalence of a pcmp netlist with its RTL, by gatesyn's reference and eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CELL_LIB = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# Scan is compared in the functional mode: the enable held off, the chain outputs left out.
SCAN_OUTPUTS = ["scan_out"]
HELD = {"scan_en": 0}
SCAN_CLOCK = "scan_clk"

# Kinds of findings where an x of the reference may need golden_x: dont_care
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def drop_outputs(text, names):
    """Turn output ports of the netlist's top into plain wires."""
    for name in names:
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        ports = [port.strip() for port in match.group(2).split(",")]
        if name not in ports:
            sys.exit(f"eqcheck job: the netlist has no port {name}")
        ports.remove(name)
        text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]
        declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(r"wire \1" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck job: no output declaration of {name}")
    return text


def bypass_lockups(text):
    """Replace each scan lockup latch by a buffer.

    A lockup latch only passes a chain from one clock domain to the next, and its output reaches only
    scan data pins and scan_out, which the held scan_en and the dropped outputs take out of the
    comparison. The RTL has no such latch, so eqcheck would find it unpaired.
    """
    cell = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+\s+(scan_lockup_\w+)\s*\((.*?)\);", re.S)

    def buffer(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2).strip(), re.S))
        if set(pins) != {"D", "Q", "GATE_N"}:
            sys.exit(f"eqcheck job: lockup {match.group(1)} has pins {sorted(pins)}")
        # an escaped name ends at white space, so keep one after each
        return f"sky130_fd_sc_hd__buf_1 {match.group(1)} (.A({pins['D']} ), .X({pins['Q']} ));"

    return cell.subn(buffer, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--job", required=True, help="job folder, below build/eq")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--stages", help="gatesyn's stages of the same synthesis, as hints")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="7200")
    parser.add_argument("--design", default="design.json",
                        help="design description; its file paths are relative to the project root")
    parser.add_argument("--unit", help="one unit alone, with its own clock inputs, in place of the design's top")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="a clock gate of the netlist may stand for an enable of the RTL, for a release that gates "
                             "registers that the reference loads through an enable")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="dont_care lets an x of the RTL match any value; it needs free registers (mode replace)")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.unit:
        # A unit reads its own file and the packages, and takes the modules below it from rtl/.
        top = args.unit
        sources = [name for name in design["files"] if name.endswith("_pkg.sv")]
        sources += [f"rtl/{top}.sv", "-y", "rtl", "+libext+.sv"]
        scan_outputs = []
    else:
        top = design["top"]
        sources = design["files"]
        scan_outputs = SCAN_OUTPUTS
        clocks = [clock["port"] for clock in design.get("clocks") or []]
        if SCAN_CLOCK not in clocks:
            clocks.append(SCAN_CLOCK)

    # eqcheck refuses links and inputs beside the job file
    job = os.path.realpath(args.job)
    inputs = os.path.join(job, "in")
    shutil.rmtree(job, ignore_errors=True)
    os.makedirs(inputs)

    cell_lib = os.path.join(os.environ["PDK_ROOT"], CELL_LIB)
    for source, name in ((cell_lib, "cells.lib"), (args.sram_lib, "sram.lib")):
        shutil.copyfile(source, os.path.join(inputs, name))
    libraries = ["in/cells.lib", "in/sram.lib"]

    with open(args.netlist) as handle:
        netlist = drop_outputs(handle.read(), scan_outputs)
    netlist, lockups = bypass_lockups(netlist)
    print(f"eqcheck job: {lockups} scan lockup latches compared as buffers")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    reference = [
        "gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "ref.found"), "--threads", args.threads,
    ]
    for library in libraries:
        reference += ["--lib", os.path.join(job, library)]
    for port in scan_outputs:
        reference += ["--remove-port", port]
    for folder in design.get("inc") or []:
        reference += ["-I", folder]
    for define in design.get("defines") or []:
        reference += ["-D", define]
    reference += sources
    subprocess.run(reference, check=True)

    if args.unit:
        # A unit's clock inputs go by their names (clk, wr_clk, rd_clk, pclk, core_clk).
        with open(os.path.join(inputs, "ref.v")) as handle:
            text = handle.read()
        ports = re.findall(r"\binput\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", text)
        clocks = [port for port in ports if "clk" in port]
        held = {name: value for name, value in HELD.items() if name in ports}
    else:
        held = HELD

    kinds = set()
    with open(os.path.join(inputs, "ref.found")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                kinds.add(line.split()[0])
    # The strict job is the default: registers paired, and the netlist agreeing with the RTL whatever an x of
    # the RTL holds. An x behind a choice that never selects it passes so; one that is reached makes the proof
    # fail, and only then is the looser job worth a look.
    print(f"eqcheck job: reference findings {sorted(kinds)}; golden_x {args.golden_x}")
    if kinds & LOOSE_FINDINGS and args.golden_x == "free":
        print(f"eqcheck job: the reference holds {sorted(kinds & LOOSE_FINDINGS)}; see in/ref.found if the proof fails")

    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {listed(libraries)}",
        f"clock: {listed(clocks)}",
        "control_rule: off",
        # The clock tree stage splits clock gates into copies amid their registers; each copy takes the gate's own
        # clock, enable and test enable, and its latch is taken to power up like the gate's.
        "cloned_gates: allow",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.gates_as_enables:
        lines.append("clock_gates: as_enables")
    if args.golden_x == "dont_care":
        lines.append("mode: replace")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    with open(os.path.join(job, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job)
    print(f"eqcheck job: exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not passed'})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
