#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import sys

TOP = "trsm_tile"
CORNERS = ("FF", "SS")
LIMITS = {"FF": 5.0, "SS": 10.0}     # ps

# Stream and tile controller pins
SINGLE_PINS = {
    "in_valid": "input",
    "out_ready": "input",
    "in_ready": "output",
    "out_valid": "output",
    "tc_done": "output",
    "tc_error": "output",
}
BUSES = {"in_data": "input", "out_data": "output"}
GROUPS = ["in_data", "in_valid", "out_ready", "in_ready", "out_valid", "out_data", "tc_done", "tc_error"]

# The transitions of an output arc belong to it: the chip's next stage
# times its own delay on them, so a slower driver moves its paths even at
# the same clock-to-output delay.
ARC_TABLES = {
    "input": {
        "setup_rising": ("rise_constraint", "fall_constraint"),
        "hold_rising": ("rise_constraint", "fall_constraint"),
    },
    "output": {
        "rising_edge": ("cell_rise", "cell_fall", "rise_transition", "fall_transition"),
    },
}
ARC_CONDITIONS = ("when", "sdf_cond")
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense"} | set(ARC_CONDITIONS)

# Insertion delay of the clock pin
CLOCK = "clk"
CLOCK_TREE_TABLES = {
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
}
ORDER = GROUPS + [CLOCK]

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_UNITS = {"ff": 1.0, "pf": 1e3}

MEAN_WORDS = "mean clock arrival"
MEAN_LINE = re.compile(r"^# The budgets count from the mean clock arrival at the registers, (-?\d+(?:\.\d+)?) (fs|ps|ns)$")
TOLERANCE = 1e-6

# Reference file layout
FIRST_LINE = "# Written by scripts/drop_in.py from the "
SECTIONS = (
    ("MEAN CLOCK ARRIVAL", ["corner", "mean_arrival"]),
    ("INDICES", ["index", "variable", "points"]),
    ("TABLES", ["corner", "pin", "arc", "table", "index_1", "index_2", "values"]),
)
VALUE_STEP = 0.01     # ps


class DropInError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def attribute(self, name, path):
        values = self.attributes.get(name, [])
        if len(values) > 1:
            raise DropInError(f"{path}:{self.line}: {self.kind} group sets {name} {len(values)} times")
        return values[0] if values else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or not match.group():
            raise DropInError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
            kind = "string" if word.startswith('"') else "punct" if word in "(){}:;," else "word"
            tokens.append((kind, word[1:-1] if kind == "string" else word, line))
        line += word.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    position = 0

    def expect(kinds, what):
        nonlocal position
        kind, word, line = tokens[position]
        if (kind, word) not in kinds and kind not in kinds:
            raise DropInError(f"{path}:{line}: expected {what}, found {word or 'the end'!r}")
        position += 1
        return word

    def body(group, closing):
        nonlocal position
        while True:
            kind, word, line = tokens[position]
            if (kind, word) == closing:
                position += 1
                return
            if kind != "word":
                raise DropInError(f"{path}:{line}: expected a statement, found {word or 'the end'!r}")
            position += 1
            if tokens[position][1] == ":":
                position += 1
                value = []
                while tokens[position][0] in ("word", "string"):
                    value.append(tokens[position][1])
                    position += 1
                expect({("punct", ";")}, f"';' after {word}")
                if not value:
                    raise DropInError(f"{path}:{line}: {word} has no value")
                group.attributes.setdefault(word, []).append(" ".join(value))
                continue
            expect({("punct", "(")}, f"':' or '(' after {word}")
            args = []
            while tokens[position][1] != ")":
                if tokens[position][0] not in ("word", "string"):
                    raise DropInError(f"{path}:{tokens[position][2]}: bad argument {tokens[position][1]!r} of {word}")
                args.append(tokens[position][1])
                position += 1
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            follow = expect({("punct", ";"), ("punct", "{")}, f"';' or '{{' after {word}(...)")
            if follow == ";":
                group.complex.setdefault(word, []).append((args, line))
            else:
                child = Group(word, args, line)
                body(child, ("punct", "}"))
                group.groups.append(child)

    root = Group("file", [], 0)
    body(root, ("end", ""))
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise DropInError(f"{path}: holds {len(libraries)} library groups and other statements at the top")
    return libraries[0]


