#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_masters", "start_utilisation", "max_aspect",
    "macro_channel", "macro_halo", "bank_patterns", "scan_chains",
    "signal_layers", "supply_layers", "tap_cell", "async_inputs",
]
UTILISATION_TOLERANCE = 0.015
CHANNEL_TOLERANCE = 1.0


def read_settings(path, overrides):
    script = f"source {path}\n"
    for extra in overrides:
        script += f"source {extra}\n"
    for name in SETTINGS:
        script += f'puts "{name}\\t[set {name}]"\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(), "supply_pin_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            x, y, orient = place.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        else:
            design["components"][name] = (master, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = match.group(1)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        if "USE POWER" in entry or "USE GROUND" in entry:
            design["supply_pin_layers"] |= layers
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            design["pins"][name] = (int(place.group(1)) / units, int(place.group(2)) / units, layers)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else -1


class Checker:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, passed, target):
        verdict = "ok" if passed else "MISS"
        print(f"{name:<32} {value:<28} {target:<30} {verdict}")
        if not passed:
            self.failures += 1


def trace_chains(design, chain_count):
    """Follows each chain from scan_in through SI and QN, across buffers, inverters and lockup latches."""
    by_pin = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            by_pin[(owner, pin)] = net
    masters = {name: entry[0] for name, entry in design["components"].items()}

    def next_stop(net):
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and pin.startswith("scan_out["):
                    return "end", pin
                if pin == "SI" and masters.get(owner, "").startswith("SDFH"):
                    return "flop", owner
            for owner, pin in design["nets"].get(current, []):
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", masters.get(owner, "")):
                    output = by_pin.get((owner, "Y"))
                    if output:
                        queue.append(output)
                if pin == "D" and masters.get(owner, "").startswith("DLL"):
                    output = by_pin.get((owner, "Q"))
                    if output:
                        queue.append(output)
        return None, None

    lengths = []
    ends = []
    lasts = []
    for chain in range(chain_count):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        end = None
        last = None
        visited = set()
        while net:
            kind, stop = next_stop(net)
            if kind == "end":
                end = stop
                break
            if kind != "flop" or stop in visited:
                break
            visited.add(stop)
            length += 1
            last = stop
            net = by_pin.get((stop, "QN"))
        lengths.append(length)
        ends.append(end)
        lasts.append(last)
    return lengths, ends, lasts


