#!/usr/bin/env python3
import argparse
import os
import shlex

import scan_shift
from clock_monitor import clock_nets, read_edges, write_monitor
from gate_sim import ROOT, MACRO_MODELS, CheckError, cell_models, design, netlist_cells, run, simulation_netlist, verdict
from idle_power import BENCH, BENCH_TOP, WINDOWS, bench_figures
from spares import load_netlist_spares

# Clocks that must have no rising edge in a window, by kind of net.
STOPPED = {"idle": ("group", "lane", "sram", "spare"), "shift": ("sram", "spare")}
KIND_TITLES = {"clock": "free clock", "group": "group clock", "lane": "lane clock", "sram": "SRAM clock pin",
               "spare": "spare clock"}
KINDS = tuple(KIND_TITLES)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of scan shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line, {top} for the bench")
    return parser.parse_args()


def main(args):
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    failures = []

    # CLOCK NETS
    netlist = simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    cells = netlist_cells(netlist)
    spares = load_netlist_spares(cells, netlist)
    nets, missing = clock_nets(cells, KINDS, spares)
    failures += missing
    kinds = [kind for kind, _, _ in nets]
    print(f"EDGES {args.netlist}: " + ", ".join(f"{kinds.count(kind)} {title}{'s' * (kinds.count(kind) != 1)}"
                                                for kind, title in KIND_TITLES.items())
          + (f", {len(missing)} missing" if missing else ""))
    if spares.reasons:
        print(f"EDGES {len(spares.reasons)} cells named as spares are built as functional cells, such as "
              f"{min(spares.reasons)} ({spares.reasons[min(spares.reasons)]})")
    if not nets:
        raise CheckError("no clock net to follow")

    # WORKLOAD
    # The first run finds the windows. The second runs the same workload
    # with the monitor and must print the same figures.
    period_ns = design()["clocks"][0]["period_ns"]
    simulate = shlex.split(args.simulator.format(top=BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS, BENCH]
    plusargs = ["+test=workload", f"+period_ns={period_ns}"]
    status, text = run(simulate + plusargs, os.path.join(args.out, "workload.log"))
    if status:
        raise CheckError(f"the workload run on the netlist exited with {status}")
    figures = bench_figures(text)
    windows = {window: (1000 * figures[start], 1000 * figures[end]) for window, (start, end) in WINDOWS.items()}
    periods = {window: period_ns for window in windows}

    monitor = write_monitor(os.path.join(args.out, "workload_monitor.sv"), f"{BENCH_TOP}.dut", nets, windows)
    status, text = run(simulate + monitor + plusargs, os.path.join(args.out, "workload_edges.log"))
    if status:
        raise CheckError(f"the workload run with the edge monitor exited with {status}")
    if bench_figures(text) != figures:
        failures.append("the workload run with the edge monitor printed other figures than the run without it")
    counts, found = read_edges(text, nets, windows)
    failures += found

    # SCAN SHIFT
    # The shift bench holds scan_en high from the start. It shifts every
    # chain full and then some, so every port enable flop holds shifted data.
    chains, _ = scan_shift.trace_chains(netlist)
    cycles = max(len(members) for members, _ in chains) + scan_shift.MARGIN
    shift_ns = scan_shift.shift_period_ns(args.sdc)
    shift_window = {"shift": (0, round(1000 * shift_ns * (cycles - 1)))}
    periods["shift"] = shift_ns
    shift = shlex.split(args.simulator.format(top=scan_shift.BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS,
                                                                             scan_shift.BENCH]
    monitor = write_monitor(os.path.join(args.out, "shift_monitor.sv"), f"{scan_shift.BENCH_TOP}.dut", nets, shift_window)
    status, text = run(shift + monitor + [f"+period_ns={shift_ns}", f"+cycles={cycles}"],
                       os.path.join(args.out, "shift_edges.log"))
    if status:
        raise CheckError(f"the shift run exited with {status}")
    scan_shift.read_shift(text)
    shift_counts, found = read_edges(text, nets, shift_window)
    failures += found
    counts.update(shift_counts)
    windows.update(shift_window)

    # COUNTS
    print("EDGES windows: " + ", ".join(f"{window} {start / 1000:.0f} to {end / 1000:.0f} ns"
                                        for window, (start, end) in windows.items()))
    print(f"EDGES {'net':38} {'kind':15}" + "".join(f"{window:>9}" for window in windows))
    for kind, label, net in nets:
        row = []
        for window in windows:
            rises = counts[window].get(label)
            row.append("-" if rises is None else str(rises))
            if rises and kind in STOPPED.get(window, ()):
                where = "" if label == net else f", net {net}"
                failures.append(f"{label} ({KIND_TITLES[kind]}{where}) rises {rises} times in the {window} window")
        print(f"EDGES {label:38} {KIND_TITLES[kind]:15}" + "".join(f"{value:>9}" for value in row))

    # The free clock shows that the monitor saw the whole window.
    for window, (start, end) in windows.items():
        rises = counts[window].get("clk")
        expected = (end - start) / (1000 * periods[window])
        if rises is None or abs(rises - expected) > 1:
            failures.append(f"clk rises {rises} times in the {window} window, {expected:.0f} expected")
    return failures


if __name__ == "__main__":
    try:
        found = main(arguments())
    except (CheckError, OSError, KeyError, ValueError) as error:
        found = [str(error)]
    verdict("CLOCK EDGES", found)
