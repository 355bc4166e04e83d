"""Take the logic that a functional ECO adds from the patched design's synthesised netlist.

The registers of the patched netlist are matched by name with those of the
start netlist. New registers, the clock gates that drive only them, and the
cones of logic in front of their data and enable pins are written out as a
Tcl list for the layout's ECO script, together with the start registers whose
data input the patch changes. A cone ends at a register output or an input
port, which the ECO script finds in the start database by name.
"""
import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def parse(path):
    text = open(path).read()
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        cells[name] = (master, dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)))
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        if kind == "input":
            ports.update(name.strip() for name in names.split(","))
    return cells, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_gate(master):
    return master.startswith("ICG")


def escaped(name):
    """A flat register name as the layout database keeps it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driven[net] = (name, pin)
    return driven


def support(cells, driven, net, memo):
    """Registers and ports in the combinational cone of a net."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net not in driven:
        result = frozenset([("port", net)]) if not net.startswith("_") and not net.startswith("net") else frozenset()
        memo[net] = result
        return result
    name, pin = driven[net]
    master, pins = cells[name]
    if is_register(master) or is_gate(master) or master.startswith("fakeram"):
        result = frozenset([(name, pin)])
    elif master.startswith("TIE"):
        result = frozenset([("constant", master[:5])])
    else:
        result = frozenset()
        for other, other_net in pins.items():
            if other not in OUTPUTS:
                result |= support(cells, driven, other_net, memo)
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start-synth", help="synthesised netlist of the start design")
    parser.add_argument("--reference-out", help="the patched netlist with the start's clock gate names")
    args = parser.parse_args()

    patched, patched_ports = parse(args.synth)
    start, _ = parse(args.start)
    patched_driven = drivers(patched)
    sys.setrecursionlimit(100000)

    new_registers = sorted(name for name, (master, _) in patched.items() if is_register(master) and name not in start)
    missing = sorted(name for name, (master, _) in start.items()
                     if is_register(master) and name not in patched)
    if missing:
        sys.exit(f"registers of the start netlist missing from the patched one: {missing[:5]}")

    # CHANGED REGISTERS
    # A start register is changed when its data input reads a new register.
    # Synthesis also restructures cones that the patch does not touch, so a
    # plain difference of the registers read is no sign of a change. A
    # register whose enable changes keeps its start gate and cannot be
    # patched here; sign-off's equivalence check finds any that this misses.
    patched_memo = {}
    changed = []
    new_set = set(new_registers)
    for name, (master, pins) in sorted(patched.items()):
        if not is_register(master) or name in new_set:
            continue
        after = support(patched, patched_driven, pins["D"], patched_memo)
        if any(register in new_set for register, _ in after):
            changed.append(name)

    # NEW CLOCK GATES
    gates = set()
    for name in new_registers:
        clock = patched[name][1]["CLK"]
        gate, pin = patched_driven.get(clock, (None, None))
        if gate is None or not is_gate(patched[gate][0]):
            sys.exit(f"new register {name} is not behind a clock gate")
        gates.add(gate)
    for gate in gates:
        loads = [name for name, (_, pins) in patched.items() if pins.get("CLK") == patched[gate][1]["GCLK"]]
        if set(loads) - set(new_registers):
            sys.exit(f"clock gate {gate} drives start registers too")

    # CONES
    cone = []
    seen = set()
    boundary = {}
    pending = [patched[name][1]["D"] for name in new_registers + changed]
    pending += [patched[gate][1]["ENA"] for gate in sorted(gates)]
    while pending:
        net = pending.pop()
        if net in patched_driven:
            cell, pin = patched_driven[net]
            master = patched[cell][0]
            if is_register(master) and cell not in new_registers:
                boundary[net] = f"register {{{escaped(cell)}}} {pin}"
                continue
            if is_register(master) or is_gate(master):
                continue
            if cell in seen:
                continue
            seen.add(cell)
            cone.append(cell)
            pending += [other for pin_name, other in patched[cell][1].items() if pin_name not in OUTPUTS]
        elif net in patched_ports:
            boundary[net] = f"port {net}"
        else:
            sys.exit(f"net {net} of the patch has no driver")

    def cell_name(name):
        return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    # The clock port and the gates' test enables are left to the ECO script,
    # which finds the clock leaf and the scan enable net in the layout.
    def net_ref(net, pin):
        if pin == "SE":
            return "{scan_enable}"
        if net == "clk":
            return "{clock}"
        if net in boundary:
            return f"{{{boundary[net]}}}"
        return f"{{net {args.prefix}{net.strip('_')}}}"

    lines = ["# Written by scripts/eco_patch.py from the patched synthesised netlist.", ""]
    lines.append(f"# {len(new_registers)} new registers, {len(gates)} clock gates, {len(cone)} cells of logic,")
    lines.append(f"# {len(changed)} start registers with a new data input.")
    lines.append("set patch_cells {")
    for kind, names in (("register", new_registers), ("gate", sorted(gates)), ("logic", sorted(cone))):
        for name in names:
            master, pins = patched[name]
            target = escaped(name) if kind == "register" else cell_name(name)
            connections = " ".join(f"{pin} {net_ref(net, pin)}" for pin, net in sorted(pins.items()))
            lines.append(f"    {{{kind} {{{target}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set patch_inputs {")
    for name in changed:
        net = patched[name][1]["D"]
        lines.append(f"    {{{{{escaped(name)}}} D {net_ref(net, 'D')}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    # REFERENCE NETLIST
    # Synthesis numbers its clock gates afresh, so the patched netlist's
    # gates take the names of the start gates that clock the same registers,
    # and the new ones the names that the ECO gives them. Sign-off's
    # equivalence check then pairs every gate by name.
    if args.reference_out:
        start_synth, _ = parse(args.start_synth)
        def gate_loads(cells):
            loads = {}
            for name, (master, pins) in cells.items():
                if is_register(master) and "CLK" in pins:
                    loads.setdefault(pins["CLK"], set()).add(name)
            return {name: frozenset(loads.get(pins["GCLK"], ())) for name, (master, pins) in cells.items()
                    if is_gate(master)}
        numbered = re.compile(r"^clockgate\$_\d+$")
        start_gates = {members: name for name, members in gate_loads(start_synth).items()
                       if numbered.match(name) and members}
        renames = {}
        for name, members in gate_loads(patched).items():
            if not numbered.match(name):
                continue
            if name in gates:
                renames[name] = cell_name(name)
            elif members in start_gates:
                renames[name] = start_gates[members]
            else:
                sys.exit(f"clock gate {name} of the patched netlist clocks no start gate's registers")
        if len(set(renames.values())) != len(renames):
            sys.exit("two clock gates of the patched netlist take one name")
        text = open(args.synth).read()
        pattern = re.compile(r"^(\s*ICG\w+\s+)\\?(clockgate\$_\d+)(\s)", re.M)
        text = pattern.sub(lambda match: match.group(1) + renames.get(match.group(2), match.group(2)) + match.group(3), text)
        open(args.reference_out, "w").write(text)
        moved = sum(1 for old, new in renames.items() if old != new)
        print(f"PATCH reference netlist: {moved} of {len(renames)} clock gates renamed")
    print(f"PATCH {len(new_registers)} new registers, {len(gates)} clock gates, {len(cone)} logic cells, "
          f"{len(changed)} changed registers: {', '.join(changed[:3])}{' ...' if len(changed) > 3 else ''}")


if __name__ == "__main__":
    main()
