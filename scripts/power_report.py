#!/usr/bin/env python3
"""Power of a routed layout on the workload by unit, with the hold conditions of its ungated registers, the
duty of its clock gates' enables and its macros' accesses."""

import argparse
import collections
import csv
import re
import sys

# units of the block, by the instance names of the top level
UNITS = [
    ("FIFOs", ("u_fifo_a", "u_fifo_b")),
    ("NCO and mixers", ("u_nco", "u_mixer_a", "u_mixer_b")),
    ("decimators", ("u_dec_ai", "u_dec_aq", "u_dec_bi", "u_dec_bq")),
    ("CORDIC", ("u_cordic",)),
    ("unwrap and stream", ("u_phase_diff",)),
    ("multi-tau engine", ("u_mtau", "u_restart_gap")),
    ("APB and registers", ("u_apb", "u_bridge", "u_regs", "u_core_reset_sync", "u_preset_sync",
                           "u_core_alive_sync")),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, with escaped names and bus bits as the DEF gives them."""
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "assign", "inout"):
            continue
        match = pattern.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\") if net else ""
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"power_report: no instance read from {path}")
    return instances


def read_activity(path):
    """{pin or port: (transitions per second, share of time at 1)}, names with dots."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_report: no activity read from {path}")
    return activity


def activity_name(instance, pin):
    return f"{instance}.{pin}".replace("/", ".")


def unit_of(name):
    head = name.split(".", 1)[0]
    for unit, prefixes in UNITS:
        if head in prefixes:
            return unit
    return None


