#!/usr/bin/env python3
"""Write a copy of a netlist with each scan lockup latch made a wire."""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, netlist_cells  # noqa: E402
from spares import load_netlist_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", required=True, help="master of the lockup latches")
    parser.add_argument("--through-buffers", action="store_true",
                        help="follow the buffers and inverters that a routed netlist puts behind a latch")
    args = parser.parse_args()

    text = open(args.netlist).read()
    # Spare latches are of the lockup latches' kind but on no chain. They
    # read and drive nothing, so they stay as they are.
    try:
        spares = load_netlist_spares(netlist_cells(args.netlist), args.netlist)
    except CheckError as error:
        print(f"ERROR the spare cells could not be told apart: {error}")
        sys.exit(1)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\n", re.S | re.M)
    loads = defaultdict(list)
    latches = []
    kept = 0
    repeaters = {}
    for match in statement.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if master == args.cell and spares.is_spare(name.strip().lstrip("\\").strip()):
            kept += 1
            continue
        if master == args.cell:
            latches.append((match, pins))
            continue
        if args.through_buffers and re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
            repeaters[name.strip()] = pins["Y"]
        for pin, net in pins.items():
            loads[net].append((name.strip(), pin))

    # With --through-buffers, the readers behind buffers and inverters count,
    # and a repeater that drives nothing is wrong.
    def readers_of(net, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            if name in repeaters and pin == "A" and depth < 20:
                behind = readers_of(repeaters[name], depth + 1)
                found += behind if behind else [(name, "Y unread")]
            elif name not in repeaters or pin == "A":
                found.append((name, pin))
        return found
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", text, re.M))

    # A latch may stand for a wire only where the scan flops alone read it,
    # since scan_en low leaves their scan inputs unselected.
    errors = []
    for match, pins in latches:
        q = pins.get("Q")
        readers = readers_of(q)
        wrong = [f"{name}/{pin}" for name, pin in readers if pin != "SI"]
        if q is None or "D" not in pins:
            errors.append(f"{match.group(2).strip()} has no D or Q")
        elif wrong or (not readers and re.sub(r"\[\d+\]$", "", q) not in ports):
            errors.append(f"{match.group(2).strip()} drives {', '.join(wrong) or 'nothing'}")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        sys.exit(1)

    for match, pins in reversed(latches):
        text = text[:match.start()] + f" assign {pins['Q']} = {pins['D']};\n" + text[match.end():]
    open(args.out, "w").write(text)
    print(f"LOCKUP {len(latches)} latches made wires, {kept} spare latches kept")


if __name__ == "__main__":
    main()
