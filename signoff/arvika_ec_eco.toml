# ============================================================================
# arvika_ec_eco.toml : sign-off configuration of the top's rounding ECO
# ============================================================================
include = ["signoff/arvika_ec.limits.toml", "signoff/arvika_ec.common.toml"]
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

[frozen]
start = "build/arvika_ec/11_eco.def"
keep  = ["ports", "pins", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# The top's cells stay as they are, and the tiles keep their pins, so no cell
# of the top is added, removed, moved or resized, and no net is rerouted.
# These bounds are first values, to be set again from the top's trial
# before the final run if its timing needs repair.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
