#!/usr/bin/env python3
"""Cuts, scratch design and splice of ECO 2's routing, on DEF text."""
import argparse
import json
import re
import sys
from pathlib import Path

METALS = [f"M{n}" for n in range(1, 10)]
VIA_LAYERS = {f"VIA{n}{n + 1}": (f"M{n}", f"M{n + 1}") for n in range(1, 9)}
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def level(layer):
    return int(layer[1:])


# LEF
def read_lef_pins(paths, masters):
    """Size and M1 pin rectangles (DBU) of the named masters."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in masters else None
                if name:
                    cells[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                cells[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M1":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                cells[name]["pins"][pin].append((x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        raise SystemExit(f"orientation {orient} is not handled")
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


# DEF
class Def:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")
        self.components = {}
        self.nets = {}
        self.net_span = {}
        section = None
        current = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    self.components[words[1]] = (words[2], (int(match.group(1)), int(match.group(2))), match.group(3))
            elif section == "NETS":
                if words[0] == "-" and current is None:
                    current = words[1]
                    start = index
                if current is not None and line.rstrip().endswith(";"):
                    self.net_span[current] = (start, index + 1)
                    self.nets[current] = parse_net("\n".join(self.lines[start:index + 1]))
                    current = None

    def write(self, path, nets, extra_nets=()):
        """The DEF with the given nets' text replaced; extra nets appended."""
        spans = sorted((self.net_span[name], name) for name in nets if name in self.net_span)
        out = []
        position = 0
        for (start, end), name in spans:
            out.extend(self.lines[position:start])
            out.append(format_net(name, nets[name]))
            position = end
        rest = self.lines[position:]
        if extra_nets:
            end_nets = next(i for i, line in enumerate(rest) if line.startswith("END NETS"))
            out.extend(rest[:end_nets])
            out.extend(format_net(name, net) for name, net in extra_nets)
            rest = rest[end_nets:]
        out.extend(rest)
        text = "\n".join(out)
        count = len(self.nets) + len(extra_nets)
        text = re.sub(r"^NETS \d+ ;", f"NETS {count} ;", text, count=1, flags=re.M)
        Path(path).write_text(text)


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    props = re.findall(r"\+ (USE \w+|SOURCE \w+|NONDEFAULTRULE \S+)", head)
    elements = []
    if routing:
        body = routing.rstrip().rstrip(";")
        body = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", body)[0]
        elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", body) if part.strip()]
    return {"pins": pins, "props": props, "elements": elements}


def format_net(name, net):
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
    text = f"    - {name} {pins}"
    for prop in net["props"]:
        text += f" + {prop}"
    for index, element in enumerate(net["elements"]):
        text += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + element
    return text + " ;"


