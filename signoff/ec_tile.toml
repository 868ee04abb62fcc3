# ============================================================================
# ec_tile.toml : sign-off configuration of the tile
# ============================================================================
include = "signoff/ec_tile.limits.toml"
design  = "designs/ec_tile.json"
