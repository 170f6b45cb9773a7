# ============================================================================
# check_views.py : GDS, bump view and drop report read back
# ============================================================================

# klayout -zz -rd views=DIR -rd layers=LYP -rd floorplan=MK -r check_views.py
#
# LYP is the kit's KLayout layer properties, which name the GDS layers, and
# MK the flow's floorplan settings, which give the die.

import os
import re
import xml.etree.ElementTree as ElementTree

import pya

ROUTING = ["M%d" % level for level in range(1, 10)]
VIAS = ["V%d" % level for level in range(1, 9)]


def result(view, ok, detail):
    print("%s  %-13s %s" % ("PASS" if ok else "FAIL", view, detail))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def die_size():
    with open(floorplan) as settings:
        for line in settings:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                return x1 - x0, y1 - y0
    raise ValueError("no DIE_AREA in %s" % floorplan)


# ============================================================================
# Bump view
# ============================================================================

# The header holds the die and keep-out that flow/bumps.tcl wrote it from
def read_bumps(width, height):
    bumps = []
    keepout = None
    with open(os.path.join(views, "uoq_bumps.txt")) as view:
        for line in view:
            header = re.match(r"# die ([\d.]+) x ([\d.]+) um, keep-out ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um$",
                              line.strip())
            bump = re.match(r"\s*(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
            if header:
                if abs(float(header.group(1)) - width) > 0.001 or abs(float(header.group(2)) - height) > 0.001:
                    raise ValueError("bump view die %s x %s um" % header.group(1, 2))
                keepout = [float(value) for value in header.groups()[2:]]
            elif bump:
                bumps.append((bump.group(1), float(bump.group(2)), float(bump.group(3)), float(bump.group(4))))
            elif line.strip() and not line.startswith("#"):
                raise ValueError("unreadable bump view line: %s" % line.rstrip())
    if keepout is None:
        raise ValueError("bump view has no die and keep-out line")
    return bumps, keepout


def check_bumps(width, height):
    bumps, keepout = read_bumps(width, height)
    faults = []
    for net, x, y, pad in bumps:
        half = pad / 2.0
        box = (x - half, y - half, x + half, y + half)
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height or overlaps(box, keepout):
            faults.append("%s (%g, %g)" % (net, x, y))
    nets = sorted(set(bump[0] for bump in bumps))
    if faults or nets != ["VDD", "VSS"]:
        result("bumps", False, "nets %s, off the die or over the keep-out: %s" % (nets, faults))
    else:
        result("bumps", True, "%d bumps (%d VDD, %d VSS) inside the die, clear of the keep-out"
               % (len(bumps), sum(bump[0] == "VDD" for bump in bumps), sum(bump[0] == "VSS" for bump in bumps)))
    return keepout


# ============================================================================
# GDS
# ============================================================================

# GDS layer and datatype of each drawing layer, from the kit's names such as
# "19 / 0 M1 drawing"
def drawing_layers():
    layers = {}
    for properties in ElementTree.parse(layers_file).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing$", name.strip())
        if match:
            layers[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    return layers


def check_gds(width, height, keepout):
    layout = pya.Layout()
    layout.read(os.path.join(views, "uoq.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["uoq"]:
        result("gds", False, "top cells %s" % tops)
        return
    top = layout.top_cell()
    faults = []

    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
        faults.append("bounding box %s" % box)

    names = drawing_layers()
    missing = []
    over_keepout = []
    for name in ROUTING + VIAS:
        if name not in names:
            raise ValueError("the kit's layer properties name no %s" % name)
        index = layout.find_layer(*names[name])
        if index is None or top.bbox_per_layer(index).empty():
            missing.append(name)
            continue
        if not top.begin_shapes_rec_overlapping(index, pya.DBox(*keepout)).at_end():
            over_keepout.append(name)
    if missing:
        faults.append("no shapes on %s" % " ".join(missing))
    if over_keepout:
        faults.append("shapes over the keep-out on %s" % " ".join(over_keepout))

    # The kit has no layout for the register file, so its macros are empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if [name for name in empty if not name.startswith("fakeregfile")]:
        faults.append("empty cells %s" % empty[:5])

    if faults:
        result("gds", False, "; ".join(faults))
    else:
        result("gds", True, "top cell uoq, %g x %g um, shapes on %s to %s and %s to %s, none on them over the"
               " keep-out; %d cells, empty: %s" % (box.width(), box.height(), ROUTING[0], ROUTING[-1],
                                                   VIAS[0], VIAS[-1], layout.cells(), " ".join(empty)))


# ============================================================================
# IR drop report
# ============================================================================

def check_ir():
    rails = {}
    power = None
    with open(os.path.join(views, "ir_drop.rpt")) as report:
        lines = report.read().splitlines()
    if not lines or "1.25 x peak-load power" not in lines[0]:
        raise ValueError("ir_drop.rpt does not open with its title")
    for line in lines[1:]:
        figure = re.match(r"power ([\d.]+) mW at 1 x\.$", line)
        row = re.match(r"(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+(\S.*)$", line)
        if figure:
            power = float(figure.group(1))
        elif row:
            rails[row.group(1)] = (float(row.group(4)), float(row.group(6)), row.group(7))
        elif line.strip() and not line.startswith(("Scaled from", "Rail ")):
            raise ValueError("unreadable line in ir_drop.rpt: %s" % line)
    maps = [os.path.join(views, "ir", rail + ".voltage.csv") for rail in ("VDD", "VSS")]
    faults = []
    if power is None or sorted(rails) != ["VDD", "VSS"]:
        faults.append("power %s, rails %s" % (power, sorted(rails)))
    faults += ["%s drops %.3f%% (at most %.1f%%)" % (rail, drop, limit)
               for rail, (drop, limit, _) in sorted(rails.items()) if drop > limit]
    faults += ["no %s" % path for path in maps if not os.path.isfile(path) or not os.path.getsize(path)]
    if faults:
        result("ir_drop", False, "; ".join(faults))
    else:
        result("ir_drop", True, "at 1.25 x peak load (%.2f mW at 1 x): %s; voltage maps of both rails"
               % (power, ", ".join("%s %.3f%% (at most %.1f%%)" % (rail, drop, limit)
                                   for rail, (drop, limit, _) in sorted(rails.items()))))


# ============================================================================
# Checks
# ============================================================================

layers_file = layers
keepout = None
try:
    width, height = die_size()
    keepout = check_bumps(width, height)
except Exception as error:
    result("bumps", False, "cannot run: %s" % error)
try:
    if keepout is None:
        raise ValueError("no die and keep-out from the bump view")
    check_gds(width, height, keepout)
except Exception as error:
    result("gds", False, "cannot run: %s" % error)
try:
    check_ir()
except Exception as error:
    result("ir_drop", False, "cannot run: %s" % error)
