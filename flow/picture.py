# ==============================================================================
# picture.py
# Placement picture for the README, drawn by KLayout
# ==============================================================================
# Run as klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG.

import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]
lefdef.read_lef_with_def = False

def_path = globals()["def"]
png_path = globals()["png"]

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# Supply straps, rails and vias hide the cells, so only M1 to M4 are drawn.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    if name.startswith(("M5", "M6", "M7", "M8", "M9", "V")) or name.startswith(("M1.", "M2.")):
        properties.visible = False
    layer.next()

# About 800 pixels across the die.
view.save_image(png_path, 800, 410)
