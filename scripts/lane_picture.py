#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

LANE_COLOURS = [(220, 30, 30), (30, 160, 30), (30, 60, 220), (200, 140, 0)]
GROUP_COLOURS = [
    ("u_factor_bank", (150, 0, 150)),
    ("u_rhs_bank", (0, 150, 150)),
    ("u_sequencer", (110, 110, 110)),
]
OTHER = (200, 200, 200)
MACRO = (0, 0, 0)
SCALE = 4


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed registers of each lane, the banks and the SRAMs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the SRAM sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(1)) / units, int(die.group(2)) / units

    sizes = {}
    for lef in args.lef:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))

    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    pixels = [[(255, 255, 255)] * columns for _ in range(rows)]

    def paint(x, y, w, h, colour):
        for row in range(max(0, rows - 1 - int((y + h) * SCALE)), min(rows, rows - int(y * SCALE))):
            for column in range(max(0, int(x * SCALE)), min(columns, int((x + w) * SCALE) + 1)):
                pixels[row][column] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    counts = [0] * len(LANE_COLOURS)
    for match in placed:
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            w, h = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            paint(x, y, w, h, MACRO)
            continue
        lane = re.match(r"u_lane\\\[(\d)\\\]", name)
        if lane:
            colour = LANE_COLOURS[int(lane.group(1))]
            counts[int(lane.group(1))] += 1
        else:
            colour = next((c for prefix, c in GROUP_COLOURS if name.startswith(prefix)), OTHER)
        paint(x, y, 0.5, 0.5, colour)
    write_png(args.out, pixels)
    print(f"LANES picture {args.out}: lane registers {', '.join(map(str, counts))}")


if __name__ == "__main__":
    main()