# ROUTING PRIMITIVES
def primitives(element):
    """Segments, vias and patches of one routing element."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    shapes = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    shapes.append(("seg", layer, point, (x, y)))
                point = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index = close + 1
        elif token in VIA_LAYERS or token.upper().startswith("VIA") or token.startswith("via"):
            name = token
            bottom, top = via_layers(name)
            shapes.append(("via", name, point, bottom, top))
            layer = top if layer == bottom else bottom
            index += 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            if token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            else:
                index += 1
        else:
            index += 1
    if point is not None and not shapes:
        shapes.append(("point", layer, point))
    return shapes


def via_layers(name):
    if name in VIA_LAYERS:
        return VIA_LAYERS[name]
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        raise SystemExit(f"via {name} has no layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def shape_layers(shape):
    if shape[0] == "via":
        return {shape[3], shape[4]}
    return {shape[1]}


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 == x or y1 == y2 == y)


def key_points(shape):
    if shape[0] == "seg":
        return [(shape[1], shape[2]), (shape[1], shape[3])]
    if shape[0] == "via":
        return [(shape[3], shape[2]), (shape[4], shape[2])]
    if shape[0] == "rect":
        x1, y1, x2, y2 = shape[2]
        return [(shape[1], ((x1 + x2) // 2, (y1 + y2) // 2))]
    return [(shape[1], shape[2])]


def touches(a, b):
    """Two primitives of one net that share metal."""
    if a[0] == "rect" or b[0] == "rect":
        rect, other = (a, b) if a[0] == "rect" else (b, a)
        return rect_touches(rect, other)
    for layer, point in key_points(a):
        if covers(b, layer, point):
            return True
    for layer, point in key_points(b):
        if covers(a, layer, point):
            return True
    return False


def rect_touches(rect, other):
    layer, (x1, y1, x2, y2) = rect[1], rect[2]
    if other[0] == "rect":
        ox1, oy1, ox2, oy2 = other[2]
        return other[1] == layer and x1 <= ox2 and ox1 <= x2 and y1 <= oy2 and oy1 <= y2
    if other[0] == "seg":
        return other[1] == layer and on_segment_rect(other[2], other[3], (x1, y1, x2, y2))
    if other[0] == "via":
        return layer in (other[3], other[4]) and in_rect(other[2], (x1, y1, x2, y2))
    return other[1] == layer and in_rect(other[2], (x1, y1, x2, y2))


def covers(shape, layer, point):
    if shape[0] == "seg":
        return shape[1] == layer and on_segment(point, shape[2], shape[3])
    if shape[0] == "via":
        return layer in (shape[3], shape[4]) and shape[2] == point
    if shape[0] == "rect":
        x1, y1, x2, y2 = shape[2]
        return shape[1] == layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
    return shape[1] == layer and shape[2] == point


def in_rect(point, rect, margin=0):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def pin_rects(design, cells, inst, pin):
    master, origin, orient = design.components[inst]
    cell = cells[master]
    return [place_rect(rect, origin, orient, cell["size"]) for rect in cell["pins"][pin]]


def on_pin(shape, rects):
    """A via landing on an M1 pin, or M1 metal over it."""
    if shape[0] == "via" and shape[3] == "M1":
        return any(in_rect(shape[2], rect) for rect in rects)
    if shape[0] == "seg" and shape[1] == "M1":
        return any(on_segment_rect(shape[2], shape[3], rect) for rect in rects)
    if shape[0] == "rect" and shape[1] == "M1":
        x1, y1, x2, y2 = shape[2]
        return any(x1 <= rect[2] and rect[0] <= x2 and y1 <= rect[3] and rect[1] <= y2 for rect in rects)
    if shape[0] == "point" and shape[1] == "M1":
        return any(in_rect(shape[2], rect) for rect in rects)
    return False


def on_segment_rect(start, end, rect):
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    return x1 <= rect[2] and rect[0] <= x2 and y1 <= rect[3] and rect[1] <= y2


# CONNECTED PARTS
def reach(net, design, cells, from_pins, top_layer):
    """Indices of the elements joined to the given pins through metal up to top_layer."""
    shapes = [primitives(element) for element in net["elements"]]
    allowed = [all(level(layer) <= level(top_layer) for shape in element for layer in shape_layers(shape)) for element in shapes]
    rects = [rect for inst, pin in from_pins for rect in pin_rects(design, cells, inst, pin)]
    found = {index for index, element in enumerate(shapes) if allowed[index] and any(on_pin(shape, rects) for shape in element)}
    queue = list(found)
    while queue:
        index = queue.pop()
        for other, element in enumerate(shapes):
            if other in found or not allowed[other]:
                continue
            if any(touches(a, b) for a in shapes[index] for b in element):
                found.add(other)
                queue.append(other)
    return found


# PLAN
def low_points(design, cells, name, driver):
    """Points of a net's start wires, on M2 to M5, that reach its driver below M6."""
    net = design.nets[name]
    low = reach(net, design, cells, [tuple(driver)], "M5")
    points = []
    for index in low:
        for shape in primitives(net["elements"][index]):
            for layer, point in key_points(shape):
                if 2 <= level(layer) <= 5:
                    points.append(point)
    if not points:
        raise SystemExit(f"PLAN ERROR: no wire of {name} reaches {driver[0]}/{driver[1]} below M6")
    return points


def reach_um(cell, points):
    return min(abs(cell[0] - x) + abs(cell[1] - y) for x, y in points) / 1000.0


