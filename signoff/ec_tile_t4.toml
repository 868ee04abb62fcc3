# ============================================================================
# ec_tile_t4.toml : sign-off configuration of the four-tap tile
# ============================================================================
include = ["signoff/ec_tile_t4.limits.toml", "signoff/ec_tile.common.toml"]
design  = "designs/ec_tile_t4.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/t4/ec_tile_t4/synth.v"
def   = "build/t4/ec_tile_t4/12_fill.def"
gds   = "build/t4/ec_tile_t4/views/ec_tile_t4.gds"


[[mode]]
name = "func"
sdc  = ["constraints/ec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ec_tile.shift.sdc"]
