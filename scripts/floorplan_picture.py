# Floorplan picture

import hashlib
import math
import os

import pya

UNITS = ["u_axis_in", "u_fetch", "u_mac_array", "u_requant", "u_writeback",
         "u_axis_out", "u_sched", "u_regs", "u_apb"]
OTHER = "other"
UNIT_COLORS = {
    "u_axis_in": 0x76b7b2, "u_fetch": 0x4e79a7, "u_mac_array": 0xe15759,
    "u_requant": 0xf28e2b, "u_writeback": 0x59a14f, "u_axis_out": 0xedc948,
    "u_sched": 0xb07aa1, "u_regs": 0xff9da7, "u_apb": 0x9c755f, OTHER: 0xbab0ac,
}
MACRO_COLOR = 0x3d4a5c
PIN_COLOR = 0xa02020
SPARE_COLOR = 0x000000
USED_SPARE_COLOR = 0xff00ff
OUTLINE_COLOR = 0x303030
FONT_PIXELS = 10
MARGIN = 6
LEGEND_ROW = 12

# Full shade at this share of a pixel covered by cells
FULL_DENSITY = 0.6


def statements(path, section):
    """Yield the token lists of the statements in one DEF section."""
    tokens = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            tokens.extend(words)
            if words[-1] == ";":
                yield tokens
                tokens = []
    raise RuntimeError(f"picture: {path} has no {section} section")


def header_value(path, keyword):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == keyword:
                return words
            if words and words[0] == "COMPONENTS":
                break
    raise RuntimeError(f"picture: {path} has no {keyword} line")


def color(value):
    return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff)


def top_instance(name):
    return name.replace("/", ".").split(".")[0]


# Read the cell sizes and classes
masters = {}
for lef in os.environ["PICTURE_LEFS"].split():
    with open(lef) as stream:
        name = None
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
print(f"picture: {len(masters)} masters from the views")

# Read the die, the components and the pins
layout = os.environ["PICTURE_DEF"]
units = header_value(layout, "UNITS")
dbu = float(units[3])
die_words = header_value(layout, "DIEAREA")
die = [float(die_words[index]) / dbu for index in (2, 3, 6, 7)]
die_width = die[2] - die[0]
die_height = die[3] - die[1]

macros = []
cells = []
spare_groups = {}
used_groups = set()
used_cells = set(open(os.environ["PICTURE_USED"]).read().split()) if os.environ.get("PICTURE_USED") else set()
for words in statements(layout, "COMPONENTS"):
    name, master = words[1], words[2]
    if master not in masters or masters[master]["size"] is None:
        raise RuntimeError(f"picture: no size for {master} of {name}")
    if "PLACED" in words:
        at = words.index("PLACED")
    elif "FIXED" in words:
        at = words.index("FIXED")
    else:
        raise RuntimeError(f"picture: {name} is not placed")
    x, y = float(words[at + 2]) / dbu, float(words[at + 3]) / dbu
    width, height = masters[master]["size"]
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        macros.append((top_instance(name), box))
    elif name.startswith("spare_"):
        group = "_".join(name.split("_")[:3])
        old_box = spare_groups.get(group, box)
        spare_groups[group] = (min(old_box[0], box[0]), min(old_box[1], box[1]),
                               max(old_box[2], box[2]), max(old_box[3], box[3]))
        if name in used_cells:
            used_groups.add(group)
    elif not kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        cells.append((top_instance(name), box))

pins = []
for words in statements(layout, "PINS"):
    if "USE" in words and words[words.index("USE") + 1] != "SIGNAL":
        continue
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    pins.append((float(words[at + 2]) / dbu, float(words[at + 3]) / dbu))
print(f"picture: {len(macros)} macros, {len(cells)} cells, {len(pins)} signal pins in {layout}")
if not macros or not cells or not pins:
    raise RuntimeError("picture: the layout lacks macros, cells or pins")

# Read the placement regions
# The regions are dropped before the clock tree, so they come from the
# placed layout, whose die must match the finished one.
placed = os.environ["PICTURE_REGIONS_DEF"]
placed_die = header_value(placed, "DIEAREA")
if [float(placed_die[index]) / dbu for index in (2, 3, 6, 7)] != die:
    raise RuntimeError(f"picture: the die of {placed} differs from that of {layout}")