# UNITS
def time_scale(library, path):
    unit = library.attribute("time_unit", path)
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*", unit or "")
    if not match or match.group(2).lower() not in TIME_UNITS:
        raise DropInError(f"{path}: time_unit {unit!r} is not a time unit this script reads")
    return float(match.group(1)) * TIME_UNITS[match.group(2).lower()]


def load_scale(library, path):
    entries = library.complex.get("capacitive_load_unit", [])
    if len(entries) != 1 or len(entries[0][0]) != 2 or entries[0][0][1].lower() not in LOAD_UNITS:
        raise DropInError(f"{path}: capacitive_load_unit is missing or unread: {entries}")
    return float(entries[0][0][0]) * LOAD_UNITS[entries[0][0][1].lower()]


def numbers(text, path, line):
    try:
        return [float(word) for word in text.split(",")]
    except ValueError:
        raise DropInError(f"{path}:{line}: {text!r} is no list of numbers") from None


# TABLES
def read_templates(library, path):
    templates = {}
    for group in library.children("lu_table_template"):
        name = group.args[0] if group.args else None
        if name in templates:
            raise DropInError(f"{path}:{group.line}: template {name} defined twice")
        templates[name] = group
    return templates


def one_complex(group, name, path):
    entries = group.complex.get(name, [])
    if len(entries) > 1:
        raise DropInError(f"{path}:{group.line}: {group.kind} sets {name} {len(entries)} times")
    return entries[0] if entries else None


def variable_unit(variable):
    if "transition" in variable:
        return "time"
    if "capacitance" in variable:
        return "load"
    return None


def shape_of(axes):
    if len(axes) == 2:
        return len(axes[0][1]), len(axes[1][1])
    if len(axes) == 1:
        return 1, len(axes[0][1])
    return 1, 1


def read_table(table, templates, scales, path):
    template_name = table.args[0] if len(table.args) == 1 else None
    if template_name != "scalar" and template_name not in templates:
        raise DropInError(f"{path}:{table.line}: {table.kind} uses an unknown template {table.args}")
    template = templates.get(template_name)

    # Indices in ps and fF, by the variable each one runs over
    axes = []
    for axis in (1, 2, 3):
        variable = template.attribute(f"variable_{axis}", path) if template else None
        entry = one_complex(table, f"index_{axis}", path) or (one_complex(template, f"index_{axis}", path) if template else None)
        if variable is None and entry is None:
            break
        if variable is None or entry is None or len(entry[0]) != 1:
            raise DropInError(f"{path}:{table.line}: {table.kind} axis {axis} has no variable or index in {template_name}")
        unit = variable_unit(variable)
        if unit is None:
            raise DropInError(f"{path}:{table.line}: {table.kind} runs over {variable}, which has no unit here")
        axes.append((variable, [value * scales[unit] for value in numbers(entry[0][0], path, entry[1])]))
    if len(axes) > 2:
        raise DropInError(f"{path}:{table.line}: {table.kind} has three axes")

    entry = one_complex(table, "values", path)
    if entry is None:
        raise DropInError(f"{path}:{table.line}: {table.kind} has no values")
    rows = [[value * scales["time"] for value in numbers(text, path, entry[1])] for text in entry[0]]
    height, width = shape_of(axes)
    if len(rows) != height or any(len(row) != width for row in rows):
        raise DropInError(f"{path}:{entry[1]}: {table.kind} values are {len(rows)} rows of "
                          f"{sorted({len(row) for row in rows})} against indices of {[len(points) for _, points in axes]}")
    if set(table.attributes) or set(table.complex) - {"values", "index_1", "index_2"} or table.groups:
        raise DropInError(f"{path}:{table.line}: {table.kind} holds statements this script does not read")
    return {"axes": axes, "values": rows}


# PINS AND ARCS
def cell_pins(cell, path):
    pins = {}
    groups = cell.children("pin")
    for bus in cell.children("bus"):
        name = bus.args[0] if bus.args else ""
        if name in BUSES and bus.children("timing"):
            raise DropInError(f"{path}:{bus.line}: bus {name} has timing of its own, which this script does not read")
        groups += bus.children("pin")
    for group in groups:
        name = group.args[0] if group.args else ""
        if name in pins:
            raise DropInError(f"{path}:{group.line}: pin {name} is declared twice")
        pins[name] = group
    return pins