def sram_edge_energy(path):
    """The Liberty's internal energy of each clock edge of each port, in pJ, and the conditions it gives."""
    text = open(path).read()
    energies = {}
    for port in ("clk0", "clk1"):
        block = text[text.index(f"pin({port})"):]
        block = block[:block.index("pin(", 4)] if "pin(" in block[4:] else block
        values = [float(value) for value in re.findall(r'rise_power\(scalar\)\{\s*values\("([0-9.eE+-]+)"\)', block)]
        whens = re.findall(r'when\s*:\s*"([^"]+)"', block)
        if not values:
            sys.exit(f"power_report: no clock energy for {port} in {path}")
        energies[port] = (values, whens)
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--cells", required=True, help="clock_power_cells.tsv of make clock-power")
    parser.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--clock-mhz", type=float, default=82.5)
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist)
    power = {row["instance"]: row for row in read_table(arguments.instances)}
    network = {row["instance"]: row for row in read_table(arguments.cells)}
    activity = read_activity(arguments.activity)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # units: a named cell by its name, any other by the units of the first named cells that it drives
    units = {}
    for name in netlist:
        if name in network and network[name]["role"] in ("tree", "mux"):
            units[name] = "clock tree and muxes"
        elif unit_of(name):
            units[name] = unit_of(name)
    for name in netlist:
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        while frontier and not found and len(seen) < 2000:
            following = []
            for instance in frontier:
                for pin, net in netlist[instance][1].items():
                    if pin not in OUTPUT_PINS or not net:
                        continue
                    for load, _ in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(load):
                            found[unit_of(load)] += 1
                        else:
                            following.append(load)
            frontier = following
        units[name] = found.most_common(1)[0][0] if found else "output ports"

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in power.items():
        # fill, taps and diodes are in the layout but not in the netlist
        unit = units.get(name, "fill, taps and diodes")
        if row["cell"] == MACRO:
            unit = "SRAM macros, Liberty (typical only)"
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += float(row["total_w"]) * 1e3
        if name in network and network[name]["role"] == "gate":
            entry[2] += float(row["total_w"]) * 1e3
    total = sum(entry[1] for entry in by_unit.values())
    print("Power by unit (mW, the sign-off's instance figures; cells that lost their unit's name are counted with "
          "the first named cells that they drive)")
    print(f"{'unit':40s} {'cells':>7s} {'mW':>8s} {'gates mW':>9s} {'share':>6s}")
    order = [unit for unit, _ in UNITS] + ["clock tree and muxes", "SRAM macros, Liberty (typical only)",
                                           "output ports", "fill, taps and diodes"]
    for unit in order:
        count, watts, gates = by_unit.get(unit, [0, 0.0, 0.0])
        print(f"{unit:40s} {count:7d} {watts:8.3f} {gates:9.3f} {100 * watts / total:5.1f}%")
    print(f"{'cells of the sign-off':40s} {sum(e[0] for e in by_unit.values()):7d} {total:8.3f}")
    print()

    # registers that no gate drives, grouped by register name without its bits
    groups = collections.OrderedDict()
    for name, row in network.items():
        if row["role"] not in ("register", "latch", "sink") or row["clock_from"] == "gate":
            continue
        if name not in netlist or netlist[name][0] == MACRO or "diode" in netlist[name][0]:
            continue
        base = re.sub(r"\[\d+\]", "", name)
        groups.setdefault(base, []).append(name)
    print("Registers that no clock gate drives, by group (clock pins' internal power at tt; hold duty is the share "
          "of cycles in which the RTL's enable loads the register, read at its hold mux)")
    print(f"{'group':64s} {'regs':>5s} {'clock mW':>9s} {'enable':>7s} {'load duty':>10s}")
    rows = []
    for base, members in groups.items():
        clock_w = sum(float(network[m]["clock_internal_w"] or 0.0) for m in members) * 1e3
        enable = "yes" if re.search(r"\$_S?DFFE_", base) else "no"
        duties = []
        for member in members:
            cell, pins = netlist[member]
            net = pins.get("D")
            driver = drivers.get(net)
            q = pins.get("Q")
            if driver and re.search(r"__mux2_\d+$", netlist[driver[0]][0]):
                mux = netlist[driver[0]][1]
                select = activity.get(activity_name(driver[0], "S"))
                if select and mux.get("A0") == q:
                    duties.append(select[1])
                elif select and mux.get("A1") == q:
                    duties.append(1.0 - select[1])
        duty = f"{sum(duties) / len(duties):10.3f}" if duties else f"{'-':>10s}"
        rows.append((clock_w, base, len(members), enable, duty))
    rows.sort(reverse=True)
    for clock_w, base, count, enable, duty in rows:
        print(f"{base:64s} {count:5d} {clock_w:9.4f} {enable:>7s} {duty}")
    print(f"{'all':64s} {sum(r[2] for r in rows):5d} {sum(r[0] for r in rows):9.4f}")
    print()

    # clock gates by their RTL instance, clones together
    gates = collections.OrderedDict()
    for name, row in network.items():
        if row["role"] == "gate":
            gates.setdefault(re.sub(r"_clone_\d+$", "", name), []).append(name)
    print("Clock gates by RTL instance (clones together; loads per clone; enable duty from the GATE pin; "
          "internal, switching and leakage of the clones at tt)")
    print(f"{'gate':56s} {'clones':>6s} {'loads':>6s} {'duty':>6s} {'mW':>7s} {'cell':>10s}")
    rows = []
    for base, members in gates.items():
        count = 0
        for member in members:
            net = netlist[member][1].get("GCLK")
            count += len(loads.get(net, []))
        duty = activity.get(activity_name(members[0], "GATE"), (0.0, float("nan")))[1]
        watts = sum(float(power[m]["total_w"]) for m in members if m in power) * 1e3
        cell = netlist[members[0]][0].split("__")[-1]
        rows.append((watts, base, len(members), count / len(members), duty, cell))
    rows.sort(reverse=True)
    for watts, base, clones, per_clone, duty, cell in rows:
        print(f"{base:56s} {clones:6d} {per_clone:6.1f} {duty:6.3f} {watts:7.3f} {cell:>10s}")
    print(f"{'all':56s} {sum(r[2] for r in rows):6d} {'':6s} {'':6s} {sum(r[0] for r in rows):7.3f}")
    print()

    # macros: access duty of each port and what the Liberty charges
    energies = sram_edge_energy(arguments.sram_lib)
    for port, (values, whens) in energies.items():
        print(f"SRAM Liberty, {port}: {len(values)} cases ({'; '.join(whens)}), energy each edge "
              f"{', '.join(f'{v:.3f}' for v in sorted(set(values)))} pJ")
    print()
    print("SRAM ports (access duty is the share of time with chip select low; Liberty mW on the workload)")
    print(f"{'macro':32s} {'port':>5s} {'access':>7s} {'clock edges/s':>14s} {'Liberty mW':>11s}")
    macro_total = 0.0
    for name, (cell, pins) in sorted(netlist.items()):
        if cell != MACRO:
            continue
        for port, select in (("clk0", "csb0"), ("clk1", "csb1")):
            clock = activity.get(activity_name(name, port))
            chip = activity.get(activity_name(name, select))
            if clock is None or chip is None:
                sys.exit(f"power_report: no activity on {name}.{port} or .{select}")
            edge = max(energies[port][0])
            watts = clock[0] * edge * 1e-12 * 1e3
            macro_total += watts
            print(f"{name:32s} {port:>5s} {1.0 - chip[1]:7.3f} {clock[0]:14.4g} {watts:11.3f}")
        print(f"{'':32s} {'all':>5s} {'':7s} {'':14s} {float(power[name]['total_w']) * 1e3:11.3f}")
    print(f"{'macros, clock edges by the Liberty':54s} {macro_total:11.3f}")


if __name__ == "__main__":
    main()
