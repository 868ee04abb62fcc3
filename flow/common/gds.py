# ============================================================================
# gds.py : DEF to GDS with the cells' own layouts
# ============================================================================

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = sys.argv[1]
gds_file = sys.argv[2]
flavours = sys.argv[3].split()
top_name = sys.argv[4]

# ----------------------------------------------------------------------------
# Reader settings from the platform's technology
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The LEF files are named here with full paths, because the technology file
# finds its own relative to the DEF, and a DEF read from another folder then
# loses its vias with only a warning.
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours
]
config.read_lef_with_def = False

# Cells are taken from their own GDS and kept as instances.
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flavours
]

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

empty = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty()
]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"gds: {gds_file}, {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells")
