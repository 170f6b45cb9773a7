# ============================================================================
# picture.py : README picture of the block, cells coloured by unit
# ============================================================================

# QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=DEF -rd lefs="LEF ..."
#   -rd bumps=VIEW -rd png=PNG -r picture.py

import re
from itertools import accumulate

import pya

# Unit colours, one family for the two threads' copies
UNITS = [
    ("fetch, steering",          "#6a3d9a", ["u_fetch", "u_steer"]),
    ("byte queue t0, t1",        "#1f78b4", ["u_byteq0"]),
    (None,                       "#8fc3e6", ["u_byteq1"]),
    ("aligner",                  "#ff7f00", ["u_align"]),
    ("micro-op queue t0, t1",    "#2f9a29", ["u_uopq0"]),
    (None,                       "#a8dc80", ["u_uopq1"]),
    ("head buffer t0, t1",       "#d7191c", ["u_head0"]),
    (None,                       "#f7a09f", ["u_head1"]),
    ("merge",                    "#e6ab02", ["u_merge"]),
    ("flush",                    "#8c510a", ["u_flush"]),
    ("APB, TAP, BIST, reset",    "#17becf", ["u_apb", "u_tap", "u_mbist", "u_reset"]),
    ("clock tree, repair",       "#8c8c8c", []),
    ("taps, fill, decap",        "#e2e2e2", []),
]
INFRASTRUCTURE = len(UNITS) - 2
FILL           = len(UNITS) - 1
UNKNOWN        = -1

unit_class = {}
for index, (label, colour, prefixes) in enumerate(UNITS):
    for prefix in prefixes:
        unit_class[prefix] = index

# Cell sizes
sizes = {}
for lef in lefs.split():
    with open(lef) as text:
        name = None
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]), float(fields[3]))

# Die, keep-out, components and nets from the DEF
units_per_um = 1000.0
die = None
keepouts = []
cells = []
macros = []
nets = []
section = None
net_cells = None
component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\( (\S+) \S+ \)")

with open(def_file) as text:
    for line in text:
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units_per_um for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "BLOCKAGES" and line.startswith("- PLACEMENT"):
            numbers = [float(value) / units_per_um for value in re.findall(r"-?\d+", line)]
            keepouts.append(tuple(numbers[:4]))
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(x) / units_per_um
            y = float(y) / units_per_um
            box = (x, y, x + width, y + height)
            if master.startswith("fakeregfile"):
                macros.append((name, box))
            else:
                cells.append([name, master, box, UNKNOWN])
        elif section == "NETS":
            if line.startswith("- "):
                net_cells = []
                nets.append(net_cells)
            if net_cells is not None and not line.startswith(("+", "NEW")):
                net_cells.extend(cell for cell in connection.findall(line) if cell != "PIN")
            if line.startswith("+") or line.endswith(";"):
                net_cells = None

if die is None or not cells or not macros:
    raise RuntimeError("no die, cells or macros in " + def_file)

# Named cells carry their unit. Fill, taps, clock tree and repair buffers
# are grey. Synthesis leaves its gates unnamed (_12345_), so an unnamed gate
# takes the unit that most of its neighbours on small nets already have.
for cell in cells:
    name, master = cell[0], cell[1]
    first = re.split(r"[./\\]", name, maxsplit=1)[0]
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        cell[3] = FILL
    elif first in unit_class:
        cell[3] = unit_class[first]
    elif not re.match(r"_\d+_$", name):
        cell[3] = INFRASTRUCTURE

neighbours = {}
for members in nets:
    if len(members) > 32:
        continue
    for name in members:
        neighbours.setdefault(name, []).extend(members)

unit_of = {cell[0]: cell[3] for cell in cells if 0 <= cell[3] < INFRASTRUCTURE}
pending = [cell for cell in cells if cell[3] == UNKNOWN]
while pending:
    found = {}
    for cell in pending:
        votes = {}
        for other in neighbours.get(cell[0], ()):
            unit = unit_of.get(other)
            if unit is not None:
                votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[cell[0]] = max(votes, key=votes.get)
    if not found:
        break
    unit_of.update(found)
    for cell in pending:
        cell[3] = found.get(cell[0], UNKNOWN)
    pending = [cell for cell in pending if cell[3] == UNKNOWN]
for cell in pending:
    cell[3] = INFRASTRUCTURE

# Page layout
width_px = 900
margin = 10
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = (width_px - 2 * margin) / die_width
plot_width = int(round(die_width * scale))
plot_height = int(round(die_height * scale))
legend_top = margin + plot_height + 10
height_px = legend_top + 48


def to_pixel(x, y):
    return (margin + (x - die[0]) * scale, margin + (die[3] - y) * scale)


def pixel_rect(box):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    return pya.QRectF(left, top, right - left, bottom - top)


# Cell area per pixel and class
area = [[0.0] * (plot_width * plot_height) for _ in UNITS]
for name, master, box, kind in cells:
    left = (box[0] - die[0]) * scale
    right = (box[2] - die[0]) * scale
    top = (die[3] - box[3]) * scale
    bottom = (die[3] - box[1]) * scale
    plane = area[kind]
    for row in range(max(0, int(top)), min(plot_height, int(bottom) + 1)):
        height = min(bottom, row + 1) - max(top, row)
        if height <= 0:
            continue
        base = row * plot_width
        for column in range(max(0, int(left)), min(plot_width, int(right) + 1)):
            width = min(right, column + 1) - max(left, column)
            if width > 0:
                plane[base + column] += width * height


