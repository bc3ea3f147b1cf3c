# ==============================================================================
# picture.py
# Placement picture coloured by unit, drawn by KLayout
# ==============================================================================
# Run as klayout -zz -r flow/picture.py -rd boxes=CSV -rd png=PNG.

import klayout.db as db
import klayout.lay as lay

# Unit of each cell, from the leading part of its instance name
units = [
    ("u_scan_tree", 0x2ca02c),
    ("u_forward",   0x1f77b4),
    ("u_bank_ctrl", 0xd62728),
    ("g_bank",      0xff7f0e),
    ("u_request",   0x9467bd),
    ("u_response",  0x8c564b),
    ("u_decode",    0xe377c2),
]
other_colour = 0x9a9a9a
macro_colour = 0x303030

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("skipper_rsu")
layer_of = {}
for index, (prefix, colour) in enumerate(units + [("other", other_colour), ("macro", macro_colour), ("die", 0x000000)]):
    layer_of[prefix] = layout.layer(index + 1, 0)

def box(x0, y0, x1, y1):
    return db.Box(int(float(x0) * 1000), int(float(y0) * 1000), int(float(x1) * 1000), int(float(y1) * 1000))

with open(globals()["boxes"]) as handle:
    for line in handle:
        fields = line.strip().split(",")
        kind = fields[0]
        if kind == "die":
            top.shapes(layer_of["die"]).insert(db.Path([db.Point(*p) for p in [
                (int(float(fields[1]) * 1000), int(float(fields[2]) * 1000)),
                (int(float(fields[3]) * 1000), int(float(fields[2]) * 1000)),
                (int(float(fields[3]) * 1000), int(float(fields[4]) * 1000)),
                (int(float(fields[1]) * 1000), int(float(fields[4]) * 1000)),
                (int(float(fields[1]) * 1000), int(float(fields[2]) * 1000))]], 400))
            continue
        name = fields[5]
        if kind == "macro":
            layer = layer_of["macro"]
        else:
            layer = layer_of["other"]
            for prefix, colour in units:
                if name.startswith(prefix):
                    layer = layer_of[prefix]
                    break
        top.shapes(layer).insert(box(*fields[1:5]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.cellview(cell_view).cell = view.cellview(cell_view).layout().top_cell()

for prefix, colour in units + [("other", other_colour), ("macro", macro_colour), ("die", 0x000000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_of[prefix] + 1}/0@{cell_view + 1}"
    properties.source_layer = layout.get_info(layer_of[prefix]).layer
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 800, 410)
