#!/usr/bin/env python3
"""Clock arrival and slack of the input port registers, from sign-off's timing tables."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import parse  # noqa: E402

CORNERS = ("SS", "TT", "FF")
PORTS = ("in_data", "in_valid", "out_ready")
WINDOW_SHARE = 0.05                    # of the period, sign-off's window for registers on port paths


def port_registers(instances, loads, drivers):
    # The gates on the port clock nets, and the flops behind them through
    # the tree's buffers.
    feeds = {net for net, (name, pin) in drivers.items() if re.fullmatch(r"port_clock_\d+", net)}
    gates = {name for net in feeds for name, pin in loads.get(net, []) if pin == "CLK"}
    flops = set()
    for gate in gates:
        nets = [instances[gate][1]["GCLK"]]
        while nets:
            for name, pin in loads.get(nets.pop(), []):
                cell = instances[name][0]
                if cell.startswith("SDFH") and pin == "CLK":
                    flops.add(name)
                elif cell.startswith("BUF") and pin == "A":
                    nets.append(instances[name][1]["Y"])
    return feeds, gates, flops


def port_data_flops(instances, loads):
    # The flops whose D takes a stream input's data, through logic alone
    # (no flop, clock gate, latch or macro between).
    nets = [net for net in loads if re.fullmatch(r"(in_data|in_valid|out_ready)(\[\d+\])?", net)]
    seen, found = set(nets), set()
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            cell, pins = instances[name][0], instances[name][1]
            if cell.startswith("SDFH"):
                if pin == "D":
                    found.add(name)
            elif not cell.startswith(("ICG", "DLL", "fakeram")):
                for out in ("Y", "CON", "SN", "QN"):
                    if out in pins and pins[out] not in seen:
                        seen.add(pins[out])
                        nets.append(pins[out])
    return found


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"ERROR no timing table {path}")
    sinks = {}
    slacks = []
    period = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            sinks[fields[2]] = float(fields[3]) * 1000
        elif fields[0] == "slack" and len(fields) == 7:
            slacks.append((fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]))
        elif fields[0] == "clock" and len(fields) >= 3 and fields[1] == "clk":
            period = float(fields[2]) * 1000
    if not sinks or not slacks or period is None:
        raise SystemExit(f"ERROR {path} holds no clock, sinks or slacks")
    return period, sinks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, instances, loads, drivers = parse(args.netlist)
    feeds, gates, behind = port_registers(instances, loads, drivers)
    # The window holds for the registers that take a port's data. A gate
    # whose enable reads a port (the tile counts') shares the feed, and its
    # registers are reported apart, since no port path ends at them.
    flops = behind & port_data_flops(instances, loads)
    others = behind - flops
    lines = [f"Input port registers of {args.netlist}", f"Timing       {args.timing} (func mode)", "",
             f"{len(behind)} flops behind {len(gates)} gates on {len(feeds)} port clock feeds: "
             f"{len(flops)} take a port's data, {len(others)} do not", ""]
    failures = []
    if not flops:
        failures.append("no register on a port clock feed")

    # ARRIVAL
    lines.append(f"{'corner':<8}{'mean':>8}{'window':>8}{'lead min':>10}{'lead max':>10}")
    tables = {}
    for corner in CORNERS:
        period, sinks, slacks = read_table(os.path.join(args.timing, "func", corner, "sta.tsv"))
        tables[corner] = slacks
        mean = sum(sinks.values()) / len(sinks)
        window = WINDOW_SHARE * period
        leads = [mean - sinks[f"{flop}/CLK"] for flop in flops if f"{flop}/CLK" in sinks]
        if not leads:
            continue
        if len(leads) != len(flops):
            failures.append(f"{corner}: {len(flops) - len(leads)} port registers have no clock arrival")
            continue
        other_leads = [mean - sinks[f"{flop}/CLK"] for flop in others if f"{flop}/CLK" in sinks]
        lines.append(f"{corner:<8}{mean:>8.1f}{window:>8.1f}{min(leads):>10.1f}{max(leads):>10.1f}"
                     + (f"   others {min(other_leads):.1f} to {max(other_leads):.1f}" if other_leads else ""))
        if max(abs(lead) for lead in leads) > window:
            failures.append(f"{corner}: a port register lies {max(abs(lead) for lead in leads):.1f} ps from the mean")
    lines += ["", "The lead is the mean arrival less the register's, in ps. The window is judged on the",
              "registers that take a port's data; 'others' are the registers behind the same feeds that",
              "take none (reported, not judged).", ""]

    # PORT PATHS
    # The tables hold the worst path of each endpoint. A port that is on
    # none of them at its registers' pins is bounded by those pins' worst.
    pins = {f"{flop}/D" for flop in flops} | {f"{gate}/ENA" for gate in gates}
    lines.append(f"{'port':<12}{'setup SS':>10}{'hold SS':>10}{'setup FF':>10}{'hold FF':>10}")
    for port in PORTS:
        row = []
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                starts = [(end, slack) for _, check, slack, end, start in tables[corner]
                          if check == kind and end in pins and re.fullmatch(rf"{port}(\[\d+\])?", start)]
                if starts:
                    worst = min(slack for _, slack in starts)
                    row.append(f"{worst:.1f}")
                else:
                    kinds = {"D"} if port == "in_data" else {"ENA"}
                    bound = [slack for _, check, slack, end, start in tables[corner]
                             if check == kind and end in pins and end.rsplit("/", 1)[1] in kinds]
                    if not bound:
                        failures.append(f"{corner}: no {kind} figure for {port}")
                        row.append("none")
                        continue
                    worst = min(bound)
                    row.append(f">={worst:.1f}")
                if worst < 0:
                    failures.append(f"{corner}: {kind} from {port} misses by {-worst:.1f} ps")
        lines.append(f"{port:<12}" + "".join(f"{value:>10}" for value in row))
    lines += ["", "Worst slack of the paths from each port into the port registers' data and gate enables, in ps.",
              "A bound (>=) is the worst slack over every port register's gate enable, where none of their",
              "worst paths starts at the port.", ""]

    # FUNCTIONAL PATHS
    # Endpoints outside the port registers whose worst hold path starts at
    # one of them: the early clock takes hold from these.
    lines.append("Hold of the port registers' functional paths into other registers")
    for corner in ("SS", "FF"):
        found = [slack for _, check, slack, end, start in tables[corner]
                 if check == "hold" and end.endswith("/D") and start.rsplit("/", 1)[0] in flops
                 and end.rsplit("/", 1)[0] not in flops]
        if not found:
            failures.append(f"{corner}: no functional hold path starts at a port register")
            continue
        lines.append(f"{corner}  {len(found)} endpoints, worst {min(found):.1f} ps, {sum(1 for s in found if s < 15)} under 15 ps")
        if min(found) < 0:
            failures.append(f"{corner}: a functional path from a port register misses hold by {-min(found):.1f} ps")

    lines.append("")
    for failure in failures:
        lines.append(f"ERROR {failure}")
    lines.append("PORT TIMING FAIL" if failures else "PORT TIMING PASS")
    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
