#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import time

from clock_monitor import clock_nets, read_edges, write_monitor
from gate_sim import ROOT, MACRO_MODELS, CheckError, cell_models, design, netlist_cells, run, simulation_netlist, verdict

BENCH = "tb/trsm_tile_tb.sv"
BENCH_TOP = "trsm_tile_tb"
WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
NET_LINE = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")


def bench_figures(text):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckError("the workload run on the netlist did not end with BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in figures]
    if missing:
        raise CheckError(f"the workload run printed no {', '.join(missing)}")
    return {name: int(value) for name, value in figures.items()}


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def pin_activity(source, target, cells, scope):
    # The simulator records nets only, because the kit's models are leaf
    # cells to it, while the timer reads activity from pins. Every pin on a
    # net is given the net's record.
    with open(source) as handle:
        lines = [line.strip() for line in handle]
    header, nets, stack, in_net = [], {}, [], False
    for line in lines:
        if line.startswith("(INSTANCE "):
            stack.append(line.split(" ", 1)[1])
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = NET_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {source}: {line}")
            if stack == scope:
                nets[match.group(1).replace("\\", "")] = match.group(2)
        elif not stack and line != "(SAIFILE":
            header.append(line)
    duration = re.search(r"\(DURATION (\d+)\)", "\n".join(header))
    if not nets or not duration:
        raise CheckError(f"{source} holds no nets of {'/'.join(scope)} or no duration")

    annotated = missing = 0
    out = ["(SAIFILE"] + header + [f"(INSTANCE {name}" for name in scope]
    out += ["(NET"] + [f"({saif_escape(net)} {record})" for net, record in nets.items()] + [")"]
    for cell, pins in cells.items():
        entries = []
        for pin, net in pins.items():
            if net in nets:
                entries.append(f"({pin} {nets[net]})")
                annotated += 1
            else:
                missing += 1
        if entries:
            out += [f"(INSTANCE {saif_escape(cell)}", "(NET"] + entries + [")", ")"]
    out += [")"] * len(scope) + [")"]
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return int(duration.group(1)), annotated, missing


def same_design(cells, def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"no components in {def_file}")
    placed = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}
    unplaced = set(cells) - set(placed)
    logic_only_in_def = [name for name in set(placed) - set(cells) if not re.match(r"(TAPCELL|FILL|DECAP)", placed[name])]
    if unplaced or logic_only_in_def:
        raise CheckError(f"the netlist and {def_file} hold different cells "
                         f"({len(unplaced)} only in the netlist, {len(logic_only_in_def)} only in the DEF)")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True)
    # A copy outside Git still gets its report, which then says so.
    if head.returncode or status.returncode:
        return "unknown, " + (head.stderr or status.stderr).strip().splitlines()[0]
    return head.stdout.strip() + (" (dirty)" if status.stdout.strip() else "")


def close_report(args, failures):
    # A run that stopped before the power step leaves no report, so one is
    # begun here with the inputs.
    path = os.path.join(ROOT, args.report)
    lines = []
    if not os.path.exists(path):
        try:
            named = commit()
        except CheckError as error:
            named = f"unknown, {error}"
        lines += ["Idle power of trsm_tile", "", f"{'Commit':12} {named}", f"{'Netlist':12} {args.netlist}",
                  f"{'DEF':12} {args.def_file}",
                  f"{'SPEF':12} {args.spef or 'none'}",
                  f"{'Written':12} {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}", "",
                  "No power figures: the check stopped before the power step.", ""]
    lines += ["Verdict", ""] + [f"FAIL: {text}" for text in failures]
    lines.append(f"IDLE POWER {'FAIL' if failures else 'PASS'}")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line, {top} for the bench")
    parser.add_argument("--window", required=True, help="options, {file} {scope} {start_ps} {end_ps}")
    parser.add_argument("--layout", required=True, help="command line that runs a Tcl script")
    args = parser.parse_args()
    args.report = os.path.join(os.path.dirname(os.path.normpath(args.out)), "idle_power_report.rpt")
    return args


