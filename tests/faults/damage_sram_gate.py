#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a netlist in which the eight SRAM
clock gates pass edges in scan shift, so scripts/sram_retention.py must see
SRAM clock edges and changed rows. 'test-enable' ties each gate's SE to
scan_en, as in release 1.0. 'enable' takes scan_en out of the gates' ENA by
giving the input of the ENA gate that comes from scan_en the value it has in
the functional mode."""

import re
import sys

GATE = re.compile(r"^\s*ICGx\w+\s+\\(u_factor_bank\.u_pair|u_rhs_bank\.u_slot)\[\d\]\.u_(data|check)_gate\.gate\s+"
                  r"\((.*?)\);", re.M | re.S)
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def tie_test_enables(text):
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return re.sub(r"\.SE\([^()]*\)", ".SE(scan_en)", match.group(0))

    return GATE.sub(tie, text), count


def open_enables(text):
    drivers, assigns = {}, dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    for match in STATEMENT.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin in ("Y", "QN"):
            if pins.get(pin):
                drivers[pins[pin]] = (match, pins)

    def from_scan_en(net):
        # Parity of the inversions back to scan_en, or None.
        inversions = 0
        for _ in range(64):
            if net == "scan_en":
                return inversions % 2
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                return None
            match, pins = drivers[net]
            if not re.match(r"(BUF|HB|INV)", match.group(1)):
                return None
            inversions += match.group(1).startswith("INV")
            net = pins["A"]
        return None

    edits = {}
    for gate in GATE.finditer(text):
        net = dict(PIN.findall(gate.group(3)))["ENA"].strip()
        while net in drivers and re.match(r"(BUF|HB|INV)", drivers[net][0].group(1)):
            net = drivers[net][1]["A"]
        if net not in drivers:
            sys.exit(f"damage_sram_gate: no cell drives the enable of {gate.group(1)}")
        match, pins = drivers[net]
        found = False
        for pin, net in pins.items():
            parity = from_scan_en(net) if pin != "Y" else None
            if parity is not None:
                edits[match.start(3)] = (match, pin, "1'b1" if parity else "1'b0")
                found = True
        if not found:
            sys.exit(f"damage_sram_gate: the enable of a gate under {gate.group(1)} does not depend on scan_en")
    for start in sorted(edits, reverse=True):
        match, pin, value = edits[start]
        body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]
    return text, len(edits)


mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
if mode == "test-enable":
    text, count = tie_test_enables(text)
elif mode == "enable":
    text, count = open_enables(text)
else:
    sys.exit(f"damage_sram_gate: unknown mode {mode}, use test-enable or enable")

if not count:
    sys.exit(f"damage_sram_gate: no SRAM clock gate to damage in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_sram_gate: {target} written ({mode}, {count} cells edited)")
