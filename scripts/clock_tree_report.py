#!/usr/bin/env python3
import argparse
import os
import re
import sys

from power_rows import ReportError, instance_power, need, read_netlist

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
BUFFER_PINS = ("A", "Y")
GATE_PINS = ("CLK", "GCLK")
MACRO_CLOCK = "clk"


def placed_masters(path):
    # netlist.v of the check carries RVT names for every threshold, for the
    # simulator's models, so the masters are read from the DEF beside it.
    with open(need(path)) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError(f"no components in {path}")
    return {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)}


def report_group(path, title):
    with open(need(path)) as handle:
        text = handle.read()
    match = re.search(rf"^{title}\s+(\d+)\s+([\d.]+)\s+([\d.]+)$", text, re.M)
    if not match:
        raise ReportError(f"no {title} line in {path}")
    return int(match.group(1)), float(match.group(2)), float(match.group(3))


# TREE
# The tree is walked from the clk port net. Levels count cells, gates
# included, so a gate's own sub-tree counts on from the gate's level.
def walk_tree(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, master, pin))
    if "clk" not in loads:
        raise ReportError("no loads on net clk in the netlist")

    buffers, gates, sinks = {}, {}, {}
    pending = [("clk", 0, None, True)]
    while pending:
        net, level, driver, free = pending.pop()
        for name, master, pin in loads.get(net, []):
            pins = cells[name][1]
            if name == driver and pin in (BUFFER_PINS[1], GATE_PINS[1]):
                continue
            if BUFFER.match(master) and pin == BUFFER_PINS[0]:
                if BUFFER_PINS[1] not in pins:
                    raise ReportError(f"clock tree cell {name} drives no net")
                buffers[name] = {"level": level + 1, "free": free, "sinks": 0}
                pending.append((pins[BUFFER_PINS[1]], level + 1, name, free))
            elif GATE.match(master) and pin == GATE_PINS[0]:
                if GATE_PINS[1] not in pins:
                    raise ReportError(f"clock gate {name} drives no net")
                gates[name] = level + 1
                pending.append((pins[GATE_PINS[1]], level + 1, name, False))
            elif (pin == "CLK" and not GATE.match(master)) or pin == MACRO_CLOCK:
                sinks[name] = driver
                if driver in buffers:
                    buffers[driver]["sinks"] += 1
            elif pin in ("ENA", "SE") and GATE.match(master):
                raise ReportError(f"clock net {net} reaches the enable pin {pin} of gate {name}")
            else:
                raise ReportError(f"clock net {net} drives pin {pin} of {name} ({master}), "
                                  "neither a buffer, a gate nor a clock pin")
    if not buffers:
        raise ReportError("no clock tree buffer below clk")
    return buffers, gates, sinks


def summed(names, power):
    return sum(power[name] for name in names)


def milliwatts(names, power):
    return f"{1e3 * summed(names, power):.3f}"


