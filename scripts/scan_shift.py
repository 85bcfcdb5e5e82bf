#!/usr/bin/env python3
"""Scan shift simulation of a stitched pcmp netlist: every chain of the chain list, in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
RESET_PORTS = ("core_rst_n", "presetn", "adc_a_rst_n", "adc_b_rst_n")
# bits checked at each scan_out beyond the longest chain
MARGIN = 64
HALF_PERIOD_NS = 25


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("flop", "lockup"):
                sys.exit(f"scan_shift: {path}:{number}: unparsed line: {line.rstrip()}")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"scan_shift: {path}:{number}: chain {chain} position {position} out of order")
            members.append((fields[2], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: {path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, members in chains.items():
        if not members or members[0][0] != "flop" or members[-1][0] != "flop":
            sys.exit(f"scan_shift: chain {number} does not begin and end on a flop")
    return chains


def escaped(name):
    return "\\" + name + " "


# planted faults

def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] not in ("swap", "skip") or len(fields) != 3:
                sys.exit(f"scan_shift: {path}:{number}: unparsed fault: {line}")
            faults.append((fields[0], int(fields[1]), int(fields[2])))
    if not faults:
        sys.exit(f"scan_shift: {path} plants no fault")
    return faults


def instance_span(text, name):
    match = re.search(r"^ *sky130_fd_sc_hd__\w+ " + re.escape(escaped(name)) + r" *\(", text, re.M)
    if not match:
        match = re.search(r"^ *sky130_fd_sc_hd__\w+ " + re.escape(name) + r" *\(", text, re.M)
    if not match:
        sys.exit(f"scan_shift: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", text[start:end], re.S)
    if not match:
        sys.exit(f"scan_shift: instance {name} has no pin {pin}")
    return match.group(1)


def set_pin_net(text, name, pin, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\." + pin + r"\((.*?)\)", lambda match: f".{pin}({net})", text[start:end], count=1, flags=re.S)
    return text[:start] + block + text[end:]


def flop_members(chains, number):
    return [name for kind, name in chains[number] if kind == "flop"]


def plant(text, chains, faults):
    """Each fault rewires the scan inputs of one chain, which the list then no longer describes."""
    touched = []
    for kind, number, index in faults:
        members = chains[number]
        positions = [position for position, (member_kind, _) in enumerate(members) if member_kind == "flop"]
        if not 0 < index < len(positions) - 2:
            sys.exit(f"scan_shift: fault at flop {index} of chain {number}, which holds {len(positions)}")
        if positions[index + 2] - positions[index] != 2:
            sys.exit(f"scan_shift: fault at flop {index} of chain {number} next to a lockup latch")
        first, second, after = (members[positions[index + step]][1] for step in range(3))
        first_in = pin_net(text, first, "SCD")
        if kind == "swap":
            # scan input -> second -> first -> after; buffers on the old links do not matter to the shift
            text = set_pin_net(text, second, "SCD", first_in)
            text = set_pin_net(text, first, "SCD", pin_net(text, second, "Q"))
            text = set_pin_net(text, after, "SCD", pin_net(text, first, "Q"))
        else:
            # the second flop takes the first one's scan input, so the first drops out of the chain
            text = set_pin_net(text, second, "SCD", first_in)
        touched.append(number)
        print(f"scan_shift: planted {kind} at flop {index} of chain {number} ({first}, {second})")
    return text, sorted(set(touched))


def rename_clashes(text):
    """Instances renamed apart from nets of the same name, which Verilator refuses."""
    nets = set(re.findall(r"^ *wire (?:\[[^]]*\] *)?(\S+);", text, re.M))
    clashes = []

    def rename(match):
        if match.group(2) in nets:
            clashes.append(match.group(2))
            return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
        return match.group(0)

    text = re.sub(r"^( *sky130_\w+ )([A-Za-z_][A-Za-z0-9_$]*)( +\()", rename, text, flags=re.M)
    return text, clashes


# bench

def write_bench(path, chains, cycles):
    lengths = [len(flop_members(chains, number)) for number in range(CHAINS)]
    lines = [
        "// Generated by scripts/scan_shift.py from the chain list; rewritten on every run",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int REPORTED = 4;",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
        "  logic scan_clk = 1'b0;",
        "  logic [15:0] scan_in = '0;",
        "  wire [15:0] scan_out;",
        "  bit pattern [CHAINS][CYCLES];",
        "  int failures [CHAINS];",
        "  int checked [CHAINS];",
        "  int cycle;",
        "",
        "  // A reset port named by +reset_low is held low from time zero, the others inactive",
        "  string reset_low = \"\";",
        "  bit core_rst_n = 1'b1;",
        "  bit presetn = 1'b1;",
        "  bit adc_a_rst_n = 1'b1;",
        "  bit adc_b_rst_n = 1'b1;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"reset_low=%s\", reset_low));",
        "    case (reset_low)",
        "      \"\": ;",
        "      \"core_rst_n\": core_rst_n = 1'b0;",
        "      \"presetn\": presetn = 1'b0;",
        "      \"adc_a_rst_n\": adc_a_rst_n = 1'b0;",
        "      \"adc_b_rst_n\": adc_b_rst_n = 1'b0;",
        "      default: $fatal(1, \"scan_shift: no reset port %s\", reset_low);",
        "    endcase",
        "    $display(\"scan_shift: reset port held low: %s\", reset_low == \"\" ? \"none\" : reset_low);",
        "  end",
        "",
        "  // Shift mode only: functional clocks and inputs at 0",
        "  pcmp dut (",
        "    .adc_a_clk(1'b0), .adc_b_clk(1'b0), .core_clk(1'b0), .pclk(1'b0),",
        "    .adc_a_rst_n(adc_a_rst_n), .adc_b_rst_n(adc_b_rst_n), .core_rst_n(core_rst_n), .presetn(presetn),",
        "    .adc_a_data(14'd0), .adc_b_data(14'd0), .phs_ready(1'b0),",
        "    .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'd0), .pwdata(32'd0), .pstrb(4'd0),",
        "    .phs_valid(), .phs_data(), .pready(), .pslverr(), .prdata(),",
        "    .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        "",
        f"  always #{HALF_PERIOD_NS} scan_clk = ~scan_clk;",
        "",
        "  // A bit sampled after `cycle` rising edges at a point with `depth` flops ahead of it (counting it)",
        "  // must be the bit shifted in `depth` edges earlier.",
        "  task automatic probe(input int chain, input int depth, input bit value, input int point);",
        "    int index;",
        "    index = cycle - depth;",
        "    if (index < 0)",
        "      return;",
        "    checked[chain]++;",
        "    if (value !== pattern[chain][index]) begin",
        "      failures[chain]++;",
        "      if (failures[chain] <= REPORTED)",
        "        $display(\"scan_shift: chain %0d: point %0d shows %b after %0d edges, shifted in %b\", chain, point,",
        "                 value, cycle, pattern[chain][index]);",
        "    end",
        "  endtask",
        "",
        "  // per-chain streams from their own seeds, so that a crossed chain shows",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      bit [31:0] state;",
        "      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));",
        "      for (int index = 0; index < CYCLES; index++) begin",
        "        state ^= state << 13;",
        "        state ^= state >> 17;",
        "        state ^= state << 5;",
        "        pattern[chain][index] = state[0];",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    int failed;",
        "    for (cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      @(negedge scan_clk);",
        "      #10;",
        "      for (int point = 0; point < POINTS; point++)",
        "        probe(POINT_CHAIN[point], POINT_DEPTH[point], value[point], point);",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        probe(chain, LENGTH[chain], scan_out[chain], -1);",
        "      if (cycle < CYCLES)",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "          scan_in[chain] = pattern[chain][cycle];",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %0d length %0d: %0d of %0d bits wrong\", chain, LENGTH[chain],",
        "               failures[chain], checked[chain]);",
        "      if (failures[chain] != 0 || checked[chain] == 0)",
        "        failed++;",
        "    end",
        "    $display(\"scan_shift: done, %0d of %0d chains failed\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "  // every flop and lockup latch of the list, at its place in its chain",
    ]
    points = []
    for number in range(CHAINS):
        depth = 0
        for kind, name in chains[number]:
            if kind == "flop":
                depth += 1
            # an open lockup latch shows the bit of the flop before it
            points.append((number, depth, kind, name))
    lines.insert(lines.index("  bit pattern [CHAINS][CYCLES];"), f"  localparam int POINTS = {len(points)};")
    lines.append("  localparam int POINT_CHAIN [POINTS] = '{" + ", ".join(str(point[0]) for point in points) + "};")
    lines.append("  localparam int POINT_DEPTH [POINTS] = '{" + ", ".join(str(point[1]) for point in points) + "};")
    lines.append("  wire [POINTS-1:0] value;")
    for index, (_, _, _, name) in enumerate(points):
        lines.append(f"  assign value[{index}] = dut.{escaped(name)}.Q;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return points


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def simulate(args, objects, points, port):
    """One shift run, with the reset port `port` held low or none; returns the chains that failed."""
    sim_log = os.path.join(args.out, f"sim.{port}.log" if port else "sim.log")
    command = [os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1"]
    if port:
        command.append(f"+reset_low={port}")
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_shift: simulation timed out after {args.timeout} s")
    with open(sim_log) as handle:
        output = handle.read()

    def point_name(match):
        index = int(match.group(1))
        return "scan_out" if index < 0 else f"{points[index][2]} {points[index][3]}"

    output = re.sub(r"point (-?\d+)", point_name, output)
    print(output, end="")
    done = re.search(r"^scan_shift: done, (\d+) of (\d+) chains failed$", output, re.M)
    if status != 0 or not done:
        sys.exit(f"scan_shift: the simulation did not finish (exit {status}), see {sim_log}")
    if not re.search(r"^scan_shift: reset port held low: " + (port or "none") + "$", output, re.M):
        sys.exit(f"scan_shift: the simulation does not report {port or 'no'} reset port held low, see {sim_log}")
    failed = sorted(int(chain) for chain, wrong in
                    re.findall(r"^scan_shift: chain (\d+) length \d+: (\d+) of \d+ bits wrong$", output, re.M)
                    if int(wrong) > 0)
    unchecked = re.findall(r"^scan_shift: chain (\d+) length \d+: \d+ of 0 bits wrong$", output, re.M)
    if len(re.findall(r"^scan_shift: chain \d+ length", output, re.M)) != CHAINS or unchecked:
        sys.exit("scan_shift: not every chain was checked")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list traced from the layout")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cells", required=True, help="the kit's Verilog folder of sky130_fd_sc_hd")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--plant", help="faults to plant in a copy of the netlist; the run then passes only when "
                                        "exactly the chains with faults fail")
    parser.add_argument("--reset-low", action="append", choices=RESET_PORTS, metavar="PORT",
                        help="hold this reset port low for the whole shift (one of " + ", ".join(RESET_PORTS)
                             + "); given more than once, one run a port on the same build, and the check fails "
                               "if any run fails")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.plant and args.reset_low:
        parser.error("--plant and --reset-low cannot be combined")

    started = time.time()
    chains = read_chains(args.chains)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    with open(args.netlist) as handle:
        text = handle.read()
    expected_failures = []
    if args.plant:
        text, expected_failures = plant(text, chains, read_faults(args.plant))
    text, clashes = rename_clashes(text)
    if clashes:
        print(f"scan_shift: {len(clashes)} instances named like a net, such as {clashes[0]}, renamed for the simulator")
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    cycles = max(len(flop_members(chains, number)) for number in range(CHAINS)) + MARGIN
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    points = write_bench(bench, chains, cycles)

    objects = os.path.join(args.out, "obj")
    command = [args.verilator, "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-j", str(args.jobs),
               "--build-jobs", str(args.jobs), "-o", "scan_shift",
               # The generated C++ of the cell models is large and runs only some thousand edges, so it is
               # compiled unoptimized and in separate files rather than in two unity files.
               "-MAKEFLAGS", "VM_PARALLEL_BUILDS=1", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v"),
               args.sram_model, netlist, bench]
    build_log = os.path.join(args.out, "build.log")
    if run(command, build_log) != 0:
        sys.exit(f"scan_shift: the simulator build failed, see {build_log}")
    built = time.time()

    # one simulation a run, all on the same build
    results = []
    for port in args.reset_low or [None]:
        results.append((port, simulate(args, objects, points, port)))
    print(f"scan_shift: build {built - started:.0f} s, simulation {time.time() - built:.0f} s")

    if args.plant:
        failed = results[0][1]
        if failed == expected_failures:
            print(f"scan_shift: planted faults found in chains {failed}, and no other chain failed")
            return
        sys.exit(f"scan_shift: planted faults in chains {expected_failures}, but chains {failed} failed")
    if args.reset_low:
        for port, failed in results:
            print(f"scan_shift: with {port} held low: " + (f"FAIL in chains {failed}" if failed else "PASS"))
    broken = [f"with {port} low in chains {failed}" if port else f"in chains {failed}"
              for port, failed in results if failed]
    if broken:
        sys.exit("scan_shift: FAIL " + ", ".join(broken))
    held = f" with each of {', '.join(args.reset_low)} held low" if args.reset_low else ""
    print(f"scan_shift: PASS, {CHAINS} chains shift as listed{held}")


if __name__ == "__main__":
    main()
