# ============================================================================
# ec_tile_eco.toml : sign-off configuration of the tile's rounding ECO
# ============================================================================
# The lock check binds locked limits only to the configuration of their own
# name. For this one it compares the locked files, and the include below
# names the level's limits.
include = [
    "signoff/ec_tile.limits.toml",
    "signoff/ec_tile.common.toml",
    "signoff/ec_tile.power.toml",
    "signoff/ec_tile_eco.frozen.toml",
]
design  = "designs/ec_tile_eco.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The patched tile is synthesized again, and its changed cones are copied
# into the routed database of release 1.1.
[files]
synth = "build/eco/ec_tile/synth.v"
def   = "build/eco/ec_tile/12_fill.def"
gds   = "build/eco/ec_tile/views/ec_tile.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The names under except stand in the included list, which make
# eco-frozen-list writes from the ECO's cell list.
[frozen]
start  = "build/ec_tile/12_fill.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
reason = "the ECO replaces the fan-in cones of the coefficient accumulators, so the gates of the old cones are removed from their places, and the nine increment flops that it adds are new sinks of the clock tree"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Bounds set before the final run from the cone and the routed trial of the
# change's second layout (specification, section 11.5). The released third
# layout is stated against each bound below (run release-1-2d). No more
# cells can go than the old cones hold: 2,932 went.
[[goal]]
figure = "cells_removed"
max    = 3151

# Every unchanged cell is locked while the new cells are placed and
# repaired, and repair sizes only new cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The second layout's new cones (4,161 cells), the nine flops and the four
# buffers that isolate port nets, with a tenth more for the repair buffers
# (that trial's repairs added 55). The third layout adds 4,277: 3,958 cells
# of the smaller cones with the nine flops, 109 buffers on released nets
# that the cones read, 198 repair cells and 12 hold delay cells.
[[goal]]
figure = "cells_added"
max    = 4600

# The second layout's 8,897: the nets of the new cells, those of the
# removed cones (3,084), the 658 leaves that the new cones read and the 767
# routed nets that its two routes took up near new pins, with a twentieth
# more. The third layout reroutes 9,014, the more for its buffers on
# released nets and its repairs.
[[goal]]
figure = "nets_rerouted"
max    = 9400
