"""Compare the hand-off LEF of a layout with that of the layout it was changed from."""
import argparse
import re
import sys


def read_macro(path):
    macro = {"pins": {}, "obs": set(), "header": {}}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            section = "pin"
            macro["pins"][pin] = {"shapes": set(), "fields": {}}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, " ".join(words).rstrip(" ;"))
            if section == "pin":
                macro["pins"][pin]["shapes"].add(shape)
            elif section == "obs":
                macro["obs"].add(shape)
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            macro["pins"][pin]["fields"][words[0]] = words[1]
        elif section is None and words[0] in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
            macro["header"][words[0]] = " ".join(words[1:]).rstrip(" ;")
    if not macro["pins"]:
        sys.exit(f"{path}: no pins")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_macro(args.before)
    after = read_macro(args.after)
    lines = [f"BEFORE {args.before}", f"AFTER  {args.after}"]
    faults = []

    for key in sorted(set(before["header"]) | set(after["header"])):
        if before["header"].get(key) != after["header"].get(key):
            faults.append(f"{key}: {before['header'].get(key)} -> {after['header'].get(key)}")
    if set(before["pins"]) != set(after["pins"]):
        faults.append(f"pins differ: {sorted(set(before['pins']) ^ set(after['pins']))[:10]}")
    changed_pins = [name for name in sorted(set(before["pins"]) & set(after["pins"]))
                    if before["pins"][name] != after["pins"][name]]
    if changed_pins:
        faults.append(f"{len(changed_pins)} pins changed, first {changed_pins[0]}")
    lines.append(f"header: {len(before['header'])} fields, size {after['header'].get('SIZE')}")
    lines.append(f"pins: {len(after['pins'])}, {len(changed_pins)} with other shapes or fields")

    # Obstructions follow the routing, which the change may touch.
    layers = sorted({layer for layer, _ in before["obs"] | after["obs"]})
    for layer in layers:
        old = {shape for shape in before["obs"] if shape[0] == layer}
        new = {shape for shape in after["obs"] if shape[0] == layer}
        lines.append(f"obstruction {layer}: {len(old)} shapes before, {len(new)} after, {len(old ^ new)} differ")

    lines += [f"DIFFERS {fault}" for fault in faults]
    lines.append(f"LEF COMPARE {'FAIL' if faults else 'PASS'}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
