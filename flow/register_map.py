# ============================================================================
# register_map.py : placed registers coloured by pipeline unit
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1], sys.argv[2]

# Flat synthesis names a register after its module path or after the port it drives.
units = [
    ("bank",       r"^g_bank|^bk_|^st_|^fl_",                              0x1F77B4),
    ("crossbar",   r"^u_xbar|^ret_|^dec_",                                 0x17BECF),
    ("decode",     r"^u_decode",                                           0x2CA02C),
    ("ingress",    r"^u_fifo|^u_ingress|^fifo_|^ingress|^admit",           0xBCBD22),
    ("execute",    r"^u_exec|^eo_|^park_|^squash|^exec_left",              0xD62728),
    ("trap",       r"^u_trap|^trp_",                                       0xFF7F0E),
    ("miss queue", r"^u_mq|^mq_|^rp_|^l2_|^alloc",                         0x9467BD),
    ("config",     r"^u_cfg|^u_apb|^cfg_|^apb_|^cnt_|^tag_",               0x8C564B),
    ("ring",       r"^u_ring|^fab_",                                       0xE377C2),
]
macro_color = 0x808080

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("registers")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
layers["macro"] = layout.layer(len(units) + 1, 0)
colors = {name: color for name, _, color in units}
colors["macro"] = macro_color

# Unnamed logic and buffers are left out, so that the registers show.
for line in open(boxes_file):
    x0, y0, x1, y1, block, name = line.split(None, 5)
    name = name.strip().replace("\\", "")
    unit = "macro" if block == "1" else None
    if unit is None:
        unit = next((unit_name for unit_name, pattern, _ in units if re.search(pattern, name)), None)
    if unit is not None:
        top.shapes(layers[unit]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    unit = next(name for name, layer in layers.items() if layout.get_info(layer).layer == properties.source_layer)
    properties.fill_color = colors[unit]
    properties.frame_color = colors[unit]
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 1150)
print(f"wrote {image}")
