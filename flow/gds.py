# ============================================================================
# gds.py : final DEF streamed to GDS with the cell layouts
# ============================================================================

import os
import re
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")
if os.path.exists(gds_file):
    os.remove(gds_file)

with open(def_file) as file:
    def_text = file.read()
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
components = int(re.search(r"^COMPONENTS\s+(\d+)\s*;", def_text, re.M).group(1))

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and a via whose LEF is
# not found is dropped with a warning only. The LEF files are therefore given by full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# KLayout names the cell of a LEF or DEF via VIA_NAME. Only those cells keep the shapes read
# from LEF; every other cell is emptied for its GDS layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell and macro layouts
# ----------------------------------------------------------------------------
gds_files = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
for path in gds_files:
    layout.read(path)

# Macros without a layout stay empty cells at their places, which sign-off takes as black
# boxes with their LEF pins.
macros = {os.path.basename(path)[:-len(".lef")] for path in os.environ["MACRO_LEFS"].split()}
drawn = {os.path.basename(path)[:-len(".gds")] for path in os.environ.get("MACRO_GDS", "").split()}
black_boxes = macros - drawn

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Cells, vias and top cell complete
# ----------------------------------------------------------------------------
errors = []

empty = sorted(cell.name for cell in final.each_cell()
               if cell.cell_index() != final_top.cell_index() and cell.is_empty())
errors += [f"cell {name} has no layout" for name in empty if name not in black_boxes]

placed = sum(1 for instance in final_top.each_inst() if not instance.cell.name.startswith("VIA_"))
if placed != components:
    errors.append(f"{placed} cells placed in the GDS, {components} in the DEF")

# Via names follow a closing coordinate in the routing of NETS and SPECIALNETS.
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
routing = def_text[def_text.find("\nSPECIALNETS"):def_text.find("\nEND NETS")]
used_vias = set(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", routing)) - keywords
via_cells = {cell.name[len("VIA_"):] for cell in final.each_cell()
             if cell.name.startswith("VIA_") and not cell.is_empty()}
errors += [f"via {name} has no layout" for name in sorted(used_vias - via_cells)]

shapes = sum(final_top.shapes(index).size() for index in final.layer_indexes())
if shapes == 0 or placed == 0:
    errors.append(f"top cell {top_name} holds {shapes} shapes and {placed} cells")

# ----------------------------------------------------------------------------
# Summary and output
# ----------------------------------------------------------------------------
print(f"top cell          {top_name}")
print(f"placed cells      {placed}")
print(f"cell masters      {sum(1 for cell in final.each_cell() if not cell.name.startswith('VIA_')) - 1}")
print(f"vias used         {len(used_vias)}")
print(f"black boxes       {' '.join(sorted(black_boxes & set(cell.name for cell in final.each_cell())))}")
for index in sorted(final.layer_indexes(), key=lambda index: (final.get_info(index).layer, final.get_info(index).datatype)):
    count = final_top.shapes(index).size()
    if count:
        print(f"top layer {str(final.get_info(index)):14s} {count:9d} shapes")

for message in errors[:50]:
    print(f"ERROR {message}")
# KLayout's -r reads an exit message as success, so the code is given as a number.
if errors:
    print(f"{len(errors)} errors, no GDS written")
    sys.exit(1)

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds_file + ".part", save_options)
os.replace(gds_file + ".part", gds_file)
print(f"wrote {gds_file}")
