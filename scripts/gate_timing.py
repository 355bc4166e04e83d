#!/usr/bin/env python3
import argparse
import os
import re
import time

from gate_sim import ROOT, CheckError, netlist_cells, verdict

CORNERS = ("SS", "FF")
GROUP_GATE = re.compile(r"^u_group_\w+\.u_gate\.gate$")
LANE_GATE = re.compile(r"^u_lane\[\d+\]\.u_gate\.gate$")
COUNT_REGISTER = re.compile(r"^u_ctrl_status\.(corrected|error)_count")
SPARE = re.compile(r"^spare_\d+_\d+_")
# The release's floor for the setup slack of every gate enable at SS, in ps:
# group, lane, SRAM and count gates, and the other gates that synthesis
# inferred for register enables.
SETUP_FLOOR_SS = 15.0


def endpoint_slacks(path):
    # Rows of sign-off's timing table: slack, max or min, check, flag, value
    # in ns, endpoint pin, startpoint.
    if not os.path.exists(path):
        raise CheckError(f"no timing table {path}: run the sign-off first")
    worst = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in worst:
                raise CheckError(f"unparsed slack row in {path}: {line.strip()}")
            value, pin = float(fields[4]), fields[5]
            if pin not in worst[fields[1]] or value < worst[fields[1]][pin]:
                worst[fields[1]][pin] = value
    if not worst["max"] or not worst["min"]:
        raise CheckError(f"{path} holds no setup or no hold slack")
    return worst


