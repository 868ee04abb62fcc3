# ============================================================================
# arvika_ec_t4.toml : sign-off configuration of the four-tap top
# ============================================================================
# Modes, port budgets, crossings and scan are those of the released top. The
# supply bumps follow the derivative's own die.
include = ["signoff/arvika_ec_t4.limits.toml", "signoff/arvika_ec.common.toml", "signoff/arvika_ec_t4.power.toml"]
design  = "designs/arvika_ec_t4.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/t4/arvika_ec/synth.v"
def   = "build/t4/arvika_ec/11_eco.def"
gds   = "build/t4/arvika_ec/final/arvika_ec.gds"

[[macro]]
name   = "ec_tile_t4"
lef    = "build/t4/ec_tile_t4/views/ec_tile_t4.lef"
gds    = "build/t4/ec_tile_t4/views/ec_tile_t4.gds"
lib    = { slow = "build/t4/ec_tile_t4/views/ec_tile_t4_SS.lib", typical = "build/t4/ec_tile_t4/views/ec_tile_t4_TT.lib", fast = "build/t4/ec_tile_t4/views/ec_tile_t4_FF.lib" }
report = "build/t4/signoff-tile/full/report.json"