def first_stages(design, port):
    """Scan flops whose D is the asynchronous port, through buffers and inverters."""
    by_pin = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            by_pin[(owner, pin)] = net
    masters = {name: entry[0] for name, entry in design["components"].items()}
    found = set()
    queue = [by_pin.get(("PIN", port))]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in design["nets"].get(net, []):
            master = masters.get(owner, "")
            if pin == "D" and master.startswith("SDFH"):
                found.add(owner)
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                queue.append(by_pin.get((owner, "Y")))
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--start", help="DEF right after the scan swap, for the starting utilisation")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--override", action="append", default=[], help="Tcl file sourced after the settings")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.override)
    sizes = read_lef_sizes([settings["tech_lef"]] + settings["cell_lefs"].split())
    design = read_def(args.def_path)
    check = Checker()
    macro_masters = settings["macro_masters"].split()
    halo = float(settings["macro_halo"])

    # CORE
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    row_height = sizes[next(m for m in sizes if m.startswith(settings["tap_cell"]))][1]
    core_top = max(row[1] for row in design["rows"]) + row_height
    width = core_right - core_left
    height = core_top - core_bottom
    aspect = max(width, height) / min(width, height)
    check.figure("core", f"{width:.2f} x {height:.2f} um", True, "")
    check.figure("aspect", f"{aspect:.3f}", aspect <= float(settings["max_aspect"]), f"<= {settings['max_aspect']}")

    # UTILISATION
    def utilisation(components, with_taps):
        area = 0.0
        for master, *_ in components.values():
            if master.startswith(settings["tap_cell"]) and not with_taps:
                continue
            w, h = sizes.get(master, (0.0, 0.0))
            area += w * h
        return area / (width * height)

    target = float(settings["start_utilisation"])
    if args.start:
        start = utilisation(read_def(args.start)["components"], False)
        check.figure("utilisation at start", f"{100 * start:.1f}%", abs(start - target) <= UTILISATION_TOLERANCE,
                     f"{100 * target:.0f}% +- {100 * UTILISATION_TOLERANCE:.1f}")
    placed = utilisation(design["components"], True)
    check.figure("utilisation placed", f"{100 * placed:.1f}%", True, "with taps and repair")

    # MACROS
    macros = sorted(((x, name, master, y, orient) for name, (master, x, y, orient) in design["components"].items()
                     if master in macro_masters))
    banks = settings["bank_patterns"].split()
    bank_of = {}
    for name in (m[1] for m in macros):
        plain = name.replace("\\", "")
        for bank, pattern in zip(banks[0::2], banks[1::2]):
            if re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), plain):
                bank_of[name] = bank
    expected = [("factor", "fakeram_256x128"), ("factor", "fakeram7_256x32")] * 2 + \
               [("rhs", "fakeram_256x128"), ("rhs", "fakeram7_256x32")] * 2
    found = [(bank_of.get(name, "?"), master) for _, name, master, _, _ in macros]
    check.figure("macro order", f"{len(macros)} macros", found == expected, "factor, factor, rhs, rhs")
    orient_ok = all((orient == "FN") if master == "fakeram_256x128" else (orient == "N")
                    for _, _, master, _, orient in macros)
    check.figure("macro orientation", " ".join(m[4] for m in macros), orient_ok, "data FN, check N")
    channels = []
    flush = True
    for index in range(0, len(macros) - 1, 2):
        data = macros[index]
        check_macro = macros[index + 1]
        channels.append(check_macro[0] - (data[0] + sizes[data[2]][0]))
        flush &= abs(check_macro[3] - core_bottom) < row_height
    channel_ok = channels and all(abs(c - float(settings["macro_channel"])) <= CHANNEL_TOLERANCE for c in channels)
    check.figure("pair channels", " ".join(f"{c:.2f}" for c in channels), bool(channel_ok),
                 f"{settings['macro_channel']} +- {CHANNEL_TOLERANCE} um")
    check.figure("check macros on south edge", "yes" if flush else "no", flush, "flush with the core")

    # KEEP-OUTS
    intruding = 0
    for x, _, master, y, _ in macros:
        w, h = sizes[master]
        for row_x, row_y, row_right in design["rows"]:
            if row_x < x + w + halo - 1e-3 and row_right > x - halo + 1e-3 and \
               row_y < y + h + halo - 1e-3 and row_y + row_height > y - halo + 1e-3:
                intruding += 1
    check.figure("rows inside keep-outs", str(intruding), intruding == 0, f"none within {halo} um")

    # PINS
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_left + die_right) / 2
    misplaced = []
    for name, (x, y, _) in design["pins"].items():
        if name.startswith("in_"):
            good = abs(y - die_top) < 1 and x < middle
        elif name.startswith("out_"):
            good = abs(y - die_top) < 1 and x > middle
        elif name in ("clk", "rst_n", "tc_done", "tc_error"):
            good = abs(x - die_left) < 1
        elif name.startswith("scan_"):
            good = abs(x - die_right) < 1
        else:
            good = False
        if not good:
            misplaced.append(name)
    check.figure("pins off their side", str(len(misplaced)) + (f" ({misplaced[0]} ...)" if misplaced else ""),
                 not misplaced, "in NW, out NE, W, scan E")

    # SCAN
    chains = int(settings["scan_chains"])
    lengths, ends, lasts = trace_chains(design, chains)
    complete = all(ends) and sorted(ends) == sorted(f"scan_out[{n}]" for n in range(chains))
    check.figure("scan chains", f"{sum(1 for l in lengths if l)} of {chains}", complete and all(lengths),
                 "each from scan_in to scan_out")
    spread = max(lengths) - min(lengths) if lengths else 0
    check.figure("chain lengths", f"{min(lengths)} to {max(lengths)}", spread <= 1, "within one flop")
    synchronisers = set()
    for port in settings["async_inputs"].split():
        synchronisers |= first_stages(design, port)
    bad_ends = [last for last in lasts if last in synchronisers]
    check.figure("chains ending on a synchroniser", str(len(bad_ends)), not bad_ends and bool(synchronisers),
                 f"none of {len(synchronisers)} first stages")

    # LAYERS
    signal_low, signal_high = (layer_number(l) for l in settings["signal_layers"].split("-"))
    supply = set(settings["supply_layers"].split())
    layers_ok = signal_low == 1 and signal_high == 7 and supply == {"M8", "M9"}
    check.figure("layer settings", f"{settings['signal_layers']}, {' '.join(sorted(supply))}", layers_ok,
                 "signal M1-M7, supply M8 M9")
    pin_layers = {layer for *_, layers in design["pins"].values() for layer in layers}
    pins_ok = all(signal_low <= layer_number(l) <= signal_high for l in pin_layers)
    check.figure("signal pin layers", " ".join(sorted(pin_layers)), pins_ok, "within M1-M7")
    supply_ok = design["supply_pin_layers"] == {"M9"}
    check.figure("supply pin layers", " ".join(sorted(design["supply_pin_layers"])), supply_ok, "M9")
    check.figure("grid wiring layers", " ".join(sorted(design["special_layers"])), True,
                 "straps M9, via stacks below")

    if check.failures:
        print(f"CHECK FLOORPLAN FAILED: {check.failures} misses")
        return 1
    print("CHECK FLOORPLAN PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
