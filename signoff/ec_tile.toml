# ============================================================================
# ec_tile.toml : sign-off configuration of the tile
# ============================================================================
include = ["signoff/ec_tile.limits.toml", "signoff/ec_tile.common.toml", "signoff/ec_tile.power.toml"]
design  = "designs/ec_tile.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/ec_tile/synth.v"
def   = "build/ec_tile/12_fill.def"
gds   = "build/ec_tile/views/ec_tile.gds"
