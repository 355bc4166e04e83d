#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by cause.

A port buffer built as a delay cell (HB*) does a hold buffer's work on its
port, so it counts as one: under "port buffer, delay cell", in its port's
figure and in the total."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError  # noqa: E402
from spares import listing, load_netlist_spares  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CAUSES = ("scan input", "port input", "port buffer, delay cell", "other")


def parse(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if kind != "input":
                continue
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)
    instances = {}
    loads = defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in statement.findall(body):
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = net.strip().lstrip("\\")
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        instances[name] = (cell, connections)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return inputs, instances, loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", default="", help="cause=count pairs, such as total=500,scan input=150,in_data=200")
    args = parser.parse_args()

    inputs, instances, loads, drivers = parse(args.netlist)
    # Output port bits, which a hold buffer may drive straight.
    outputs = set()
    with open(args.netlist) as handle:
        for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", handle.read(), re.M):
            for port in (name.strip() for name in names.split(",")):
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    outputs.update(f"{port}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
                else:
                    outputs.add(port)
    hold = {name for name, (cell, _) in instances.items() if re.fullmatch(r"hold\d+", name)}
    errors = []

    # SPARES
    # Spare flops stand on no chain and take no hold buffer, and a spare gate
    # would make the gate above it look like a parent of further gates.
    try:
        spares = load_netlist_spares(instances, args.netlist)
    except CheckError as error:
        spares = None
        errors.append(f"the spare cells could not be told apart: {error}")
    spare_flops = sorted(name for name, (cell, _) in instances.items()
                         if cell.startswith("SDFH") and spares and spares.is_spare(name))
    left_out = set(spare_flops)

    def is_buffer(name):
        return instances[name][0].startswith(("BUF", "HB"))

    # CLOCK BRANCHES
    # A register's leaf is the first clock gate above its clock pin, and its
    # branch the gate next to the root when that gate clocks further gates,
    # else the free branch. Buffers are passed over.
    def gates_above(net):
        found = []
        seen = set()
        while net != "clk" and net not in seen:
            seen.add(net)
            if net not in drivers:
                return found, False
            name, pin = drivers[net]
            cell, connections = instances[name]
            if pin == "GCLK":
                found.append(name)
                net = connections.get("CLK", "")
            elif cell.startswith("BUF") or cell.startswith("CKBUF"):
                net = connections.get("A", "")
            else:
                return found, False
        return found, net == "clk"

    above = {}
    for name, (cell, connections) in instances.items():
        if cell.startswith("SDFH") and "CLK" in connections and name not in left_out:
            above[name] = gates_above(connections["CLK"])
    parents = {gate for found, _ in above.values() for gate in found[1:]}

    def clock_place(inst):
        if inst in above:
            found, reached = above[inst]
        elif "CLK" in instances[inst][1]:
            found, reached = gates_above(instances[inst][1]["CLK"])
        else:
            return None
        if not reached:
            return None
        leaf = found[0] if found else "root"
        branch = found[-1] if found and found[-1] in parents else "free"
        return leaf, branch

    # CHAINS
    def chain_start(name):
        net = instances[name][1]["A"]
        while True:
            if net in inputs:
                return ("port", net)
            if net not in drivers:
                return ("undriven", net)
            driver, pin = drivers[net]
            if driver in hold or (instances[driver][0].startswith(("BUF", "INV", "HB")) and pin == "Y"):
                net = instances[driver][1]["A"]
                continue
            port = port_behind(driver)
            if port:
                return ("port", port)
            return ("cell", driver)

    # A pad on the output of a small gate, such as the mux in front of a
    # register, serves a port when the port is one or two gates back.
    quiet_ports = {"clk", "scan_en", "rst_n"}

    def port_behind(cell_name, depth=2):
        cell, connections = instances[cell_name]
        if cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")) or cell_name not in instances:
            return None
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            if net in inputs and net not in quiet_ports:
                return net
        if depth > 1:
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or net not in drivers:
                    continue
                found = port_behind(drivers[net][0], depth - 1)
                if found:
                    return found
        return None

    def chain_ends(name):
        ends = []
        nets = [instances[name][1]["Y"]]
        while nets:
            net = nets.pop()
            if net in outputs:
                ends.append(("port", net))
            for load, pin in loads.get(net, []):
                if load in hold or (is_buffer(load) and pin == "A"):
                    nets.append(instances[load][1]["Y"])
                else:
                    ends.append((load, pin))
        return ends

    causes = Counter()
    ports = Counter()
    scan_kinds = Counter()
    for name in sorted(hold):
        cell, connections = instances[name]
        if "A" not in connections or "Y" not in connections:
            errors.append(f"{name} ({cell}) is not a buffer")
            continue
        ends = chain_ends(name)
        if not ends:
            errors.append(f"{name} drives nothing")
            continue
        start = chain_start(name)
        if start[0] == "undriven":
            errors.append(f"{name} is fed by the undriven net {start[1]}")
            continue
        scan_ends = [load for load, pin in ends if pin == "SI"]
        if scan_ends:
            causes["scan input"] += 1
            if start[0] == "port":
                scan_kinds["behind a scan_in port"] += 1
                continue
            launch = start[1]
            launch_cell = instances[launch][0]
            launch_place = clock_place(launch)
            capture_place = clock_place(scan_ends[0])
            if launch_place is None or capture_place is None:
                errors.append(f"{name}: no clock path from {launch} or {scan_ends[0]} to clk")
                continue
            if launch_cell.startswith("DLL"):
                scan_kinds["after a lockup latch"] += 1
            elif launch_place[1] != capture_place[1]:
                scan_kinds["across top-level branches"] += 1
            elif launch_place[0] != capture_place[0]:
                scan_kinds["across leaf gates of one branch"] += 1
            else:
                scan_kinds["inside one leaf"] += 1
        elif start[0] == "port":
            causes["port input"] += 1
            ports[re.sub(r"\[\d+\]$", "", start[1])] += 1
        else:
            causes["other"] += 1

    # SCAN LINKS
    # Each scan flop's SI is traced back through buffers and lockup latches
    # to the flop or port that launches it.
    links = Counter()
    for name, (cell, connections) in instances.items():
        if not cell.startswith("SDFH") or "SI" not in connections or name in left_out:
            continue
        net = connections["SI"]
        latched = False
        while net in drivers:
            driver, pin = drivers[net]
            driver_cell = instances[driver][0]
            if driver_cell.startswith("DLL"):
                latched = True
                net = instances[driver][1]["D"]
            elif driver in hold or driver_cell.startswith(("BUF", "INV", "HB")):
                net = instances[driver][1]["A"]
            else:
                break
        if net in inputs:
            links["from a scan_in port"] += 1
            continue
        if net not in drivers or not instances[drivers[net][0]][0].startswith("SDFH"):
            errors.append(f"the scan input of {name} comes from no flop or port")
            continue
        launch_place = clock_place(drivers[net][0])
        capture_place = clock_place(name)
        if launch_place is None or capture_place is None:
            errors.append(f"no clock path from {drivers[net][0]} or {name} to clk")
        elif launch_place[1] != capture_place[1]:
            links["across top-level branches, latched" if latched else "across top-level branches"] += 1
        elif launch_place[0] != capture_place[0]:
            links["across leaf gates of one branch"] += 1
        else:
            links["inside one leaf"] += 1

    # PORT BUFFERS AS DELAY CELLS
    for port in sorted(inputs - quiet_ports):
        for load, pin in loads.get(port, []):
            if load not in hold and instances[load][0].startswith("HB") and pin == "A":
                causes["port buffer, delay cell"] += 1
                ports[re.sub(r"\[\d+\]$", "", port)] += 1
    total = len(hold) + causes["port buffer, delay cell"]

    # LIMITS
    counts = dict(causes)
    counts["total"] = total
    counts.update(ports)
    failures = []
    for item in filter(None, args.limits.split(",")):
        key, value = item.rsplit("=", 1)
        key = key.strip()
        if key not in counts and key not in CAUSES and key not in ("total",) and not re.fullmatch(r"\w+", key):
            errors.append(f"limit {key} names no cause or port")
            continue
        if counts.get(key, 0) > int(value):
            failures.append(f"{key}: {counts.get(key, 0)} over {value}")

    lines = [f"Hold buffers of {args.netlist}", "", f"{'cause':<36}{'count':>7}"]
    for cause in CAUSES:
        lines.append(f"{cause:<36}{causes[cause]:>7}")
    lines.append(f"{'total':<36}{total:>7}")
    lines += ["", "Scan inputs by the link they serve"]
    for kind, count in sorted(scan_kinds.items()):
        lines.append(f"{kind:<36}{count:>7}")
    lines += ["", "Scan links by the clocks they join"]
    for kind, count in sorted(links.items()):
        lines.append(f"{kind:<36}{count:>7}")
    lines += ["", "Port inputs by port, delay-cell port buffers included"]
    for port, count in sorted(ports.items()):
        lines.append(f"{port:<36}{count:>7}")
    lines += ["", f"Spare flops left out: {len(spare_flops)}"]
    if spares is not None and spares.reasons:
        lines.append(f"Cells named as spares but built as functional cells: {listing(sorted(spares.reasons), 10)}")
    lines.append("")
    for error in errors:
        lines.append(f"ERROR {error}")
    for failure in failures:
        lines.append(f"OVER {failure}")
    verdict = "HOLD BUFFERS FAIL" if errors or failures or not hold else "HOLD BUFFERS PASS"
    if not hold:
        lines.append("ERROR no hold buffer found")
    lines.append(verdict)
    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(report)
    sys.stdout.write(report)
    return 0 if verdict.endswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