regions = []
for words in statements(placed, "REGIONS"):
    points = [(float(words[index + 1]) / dbu, float(words[index + 2]) / dbu)
              for index, word in enumerate(words) if word == "("]
    for lower, upper in zip(points[0::2], points[1::2]):
        regions.append((words[1], lower + upper))
print(f"picture: regions {', '.join(sorted({name for name, _ in regions}))} from {placed}")
if not regions:
    raise RuntimeError(f"picture: {placed} has no placement region")

# Size the picture from its width
width_px = int(os.environ["PICTURE_WIDTH"])
scale = (width_px - 2 * MARGIN) / die_width
die_px_width = round(die_width * scale)
die_px_height = round(die_height * scale)
entries = UNITS + [OTHER, "region", "pins"] + (["spares"] if spare_groups else []) + (["used spares"] if used_groups else [])
legend_rows = math.ceil(len(entries) / 2)
height_px = MARGIN + die_px_height + MARGIN + legend_rows * LEGEND_ROW + MARGIN // 2


def blur(grid):
    """Average each pixel with its eight neighbours."""
    across = [0.0] * len(grid)
    for row in range(die_px_height):
        start = row * die_px_width
        for column in range(die_px_width):
            low, high = max(0, column - 1), min(die_px_width, column + 2)
            across[start + column] = sum(grid[start + low:start + high]) / 3.0
    result = [0.0] * len(grid)
    for row in range(die_px_height):
        rows = range(max(0, row - 1), min(die_px_height, row + 2))
        for column in range(die_px_width):
            result[row * die_px_width + column] = sum(across[other * die_px_width + column] for other in rows) / 3.0
    return result


def to_pixels(x, y):
    return MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale


# Spread the cell area over the pixels
unit_index = {unit: index for index, unit in enumerate(UNITS + [OTHER])}
area = [[0.0] * (die_px_width * die_px_height) for _ in unit_index]
for unit, box in cells:
    grid = area[unit_index.get(unit, unit_index[OTHER])]
    left, top = (box[0] - die[0]) * scale, (die[3] - box[3]) * scale
    right, bottom = (box[2] - die[0]) * scale, (die[3] - box[1]) * scale
    for row in range(max(0, int(top)), min(die_px_height, math.ceil(bottom))):
        overlap_y = min(bottom, row + 1) - max(top, row)
        for column in range(max(0, int(left)), min(die_px_width, math.ceil(right))):
            overlap_x = min(right, column + 1) - max(left, column)
            grid[row * die_px_width + column] += overlap_x * overlap_y
for unit in UNITS:
    if not any(area[unit_index[unit]]):
        raise RuntimeError(f"picture: no cell belongs to {unit}")

# Smooth the row pattern out of the shading
# A pixel spans two or three rows, so the raw cover alternates from pixel to
# pixel. The shares of the pixels around each one are averaged first.
area = [blur(grid) for grid in area]

image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
image.fill(color(0xffffff))

# Shade each pixel by its main unit and its density
for row in range(die_px_height):
    for column in range(die_px_width):
        pixel = row * die_px_width + column
        shares = [grid[pixel] for grid in area]
        total = sum(shares)
        if total <= 0.0:
            continue
        base = UNIT_COLORS[(UNITS + [OTHER])[shares.index(max(shares))]]
        weight = min(1.0, total / FULL_DENSITY)
        channels = [(base >> shift) & 0xff for shift in (16, 8, 0)]
        mixed = [round(255 + (channel - 255) * weight) for channel in channels]
        image.setPixel(MARGIN + column, MARGIN + row, 0xff000000 | mixed[0] << 16 | mixed[1] << 8 | mixed[2])

painter = pya.QPainter(image)
font = pya.QFont("DejaVu Sans Condensed")
font.setPixelSize(FONT_PIXELS)
painter.setFont(font)