def plan(args):
    """Chooses the spares and writes the edits, cuts and branches.

    The reset-or-valid-CONFIG net ORed with status_request is a NOR2 and an
    inverter. The NOR2 feeds three of them: an inverter for the clear driver
    alone, which is on the counts' slowest path, an inverter for the enable
    cells' pins, and a NAND2 with one input held high for the count loads
    that take the reset-or-valid-CONFIG net itself. The old clear for the loads that
    are not a count's is an inverter of the reset-or-valid-CONFIG net."""
    query = json.loads(Path(args.plan).read_text())
    design = Def(args.def_file)
    masters = {design.components[inst][0] for inst in design.components}
    cells = read_lef_pins(args.lef, masters)
    limit = 20.0
    request = low_points(design, cells, query["request"], query["request_driver"])
    root = low_points(design, cells, query["clear_root"], query["clear_root_driver"])
    places = {name: tuple(xy) for name, xy in query["places"].items()}

    def farthest(cell, pins):
        return max(abs(cell[0] - places[inst][0]) + abs(cell[1] - places[inst][1]) for inst, _, _ in pins) / 1000.0

    def kinds(spares, kind):
        return [spare for spare in spares if spare["kind"] == kind]

    # OR of the reset-or-valid-CONFIG net and status_request
    options = []
    for group, spares in query["spares"].items():
        nors, invs, nands = kinds(spares, "nor"), kinds(spares, "inv"), kinds(spares, "nand")
        if not nors or len(invs) < 2 or not nands:
            continue
        nor, clear_inv, enable_inv, count_nand = nors[0], invs[0], invs[1], nands[0]
        reaches = {"status_request": reach_um((nor["x"], nor["y"]), request),
                   "reset-or-valid-CONFIG": reach_um((nor["x"], nor["y"]), root),
                   "clear driver": farthest((clear_inv["x"], clear_inv["y"]), query["clear_loads"][:1]),
                   "count loads": farthest((count_nand["x"], count_nand["y"]), query["clear_loads"][1:]),
                   "enable loads": farthest((enable_inv["x"], enable_inv["y"]), query["enable_loads"])}
        options.append((max(reaches.values()), group, nor, clear_inv, enable_inv, count_nand, reaches))
    options.sort(key=lambda option: (option[0], option[1]))
    score, group, nor, clear_inv, enable_inv, count_nand, or_reaches = options[0]
    print(f"PLAN OR of the clear: {group} ({nor['name']}, {clear_inv['name']}, {enable_inv['name']}, {count_nand['name']}), "
          f"farthest reach {score:.1f} um")
    for rank, option in enumerate(options[:4]):
        print(f"PLAN   option {rank + 1}: {option[1]} {option[0]:.1f} um")

    # Old clear
    old = []
    for other_group, spares in query["spares"].items():
        for spare in kinds(spares, "inv"):
            if spare["name"] in (clear_inv["name"], enable_inv["name"]):
                continue
            at = (spare["x"], spare["y"])
            reaches = {"reset-or-valid-CONFIG": reach_um(at, root), "old clear loads": farthest(at, query["old_clear_loads"])}
            preferred = 0 if other_group == group and max(reaches.values()) <= limit else 1
            old.append((preferred, max(reaches.values()), other_group, spare, reaches))
    old.sort(key=lambda option: (option[0], option[1], option[2]))
    _, old_score, old_group, old_inv, old_reaches = old[0]
    print(f"PLAN old clear: {old_group} ({old_inv['name']}), farthest reach {old_score:.1f} um")
    if max(score, old_score) > limit:
        raise SystemExit(f"PLAN ERROR: no spare lies within {limit} um of the logic it joins")

    nor_net, clear_net, count_net, enable_net, old_net = \
        "eco2_clear_nor", "eco2_clear_or", "eco2_count_or", "eco2_enable_or", "eco2_old_clear"
    connect = [(nor["name"], "A", query["clear_root"]), (nor["name"], "B", query["request"]), (nor["name"], "Y", nor_net),
               (clear_inv["name"], "A", nor_net), (clear_inv["name"], "Y", clear_net),
               (count_nand["name"], "A", nor_net), (count_nand["name"], "Y", count_net),
               (enable_inv["name"], "A", nor_net), (enable_inv["name"], "Y", enable_net)]
    connect += [(inst, pin, clear_net) for inst, pin, _ in query["clear_loads"][:1]]
    connect += [(inst, pin, count_net) for inst, pin, _ in query["clear_loads"][1:]]
    connect += [(inst, pin, enable_net) for inst, pin, _ in query["enable_loads"]]
    connect += [(old_inv["name"], "A", query["clear_root"]), (old_inv["name"], "Y", old_net)]
    connect += [(inst, pin, old_net) for inst, pin, _ in query["old_clear_loads"]]
    start_net = {}
    for name, net in design.nets.items():
        for pin in net["pins"]:
            start_net[tuple(pin)] = name
    cuts = [(inst, pin, start_net[(inst, pin)], net) for inst, pin, net in connect if (inst, pin) in start_net]
    branches = {query["request"]: query["request_driver"], query["clear_root"]: query["clear_root_driver"]}
    result = {
        "new_nets": [nor_net, clear_net, count_net, enable_net, old_net],
        "connect": connect,
        "cuts": cuts,
        "branches": branches,
        "new_pins": {query["request"]: [[nor["name"], "B"]],
                     query["clear_root"]: [[nor["name"], "A"], [old_inv["name"], "A"]]},
        "spares": {nor["name"]: {"role": "NOR2 of the reset-or-valid-CONFIG net and status_request", "reach_um": or_reaches},
                   clear_inv["name"]: {"role": "inverter, the OR into the clear driver", "reach_um": or_reaches},
                   count_nand["name"]: {"role": "NAND2 with B held high as an inverter, the OR into the count loads of the reset-or-valid-CONFIG net",
                                        "reach_um": or_reaches},
                   enable_inv["name"]: {"role": "inverter, the OR into the two enable cells", "reach_um": or_reaches},
                   old_inv["name"]: {"role": "inverter of the reset-or-valid-CONFIG net, the old clear", "reach_um": old_reaches}},
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    tcl = ("new_nets {" + " ".join(result["new_nets"]) + "} connect {" + " ".join("{%s %s %s}" % edit for edit in connect)
           + "} cuts {" + " ".join("{%s %s %s %s}" % cut for cut in cuts) + "}\n")
    Path(args.record).write_text(tcl)
    for inst, pin, old_name, new_name in cuts:
        print(f"PLAN {inst}/{pin} from {old_name} to {new_name}")


def compare(args):
    """The nets whose wires differ between the start and the ECO, with their layers."""
    design, plan, cells = load(args)
    routed = Def(args.routed)
    lines = []
    record = {}
    for name in sorted(set(design.nets) | set(routed.nets)):
        before = design.nets.get(name, {"elements": []})["elements"]
        after = routed.nets.get(name, {"elements": []})["elements"]
        if before == after:
            continue
        old_shapes = [shape for element in before for shape in primitives(element)]
        new_shapes = [shape for element in after for shape in primitives(element)]
        lost = [shape for shape in old_shapes if not covered(shape, new_shapes)]
        added = [shape for shape in new_shapes if not covered(shape, old_shapes)]
        layers = lambda shapes: sorted({layer for shape in shapes for layer in shape_layers(shape)}, key=level)
        record[name] = {"start": len(old_shapes), "kept": len(old_shapes) - len(lost), "lost": len(lost), "added": len(added),
                        "lost_layers": layers(lost), "added_layers": layers(added)}
        lines.append(f"{name:22s} {len(old_shapes):6d} {len(old_shapes) - len(lost):6d} {len(lost):6d} {len(added):6d}  "
                     f"{' '.join(layers(lost)) or '-':24s} {' '.join(layers(added)) or '-'}")
    upper = {name: item for name, item in record.items()
             if any(level(layer) > 5 for layer in item["lost_layers"] + item["added_layers"])}
    # Where each new branch meets the start wires of its net.
    meets = []
    bad_meets = []
    for name, driver in plan["branches"].items():
        net = design.nets[name]
        low = reach(net, design, cells, [tuple(driver)], "M5")
        low_shapes = [shape for index in low for shape in primitives(net["elements"][index])]
        rest_shapes = [shape for index, element in enumerate(net["elements"]) if index not in low for shape in primitives(element)]
        added = [shape for element in routed.nets[name]["elements"] for shape in primitives(element)
                 if not covered(shape, low_shapes + rest_shapes)]
        to_low = sum(1 for shape in low_shapes if any(touches(a, shape) for a in added))
        to_rest = sum(1 for shape in rest_shapes if any(touches(a, shape) for a in added))
        meets.append(f"{name}: the new wires meet {to_low} start shapes that reach the driver below M6 and {to_rest} that reach it only above M5")
        if to_rest or not to_low:
            bad_meets.append(name)
    text = ["net                    start   kept   lost  added  layers lost              layers added"] + lines
    text += ["", f"{len(record)} nets rerouted, {len(upper)} with a change above M5"] + meets
    Path(args.out).write_text("\n".join(text) + "\n")
    Path(args.record).write_text(json.dumps({"nets": record, "meets": meets}, indent=1) + "\n")
    print("\n".join(text))
    if upper:
        raise SystemExit(f"COMPARE ERROR: wires above M5 changed on {sorted(upper)}")
    if bad_meets:
        raise SystemExit(f"COMPARE ERROR: the branches of {bad_meets} do not meet their start wires below M6 alone")


def spares(args):
    """The spare report with the spares that the ECO puts to use and their nets."""
    plan = json.loads(Path(args.plan).read_text())
    used = {}
    for inst, pin, net in plan["connect"]:
        if inst in plan["spares"]:
            used.setdefault(inst, []).append(f"{pin}={net}")
    lines = Path(args.routed).read_text().split("\n")
    out = []
    marked = 0
    for line in lines:
        words = line.split()
        if words and words[0] in used:
            line += "  USED " + " ".join(used[words[0]])
            marked += 1
        out.append(line)
    if marked != len(used):
        raise SystemExit(f"SPARES ERROR: {len(used) - marked} spares in use are missing from {args.routed}")
    out.append("")
    for inst, item in plan["spares"].items():
        reaches = ", ".join(f"{key} {value:.1f} um" for key, value in item["reach_um"].items())
        out.append(f"USED {inst}: {item['role']}; reach {reaches}")
    Path(args.out).write_text("\n".join(out) + "\n")
    Path(args.record).write_text(json.dumps(used, indent=1) + "\n")
    print(f"SPARES {marked} spares in use marked")


# STEPS
def load(args):
    design = Def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    masters = {design.components[inst][0] for inst in design.components}
    cells = read_lef_pins(args.lef, masters)
    return design, plan, cells


def island(net, design, cells, inst, pin):
    """Indices of the M1 and M2 wires joined to a pin below its first via to M3."""
    shapes = [primitives(element) for element in net["elements"]]
    allowed = [all(shape[0] != "via" or shape[4] == "M2" for shape in element)
               and all(level(layer) <= 2 for shape in element for layer in shape_layers(shape)) for element in shapes]
    rects = pin_rects(design, cells, inst, pin)
    found = {index for index, element in enumerate(shapes) if any(on_pin(shape, rects) for shape in element)}
    queue = list(found)
    while queue:
        index = queue.pop()
        for other, element in enumerate(shapes):
            if other not in found and allowed[other] and any(touches(a, b) for a in shapes[index] for b in element):
                found.add(other)
                queue.append(other)
    return found, shapes


def cut(args):
    """Takes the start wires off every pin that the plan moves to another net.

    Where the M1 and M2 wires at a pin serve only pins that all move to one
    new net, they are taken off with the via to M3 above them, which leaves
    the pin free for the new net's wire. Otherwise the cut is the via onto
    the pin. A net cut on M2 is routed with the ECO, so that the router can
    mend a stub that the cut leaves with too little metal."""
    design, plan, cells = load(args)
    nets = {}
    record = []

    def current(name):
        if name not in nets:
            nets[name] = dict(design.nets[name], elements=list(design.nets[name]["elements"]))
        return nets[name]

    moving = {(inst, pin): (old, new) for inst, pin, old, new in plan["cuts"]}
    done = set()
    for inst, pin, old_net, new_net in plan["cuts"]:
        if (inst, pin) in done:
            continue
        net = current(old_net)
        found, shapes = island(net, design, cells, inst, pin)
        if not found:
            raise SystemExit(f"CUT ERROR: no wire of {old_net} lands on {inst}/{pin}")
        island_shapes = [shape for index in found for shape in shapes[index]]
        served = [tuple(other) for other in net["pins"] if other[0] != "PIN"
                  and any(on_pin(shape, pin_rects(design, cells, *other)) for shape in island_shapes)]
        served += [key for key, (old, _) in moving.items() if old == old_net and key not in served and key not in done
                   and any(on_pin(shape, pin_rects(design, cells, *key)) for shape in island_shapes)]
        whole = all(moving.get(other, (None, None)) == (old_net, new_net) for other in served)
        uppers = [index for index, element in enumerate(shapes) if index not in found
                  and any(shape[0] == "via" and shape[3] == "M2" and any(covers(own, "M2", shape[2]) for own in island_shapes)
                          for shape in element)]
        if whole and uppers:
            moved = [net["elements"][index] for index in sorted(found)]
            removed = [net["elements"][index] for index in uppers]
            keep = [element for index, element in enumerate(net["elements"]) if index not in found and index not in uppers]
            net["elements"] = keep
            removed = moved + removed
            moved = []
            done.update(served)
            record.append({"net": old_net, "pins": [f"{a}/{b}" for a, b in served], "to": new_net, "kind": "M2",
                           "removed": removed, "moved": moved})
        else:
            rects = pin_rects(design, cells, inst, pin)
            removed = [element for element in net["elements"] if any(on_pin(shape, rects) for shape in primitives(element))]
            net["elements"] = [element for element in net["elements"] if element not in removed]
            done.add((inst, pin))
            record.append({"net": old_net, "pins": [f"{inst}/{pin}"], "to": new_net, "kind": "M1",
                           "removed": removed, "moved": []})
        bad = [element for element in record[-1]["removed"] if element.split()[0] not in ("M1", "M2")]
        if bad:
            raise SystemExit(f"CUT ERROR: {old_net} at {inst}/{pin} would lose {bad}")
    design.write(args.out, nets)
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    mended = sorted({item["net"] for item in record if item["kind"] == "M2"})
    Path(args.out).with_suffix(".mended").write_text(" ".join(mended) + "\n")
    for item in record:
        vias = " ".join(element.split()[-1] for element in item["removed"] if "VIA" in element.split()[-1])
        print(f"CUT {item['net']} on {item['kind']} at {', '.join(item['pins'])}: {vias} taken off"
              + (f", {len(item['moved'])} M1/M2 elements move to {item['to']}" if item["moved"] else ""))


def special_boxes(design, layers, margin):
    """Boxes of the special wiring (the supply grid) on the given layers."""
    boxes = {layer: [] for layer in layers}
    inside = False
    for line in design.lines:
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+)", line) if inside else None
        if not match or match.group(1) not in boxes:
            continue
        half = int(match.group(2)) // 2 + margin
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
        if points:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            boxes[match.group(1)].append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return boxes