def main(args):
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    failures = []

    # INPUTS
    # The netlist and DEF are copied first, and must hold the same cells,
    # to avoid mixing two runs of the flow.
    def_file = os.path.join(args.out, "design.def")
    shutil.copyfile(args.def_file, def_file)
    netlist = simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    instances = netlist_cells(netlist)
    cells = {name: pins for name, (master, pins) in instances.items()}
    same_design(cells, def_file)
    clocks, absent = clock_nets(instances, kinds=("clock", "sram"))
    failures += absent

    # WORKLOAD ON THE NETLIST
    period_ns = design()["clocks"][0]["period_ns"]
    simulate = shlex.split(args.simulator.format(top=BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS, BENCH]
    plusargs = ["+test=workload", f"+period_ns={period_ns}"]
    status, text = run(simulate + plusargs, os.path.join(args.out, "workload.log"))
    if status:
        raise CheckError(f"the workload run on the netlist exited with {status}")
    figures = bench_figures(text)
    print("POWER windows: " + ", ".join(f"{name} {figures[name]} ns" for pair in WINDOWS.values() for name in pair))

    # ACTIVITY OF EACH WINDOW
    # Each window run also counts the rising edges of clk and of the SRAM
    # clock pins.
    windows = " ".join(f"{window} {{{figures[start]} {figures[end]}}}" for window, (start, end) in WINDOWS.items())
    edges = {}
    layout_inputs = {"CHECK_DEF": def_file, "CHECK_SPEF": args.spef, "CHECK_POWER_REPORT": args.report,
                     "CHECK_COMMIT": commit(), "CHECK_NETLIST": args.netlist, "CHECK_SOURCE_DEF": args.def_file,
                     "CHECK_WINDOWS": windows}
    for window, (start, end) in WINDOWS.items():
        start_ps, end_ps = 1000 * figures[start], 1000 * figures[end]
        raw = os.path.join(args.out, f"{window}.saif")
        if os.path.exists(raw):
            os.remove(raw)
        options = shlex.split(args.window.format(file=raw, scope=f"{BENCH_TOP}.dut", start_ps=start_ps, end_ps=end_ps))
        monitor = write_monitor(os.path.join(args.out, f"{window}_monitor.sv"), f"{BENCH_TOP}.dut", clocks,
                                {window: (start_ps, end_ps)})
        # The run is cut off at the end of the window, before the bench's
        # verdict, so its exit status means nothing. The file, its duration
        # and the monitor's counts are checked instead.
        _, text = run(simulate + monitor + options + plusargs, os.path.join(args.out, f"{window}.log"))
        if not os.path.exists(raw):
            raise CheckError(f"the {window} run wrote no {raw}")
        counts, found = read_edges(text, clocks, [window])
        failures += found
        edges.update(counts)
        print(f"POWER {window} window, rising edges: " + ", ".join(f"{label} {count}" for label, count in counts[window].items()))
        pins = os.path.join(args.out, f"{window}_pins.saif")
        duration, annotated, missing = pin_activity(raw, pins, cells, [BENCH_TOP, "dut"])
        print(f"POWER {window} window {duration / 1000:.0f} ns, {annotated} pins from {raw}, {missing} pins on no recorded net")
        if abs(duration - (end_ps - start_ps)) > 0.01 * (end_ps - start_ps):
            failures.append(f"{window} activity covers {duration} ps, the window is {end_ps - start_ps} ps")
        layout_inputs[f"CHECK_{window.upper()}_SAIF"] = pins

    layout_inputs["CHECK_CLOCK_EDGES"] = " ".join(
        f"{window} {{{' '.join(f'{label} {count}' for label, count in counts.items())}}}" for window, counts in edges.items())

    # POWER
    status, text = run(shlex.split(args.layout) + ["scripts/idle_power.tcl"], os.path.join(args.out, "power.log"), layout_inputs)
    report = [line for line in text.splitlines() if re.match(r"^(POWER|FAIL|Error)", line)]
    print("\n".join(line for line in report if not line.startswith("FAIL: ")))
    if status or not report or report[-1] != "POWER PASS":
        failures += [line[len("FAIL: "):] for line in report if line.startswith("FAIL: ")]
        failures.append(f"the power report failed (exit {status}), see {args.out}/power.log")
    return failures


if __name__ == "__main__":
    options = arguments()
    if os.path.exists(os.path.join(ROOT, options.report)):
        os.remove(os.path.join(ROOT, options.report))
    try:
        found = main(options)
    except (CheckError, OSError, KeyError, ValueError) as error:
        found = [str(error)]
    try:
        close_report(options, found)
    except OSError as error:
        found.append(f"the report {options.report} cannot be written: {error}")
    print(f"POWER report {options.report}")
    verdict("IDLE POWER", found)