# REPORT
def write_report(folder, buffers, gates, sinks_of, masters, busy, idle, target):
    line = "{:<30} {:>6} {:>10} {:>9}"
    lines = ["Clock tree of trsm_tile", "", f"{'Check':12} {folder}", "",
             "Buffers and inverters of the tree, power at SS (mW)", ""]

    lines += ["By master", "", line.format("master", "cells", "full load", "idle")]
    for master in sorted({masters[name] for name in buffers}):
        names = [name for name in buffers if masters[name] == master]
        lines.append(line.format(master, len(names), milliwatts(names, busy), milliwatts(names, idle)))

    lines += ["", "By level, with the clock gates at each level", "",
              line.format("level", "cells", "full load", "idle") + f" {'gates':>6}"]
    for level in range(1, max([*(entry["level"] for entry in buffers.values()), *gates.values()]) + 1):
        names = [name for name, entry in buffers.items() if entry["level"] == level]
        lines.append(line.format(level, len(names), milliwatts(names, busy), milliwatts(names, idle))
                     + f" {sum(1 for value in gates.values() if value == level):>6}")

    leaves = [name for name, entry in buffers.items() if entry["sinks"]]
    inner = [name for name in buffers if name not in leaves]
    free = [name for name, entry in buffers.items() if entry["free"]]
    behind = [name for name in buffers if name not in free]
    sinks = [buffers[name]["sinks"] for name in leaves]
    lines += ["", "By place", "", line.format("buffers", "cells", "full load", "idle"),
              line.format("leaf", len(leaves), milliwatts(leaves, busy), milliwatts(leaves, idle)),
              line.format("inner", len(inner), milliwatts(inner, busy), milliwatts(inner, idle)),
              line.format("free root, ahead of the gates", len(free), milliwatts(free, busy), milliwatts(free, idle)),
              line.format("behind a gate", len(behind), milliwatts(behind, busy), milliwatts(behind, idle)),
              line.format("tree", len(buffers), milliwatts(buffers, busy), milliwatts(buffers, idle)), ""]
    if sinks:
        lines.append(f"Sinks per leaf buffer: min {min(sinks)}, mean {sum(sinks) / len(sinks):.1f}, max {max(sinks)}, "
                     f"{sum(sinks)} in all")
    on_gates = sum(1 for driver in sinks_of.values() if driver in gates)
    on_port = sum(1 for driver in sinks_of.values() if driver is None)
    lines.append(f"Clock pins driven straight by a gate: {on_gates}, by the clk port's net: {on_port}")
    lines.append(f"Clock gates: {len(gates)}")
    lines += ["",
              "Level 1 is driven by the clk port's net. A gate counts as a level, and the cells below it",
              "count on from there. A leaf buffer drives register or SRAM clock pins, whatever else it",
              "drives; those pins are its sinks. The free root is reached from clk through buffers alone.",
              ""]
    with open(target, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))
    return leaves, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-dir", required=True, help="folder of a finished idle-power check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    power_dir = os.path.join(args.check_dir, "power")
    try:
        cells = read_netlist(os.path.join(power_dir, "netlist.v"))
        masters = placed_masters(os.path.join(power_dir, "design.def"))
        busy = instance_power(os.path.join(power_dir, "busy_clock_tree.rpt"))
        idle = instance_power(os.path.join(power_dir, "idle_clock_tree.rpt"))
        count, busy_group, idle_group = report_group(os.path.join(args.check_dir, "idle_power_report.rpt"), "clock tree")
        buffers, gates, sinks = walk_tree(cells)

        # The walk must find the cells that the timer counted as the tree.
        for window, rows, figure in (("full load", busy, busy_group), ("idle", idle, idle_group)):
            if set(rows) != set(buffers):
                extra = sorted(set(rows) - set(buffers))[:1] or sorted(set(buffers) - set(rows))[:1]
                raise ReportError(f"the walk from clk finds {len(buffers)} tree cells, the {window} rows list "
                                  f"{len(rows)} (such as {extra[0]})")
            if abs(1e3 * sum(rows.values()) - figure) > 0.0015:
                raise ReportError(f"the tree rows add up to {1e3 * sum(rows.values()):.4f} mW at {window}, "
                                  f"the check's clock tree line to {figure:.3f} mW")
        if len(buffers) != count:
            raise ReportError(f"the walk from clk finds {len(buffers)} tree cells, the check counted {count}")
        unplaced = [name for name in [*buffers, *gates] if name not in masters]
        if unplaced:
            raise ReportError(f"{len(unplaced)} clock cells are not in design.def, such as {unplaced[0]}")

        leaves, _ = write_report(args.check_dir, buffers, gates, sinks, masters, busy, idle, args.out)
    except (ReportError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(1)
    print(f"TREE {len(buffers)} buffers, {len(leaves)} leaf buffers ({1e3 * summed(leaves, busy):.3f} mW full load, "
          f"{1e3 * summed(leaves, idle):.3f} mW idle), {len(gates)} clock gates")
    print(f"TREE report {args.out}")


if __name__ == "__main__":
    main()
