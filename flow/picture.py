# ============================================================================
# picture.py : small PNG of the placed block for the README
# ============================================================================

# klayout -zz -rd def=DEF -rd lefs="LEF ..." -rd bumps=VIEW -rd png=PNG -r picture.py
# Cells are drawn as filled boxes, macros darker, with the keep-out, the
# M9 straps and the bump pads over them.

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

source = pya.Layout()
source.read(def_file if "def_file" in globals() else globals()["def"], options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("uoq")
layers = {name: picture.layer(number, 0) for number, name in
          enumerate(["cells", "macros", "keepout", "straps", "bumps", "outline"], 1)}

# Cells and macros as their LEF outlines. Vias are cells of the DEF too,
# and a macro without layout has no box of its own.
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

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    outline = pya.Box(0, 0, int(round(width / source.dbu)), int(round(height / source.dbu)))
    kind = "macros" if name.startswith("fakeregfile") else "cells"
    canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))

# Keep-out, M9 straps and die outline from the DEF's own layers
for info in source.layer_infos():
    index = source.layer(info)
    if info.name == "PLACEMENT_BLK":
        target = layers["keepout"]
    elif info.name == "M9":
        target = layers["straps"]
    elif info.name == "OUTLINE":
        target = layers["outline"]
    else:
        continue
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            canvas.shapes(target).insert(shape.polygon)

# Bump pads from the bump view
scale = 1.0 / picture.dbu
with open(bumps) as view:
    for line in view:
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("VDD", "VSS"):
            x, y, pad = (float(value) for value in fields[1:])
            canvas.shapes(layers["bumps"]).insert(pya.Box(
                int((x - pad / 2) * scale), int((y - pad / 2) * scale),
                int((x + pad / 2) * scale), int((y + pad / 2) * scale)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

styles = {
    "cells":   ("#7fa7d9", 0, False),
    "macros":  ("#2b3f66", 0, False),
    "keepout": ("#d9822b", 9, False),
    "straps":  ("#b0b0b0", 1, True),
    "bumps":   ("#c03030", 1, True),
    "outline": ("#000000", 1, True),
}
for name, (colour, pattern, hollow) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(layers).index(name) + 1, index + 1)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = hollow
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 420)
