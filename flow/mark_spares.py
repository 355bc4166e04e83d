import re

import pya

# ARGUMENTS
# picture: the layout picture of the whole die; def_file: its DEF; out: the
# marked picture.
with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die_width, die_height = int(die.group(3)) / units, int(die.group(4)) / units

# GROUPS
groups = {}
for match in re.finditer(r"^\s*- (spare_\d+_\d+)_[a-z]+\d+ \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
    x, y = int(match.group(2)) / units, int(match.group(3)) / units
    low_x, low_y, high_x, high_y = groups.get(match.group(1), (x, y, x, y))
    groups[match.group(1)] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
if not groups:
    raise RuntimeError(f"{def_file}: no spare cells")

# MARKS
# A square of 4 um round each group, wide enough to see at this scale.
image = pya.QImage(picture)
if image.isNull():
    raise RuntimeError(f"{picture} cannot be read")
scale_x = image.width() / die_width
scale_y = image.height() / die_height
painter = pya.QPainter(image)
pen = pya.QPen(pya.QColor(255, 255, 255))
pen.setWidth(2)
painter.setPen(pen)
for low_x, low_y, high_x, high_y in groups.values():
    centre_x, centre_y = (low_x + high_x + 1.4) / 2, (low_y + high_y + 0.27) / 2
    left = round((centre_x - 2.0) * scale_x)
    top = round((die_height - centre_y - 2.0) * scale_y)
    painter.drawRect(left, top, round(4.0 * scale_x), round(4.0 * scale_y))
painter.end()
if not image.save(out):
    raise RuntimeError(f"{out} cannot be written")
print(f"PICTURE {len(groups)} spare groups marked on {out}")
