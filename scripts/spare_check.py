#!/usr/bin/env python3
import argparse
import os
import re
from collections import defaultdict

from gate_sim import ROOT, CheckError, verdict
from spares import NAME, HIGH_KINDS, SEQUENTIAL_KINDS, Spares, listing, read_kit, read_lefs, read_settings

SETTINGS = ["tech_lef", "cell_lefs", "spare_kit", "tap_cell", "fill_cells", "macro_masters", "spare_reach",
            "spare_row_pitch", "spare_column_pitch"]
MAX_SPARE_SHARE = 0.02                 # of the functional standard-cell area
WORST_SHOWN = 5
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL)")
GATE = re.compile(r"^ICG")
BRANCH_GATE = re.compile(r"^(u_lane\[\d+\]|u_group_\w+)\.u_gate\.gate$")
SIDE_FEED = re.compile(r"^(port|sram)_clock_\d+_buffer$")
ORIGIN_LINE = re.compile(r"^SPARE lattice origin (\S+) (\S+) um from the core's corner", re.M)


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")

    # COMPONENTS
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                raise CheckError(f"unparsed component in {path}: {entry.strip()[:80]}")
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (match.group(2), status, int(x) / scale, int(y) / scale, orient)
        else:
            components[name] = (match.group(2), "UNPLACED", None, None, None)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path} lists {len(components)} components, its header {section.group(1)}")

    # NETS
    # A routed net lists its wires after the first '+', so only the pins
    # before it are read.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no NETS section")
    pins, ports = defaultdict(dict), defaultdict(set)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]):
            if owner == "PIN":
                ports[net].add(pin.replace("\\", ""))
            else:
                pins[owner.replace("\\", "")][pin] = net
    return {"components": components, "pins": pins, "ports": ports, "core": (min(x for x, _ in rows),
                                                                            min(y for _, y in rows))}


def box(component, masters):
    master, _, x, y, orient = component
    width, height = masters[master].width, masters[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def box_distance(x, y, cell_box):
    left, bottom, right, top = cell_box
    return max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)


def clock_feed(net, cells, drivers, root):
    # Up through buffers to the clk port or to the lane or group gate above.
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == root:
            return "clk", ""
        if net not in drivers:
            return None, f"its clock {net} has no driver"
        name = drivers[net]
        master, pins = cells[name]
        if BRANCH_GATE.match(name):
            return name, ""
        if SIDE_FEED.match(name):
            return None, f"its clock hangs below {name}"
        if not master.startswith(("BUF", "CKBUF", "HB")) or "A" not in pins:
            return None, f"its clock comes from {name} ({master})"
        net = pins["A"]
    return None, f"its clock net {net} is a loop"


def lattice_origin(log):
    if not log:
        return None, "no spare stage log given"
    if not os.path.exists(log):
        return None, f"no spare stage log {log}"
    with open(log) as handle:
        match = ORIGIN_LINE.search(handle.read())
    if not match:
        return None, f"no lattice origin line in {log}"
    return (float(match.group(1)), float(match.group(2))), ""


