#!/usr/bin/env python3
"""A design description with other clock periods for the testbench:
python3 scripts/bench_periods.py DESIGN [--limits LIMITS] --clock PORT=NS ... [--runs WORD,...] > OUT"""

import argparse
import json
import sys
import tomllib

# The bench's argument for each clock port; the core clock's is +period_ns, which the sign-off adds to
# every run from the first clock of the description, so the runs need no argument of their own for it.
ARGUMENTS = {
    "core_clk": None,
    "adc_a_clk": "adc_a_period_ns",
    "adc_b_clk": "adc_b_period_ns",
    "pclk": "pclk_period_ns",
    "scan_clk": "scan_period_ns",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--limits", help="take every clock's period from a limits file; --clock may then override one")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--runs", default="", help="keep only the runs whose arguments hold one of these words")
    parser.add_argument("--line", action="store_true", help="print the line of applied periods that every run must show")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    periods = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        for clock in limits["timing"]["clock"]:
            for port in clock["name"]:
                if port not in ARGUMENTS:
                    sys.exit(f"bench_periods.py: the bench takes no period for {port}")
                periods[port] = float(clock["period_ns"])
    for item in args.clock:
        port, _, value = item.partition("=")
        if port not in ARGUMENTS:
            sys.exit(f"bench_periods.py: the bench takes no period for {port}")
        periods[port] = float(value)
        if periods[port] <= 0.0:
            sys.exit(f"bench_periods.py: {port} needs a positive period, not {value}")

    if args.line:
        applied = {clock["port"]: periods.get(clock["port"], clock["period_ns"]) for clock in design["clocks"]}
        print(f"clock periods: core {applied['core_clk']:.3f} ns, ADC A {applied['adc_a_clk']:.3f} ns, "
              f"ADC B {applied['adc_b_clk']:.3f} ns, pclk {applied['pclk']:.3f} ns, scan_clk {applied['scan_clk']:.3f} ns")
        return

    # Every clock of the description gets its period, and every run the arguments that apply them
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
    if design["clocks"][0]["port"] != "core_clk":
        sys.exit("bench_periods.py: the first clock must be core_clk, whose period the sign-off passes as +period_ns")
    extra = " ".join(f"+{ARGUMENTS[port]}={periods[port]:g}" for port in ARGUMENTS
                     if ARGUMENTS[port] and port in periods)

    runs = design["bench"]["plusargs"]
    if args.runs:
        words = args.runs.split(",")
        runs = [run for run in runs if any(word in run for word in words)]
        if not runs:
            sys.exit(f"bench_periods.py: no run holds {args.runs}")
    design["bench"]["plusargs"] = [f"{run} {extra}".strip() for run in runs]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
