# ============================================================================
# ec_tile_t4.toml : sign-off configuration of the four-tap tile
# ============================================================================
# Modes, port budgets and scan are those of the released tile. The supply
# sources follow the derivative's own die.
include = ["signoff/ec_tile_t4.limits.toml", "signoff/ec_tile.common.toml", "signoff/ec_tile_t4.power.toml"]
design  = "designs/ec_tile_t4.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/t4/ec_tile_t4/synth.v"
def   = "build/t4/ec_tile_t4/12_fill.def"
gds   = "build/t4/ec_tile_t4/views/ec_tile_t4.gds"
