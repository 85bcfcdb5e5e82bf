#!/usr/bin/env python3
"""Trace the restart-gap sweep of the top-level bench, trial by trial, against the interface's rule.

The bench of a source copy (as the bench stood at release 2.0's sign-off) is copied and instrumented:
the bench prints each trial's release, its place in the slot and the slot start that it computed,
and a monitor in pcmp_tb prints, in every core cycle of the sweep, the data path's stop, the run's
start at a slot, each pair passed, each word that leaves the data path, each word taken at the
port, phs_ready and RESTART_GAP.GAPS. The monitor reads signals inside the design, so it runs on
RTL; on a netlist (--netlist) only the bench's lines and the port's are printed.

From these the table gives, for each trial: the cycle at which the second reset's stop reached the
core, the cycle at which the first run's first word leaves the data path (the 16th pair passed
plus the latency that every run of the trace shows, or the word itself where it left), the outcome
that the interface gives (interface, Where requests meet: a stop before the word leaves makes one
gap with the first; a stop in the word's cycle or later, two) and the design's (GAPS's steps).

--portmon A B runs two instrumented builds with a port monitor and prints where their port traces
first part. --own-model-stream gives the SRAM model's undefined reads a stream of their own.
"""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A") \
    / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
ADC_PERIOD = 12.5

MONITOR = r'''
  // sweep trace monitor (scripts/sweep_trace.py)
  longint tr_cycle = 0;
  int tr_passes = 0;
  bit portmon = $test$plusargs("portmon");
  logic pm_v, pm_r;
  logic [31:0] pm_d;
  logic tr_ready_q;
  logic [2:0] tr_gaps_q;
  always @(posedge bus.core_clk) if (portmon) begin
    if (bus.phs_valid !== pm_v || bus.phs_ready !== pm_r || bus.phs_data !== pm_d)
      $display("PM %0t v=%b r=%b d=%h", $realtime, bus.phs_valid, bus.phs_ready, bus.phs_data);
    pm_v = bus.phs_valid;
    pm_r = bus.phs_ready;
    pm_d = bus.phs_data;
  end
  always @(posedge bus.pclk) if (portmon && bus.psel && bus.penable && bus.pready)
    $display("PA %0t a=%h w=%b wd=%h rd=%h e=%b", $realtime, bus.paddr, bus.pwrite, bus.pwdata, bus.prdata, bus.pslverr);
  always @(posedge bus.core_clk) begin
    tr_cycle++;
    if (bus.trace_on) begin
      if (bus.phs_valid && bus.phs_ready) $display("TR %0t c%0d t%0d PORT", $realtime, tr_cycle, bus.trace_trial);
      if (bus.phs_ready !== tr_ready_q) $display("TR %0t c%0d t%0d READY %b", $realtime, tr_cycle, bus.trace_trial, bus.phs_ready);
`ifdef TRACE_RTL
      if (dut.datapath_clear) $display("TR %0t c%0d t%0d CLEAR", $realtime, tr_cycle, bus.trace_trial);
      if (dut.u_restart_gap.run_start) $display("TR %0t c%0d t%0d RUNSTART", $realtime, tr_cycle, bus.trace_trial);
      if (dut.pair_pass && tr_passes < 48) $display("TR %0t c%0d t%0d PASS %0d", $realtime, tr_cycle, bus.trace_trial, dut.u_restart_gap.run_start ? 1 : tr_passes + 1);
      if (dut.sample_valid) $display("TR %0t c%0d t%0d WORD gap_open=%b", $realtime, tr_cycle, bus.trace_trial, dut.u_restart_gap.gap_open);
      if (dut.u_restart_gap.gaps_closed !== tr_gaps_q) $display("TR %0t c%0d t%0d GAPS %0d", $realtime, tr_cycle, bus.trace_trial, dut.u_restart_gap.gaps_closed);
`endif
    end
`ifdef TRACE_RTL
    if (dut.u_restart_gap.run_start) tr_passes = 0;
    if (dut.pair_pass) tr_passes++;
    if (dut.datapath_clear) tr_passes = 0;
    tr_gaps_q = dut.u_restart_gap.gaps_closed;
`endif
    tr_ready_q = bus.phs_ready;
  end
'''