# Draw the macros with their instance names
# Each macro loses its top pixel row, so that stacked macros, which stand
# less than a pixel apart, stay apart in the picture. A label is centred on
# its ink, because the underscores would leave the narrow register file.
metrics = pya.QFontMetrics(font)
for name, box in macros:
    left, top = (round(value) for value in to_pixels(box[0], box[3]))
    right, bottom = (round(value) for value in to_pixels(box[2], box[1]))
    painter.fillRect(pya.QRect(left, top + 1, right - left, bottom - top - 1), color(MACRO_COLOR))
    ink = metrics.tightBoundingRect(name)
    painter.save()
    painter.translate((left + right) / 2, (top + 1 + bottom) / 2)
    painter.rotate(-90)
    painter.setPen(color(0xffffff))
    painter.drawText(pya.QPointF(-ink.left - ink.width / 2, -ink.top - ink.height / 2), name)
    painter.restore()

# Outline the placement regions
region_pen = pya.QPen(color(0x000000))
region_pen.setWidth(1)
region_pen.setDashPattern([3, 2])
painter.setPen(region_pen)
for name, box in regions:
    left, top = to_pixels(box[0], box[3])
    right, bottom = to_pixels(box[2], box[1])
    painter.drawRect(pya.QRectF(round(left) + 0.5, round(top) + 0.5, round(right - left) - 1, round(bottom - top) - 1))

# Mark the spare-cell groups
# A group is a few microns across, under two pixels, so each is drawn as a
# square of three pixels on its centre.
for group, box in spare_groups.items():
    column, row = to_pixels((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    painter.fillRect(pya.QRectF(round(column) - 1, round(row) - 1, 3, 3),
                     color(USED_SPARE_COLOR if group in used_groups else SPARE_COLOR))
if spare_groups:
    print(f"picture: {len(spare_groups)} spare-cell groups, {len(used_groups)} of them used")

# Outline the die
painter.setPen(color(OUTLINE_COLOR))
painter.drawRect(pya.QRectF(MARGIN - 0.5, MARGIN - 0.5, die_px_width + 1, die_px_height + 1))

# Mark the signal pins on their edges
painter.setPen(color(PIN_COLOR))
for x, y in pins:
    column, row = to_pixels(x, y)
    column = math.floor(column) + 0.5
    if abs(y - die[3]) < abs(y - die[1]):
        painter.drawLine(pya.QPointF(column, MARGIN - 5), pya.QPointF(column, MARGIN + 2))
    else:
        edge = MARGIN + die_px_height
        painter.drawLine(pya.QPointF(column, edge - 2), pya.QPointF(column, edge + 5))

# Draw the legend in two columns
legend_top = MARGIN + die_px_height + MARGIN
column_width = (width_px - 2 * MARGIN) // 2 + 4
for index, entry in enumerate(entries):
    left = MARGIN - 2 + (index // legend_rows) * column_width
    top = legend_top + (index % legend_rows) * LEGEND_ROW
    if entry == "region":
        painter.setPen(region_pen)
        painter.drawRect(pya.QRectF(left + 0.5, top + 2.5, 7, 7))
    elif entry == "spares":
        painter.fillRect(pya.QRectF(left + 2, top + 4, 3, 3), color(SPARE_COLOR))
    elif entry == "used spares":
        painter.fillRect(pya.QRectF(left + 2, top + 4, 3, 3), color(USED_SPARE_COLOR))
    elif entry == "pins":
        painter.setPen(color(PIN_COLOR))
        for offset in (1.5, 3.5, 6.5):
            painter.drawLine(pya.QPointF(left + offset, top + 2), pya.QPointF(left + offset, top + 10))
    else:
        painter.fillRect(pya.QRectF(left, top + 2, 8, 8), color(UNIT_COLORS[entry]))
    painter.setPen(color(0x000000))
    painter.drawText(pya.QPointF(left + 11, top + 10), entry)
painter.end()

# Write the picture with its source in the file
output = os.environ["PICTURE_OUT"]
with open(layout, "rb") as stream:
    digest = hashlib.sha256(stream.read()).hexdigest()
image.setText("Description", f"Generated by scripts/floorplan_picture.py from {os.path.basename(layout)} "
              f"(SHA-256 {digest[:8]}) and the regions of {os.path.basename(placed)}")
if os.path.exists(output):
    os.remove(output)
if not image.save(output, "PNG"):
    raise RuntimeError(f"picture: {output} was not written")
print(f"picture: wrote {output}, {width_px} x {height_px} px at {scale:.3f} px per um")