def free_rects(layer, region, boxes, strip=200):
    """The parts of a region on one layer that no box covers, in strips."""
    x1, y1, x2, y2 = region
    rects = []
    for y in range(y1, y2, strip):
        taken = sorted((b[0], b[2]) for b in boxes if b[1] < y + strip and y < b[3])
        x = x1
        for begin, finish in taken + [(x2, x2)]:
            if begin > x:
                rects.append((layer, x, y, min(begin, x2), y + strip))
            x = max(x, finish)
            if x >= x2:
                break
    return rects


def shape_boxes(design, layers, window, margin=150, via_margin=None):
    boxes = {layer: [] for layer in layers}
    x1, y1, x2, y2 = window
    for net in design.nets.values():
        for element in net["elements"]:
            for shape in primitives(element):
                for layer in shape_layers(shape):
                    if layer not in boxes:
                        continue
                    xs = [p[0] for p in key_point_list(shape)]
                    ys = [p[1] for p in key_point_list(shape)]
                    grow = via_margin if shape[0] == "via" and via_margin is not None else margin
                    box = (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)
                    if box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]:
                        boxes[layer].append(box)
    return boxes


def blockages(args):
    """Blockages on M6 and M7 round the ECO, but for the wires already there.

    Round the start wires of a net that gains a branch where they reach its
    driver only above M5, near the new pin, M2 to M5 are closed too, but for
    the wires already there, so that the branch meets the part below M6."""
    design, plan, cells = load(args)
    points = [rect[:2] for inst, pin, _ in plan["connect"] for rect in pin_rects(design, cells, inst, pin)]
    margin = 10000
    window = (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
              max(x for x, _ in points) + margin, max(y for _, y in points) + margin)
    upper = shape_boxes(design, ["M6", "M7"], window)
    rects = [rect for layer in ("M6", "M7") for rect in free_rects(layer, window, upper[layer])]

    lower_layers = ["M2", "M3", "M4", "M5"]
    guards = []
    for name, driver in plan["branches"].items():
        net = design.nets[name]
        low = reach(net, design, cells, [tuple(driver)], "M5")
        pins = [rect for inst, pin in plan["new_pins"][name] for rect in pin_rects(design, cells, inst, pin)]
        for index, element in enumerate(net["elements"]):
            if index in low:
                continue
            for shape in primitives(element):
                if not any(2 <= level(layer) <= 5 for layer in shape_layers(shape)):
                    continue
                xs = [p[0] for p in key_point_list(shape)]
                ys = [p[1] for p in key_point_list(shape)]
                if min(abs(x - r[0]) + abs(y - r[1]) for x in xs for y in ys for r in pins) > 8000:
                    continue
                guards.append((min(xs) - 1500, min(ys) - 1500, max(xs) + 1500, max(ys) + 1500))
    if guards:
        span = (min(g[0] for g in guards), min(g[1] for g in guards), max(g[2] for g in guards), max(g[3] for g in guards))
        # Wires keep one spacing from the blockages, via pads their width.
        lower = shape_boxes(design, lower_layers, span, margin=40, via_margin=240)
        supply = special_boxes(design, lower_layers, 40)
        for layer in lower_layers:
            for guard in guards:
                rects += free_rects(layer, guard, lower[layer] + supply[layer])
    text = " ".join("{%s %d %d %d %d}" % rect for rect in rects)
    Path(args.out).write_text(text + "\n")
    Path(args.record).write_text(json.dumps({"window": list(window), "blockages": len(rects), "guards": len(guards)}) + "\n")
    print(f"BLOCKAGES window ({window[0] / 1000:.1f} {window[1] / 1000:.1f}) to ({window[2] / 1000:.1f} {window[3] / 1000:.1f}) um, "
          f"{len(rects)} in all, {len(guards)} guards on M2 to M5 round start wires that reach a driver only above M5")


