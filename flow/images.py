# ============================================================================
# images.py : layout picture of a DEF with KLayout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Straps above M4 hide the cells, so only their pins stay visible
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current().dup()
    layer.visible = layer.source_layer < 45 or layer.source_layer >= 100 or layer.source_datatype == 251
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 1150)
print(f"wrote {image}")