def stream_pins(pins, path):
    selected = {}
    for name, group in pins.items():
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if name in SINGLE_PINS:
            selected[name] = (name, SINGLE_PINS[name], group)
        elif bus and bus.group(1) in BUSES:
            selected[name] = (bus.group(1), BUSES[bus.group(1)], group)
    for name in SINGLE_PINS:
        if name not in selected:
            raise DropInError(f"{path}: no pin {name}")
    for bus in BUSES:
        bits = sorted(int(name[len(bus) + 1:-1]) for name, entry in selected.items() if entry[0] == bus)
        if not bits or bits != list(range(len(bits))):
            raise DropInError(f"{path}: the bits of {bus} are not 0 to {len(bits) - 1}")
    return selected


def arc_name(timing, path):
    name = timing.attribute("timing_type", path)
    for condition in ARC_CONDITIONS:
        value = timing.attribute(condition, path)
        if value is not None:
            name += f" {condition}={value}"
    return name


def read_arc(pin, timing, expected, arcs, path):
    timing_type = timing.attribute("timing_type", path)
    unknown = set(timing.attributes) - TIMING_ATTRIBUTES
    if timing.complex or unknown:
        raise DropInError(f"{path}:{timing.line}: {pin} {timing_type} holds {sorted(unknown | set(timing.complex))}, "
                          f"which this script does not read")
    arc = arc_name(timing, path)
    if arc in arcs:
        raise DropInError(f"{path}:{timing.line}: {pin} has two arcs {arc}")
    arcs.add(arc)
    kinds = [table.kind for table in timing.groups]
    if sorted(kinds) != sorted(expected[timing_type]):
        raise DropInError(f"{path}:{timing.line}: {pin} {arc} holds the tables {kinds}, "
                          f"expected {list(expected[timing_type])}")
    return arc


