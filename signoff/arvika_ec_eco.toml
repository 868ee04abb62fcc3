# ============================================================================
# arvika_ec_eco.toml : sign-off configuration of the top's rounding ECO
# ============================================================================
# The lock check binds locked limits only to the configuration of their own
# name. For this one it compares the locked files, and the include below
# names the level's limits.
include = ["signoff/arvika_ec.limits.toml", "signoff/arvika_ec.common.toml", "signoff/arvika_ec.power.toml"]
design  = "designs/arvika_ec_eco.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The top's own logic does not change, so its synthesized netlist is the
# release's. Its routed database is timed again with the ECO tile's views
# and merged with the ECO tile's GDS.
[files]
synth = "build/arvika_ec/synth.v"
def   = "build/eco/arvika_ec/12_retime.def"
gds   = "build/eco/arvika_ec/final/arvika_ec.gds"

[[macro]]
name   = "ec_tile"
lef    = "build/eco/ec_tile/views/ec_tile.lef"
gds    = "build/eco/ec_tile/views/ec_tile.gds"
lib    = { slow = "build/eco/ec_tile/views/ec_tile_SS.lib", typical = "build/eco/ec_tile/views/ec_tile_TT.lib", fast = "build/eco/ec_tile/views/ec_tile_FF.lib" }
report = "build/eco/signoff-tile/full/report.json"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The re-timed top keeps the released routed DEF byte for byte, and the
# command takes a start equal to the final layout for no comparison at all,
# so the frozen start is the released netlist: every cell and connection of
# the top, its ports and its clock tree must stay. Pins, outline and
# placement stand in the same DEF.
[frozen]
start = "build/arvika_ec/11_eco.v"
keep  = ["ports", "netlist", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The top needed no change of its own with the ECO tile's views, so no cell
# of the top is added, removed or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
