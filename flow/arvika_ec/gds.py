# ============================================================================
# gds.py : top GDS with the tile's layout merged
# ============================================================================

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file, tile_lef, tile_gds = sys.argv[1:5]
flavours = sys.argv[5].split()
top_name, tile_name = sys.argv[6:8]

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Full paths, because the technology file looks for its LEF files beside the
# DEF and a DEF from another folder then loses its vias with a warning only.
lef_dir = os.path.join(platform, "lef")
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
    + [os.path.abspath(tile_lef)]
)
config.read_lef_with_def = False

# Standard cells and the tile come from their own layouts, as instances.
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flavours
] + [os.path.abspath(tile_gds)]

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

children = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

tiles = [cell for cell in children if cell.name == tile_name]
if not tiles or tiles[0].child_instances() == 0:
    sys.exit("gds: the tile's layout was not merged")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"gds: {gds_file}, {top.child_instances()} instances of {len(children)} cells")
