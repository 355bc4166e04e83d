#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-0-9.e]+) ([-0-9.e]+) ([-0-9.e]+) ([-0-9.e]+) ;\s*$")
LAYER = re.compile(r"^\s*LAYER (\S+) ;\s*$")


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [rect]
    pieces = [(x0, y0, x1, max(y0, g0)), (x0, min(y1, g1), x1, y1),
              (x0, max(y0, g0), max(x0, h0), min(y1, g1)), (min(x1, h1), max(y0, g0), x1, min(y1, g1))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Takes the supply pins out of the abstract's obstructions.")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.lef).read().splitlines()

    # The chip's grid lands on the supply straps from above, and its vias
    # would meet the closed obstruction that the abstract draws over them.
    # Signal pins stay under theirs: the router reaches a pin inside its own
    # block's obstruction along the layer.
    straps = {}
    pin, layer, use = None, None, None
    for line in lines:
        if (match := re.match(r"^  PIN (\S+)", line)):
            pin, use = match.group(1), None
        elif pin and (match := re.match(r"^\s*USE (\w+) ;", line)):
            use = match.group(1)
        elif pin and (match := LAYER.match(line)):
            layer = match.group(1)
        elif pin and use in ("POWER", "GROUND") and (match := RECT.match(line)):
            straps.setdefault(layer, []).append(tuple(map(float, match.groups()[1:])))
        elif re.match(r"^  END ", line):
            pin = None
    if not straps:
        print(f"ERROR {args.lef} has no supply pins")
        return 1

    out = []
    in_obs, layer, opened = False, None, 0
    for index, line in enumerate(lines):
        if index == 1:
            out.append("# supply straps taken out of the obstructions by scripts/handoff_lef.py")
        if line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            in_obs = False
        elif in_obs and (match := LAYER.match(line)):
            layer = match.group(1)
        elif in_obs and (match := RECT.match(line)) and layer in straps:
            rect = tuple(map(float, match.groups()[1:]))
            pieces = [rect]
            for strap in straps[layer]:
                pieces = [part for piece in pieces for part in subtract(piece, strap)]
            opened += pieces != [rect]
            out += [f"{match.group(1)}RECT  " + " ".join(map(number, piece)) + " ;" for piece in pieces]
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    count = sum(map(len, straps.values()))
    print(f"HANDOFF {count} supply straps on {' '.join(sorted(straps))} taken out of {opened} obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