def key_point_list(shape):
    if shape[0] == "seg":
        return [shape[2], shape[3]]
    if shape[0] == "rect":
        return [shape[2][:2], shape[2][2:]]
    return [shape[2]]


def covered(shape, old_shapes):
    """A routed primitive that the start wires of the part below M6 already hold."""
    if shape[0] == "seg":
        layer, start, end = shape[1], shape[2], shape[3]
        horizontal = start[1] == end[1]
        low, high = sorted((start[0], end[0]) if horizontal else (start[1], end[1]))
        spans = []
        for old in old_shapes:
            if old[0] != "seg" or old[1] != layer:
                continue
            if horizontal and old[2][1] == old[3][1] == start[1]:
                spans.append(tuple(sorted((old[2][0], old[3][0]))))
            elif not horizontal and old[2][0] == old[3][0] == start[0]:
                spans.append(tuple(sorted((old[2][1], old[3][1]))))
        position = low
        for begin, finish in sorted(spans):
            if begin <= position <= finish:
                position = max(position, finish)
        return position >= high
    return shape in old_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["plan", "blockages", "cut", "compare", "spares"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--scratch-record")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    {"plan": plan, "blockages": blockages, "cut": cut, "compare": compare, "spares": spares}[args.step](args)


if __name__ == "__main__":
    main()