OWN_STREAM = """`ifdef OWN_MODEL_STREAM
  logic [31:0] model_lfsr = 32'h1;
  function automatic logic [31:0] undefined_word();
    model_lfsr = {model_lfsr[30:0], model_lfsr[31] ^ model_lfsr[21] ^ model_lfsr[1] ^ model_lfsr[0]};
    undefined_word = model_lfsr;
  endfunction
`else
  function automatic logic [31:0] undefined_word();
    undefined_word = $urandom ^ 32'bx;
  endfunction
`endif"""


def replace(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"sweep_trace: {path.name}: the text to instrument is not there once: {old[:70]!r}")
    path.write_text(text.replace(old, new))


def instrument(design_path, out):
    """A copy of the design's sources under out, with the bench instrumented; returns its design.json."""
    design = json.loads(design_path.read_text())
    source = (ROOT / design["files"][0]).parent.parent
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source / "rtl", out / "rtl")
    shutil.copytree(source / "tb", out / "tb")
    prefix = str(source.relative_to(ROOT)) if source.is_relative_to(ROOT) else str(source)
    text = design_path.read_text().replace(f'"{prefix}/', f'"{out}/')
    (out / "design.json").write_text(text)
    tb = out / "tb"
    replace(tb / "pcmp_tb_if.sv", "  bit          checks_on;\n",
            "  bit          checks_on;\n  bit          trace_on = 0;\n  int          trace_trial = -1;\n")
    text = (tb / "pcmp_tb.sv").read_text()
    end = text.rindex("endmodule")
    (tb / "pcmp_tb.sv").write_text(text[:end] + MONITOR.lstrip("\n") + text[end:])
    gaps = tb / "pcmp_bench_gaps.svh"
    # the bench of eco/tb3.patch on takes the ADC period from the run's arguments
    period = "ADC_PERIOD" if "ADC_PERIOD * real'(16 - place)" in gaps.read_text() else "adc_period"
    replace(gaps, "      for (int trial = 0; trial <= SWEEP_TRIALS; trial++) begin\n",
            "      vif.trace_on = 1;\n      for (int trial = 0; trial <= SWEEP_TRIALS; trial++) begin\n")
    replace(gaps, "        gap_group(name);\n        last = gap_list.size() - 1;\n",
            "        gap_group(name);\n        vif.trace_trial = trial;\n        last = gap_list.size() - 1;\n")
    replace(gaps, f"      vif.adc_b_rst_n_drive = 1'b1;\n      slot_start = $realtime + {period} * real'(16 - place);\n",
            "      vif.adc_b_rst_n_drive = 1'b1;\n"
            "      $display(\"TB %0t release idxA %0d base %0d place %0d\", $realtime, vif.adc_index[0], base, place);\n"
            f"      slot_start = $realtime + {period} * real'(16 - place);\n"
            "      $display(\"TB %0t slot_start %0.3f\", $realtime, slot_start);\n")
    replace(gaps, "          gap_low = vif.adc_index[0];\n          vif.adc_b_rst_n_drive = 1'b0;\n",
            "          gap_low = vif.adc_index[0];\n"
            "          $display(\"TB %0t second reset, first_word %0.1f\", $realtime, first_word);\n"
            "          vif.adc_b_rst_n_drive = 1'b0;\n")
    replace(gaps, "        flow_for(6);\n      end\n",
            "        flow_for(6);\n      end\n      vif.trace_on = 0;\n")
    replace(tb / "models" / "sky130_sram_1kbyte_1rw1r_32x256_8.sv",
            "  function automatic logic [31:0] undefined_word();\n    undefined_word = $urandom ^ 32'bx;\n  endfunction",
            OWN_STREAM)
    return out / "design.json"


