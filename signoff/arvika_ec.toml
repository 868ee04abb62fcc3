# ============================================================================
# arvika_ec.toml : sign-off configuration of the top
# ============================================================================
include = ["signoff/arvika_ec.limits.toml", "signoff/arvika_ec.common.toml", "signoff/arvika_ec.power.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/arvika_ec/synth.v"
def   = "build/arvika_ec/11_eco.def"
gds   = "build/arvika_ec/final/arvika_ec.gds"

[[macro]]
name   = "ec_tile"
lef    = "build/ec_tile/views/ec_tile.lef"
gds    = "build/ec_tile/views/ec_tile.gds"
lib    = { slow = "build/ec_tile/views/ec_tile_SS.lib", typical = "build/ec_tile/views/ec_tile_TT.lib", fast = "build/ec_tile/views/ec_tile_FF.lib" }
report = "build/signoff-tile/full/report.json"
