#!/usr/bin/env python3
"""Setup and hold of scan_en at its loads, from sign-off's timing tables of mode scan_enable."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import parse  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODE = "scan_enable"
# The functional SDC's written budget of scan_en, 240 ps outside at 800 ps,
# which case analysis leaves untimed. The report compares the figure with it.
FUNCTIONAL_PERIOD = 800.0
FUNCTIONAL_OUTSIDE = 240.0
CLASSES = ("scan flop SE", "gate test enable", "SRAM gate enable")


def tree_loads(instances, loads):
    # The pins that scan_en reaches through buffers and inverters alone.
    found = {}
    nets = [("scan_en", 0)]
    seen = set()
    while nets:
        net, inversions = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if re.match(r"(BUF|INV|HB)", cell) and pin == "A":
                nets.append((pins["Y"], inversions + cell.startswith("INV")))
            else:
                found[f"{name}/{pin}"] = (cell, inversions)
    return found


def sram_gates(instances, loads):
    # The clock gates whose output reaches a macro's clock pin.
    gates = set()
    for name, (cell, pins) in instances.items():
        if not cell.startswith("ICG"):
            continue
        nets = [pins["GCLK"]]
        while nets:
            for load, pin in loads.get(nets.pop(), []):
                load_cell, load_pins = instances[load]
                if load_cell.startswith("fakeram"):
                    gates.add(name)
                elif load_cell.startswith("BUF") and pin == "A":
                    nets.append(load_pins["Y"])
    return gates


def sram_enable_pins(instances, drivers, gates):
    # The enable pins of the SRAM gates whose cone reaches scan_en through
    # logic alone.
    pins = set()
    for gate in gates:
        nets, seen = [instances[gate][1]["ENA"]], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == "scan_en":
                pins.add(f"{gate}/ENA")
                break
            if net not in drivers:
                continue
            name, output = drivers[net]
            cell, connections = instances[name]
            if cell.startswith(("SDFH", "DFF", "ICG", "DLL", "fakeram")):
                continue
            nets.extend(value for pin, value in connections.items() if pin != output)
    return pins


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"ERROR no timing table {path}")
    rows = {"max": {}, "min": {}}
    input_delay = None
    period = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in rows:
                raise SystemExit(f"ERROR unparsed slack row in {path}: {line.strip()}")
            value = float(fields[4]) * 1000
            if fields[5] not in rows[fields[1]] or value < rows[fields[1]][fields[5]][0]:
                rows[fields[1]][fields[5]] = (value, fields[6])
        elif fields[0] == "clock" and len(fields) >= 3 and fields[1] == "clk":
            period = float(fields[2]) * 1000
        elif fields[:2] == ["sdc", "set_input_delay"] and "-max" in fields and fields[-1] == "ports:scan_en":
            input_delay = float(fields[2]) * 1000
    if period is None or input_delay is None or not rows["max"] or not rows["min"]:
        raise SystemExit(f"ERROR {path} holds no clock, no maximum input delay of scan_en, or no slacks")
    return period, input_delay, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, instances, loads, drivers = parse(args.netlist)
    reached = tree_loads(instances, loads)
    gates = sram_gates(instances, loads)
    ends = {name: set() for name in CLASSES}
    failures = []
    for pin, (cell, inversions) in reached.items():
        name = pin.rsplit("/", 1)[0]
        if cell.startswith("SDFH") and pin.endswith("/SE"):
            ends["scan flop SE"].add(pin)
        elif cell.startswith("ICG") and pin.endswith("/SE") and name not in gates:
            ends["gate test enable"].add(pin)
        else:
            continue
        if inversions % 2:
            failures.append(f"{pin} takes scan_en inverted")
    ends["SRAM gate enable"] = sram_enable_pins(instances, drivers, gates)
    for name in CLASSES:
        if not ends[name]:
            failures.append(f"no {name} reached from scan_en")

    lines = [f"scan_en at its loads, {args.netlist}", f"Timing  {args.timing} (mode {MODE})", "",
             ", ".join(f"{len(ends[name])} {name} pins" for name in CLASSES), ""]

    # SLACK BY CLASS
    # A row whose worst path starts elsewhere bounds scan_en's own slack
    # from below, and is counted as such.
    lines.append(f"{'corner':<8}{'class':<20}{'setup':>10}{'hold':>10}{'other start':>13}")
    worst = {"max": {}, "min": {}}
    need = None
    for corner in CORNERS:
        period, input_delay, rows = read_table(os.path.join(args.timing, MODE, corner, "sta.tsv"))
        for name in CLASSES:
            figures = []
            other = 0
            for side in ("max", "min"):
                found = [rows[side][pin] for pin in ends[name] if pin in rows[side]]
                missing = len(ends[name]) - len(found)
                if missing:
                    failures.append(f"{corner}: {missing} {name} pins have no {side} row")
                other += sum(1 for slack, start in found if start != "scan_en")
                value = min((slack for slack, start in found), default=None)
                figures.append(value)
                if value is not None:
                    key = (corner, name)
                    worst[side][key] = value
            setup, hold = figures
            lines.append(f"{corner:<8}{name:<20}{setup if setup is not None else float('nan'):>10.1f}"
                         f"{hold if hold is not None else float('nan'):>10.1f}{other:>13}")
            if corner == "SS" and setup is not None:
                # Latest arrival after the mean clock arrival, and the time
                # left before the next edge.
                settle = period - (input_delay + setup)
                need = settle if need is None else max(need, settle)
    lines += ["", "Slacks in ps with the shift period, 1,500 ps outside and a minimum input delay of 0,",
              "both counted from the mean clock arrival. 'other start': rows whose worst path starts",
              "elsewhere and so bound scan_en's slack from below.", ""]

    if need is None:
        failures.append("no setup figure at SS")
    else:
        budget = FUNCTIONAL_PERIOD - FUNCTIONAL_OUTSIDE
        hold_ff = min(value for (corner, name), value in worst["min"].items() if corner == "FF")
        hold_ss = min(value for (corner, name), value in worst["min"].items() if corner == "SS")
        lines.append(f"scan_en needs {need:.1f} ps before the next clock edge at SS, counted from the mean "
                     f"clock arrival")
        lines.append(f"hold slack with scan_en changing at the edge: {hold_ff:.1f} ps at FF, {hold_ss:.1f} ps at SS")
        lines.append(f"240 ps outside at 800 ps would leave {budget:.0f} ps: "
                     f"{'met' if need <= budget else 'not met'} (reported, not judged)")
    lines.append("")
    lines += [f"FAIL: {text}" for text in failures]
    lines.append(f"SCAN ENABLE {'FAIL' if failures else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