def build_rtl(design_path, folder, defines):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
               "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--build-jobs", "4", "-Mdir", str(folder), "--top-module", bench["top"], "-o", bench["top"]]
    command += [f"-D{name}" for name in defines]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{include if include.startswith('/') else ROOT / include}")
    command += [str(ROOT / path) for path in design["files"] + bench["files"]]
    command += ["-v", str(CELLS / "primitives.v"), "-v", str(CELLS / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr) if folder.exists() else None
    if result.returncode != 0:
        sys.exit("sweep_trace: build failed\n" + result.stderr[-2000:])
    return folder / bench["top"]


def build_netlist(gatesim, tb_to, folder):
    """The sign-off's gate-level build (its build.log.cmd) with the bench taken from the instrumented copy."""
    command = (gatesim / "build.log.cmd").read_text().strip()
    found = re.search(r"(\S+)/pcmp_tb\.sv", command)
    if not found:
        sys.exit(f"sweep_trace: {gatesim / 'build.log.cmd'} names no pcmp_tb.sv")
    command = command.replace(found.group(1), str(tb_to))
    command = re.sub(r"--Mdir \S+", f"--Mdir {folder}", command)
    result = subprocess.run(["bash", "-c", command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("sweep_trace: netlist build failed\n" + result.stderr[-2000:])
    result = subprocess.run(["make", "-s", "-C", str(folder), "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                             "OPT_GLOBAL=-O1"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("sweep_trace: netlist compile failed\n" + result.stderr[-2000:])
    return folder / "bench"


def run(binary, plusargs, seed, log, extra=()):
    command = [str(binary), "+verilator+rand+reset+1", "+verilator+seed+1"] + plusargs.split() \
        + [f"+seed={seed}", "+period_ns=12.121"] + list(extra)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return log.read_text()


def parse(text):
    trials = collections.OrderedDict()
    current = None
    release = None
    for line in text.splitlines():
        match = re.match(r"TB (\S+) ns release idxA (\d+) base (-?\d+) place (-?\d+)", line)
        if match:
            release = dict(time=float(match.group(1)), place=(int(match.group(2)) - int(match.group(3))) % 16,
                           place_read=int(match.group(4)))
            continue
        match = re.match(r"TB (\S+) ns slot_start (\S+)", line)
        if match and release is not None:
            current = dict(release, bench_slot=float(match.group(2)), events=[], second=None)
            continue
        match = re.match(r"TB (\S+) ns second reset, first_word (\S+)", line)
        if match:
            latest = current if current is not None else next(reversed(trials.values()))
            latest["second"] = float(match.group(1))
            latest["first_word"] = float(match.group(2))
            continue
        match = re.match(r"TR (\S+) ns c(\d+) t(\d+) (\w+) ?(.*)", line)
        if match:
            trial = int(match.group(3))
            if trial not in trials and current is not None:
                trials[trial] = current
                current = None
            if trial in trials:
                trials[trial]["events"].append((float(match.group(1)), int(match.group(2)), match.group(4),
                                                match.group(5)))
    return trials


def latency(trials):
    """Cycles from the 16th pair passed to the first word, in every run of the trace that had a word."""
    found = collections.Counter()
    for trial in trials.values():
        start = None
        passes = []
        for time, cycle, kind, rest in trial["events"]:
            if kind == "RUNSTART":
                start, passes = cycle, []
            elif kind == "PASS" and start is not None:
                passes.append(cycle)
            elif kind == "CLEAR":
                start, passes = None, []
            elif kind == "WORD" and "gap_open=1" in rest and start is not None and len(passes) >= 16:
                found[cycle - passes[15]] += 1
                start, passes = None, []
    return found


def table(trials, rtl):
    lines = []
    delay = None
    if rtl:
        counts = latency(trials)
        if len(counts) != 1:
            sys.exit(f"sweep_trace: the first word's latency from the 16th pair is not constant: {dict(counts)}")
        delay = next(iter(counts))
        lines.append(f"every first word of the trace ({counts[delay]} runs) left the data path {delay} core cycles "
                     f"after its run's 16th pair")
    outcome = [0, 0]
    wrong = 0
    for number, trial in trials.items():
        true_slot = trial["time"] + ADC_PERIOD * (16 - trial["place"])
        events = trial["events"]
        ports = [e for e in events if e[2] == "PORT"]
        ready = [e for e in events if e[2] == "READY"]
        head = (f"trial {number:2d}: place {trial['place']} (read after the loop: {trial['place_read']}), "
                f"slot start {trial['bench_slot'] - true_slot:+.1f} ns from the slot's first sample")
        if not rtl:
            if number == 0:
                head += (f"; first word at the port {ports[0][0] - trial['bench_slot']:.1f} ns after the slot start "
                         f"({ports[0][0] - true_slot:.1f} after the slot's first sample)")
            else:
                head += f"; second reset {trial['second'] - trial['bench_slot'] - trial['first_word']:+.1f} ns " \
                        f"from the measured first word"
            head += f"; phs_ready changes {len(ready)}"
            lines.append(head)
            continue
        starts = [e for e in events if e[2] == "RUNSTART"]
        words = [e for e in events if e[2] == "WORD" and "gap_open=1" in e[3]]
        gaps = len([e for e in events if e[2] == "GAPS"])
        if number == 0:
            word = words[0]
            port = [e for e in ports if e[1] >= word[1]][0]
            lines.append(head + f"; run start c{starts[0][1]}, first word left c{word[1]}, at the port c{port[1]}, "
                         f"{port[0] - trial['bench_slot']:.1f} ns after the slot start "
                         f"({port[0] - true_slot:.1f} after the slot's first sample); phs_ready changes {len(ready)}")
            continue
        stop = [e for e in events if e[2] == "CLEAR" and e[0] > trial["second"]][0][1]
        passes = [e for e in events if e[2] == "PASS" and starts[0][1] <= e[1] < stop][:16]
        left = [e for e in words if starts[0][1] <= e[1] <= stop]
        if left:
            word = left[0][1]
        elif len(passes) == 16:
            word = passes[15][1] + delay
        else:
            # fewer than 16 pairs before the stop: the word could not have left by then
            word = stop + 1 + delay + 16 - len(passes)
        rule = 2 if stop >= word else 1
        outcome[gaps - 1] += 1
        wrong += rule != gaps
        lines.append(head + f"; stop c{stop}, first word c{word}{' (left)' if left else ''}, stop - word "
                     f"{stop - word:+d}: the rule gives {rule} gap{'s' if rule > 1 else ''}, the design made {gaps}"
                     f"{'' if rule == gaps else '  <- differs'}; phs_ready changes {len(ready)}")
    if rtl:
        lines.append(f"{outcome[0]} trials made one gap and {outcome[1]} two; the design differs from the rule in "
                     f"{wrong}")
    return lines, wrong


def first_parting(a, b):
    left = [line for line in a.splitlines() if line.startswith(("PM ", "PA "))]
    right = [line for line in b.splitlines() if line.startswith(("PM ", "PA "))]
    for index, (x, y) in enumerate(zip(left, right)):
        if x != y:
            return f"the port traces part at line {index + 1}: '{x}' against '{y}'"
    if len(left) != len(right):
        return f"the port traces agree for {min(len(left), len(right))} lines, then one ends"
    return f"the port traces are identical ({len(left)} lines)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--plusargs", default="+test=backpressure,restart_gap,drop_numbering")
    parser.add_argument("--seed", type=int, default=8)
    parser.add_argument("--netlist", type=pathlib.Path, help="the sign-off's gate-level build folder")
    parser.add_argument("--portmon", type=pathlib.Path, help="a second design.json to compare ports with")
    parser.add_argument("--own-model-stream", action="store_true")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = instrument(arguments.design, out / "src")
    defines = ["OWN_MODEL_STREAM"] if arguments.own_model_stream else []
    if arguments.portmon:
        other = instrument(arguments.portmon, out / "src_other")
        logs = []
        for name, path in (("a", design), ("b", other)):
            (out / f"obj_{name}").mkdir(exist_ok=True)
            binary = build_rtl(path, out / f"obj_{name}", defines)
            logs.append(run(binary, arguments.plusargs, arguments.seed, out / f"portmon_{name}.log", ["+portmon"]))
        print(first_parting(*logs))
        return
    if arguments.netlist:
        binary = build_netlist(arguments.netlist, out / "src" / "tb", out / "obj")
    else:
        (out / "obj").mkdir(exist_ok=True)
        binary = build_rtl(design, out / "obj", defines + ["TRACE_RTL"])
    text = run(binary, arguments.plusargs, arguments.seed, out / "run.log")
    verdict = [line for line in text.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL", "restart gap: "))
               and ("sweep" in line or line.startswith("BENCH"))]
    lines, wrong = table(parse(text), arguments.netlist is None)
    report = "\n".join(lines + verdict) + "\n"
    (out / "table.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