def macro_pins(path, macros):
    # The macros' buses are joined in the netlist, most significant bit
    # first, so each is split into its bits here.
    with open(path) as handle:
        text = handle.read()
    found = {}
    for macro in macros:
        start = text.find(f"\\{macro} ") if "[" in macro else text.find(f" {macro} ")
        if start < 0:
            raise CheckError(f"no instance {macro} in {path}")
        body = text[start:text.index(");", start)]
        for pin, value in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", body):
            bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{} \n").split(",")]
            for index, net in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - index}]" if value.strip().startswith("{") else pin
                found[f"{macro}/{name}"] = net
    return found


def drivers_of(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "GCLK", "QN", "Q", "L", "H"):
            if pin in pins:
                found[pins[pin]] = name
    return found


def main(args):
    failures = []
    cells = netlist_cells(args.netlist)
    drivers = drivers_of(cells)
    macros = {name for name, (master, _) in cells.items() if master.startswith("fakeram")}
    if not macros:
        raise CheckError(f"no SRAM macro in {args.netlist}")

    # GATES
    # A gate's cells are found below its output through clock buffers.
    loads = {}
    for name, (master, pins) in cells.items():
        for pin in ("CLK", "clk", "A"):
            if pin in pins:
                loads.setdefault(pins[pin], []).append(name)

    def clocked_cells(net, loads):
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for cell in loads.get(current, []):
                master, cell_pins = cells[cell]
                if re.match(r"(BUF|CKBUF)", master) and cell_pins.get("A") == current:
                    nets.append(cell_pins.get("Y"))
                elif cell_pins.get("CLK") == current or cell_pins.get("clk") == current:
                    found.append(cell)
        return found

    gates = []
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("ICG"):
            continue
        if SPARE.match(name):
            continue
        clocked = clocked_cells(pins.get("GCLK"), loads)
        if GROUP_GATE.match(name):
            gates.append(("group", name))
        elif LANE_GATE.match(name):
            gates.append(("lane", name))
        elif any(cell in macros for cell in clocked):
            gates.append(("SRAM", name))
        elif any(COUNT_REGISTER.match(cell) for cell in clocked):
            gates.append(("count", name))
        else:
            gates.append(("reg", name))
    for kind, count in (("group", 5), ("lane", 4), ("SRAM", len(macros)), ("count", 2)):
        found = len([gate for gate in gates if gate[0] == kind])
        if found != count:
            failures.append(f"{found} {kind} gates in the netlist, {count} expected")

    # SLACK
    slacks = {corner: endpoint_slacks(os.path.join(args.timing, "func", corner, "sta.tsv")) for corner in CORNERS}
    lines = ["Clock gate enables and SRAM inputs of trsm_tile", "",
             f"{'Netlist':12} {args.netlist}", f"{'Timing':12} {args.timing} (func mode)",
             f"{'Written':12} {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}", "",
             "Enable slack at the gates (ps), from the sign-off timing tables. Kinds: group, lane and",
             "SRAM gates of the RTL, the two count gates and the other gates that synthesis inferred",
             f"for register enables (reg). Every enable must keep {SETUP_FLOOR_SS:.0f} ps of setup slack at SS.",
             "Every gate is checked; of the reg gates the ten with the least setup slack at SS are listed.", "",
             f"{'kind':6} {'gate':44} {'setup SS':>9} {'setup FF':>9} {'hold SS':>9} {'hold FF':>9}"]
    reg_rank = sorted((slacks["SS"]["max"].get(f"{name}/ENA", -1.0), name) for kind, name in gates if kind == "reg")
    listed_regs = {name for _, name in reg_rank[:10]}
    for kind, name in gates:
        row = []
        for check, corner in (("max", "SS"), ("max", "FF"), ("min", "SS"), ("min", "FF")):
            value = slacks[corner][check].get(f"{name}/ENA")
            if value is None:
                failures.append(f"no {'setup' if check == 'max' else 'hold'} slack at {name}/ENA at {corner}")
                row.append(f"{'-':>9}")
                continue
            if value < 0:
                failures.append(f"{name}/ENA misses {'setup' if check == 'max' else 'hold'} at {corner} by {-1000 * value:.1f} ps")
            elif check == "max" and corner == "SS" and 1000 * value < SETUP_FLOOR_SS:
                failures.append(f"{kind} gate {name}/ENA keeps {1000 * value:.1f} ps of setup at SS, "
                                f"under the floor of {SETUP_FLOOR_SS:.0f} ps")
            row.append(f"{1000 * value:9.1f}")
        if kind != "reg" or name in listed_regs:
            lines.append(f"{kind:6} {name:44} {' '.join(row)}")

    worst = {}
    for kind, name in gates:
        value = slacks["SS"]["max"].get(f"{name}/ENA")
        if value is not None and (kind not in worst or value < worst[kind][0]):
            worst[kind] = (value, name)
    lines += ["", "Worst setup slack at SS by kind"]
    for kind in ("group", "lane", "SRAM", "count", "reg"):
        if kind in worst:
            count = len([gate for gate in gates if gate[0] == kind])
            lines.append(f"{kind:6} {count:3d} gates, worst {1000 * worst[kind][0]:7.1f} ps at {worst[kind][1]}")

    # SRAM INPUTS
    # A hold buffer at an SRAM input is one that the hold repair named, on
    # the way from the port register through buffers and inverters alone.
    inputs = []
    for pin, net in sorted(macro_pins(args.netlist, macros).items()):
        name = pin.split("/")[-1]
        tied = re.match(r"\d+'", net) or cells.get(drivers.get(net), ("",))[0].startswith("TIE")
        if name != "clk" and not name.startswith("rd_out") and not tied:
            inputs.append((pin, net))
    padded = set()
    for pin, net in inputs:
        while net in drivers:
            name = drivers[net]
            master, pins = cells[name]
            if name.startswith("hold"):
                padded.add(name)
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                break
            net = pins["A"]
    lines += ["", "SRAM inputs", ""]
    for corner in CORNERS:
        held = [slacks[corner]["min"][pin] for pin, _ in inputs if pin in slacks[corner]["min"]]
        timed = [slacks[corner]["max"][pin] for pin, _ in inputs if pin in slacks[corner]["max"]]
        if not held or not timed:
            failures.append(f"no slack at the SRAM inputs at {corner}")
            continue
        lines.append(f"{corner}  {len(inputs)} input pins, hold timed at {len(held)}, worst hold {1000 * min(held):.1f} ps, "
                     f"setup timed at {len(timed)}, worst setup {1000 * min(timed):.1f} ps")
        if min(held) < 0:
            failures.append(f"an SRAM input misses hold at {corner} by {-1000 * min(held):.1f} ps")
    lines.append(f"hold buffers on the way to an SRAM input: {len(padded)}")
    if padded:
        failures.append(f"{len(padded)} hold buffers reach SRAM inputs, such as {sorted(padded)[0]}")

    lines += ["", "Verdict", ""] + [f"FAIL: {text}" for text in failures]
    lines.append(f"GATE TIMING {'FAIL' if failures else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.join(ROOT, args.out)), exist_ok=True)
    with open(os.path.join(ROOT, args.out), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL: ") and line != lines[-1]))
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        found = main(options)
    except (CheckError, OSError, ValueError) as error:
        found = [str(error)]
    verdict("GATE TIMING", found)