def rgb(colour):
    return (int(colour[1:3], 16), int(colour[3:5], 16), int(colour[5:7], 16))


palette = [rgb(colour) for _, colour, _ in UNITS]
background = (255, 255, 255)

# Each pixel takes the class with most cell area in a window about one
# micron across, so that single cells and fill gaps don't speckle the units.
# Fill shows only where there is little logic.
def box_sum(values, length, radius):
    result = []
    for start in range(0, len(values), length):
        prefix = [0.0] + list(accumulate(values[start:start + length]))
        result.extend(prefix[min(length, index + radius + 1)] - prefix[max(0, index - radius)]
                      for index in range(length))
    return result


def window(plane, radius):
    rows = box_sum(plane, plot_width, radius)
    columns = [value for column in range(plot_width) for value in rows[column::plot_width]]
    columns = box_sum(columns, plot_height, radius)
    return [value for row in range(plot_height) for value in columns[row::plot_height]]


radius = 2
smooth = [window(plane, radius) for plane in area]
logic_planes = smooth[:FILL]
pixels = bytearray()
for index in range(plot_width * plot_height):
    logic = [plane[index] for plane in logic_planes]
    best = max(range(FILL), key=logic.__getitem__)
    logic_area = sum(logic)
    fill_area = smooth[FILL][index]
    if logic_area > 0.25 * (logic_area + fill_area) and logic[best] > 0:
        colour = palette[best]
    elif any(plane[index] > 0 for plane in area):
        colour = palette[FILL]
    else:
        colour = background
    pixels.extend(colour)

header = "P6 %d %d 255\n" % (plot_width, plot_height)
cell_image = pya.QImage.fromData(header.encode() + bytes(pixels))

# Drawing
image = pya.QImage(width_px, height_px, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(margin, margin, cell_image)


def pen(colour, width=1.0):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(width)
    return result


def font(size, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(size)
    result.setBold(bold)
    return result


def label(rect, text, size, colour="#000000", boxed=False, bold=False):
    painter.setFont(font(size, bold))
    if boxed:
        metrics = pya.QFontMetrics(font(size, bold))
        width = metrics.horizontalAdvance(text) + 6
        height = metrics.height() + 2
        centre = rect.center()
        back = pya.QRectF(centre.x - width / 2, centre.y - height / 2, width, height)
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 215)))
        painter.drawRect(back)
    painter.setPen(pen(colour))
    painter.drawText(rect, pya.Qt.AlignCenter.to_i(), text)


# Die outline
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen("#000000", 1.0))
painter.drawRect(pixel_rect(die))

# Keep-out
for box in keepouts:
    rect = pixel_rect(box)
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(pya.QColor("#ffffff")))
    painter.drawRect(rect)
    painter.setBrush(pya.QBrush(pya.QColor("#a05a2c"), pya.Qt.BDiagPattern))
    painter.drawRect(rect)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen("#a05a2c", 1.5))
    painter.drawRect(rect)
    label(rect, "PLL keep-out", 13, "#5a2d0c", boxed=True, bold=True)

# Macros, named by queue, thread and bank
macro_name = re.compile(r"u_(byteq|uopq)(\d+)\.u_bank(\d+)")
for name, box in macros:
    rect = pixel_rect(box)
    painter.setPen(pen("#1a1a1a", 1.5))
    painter.setBrush(pya.QBrush(pya.QColor("#f4f4f4")))
    painter.drawRect(rect)
    match = macro_name.search(name)
    text = "%s t%s b%s" % match.groups() if match else name
    painter.save()
    centre = rect.center()
    painter.translate(centre.x, centre.y)
    painter.rotate(-90)
    label(pya.QRectF(-rect.height / 2, -rect.width / 2, rect.height, rect.width), text, 11)
    painter.restore()

# Bump pads
with open(bumps) as view:
    for line in view:
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("VDD", "VSS"):
            x, y, pad = (float(value) for value in fields[1:])
            rect = pixel_rect((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))
            colour = "#9a0000" if fields[0] == "VDD" else "#002a9a"
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.setPen(pen("#ffffff", 4.0))
            painter.drawRect(rect)
            painter.setPen(pen("#000000", 1.5))
            painter.drawRect(rect)
            label(rect, fields[0], 12, colour, boxed=True, bold=True)

# Legend
items = []
for text, colour, _ in UNITS:
    if text is None:
        items[-1][1].append(colour)
    else:
        items.append((text, [colour]))

metrics = pya.QFontMetrics(font(12))
x = margin
y = legend_top
for text, colours in items:
    width = 13 * len(colours) + 4 + metrics.horizontalAdvance(text)
    if x + width > width_px - margin:
        x = margin
        y += 22
    painter.setPen(pen("#404040", 0.5))
    for colour in colours:
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x, y + 3, 11, 11))
        x += 13
    painter.setPen(pen("#000000"))
    painter.setFont(font(12))
    painter.drawText(pya.QRectF(x + 2, y, width, 18), pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i(), text)
    x += width - 13 * len(colours) + 18

size = "die %.1f x %.1f um" % (die_width, die_height)
painter.setPen(pen("#404040"))
painter.drawText(pya.QRectF(margin, y, plot_width, 18), pya.Qt.AlignRight.to_i() | pya.Qt.AlignVCenter.to_i(), size)

painter.end()
if not image.save(png, "PNG"):
    raise RuntimeError("cannot write " + png)