def read_liberty(path, corner):
    if not os.path.isfile(path):
        raise DropInError(f"{path} is missing")
    library = parse_liberty(path)
    if library.args != [f"{TOP}_{corner}"]:
        raise DropInError(f"{path}: library {library.args} is not the {corner} view of {TOP}")
    scales = {"time": time_scale(library, path), "load": load_scale(library, path)}
    templates = read_templates(library, path)
    cells = [cell for cell in library.children("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise DropInError(f"{path}: {len(cells)} cells named {TOP}")
    pins = cell_pins(cells[0], path)

    # Stream and controller arcs
    tables = {}
    for pin, (_, direction, group) in sorted(stream_pins(pins, path).items()):
        found = group.attribute("direction", path)
        if found != direction:
            raise DropInError(f"{path}:{group.line}: {pin} is an {found}, expected an {direction}")
        expected = ARC_TABLES[direction]
        arcs = set()
        for timing in group.children("timing"):
            timing_type = timing.attribute("timing_type", path)
            related = timing.attribute("related_pin", path)
            if related != CLOCK or timing_type not in expected:
                raise DropInError(f"{path}:{timing.line}: {pin} has a {timing_type} arc from {related}, "
                                  f"not one of {sorted(expected)} from {CLOCK}")
            arc = read_arc(pin, timing, expected, arcs, path)
            for table in timing.groups:
                tables[(corner, pin, arc, table.kind)] = read_table(table, templates, scales, path)
        missing = set(expected) - {arc.split()[0] for arc in arcs}
        if missing:
            raise DropInError(f"{path}:{group.line}: {pin} has no {sorted(missing)} arc")

    # Clock tree paths
    # Other arcs of the clock pin, its pulse width and period checks, are not compared and pass unread.
    group = pins.get(CLOCK)
    if group is None or group.attribute("direction", path) != "input":
        raise DropInError(f"{path}: no input pin {CLOCK}")
    arcs = set()
    for timing in group.children("timing"):
        timing_type = timing.attribute("timing_type", path)
        if timing_type not in CLOCK_TREE_TABLES:
            continue
        related = timing.attribute("related_pin", path)
        if related not in (None, CLOCK):
            raise DropInError(f"{path}:{timing.line}: {CLOCK} has a {timing_type} arc from {related}")
        arc = read_arc(CLOCK, timing, CLOCK_TREE_TABLES, arcs, path)
        for table in timing.groups:
            tables[(corner, CLOCK, arc, table.kind)] = read_table(table, templates, scales, path)
    missing = set(CLOCK_TREE_TABLES) - {arc.split()[0] for arc in arcs}
    if missing:
        raise DropInError(f"{path}:{group.line}: {CLOCK} has no {sorted(missing)} arc")
    return tables


# MEAN ARRIVAL
def read_mean_arrival(path, corner):
    if not os.path.isfile(path):
        raise DropInError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if f"# for the routed {TOP} at {corner}." not in lines[:3]:
        raise DropInError(f"{path}: not a hand-off SDC of {TOP} at {corner}")
    found = []
    for number, line in enumerate(lines):
        if MEAN_WORDS not in line:
            continue
        match = MEAN_LINE.match(line)
        if not match:
            raise DropInError(f"{path}:{number + 1}: cannot read the mean arrival from {line!r}")
        following = lines[number + 1] if number + 1 < len(lines) else ""
        if not following.startswith(f"# at {corner}."):
            raise DropInError(f"{path}:{number + 2}: the mean arrival is not said to be at {corner}")
        found.append(float(match.group(1)) * TIME_UNITS[match.group(2)])
    if len(found) != 1:
        raise DropInError(f"{path}: {len(found)} mean arrival lines, expected one")
    return found[0]


def read_handoff(folder):
    if not os.path.isdir(folder):
        raise DropInError(f"{folder} is no folder")
    means = {}
    tables = {}
    for corner in CORNERS:
        means[corner] = read_mean_arrival(os.path.join(folder, f"{TOP}_func_{corner}.sdc"), corner)
        tables.update(read_liberty(os.path.join(folder, f"{TOP}_{corner}.lib"), corner))
    return means, tables


# REFERENCE FILE
def show(value):
    return f"{value:.10g}"


def show_value(value):
    return show(round(value / VALUE_STEP) * VALUE_STEP + 0.0)


def sort_key(key):
    corner, pin, arc, kind = key
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    group = bit.group(1) if bit else pin
    return (corner, ORDER.index(group), int(bit.group(2)) if bit else -1, arc, kind)


def write_reference(path, name, means, tables):
    # Each distinct index vector is written once and named by its place in the table order.
    indices = {}
    rows = []
    for key, table in sorted(tables.items(), key=lambda item: sort_key(item[0])):
        names = []
        for variable, points in table["axes"]:
            vector = (variable, " ".join(show(point) for point in points))
            names.append(indices.setdefault(vector, f"i{len(indices) + 1}"))
        names += [""] * (2 - len(names))
        values = ";".join(" ".join(show_value(value) for value in row) for row in table["values"])
        rows.append(list(key) + names + [values])

    with open(path, "w", newline="") as handle:
        handle.write(f"{FIRST_LINE}{name}; times in ps, table values to {VALUE_STEP:g} ps, loads in fF\n")
        writer = csv.writer(handle, lineterminator="\n")
        contents = (
            [[corner, show(means[corner])] for corner in CORNERS],
            [[index, variable, points] for (variable, points), index in indices.items()],
            rows,
        )
        for (title, fields), section in zip(SECTIONS, contents):
            handle.write(f"# {title}\n")
            writer.writerow(fields)
            writer.writerows(section)
    return len(indices)


def read_reference(path):
    if not os.path.isfile(path):
        raise DropInError(f"{path} is missing")
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith(FIRST_LINE):
        raise DropInError(f"{path}:1: not a reference written by scripts/drop_in.py")
    source = lines[0][len(FIRST_LINE):].split(";")[0].strip()
    if lines[-1] != "":
        raise DropInError(f"{path}:{len(lines)}: the last line is cut short")

    # Sections in their order
    sections = {}
    number = 1
    for title, fields in SECTIONS:
        if number >= len(lines) - 1 or lines[number] != f"# {title}":
            raise DropInError(f"{path}:{number + 1}: expected the section {title}")
        if next(csv.reader([lines[number + 1]]), None) != fields:
            raise DropInError(f"{path}:{number + 2}: the {title} header is not {','.join(fields)}")
        number += 2
        rows = []
        while number < len(lines) - 1 and not lines[number].startswith("#"):
            row = next(csv.reader([lines[number]]), [])
            if len(row) != len(fields):
                raise DropInError(f"{path}:{number + 1}: {len(row)} fields, expected {len(fields)}")
            rows.append((number + 1, row))
            number += 1
        sections[title] = rows
    if number != len(lines) - 1:
        raise DropInError(f"{path}:{number + 1}: cannot read {lines[number][:40]!r}")

    def figures(text, line, what):
        try:
            return [float(word) for word in text.split()]
        except ValueError:
            raise DropInError(f"{path}:{line}: a figure of {what} is no number") from None

    # Mean arrival
    means = {}
    for line, (corner, value) in sections["MEAN CLOCK ARRIVAL"]:
        if corner not in CORNERS or corner in means:
            raise DropInError(f"{path}:{line}: unknown or repeated corner {corner!r}")
        found = figures(value, line, "the mean arrival")
        if len(found) != 1:
            raise DropInError(f"{path}:{line}: the mean arrival is {value!r}")
        means[corner] = found[0]
    for corner in CORNERS:
        if corner not in means:
            raise DropInError(f"{path}: no mean arrival at {corner}")

    # Index vectors
    indices = {}
    for line, (index, variable, points) in sections["INDICES"]:
        if not re.fullmatch(r"i\d+", index) or index in indices:
            raise DropInError(f"{path}:{line}: index name {index!r} is bad or repeated")
        if variable_unit(variable) is None:
            raise DropInError(f"{path}:{line}: index {index} runs over {variable!r}, which has no unit here")
        indices[index] = (variable, figures(points, line, f"index {index}"))
        if not indices[index][1]:
            raise DropInError(f"{path}:{line}: index {index} has no points")

    # Tables
    tables = {}
    used = set()
    for line, (corner, pin, arc, kind, index_1, index_2, values) in sections["TABLES"]:
        if corner not in CORNERS:
            raise DropInError(f"{path}:{line}: unknown corner {corner!r}")
        if not (pin and arc and kind) or (index_2 and not index_1):
            raise DropInError(f"{path}:{line}: cannot read the row {pin} {arc} {kind} {index_1} {index_2}")
        axes = []
        for index in (index_1, index_2):
            if not index:
                continue
            if index not in indices:
                raise DropInError(f"{path}:{line}: {pin} {arc} {kind} names the undefined index {index}")
            used.add(index)
            axes.append(indices[index])
        rows = [figures(text, line, pin) for text in values.split(";")]
        height, width = shape_of(axes)
        if len(rows) != height or any(len(row) != width for row in rows):
            raise DropInError(f"{path}:{line}: {pin} {arc} {kind} holds {len(rows)} rows of "
                              f"{sorted({len(row) for row in rows})} values against indices of {[len(points) for _, points in axes]}")
        key = (corner, pin, arc, kind)
        if key in tables:
            raise DropInError(f"{path}:{line}: {corner} {pin} {arc} {kind} appears twice")
        tables[key] = {"axes": axes, "values": rows}
    unused = sorted(set(indices) - used, key=lambda index: int(index[1:]))
    if unused:
        raise DropInError(f"{path}: indices {' '.join(unused[:5])} are defined and never used")
    if not tables:
        raise DropInError(f"{path}: no tables")
    return source, means, tables


# INTERPOLATION
def weights(points, target):
    # Points and weights of the new index that give its value at target
    for place, point in enumerate(points):
        if abs(point - target) <= TOLERANCE * max(1.0, abs(target)):
            return [(place, 1.0)], 0.0
    if len(points) < 2:
        raise DropInError(f"one index point {show(points[0])} cannot be carried to {show(target)}")
    place = min(max(bisect.bisect_right(points, target) - 1, 0), len(points) - 2)
    low, high = points[place], points[place + 1]
    share = (target - low) / (high - low)
    outside = max(points[0] - target, target - points[-1], 0.0)
    return [(place, 1.0 - share), (place + 1, share)], outside


def carry_over(old, new):
    # The new table's values at the reference's index points
    old_variables = [variable for variable, _ in old["axes"]]
    new_variables = [variable for variable, _ in new["axes"]]
    if len(old_variables) != len(new_variables):
        raise DropInError(f"was {len(old_variables)}-D, is {len(new_variables)}-D")
    if old_variables != new_variables:
        raise DropInError(f"runs over {' by '.join(new_variables)}, the reference over {' by '.join(old_variables)}")
    for variable, points in new["axes"]:
        if any(high <= low for low, high in zip(points, points[1:])):
            raise DropInError(f"the {variable} index {' '.join(map(show, points))} does not rise")

    # Per axis, the weights at each reference point and how far outside it lies
    spans = []
    for (variable, old_points), (_, new_points) in zip(old["axes"], new["axes"]):
        spans.append([(weights(new_points, point), variable_unit(variable)) for point in old_points])
    if len(spans) == 0:
        spans = [[(([(0, 1.0)], 0.0), None)], [(([(0, 1.0)], 0.0), None)]]
    elif len(spans) == 1:
        spans = [[(([(0, 1.0)], 0.0), None)], spans[0]]

    values = []
    extrapolated = 0
    farthest = {"time": 0.0, "load": 0.0}
    for (row_weights, row_outside), row_unit in spans[0]:
        row = []
        for (column_weights, column_outside), column_unit in spans[1]:
            value = sum(a * b * new["values"][r][c] for r, a in row_weights for c, b in column_weights)
            if row_outside or column_outside:
                extrapolated += 1
                value = None
            row.append(value)
            for unit, outside in ((row_unit, row_outside), (column_unit, column_outside)):
                if unit:
                    farthest[unit] = max(farthest[unit], outside)
        values.append(row)
    return values, extrapolated, farthest


def same_axes(old, new):
    return all(len(a) == len(b) and all(abs(x - y) <= TOLERANCE * max(1.0, abs(x)) for x, y in zip(a, b))
               for (_, a), (_, b) in zip(old["axes"], new["axes"]))


def largest_change(old_values, new_values):
    # Points outside the new table's index are left out: a line carried far
    # past a table's last load reads hundreds of ps that no load gives.
    worst = 0.0
    for old_row, new_row in zip(old_values, new_values):
        for a, b in zip(old_row, new_row):
            if b is not None and abs(b - a) > abs(worst):
                worst = b - a
    return round(worst, 6) + 0.0


# COMPARISON
def pin_group(pin):
    return pin.split("[")[0]


def compare(reference, folder, out):
    errors = []
    lines = [f"DROP-IN {TOP}: {folder}", f"against {reference}"]
    try:
        source, old_means, old_tables = read_reference(reference)
        new_means, new_tables = read_handoff(folder)
    except (DropInError, OSError, csv.Error, UnicodeDecodeError) as error:
        return finish(out, lines, [str(error)], [])
    lines.append(f"reference: the {source}")
    lines.append("limits: " + ", ".join(f"{LIMITS[corner]:g} ps at {corner}" for corner in CORNERS) + "; times in ps")

    # Mean arrival
    failures = []
    lines += ["", "MEAN CLOCK ARRIVAL AT THE REGISTERS", f"{'corner':8}{'before':>10}{'after':>10}{'change':>10}{'limit':>8}"]
    for corner in CORNERS:
        change = round(new_means[corner] - old_means[corner], 6)
        lines.append(f"{corner:8}{old_means[corner]:10.1f}{new_means[corner]:10.1f}{change:+10.1f}{LIMITS[corner]:8g}")
        if abs(change) > LIMITS[corner]:
            failures.append(f"mean clock arrival at {corner} moved {change:+.1f} ps, over {LIMITS[corner]:g} ps")

    # Tables on one side only, or over other variables
    for key in sorted(set(old_tables) - set(new_tables), key=sort_key):
        errors.append(f"{' '.join(key)}: in the reference, not in the new views")
    for key in sorted(set(new_tables) - set(old_tables), key=sort_key):
        errors.append(f"{' '.join(key)}: in the new views, not in the reference")
    differences = {}
    moved_indices = 0
    points = 0
    extrapolated = 0
    farthest = {"time": (0.0, None), "load": (0.0, None)}
    for key in sorted(set(old_tables) & set(new_tables), key=sort_key):
        old, new = old_tables[key], new_tables[key]
        try:
            values, outside, distances = carry_over(old, new)
        except DropInError as error:
            errors.append(f"{' '.join(key)}: {error}")
            continue
        differences[key] = largest_change(old["values"], values)
        moved_indices += not same_axes(old, new)
        points += sum(len(row) for row in old["values"])
        extrapolated += outside
        for unit, distance in distances.items():
            if distance > farthest[unit][0]:
                farthest[unit] = (distance, key)

    # Index points
    if not errors:
        lines += ["", "INDEX POINTS",
                  f"{moved_indices} of {len(differences)} tables index other points than the reference; "
                  f"their values are taken at the reference's points",
                  f"{extrapolated} of {points} reference points lie outside the new table's index and are not judged"]
        for unit, words in (("time", "ps on a transition index"), ("load", "fF on a load index")):
            distance, key = farthest[unit]
            where = f", {key[1]} {key[2]} {key[3]} at {key[0]}" if key else ""
            lines.append(f"farthest outside: {distance:.4g} {words}{where}")

    # Worst arc of each pin group
    if not errors:
        lines += ["", "WORST ARC CHANGE PER PIN GROUP",
                  f"{'group':11}{'corner':8}{'change':>9}{'limit':>7}  {'pin':16}arc, table"]
        for group in GROUPS:
            for corner in CORNERS:
                worst = None
                for key in sorted(differences, key=sort_key):
                    if key[0] == corner and pin_group(key[1]) == group:
                        if worst is None or abs(differences[key]) > abs(differences[worst]):
                            worst = key
                if worst is None:
                    errors.append(f"no arcs of {group} at {corner}")
                    continue
                key, change = worst, differences[worst]
                lines.append(f"{group:11}{corner:8}{change:+9.2f}{LIMITS[corner]:7g}  {key[1]:16}{key[2]}, {key[3]}")

    # Clock tree paths
    if not errors:
        lines += ["", f"CLOCK TREE PATH OF {CLOCK} (INSERTION DELAY)",
                  f"{'arc':22}{'table':11}{'corner':8}{'change':>9}{'limit':>7}"]
        for corner in CORNERS:
            keys = sorted((key for key in differences if key[0] == corner and key[1] == CLOCK), key=sort_key)
            if {key[2].split()[0] for key in keys} != set(CLOCK_TREE_TABLES):
                errors.append(f"no clock tree paths of {CLOCK} at {corner}")
            for key in keys:
                lines.append(f"{key[2]:22}{key[3]:11}{corner:8}{differences[key]:+9.2f}{LIMITS[corner]:7g}")

    if not errors:
        for key, change in sorted(differences.items(), key=lambda item: sort_key(item[0])):
            if abs(change) > LIMITS[key[0]]:
                failures.append(f"{key[1]} {key[2]} {key[3]} at {key[0]} moved {change:+.2f} ps, over {LIMITS[key[0]]:g} ps")
        lines.append("")
        lines.append(f"{len(differences)} tables compared, {sum(1 for change in differences.values() if change == 0)} unchanged")
    return finish(out, lines, errors, failures)


def finish(out, lines, errors, failures):
    shown = 40
    try:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        handle = open(out, "w")
    except OSError as error:
        handle = None
        errors = errors + [f"cannot write {out}: {error}"]
    lines = list(lines) + [""]
    lines += [f"ERROR: {text}" for text in errors[:shown]]
    if len(errors) > shown:
        lines.append(f"ERROR: {len(errors) - shown} more like these")
    lines += [f"OVER: {text}" for text in failures[:shown]]
    if len(failures) > shown:
        lines.append(f"OVER: {len(failures) - shown} more tables over their limit")
    lines.append("DROP-IN FAIL" if errors or failures else "DROP-IN PASS")
    text = "\n".join(lines) + "\n"
    if handle:
        with handle:
            handle.write(text)
    sys.stdout.write(text)
    return 2 if errors else 1 if failures else 0


# COMMANDS
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference")
    reference.add_argument("handoff")
    reference.add_argument("--out", required=True)
    reference.add_argument("--name", required=True, help="the hand-off folder by release and run, for the file's first line")
    check = commands.add_parser("compare")
    check.add_argument("reference")
    check.add_argument("handoff")
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "compare":
        sys.exit(compare(args.reference, args.handoff, args.out))

    try:
        means, tables = read_handoff(args.handoff)
        count = write_reference(args.out, args.name, means, tables)
    except (DropInError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
    pins = {key[1] for key in tables}
    print(f"REFERENCE {args.out}: mean arrival " + ", ".join(f"{means[corner]:.1f} ps at {corner}" for corner in CORNERS)
          + f"; {len(tables)} tables of {len(pins)} pins over {count} index vectors")


if __name__ == "__main__":
    main()