def main(args, lines):
    failures = []
    settings = read_settings(SETTINGS)
    kit = read_kit(settings)
    masters = read_lefs([settings["tech_lef"]] + settings["cell_lefs"].split())
    design = read_def(args.def_file)
    components = design["components"]
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        raise CheckError(f"{len(unknown)} masters of the DEF are in no LEF, such as {unknown[0]}")
    unplaced = sorted(name for name, (_, status, *_) in components.items() if status == "UNPLACED")
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    cells = {name: (entry[0], design["pins"].get(name, {})) for name, entry in components.items()}
    spares = Spares(cells, masters, kit, design["ports"])
    reach = float(settings["spare_reach"])
    drivers = {pins[pin]: name for name, (master, pins) in cells.items()
               for pin in masters[master].outputs() if pin in pins}
    root = next((net for net, names in design["ports"].items() if "clk" in names), None)
    if root is None:
        raise CheckError(f"no clk port in {args.def_file}")

    # GROUPS
    # Each group must hold the kit, every cell a spare, tied as the spare
    # stage ties it and fixed in place, and its gate fed from the free root
    # or from below a lane or group gate.
    groups = defaultdict(dict)
    stray = []
    for name in components:
        match = NAME.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][match.group(3) + match.group(4)] = name
        elif name.startswith("spare_"):
            stray.append(name)
    expected = {f"{kind}{index}": (kind, master) for kind, (master, count) in kit.items() for index in range(count)}
    broken = {}
    feeds = {}
    used = []
    for (column, row), members in sorted(groups.items()):
        group = f"spare_{column}_{row}"
        faults = [f"no {cell}" for cell in sorted(set(expected) - set(members))]
        faults += [f"{members[cell]} is no cell of the kit" for cell in sorted(set(members) - set(expected))]
        for cell, name in sorted(members.items()):
            if cell not in expected:
                continue
            kind, master = expected[cell]
            found_master, status, *_ = components[name]
            pins = cells[name][1]
            if found_master != master:
                faults.append(f"{name} is a {found_master}, the kit's {kind} a {master}")
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
            if name in args.used:
                used.append(name)
                continue
            if not spares.is_spare(name):
                faults.append(f"{name} is no spare: {spares.reasons.get(name, 'not told apart')}")
                continue
            tie = "tiehi" if kind in HIGH_KINDS else "tielo"
            for pin in masters[found_master].data_inputs():
                if spares.tie_kind(pins[pin]) != tie:
                    faults.append(f"{name}/{pin} is on {pins[pin]}, the kit ties it to {group}'s {tie}")
            clocks = masters[found_master].clock_inputs()
            if kind in SEQUENTIAL_KINDS and any(pins.get(pin) != f"{group}_clock" for pin in clocks):
                faults.append(f"{name} is not clocked by {group}_clock")
            if kind == "gate":
                if any(pin not in pins for pin in clocks):
                    faults.append(f"{name} has no clock feed")
                    continue
                feeds[group], fault = clock_feed(pins[clocks[0]], cells, drivers, root)
                if fault:
                    faults.append(f"{name}: {fault}")
        if faults:
            broken[group] = faults
    missing = sorted(set(args.used) - set(used))
    if missing:
        failures.append(f"{len(missing)} cells named in use are no cells of a spare group: {listing(missing, 5)}")
    lines.append(f"SPARE {len(used)} spare cells in use by a change: {', '.join(sorted(used)) or 'none'}")
    spare_names = [name for name in components if spares.is_spare(name)]
    for group, faults in broken.items():
        failures.append(f"group {group} is not whole: {'; '.join(faults[:3])}"
                        + (f" and {len(faults) - 3} more" if len(faults) > 3 else ""))
    if stray:
        failures.append(f"{len(stray)} cells named spare_* belong to no group: {listing(sorted(stray), 5)}")
    if not groups:
        failures.append(f"no spare groups in {args.def_file}")

    # AREA
    tap = settings["tap_cell"]
    fill = set(settings["fill_cells"].split())
    macros = set(settings["macro_masters"].split())
    spare_area = functional_area = 0.0
    left_out = defaultdict(int)
    for name, (master, *_) in components.items():
        cell = masters[master]
        area = cell.width * cell.height
        if spares.is_spare(name):
            spare_area += area
        elif master in macros or cell.kind.startswith(("BLOCK", "PAD", "RING", "COVER")):
            left_out["macros"] += 1
        elif master == tap or cell.kind == "CORE WELLTAP":
            left_out["taps"] += 1
        elif master in fill or cell.kind == "CORE SPACER" or re.match(r"(FILL|DECAP)", master):
            left_out["fill and decap"] += 1
        else:
            functional_area += area
    share = spare_area / functional_area if functional_area else None
    if not functional_area:
        failures.append("no functional standard cells")
    elif share > MAX_SPARE_SHARE:
        failures.append(f"the spares take {100 * share:.2f}% of the functional standard-cell area, "
                        f"over {100 * MAX_SPARE_SHARE:.0f}%")
    if functional_area > args.area_limit:
        failures.append(f"the functional standard cells take {functional_area:.1f} um2, over {args.area_limit:.1f} um2")

    # REACH
    # Distance, x plus y, from each functional register's and gate's centre
    # to the nearest spare cell. The groups' outlines prune the search.
    spare_boxes = defaultdict(list)
    for name in spare_names:
        match = NAME.match(name)
        spare_boxes[f"spare_{match.group(1)}_{match.group(2)}"].append(box(components[name], masters))
    outlines = {group: (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                        max(b[3] for b in boxes)) for group, boxes in spare_boxes.items()}
    distances = []
    counted = defaultdict(int)
    for name, component in components.items():
        master = component[0]
        if spares.is_spare(name) or not (REGISTER.match(master) or GATE.match(master)):
            continue
        counted["clock gates" if GATE.match(master) else "registers"] += 1
        left, bottom, right, top = box(component, masters)
        x, y = (left + right) / 2, (bottom + top) / 2
        best, nearest = None, None
        for group, outline in sorted(outlines.items(), key=lambda item: box_distance(x, y, item[1])):
            if best is not None and box_distance(x, y, outline) >= best:
                break
            distance = min(box_distance(x, y, cell_box) for cell_box in spare_boxes[group])
            if best is None or distance < best:
                best, nearest = distance, group
        distances.append((best if best is not None else float("inf"), name, master, nearest))
    distances.sort(reverse=True)
    far = [entry for entry in distances if entry[0] > reach]
    if not distances:
        failures.append("no functional registers or clock gates")
    if far:
        failures.append(f"{len(far)} functional registers and gates lie over {reach:g} um from a spare group, "
                        f"such as {far[0][1]} ({far[0][0]:.2f} um)")

    # LATTICE
    origin, missing = lattice_origin(args.log)
    offsets = {}
    if origin:
        row_pitch, column_pitch = float(settings["spare_row_pitch"]), float(settings["spare_column_pitch"])
        core_x, core_y = design["core"]
        for group, outline in outlines.items():
            column, row = map(int, group.split("_")[1:3])
            point_x = core_x + origin[0] + (column - row % 2) // 2 * column_pitch + row % 2 * row_pitch
            point_y = core_y + origin[1] + row * row_pitch
            centre_x, centre_y = (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2
            offsets[group] = abs(centre_x - point_x) + abs(centre_y - point_y)

    # REPORT
    kit_cells = sum(count for _, count in kit.values())
    say = lines.append
    say(f"SPARE {len(groups)} groups, {len(spare_names)} spare cells, {spare_area:.2f} um2")
    say(f"SPARE kit of {kit_cells} cells: " + ", ".join(f"{kind} {count}" for kind, (_, count) in kit.items()))
    say(f"SPARE whole groups {len(groups) - len(broken)} of {len(groups)}, {len(stray)} stray spare_* cells")
    fed = defaultdict(int)
    for feed in feeds.values():
        fed["free root" if feed == "clk" else "lane or group gates" if feed else "no feed"] += 1
    say("SPARE gates fed from " + ", ".join(f"{where} {count}" for where, count in sorted(fed.items())))
    say(f"SPARE functional standard cells {functional_area:.1f} um2, limit {args.area_limit:.1f} um2 "
        f"(" + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) + " left out)")
    if share is not None:
        say(f"SPARE spare area {100 * share:.2f}% of the functional standard cells, limit {100 * MAX_SPARE_SHARE:.0f}%")
    say(f"SPARE {counted['registers']} functional registers and {counted['clock gates']} functional clock gates, "
        f"{len(far)} over {reach:g} um from a spare group")
    for distance, name, master, nearest in distances[:WORST_SHOWN]:
        say(f"SPARE farthest {distance:6.2f} um  {name} ({master}), nearest group {nearest}")
    if origin:
        worst = max(offsets.items(), key=lambda item: item[1])
        say(f"SPARE lattice origin {origin[0]:.3f} {origin[1]:.3f} um from the core's corner ({args.log}), "
            f"groups {min(offsets.values()):.2f} to {worst[1]:.2f} um from their lattice points, farthest {worst[0]}")
    else:
        say(f"SPARE lattice offsets not reported: {missing}")
    if spares.reasons:
        say(f"SPARE {len(spares.reasons)} cells named as spares are built as functional cells")

    say("")
    say("Groups")
    say("")
    say(f"{'group':14} {'cells':>5} {'x':>9} {'y':>9} {'offset':>8}  {'clock feed':28} state")
    for (column, row), members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        group = f"spare_{column}_{row}"
        outline = outlines.get(group)
        place = f"{outline[0]:9.3f} {outline[1]:9.3f}" if outline else f"{'-':>9} {'-':>9}"
        offset = f"{offsets[group]:8.2f}" if group in offsets else f"{'-':>8}"
        state = "; ".join(broken[group]) if group in broken else "whole"
        say(f"{group:14} {len(members):5} {place} {offset}  {feeds.get(group) or '-':28} {state}")
    if spares.reasons:
        say("")
        say("Cells named as spares but built as functional cells")
        say("")
        for name, reason in sorted(spares.reasons.items()):
            say(f"{name}: {reason}")
    say("")
    say(f"Farthest functional registers and clock gates from a spare cell (um, x plus y), limit {reach:g} um")
    say("")
    for distance, name, master, nearest in distances[:max(WORST_SHOWN, len(far))]:
        say(f"{distance:8.2f}  {name} ({master}), nearest group {nearest}")
    return failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area-limit", type=float, required=True, help="um2, functional standard cells")
    parser.add_argument("--log", default="", help="log of the spare stage, for the lattice origin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="spare cells that a change puts to use")
    options = parser.parse_args()
    report = []
    try:
        found = main(options, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        found = [str(error)]
        report.append("No figures: the check stopped before its report.")
    for line in report:
        if line.startswith("SPARE "):
            print(line)
    lines = [f"DEF {options.def_file}", f"{'Area limit':12} {options.area_limit:.1f} um2",
             f"{'Spare log':12} {options.log or 'none'}", ""] + report
    lines += ["", "Verdict", ""] + [f"FAIL: {text}" for text in found]
    lines.append(f"SPARE CHECK {'FAIL' if found else 'PASS'}")
    try:
        os.makedirs(os.path.dirname(os.path.join(ROOT, options.out)), exist_ok=True)
        with open(os.path.join(ROOT, options.out), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        found.append(f"the report {options.out} cannot be written: {error}")
    verdict("SPARE CHECK", found)
