# ============================================================================
# arvika_ec.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/arvika_ec.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/arvika_ec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arvika_ec.shift.sdc"]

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

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Bumps of 16 um in three rows, at y = 21.74, 65.21 and 108.68 um, each row
# holding a bump of each rail every 50 um. VDD bumps stand at
# x = 15.84 + 50 k um in the outer rows and 40.84 + 50 k um in the middle
# row, VSS bumps at 37.24 + 50 k um and 12.24 + 50 k um. Three M9 straps of
# the bump's rail, 6.25 um apart, lie under each bump, and each is fed
# through three points, 6 um apart, on its centre line (the middle VDD strap
# lies 0.2 um west of the bump's centre). Each tile instance
# draws the power that the tile's own sign-off run measured, which the
# command adds for a hardened block.
[power]
sources.VDD = [
    ["M9", 9.39, 15.74], ["M9", 9.39, 21.74], ["M9", 9.39, 27.74],
    ["M9", 15.64, 15.74], ["M9", 15.64, 21.74], ["M9", 15.64, 27.74],
    ["M9", 21.89, 15.74], ["M9", 21.89, 21.74], ["M9", 21.89, 27.74],
    ["M9", 59.39, 15.74], ["M9", 59.39, 21.74], ["M9", 59.39, 27.74],
    ["M9", 65.64, 15.74], ["M9", 65.64, 21.74], ["M9", 65.64, 27.74],
    ["M9", 71.89, 15.74], ["M9", 71.89, 21.74], ["M9", 71.89, 27.74],
    ["M9", 109.39, 15.74], ["M9", 109.39, 21.74], ["M9", 109.39, 27.74],
    ["M9", 115.64, 15.74], ["M9", 115.64, 21.74], ["M9", 115.64, 27.74],
    ["M9", 121.89, 15.74], ["M9", 121.89, 21.74], ["M9", 121.89, 27.74],
    ["M9", 159.39, 15.74], ["M9", 159.39, 21.74], ["M9", 159.39, 27.74],
    ["M9", 165.64, 15.74], ["M9", 165.64, 21.74], ["M9", 165.64, 27.74],
    ["M9", 171.89, 15.74], ["M9", 171.89, 21.74], ["M9", 171.89, 27.74],
    ["M9", 209.39, 15.74], ["M9", 209.39, 21.74], ["M9", 209.39, 27.74],
    ["M9", 215.64, 15.74], ["M9", 215.64, 21.74], ["M9", 215.64, 27.74],
    ["M9", 221.89, 15.74], ["M9", 221.89, 21.74], ["M9", 221.89, 27.74],
    ["M9", 259.39, 15.74], ["M9", 259.39, 21.74], ["M9", 259.39, 27.74],
    ["M9", 265.64, 15.74], ["M9", 265.64, 21.74], ["M9", 265.64, 27.74],
    ["M9", 271.89, 15.74], ["M9", 271.89, 21.74], ["M9", 271.89, 27.74],
    ["M9", 309.39, 15.74], ["M9", 309.39, 21.74], ["M9", 309.39, 27.74],
    ["M9", 315.64, 15.74], ["M9", 315.64, 21.74], ["M9", 315.64, 27.74],
    ["M9", 321.89, 15.74], ["M9", 321.89, 21.74], ["M9", 321.89, 27.74],
    ["M9", 359.39, 15.74], ["M9", 359.39, 21.74], ["M9", 359.39, 27.74],
    ["M9", 365.64, 15.74], ["M9", 365.64, 21.74], ["M9", 365.64, 27.74],
    ["M9", 371.89, 15.74], ["M9", 371.89, 21.74], ["M9", 371.89, 27.74],
    ["M9", 409.39, 15.74], ["M9", 409.39, 21.74], ["M9", 409.39, 27.74],
    ["M9", 415.64, 15.74], ["M9", 415.64, 21.74], ["M9", 415.64, 27.74],
    ["M9", 421.89, 15.74], ["M9", 421.89, 21.74], ["M9", 421.89, 27.74],
    ["M9", 459.39, 15.74], ["M9", 459.39, 21.74], ["M9", 459.39, 27.74],
    ["M9", 465.64, 15.74], ["M9", 465.64, 21.74], ["M9", 465.64, 27.74],
    ["M9", 471.89, 15.74], ["M9", 471.89, 21.74], ["M9", 471.89, 27.74],
    ["M9", 509.39, 15.74], ["M9", 509.39, 21.74], ["M9", 509.39, 27.74],
    ["M9", 515.64, 15.74], ["M9", 515.64, 21.74], ["M9", 515.64, 27.74],
    ["M9", 521.89, 15.74], ["M9", 521.89, 21.74], ["M9", 521.89, 27.74],
    ["M9", 559.39, 15.74], ["M9", 559.39, 21.74], ["M9", 559.39, 27.74],
    ["M9", 565.64, 15.74], ["M9", 565.64, 21.74], ["M9", 565.64, 27.74],
    ["M9", 571.89, 15.74], ["M9", 571.89, 21.74], ["M9", 571.89, 27.74],
    ["M9", 609.39, 15.74], ["M9", 609.39, 21.74], ["M9", 609.39, 27.74],
    ["M9", 615.64, 15.74], ["M9", 615.64, 21.74], ["M9", 615.64, 27.74],
    ["M9", 621.89, 15.74], ["M9", 621.89, 21.74], ["M9", 621.89, 27.74],
    ["M9", 659.39, 15.74], ["M9", 659.39, 21.74], ["M9", 659.39, 27.74],
    ["M9", 665.64, 15.74], ["M9", 665.64, 21.74], ["M9", 665.64, 27.74],
    ["M9", 671.89, 15.74], ["M9", 671.89, 21.74], ["M9", 671.89, 27.74],
    ["M9", 709.39, 15.74], ["M9", 709.39, 21.74], ["M9", 709.39, 27.74],
    ["M9", 715.64, 15.74], ["M9", 715.64, 21.74], ["M9", 715.64, 27.74],
    ["M9", 721.89, 15.74], ["M9", 721.89, 21.74], ["M9", 721.89, 27.74],
    ["M9", 759.39, 15.74], ["M9", 759.39, 21.74], ["M9", 759.39, 27.74],
    ["M9", 765.64, 15.74], ["M9", 765.64, 21.74], ["M9", 765.64, 27.74],
    ["M9", 771.89, 15.74], ["M9", 771.89, 21.74], ["M9", 771.89, 27.74],
    ["M9", 809.39, 15.74], ["M9", 809.39, 21.74], ["M9", 809.39, 27.74],
    ["M9", 815.64, 15.74], ["M9", 815.64, 21.74], ["M9", 815.64, 27.74],
    ["M9", 821.89, 15.74], ["M9", 821.89, 21.74], ["M9", 821.89, 27.74],
    ["M9", 859.39, 15.74], ["M9", 859.39, 21.74], ["M9", 859.39, 27.74],
    ["M9", 865.64, 15.74], ["M9", 865.64, 21.74], ["M9", 865.64, 27.74],
    ["M9", 871.89, 15.74], ["M9", 871.89, 21.74], ["M9", 871.89, 27.74],
    ["M9", 909.39, 15.74], ["M9", 909.39, 21.74], ["M9", 909.39, 27.74],
    ["M9", 915.64, 15.74], ["M9", 915.64, 21.74], ["M9", 915.64, 27.74],
    ["M9", 921.89, 15.74], ["M9", 921.89, 21.74], ["M9", 921.89, 27.74],
    ["M9", 959.39, 15.74], ["M9", 959.39, 21.74], ["M9", 959.39, 27.74],
    ["M9", 965.64, 15.74], ["M9", 965.64, 21.74], ["M9", 965.64, 27.74],
    ["M9", 971.89, 15.74], ["M9", 971.89, 21.74], ["M9", 971.89, 27.74],
    ["M9", 1009.39, 15.74], ["M9", 1009.39, 21.74], ["M9", 1009.39, 27.74],
    ["M9", 1015.64, 15.74], ["M9", 1015.64, 21.74], ["M9", 1015.64, 27.74],
    ["M9", 1021.89, 15.74], ["M9", 1021.89, 21.74], ["M9", 1021.89, 27.74],
    ["M9", 34.39, 59.21], ["M9", 34.39, 65.21], ["M9", 34.39, 71.21],
    ["M9", 40.64, 59.21], ["M9", 40.64, 65.21], ["M9", 40.64, 71.21],
    ["M9", 46.89, 59.21], ["M9", 46.89, 65.21], ["M9", 46.89, 71.21],
    ["M9", 84.39, 59.21], ["M9", 84.39, 65.21], ["M9", 84.39, 71.21],
    ["M9", 90.64, 59.21], ["M9", 90.64, 65.21], ["M9", 90.64, 71.21],
    ["M9", 96.89, 59.21], ["M9", 96.89, 65.21], ["M9", 96.89, 71.21],
    ["M9", 134.39, 59.21], ["M9", 134.39, 65.21], ["M9", 134.39, 71.21],
    ["M9", 140.64, 59.21], ["M9", 140.64, 65.21], ["M9", 140.64, 71.21],
    ["M9", 146.89, 59.21], ["M9", 146.89, 65.21], ["M9", 146.89, 71.21],
    ["M9", 184.39, 59.21], ["M9", 184.39, 65.21], ["M9", 184.39, 71.21],
    ["M9", 190.64, 59.21], ["M9", 190.64, 65.21], ["M9", 190.64, 71.21],
    ["M9", 196.89, 59.21], ["M9", 196.89, 65.21], ["M9", 196.89, 71.21],
    ["M9", 234.39, 59.21], ["M9", 234.39, 65.21], ["M9", 234.39, 71.21],
    ["M9", 240.64, 59.21], ["M9", 240.64, 65.21], ["M9", 240.64, 71.21],
    ["M9", 246.89, 59.21], ["M9", 246.89, 65.21], ["M9", 246.89, 71.21],
    ["M9", 284.39, 59.21], ["M9", 284.39, 65.21], ["M9", 284.39, 71.21],
    ["M9", 290.64, 59.21], ["M9", 290.64, 65.21], ["M9", 290.64, 71.21],
    ["M9", 296.89, 59.21], ["M9", 296.89, 65.21], ["M9", 296.89, 71.21],
    ["M9", 334.39, 59.21], ["M9", 334.39, 65.21], ["M9", 334.39, 71.21],
    ["M9", 340.64, 59.21], ["M9", 340.64, 65.21], ["M9", 340.64, 71.21],
    ["M9", 346.89, 59.21], ["M9", 346.89, 65.21], ["M9", 346.89, 71.21],
    ["M9", 384.39, 59.21], ["M9", 384.39, 65.21], ["M9", 384.39, 71.21],
    ["M9", 390.64, 59.21], ["M9", 390.64, 65.21], ["M9", 390.64, 71.21],
    ["M9", 396.89, 59.21], ["M9", 396.89, 65.21], ["M9", 396.89, 71.21],
    ["M9", 434.39, 59.21], ["M9", 434.39, 65.21], ["M9", 434.39, 71.21],
    ["M9", 440.64, 59.21], ["M9", 440.64, 65.21], ["M9", 440.64, 71.21],
    ["M9", 446.89, 59.21], ["M9", 446.89, 65.21], ["M9", 446.89, 71.21],
    ["M9", 484.39, 59.21], ["M9", 484.39, 65.21], ["M9", 484.39, 71.21],
    ["M9", 490.64, 59.21], ["M9", 490.64, 65.21], ["M9", 490.64, 71.21],
    ["M9", 496.89, 59.21], ["M9", 496.89, 65.21], ["M9", 496.89, 71.21],
    ["M9", 534.39, 59.21], ["M9", 534.39, 65.21], ["M9", 534.39, 71.21],
    ["M9", 540.64, 59.21], ["M9", 540.64, 65.21], ["M9", 540.64, 71.21],
    ["M9", 546.89, 59.21], ["M9", 546.89, 65.21], ["M9", 546.89, 71.21],
    ["M9", 584.39, 59.21], ["M9", 584.39, 65.21], ["M9", 584.39, 71.21],
    ["M9", 590.64, 59.21], ["M9", 590.64, 65.21], ["M9", 590.64, 71.21],
    ["M9", 596.89, 59.21], ["M9", 596.89, 65.21], ["M9", 596.89, 71.21],
    ["M9", 634.39, 59.21], ["M9", 634.39, 65.21], ["M9", 634.39, 71.21],
    ["M9", 640.64, 59.21], ["M9", 640.64, 65.21], ["M9", 640.64, 71.21],
    ["M9", 646.89, 59.21], ["M9", 646.89, 65.21], ["M9", 646.89, 71.21],
    ["M9", 684.39, 59.21], ["M9", 684.39, 65.21], ["M9", 684.39, 71.21],
    ["M9", 690.64, 59.21], ["M9", 690.64, 65.21], ["M9", 690.64, 71.21],
    ["M9", 696.89, 59.21], ["M9", 696.89, 65.21], ["M9", 696.89, 71.21],
    ["M9", 734.39, 59.21], ["M9", 734.39, 65.21], ["M9", 734.39, 71.21],
    ["M9", 740.64, 59.21], ["M9", 740.64, 65.21], ["M9", 740.64, 71.21],
    ["M9", 746.89, 59.21], ["M9", 746.89, 65.21], ["M9", 746.89, 71.21],
    ["M9", 784.39, 59.21], ["M9", 784.39, 65.21], ["M9", 784.39, 71.21],
    ["M9", 790.64, 59.21], ["M9", 790.64, 65.21], ["M9", 790.64, 71.21],
    ["M9", 796.89, 59.21], ["M9", 796.89, 65.21], ["M9", 796.89, 71.21],
    ["M9", 834.39, 59.21], ["M9", 834.39, 65.21], ["M9", 834.39, 71.21],
    ["M9", 840.64, 59.21], ["M9", 840.64, 65.21], ["M9", 840.64, 71.21],
    ["M9", 846.89, 59.21], ["M9", 846.89, 65.21], ["M9", 846.89, 71.21],
    ["M9", 884.39, 59.21], ["M9", 884.39, 65.21], ["M9", 884.39, 71.21],
    ["M9", 890.64, 59.21], ["M9", 890.64, 65.21], ["M9", 890.64, 71.21],
    ["M9", 896.89, 59.21], ["M9", 896.89, 65.21], ["M9", 896.89, 71.21],
    ["M9", 934.39, 59.21], ["M9", 934.39, 65.21], ["M9", 934.39, 71.21],
    ["M9", 940.64, 59.21], ["M9", 940.64, 65.21], ["M9", 940.64, 71.21],
    ["M9", 946.89, 59.21], ["M9", 946.89, 65.21], ["M9", 946.89, 71.21],
    ["M9", 984.39, 59.21], ["M9", 984.39, 65.21], ["M9", 984.39, 71.21],
    ["M9", 990.64, 59.21], ["M9", 990.64, 65.21], ["M9", 990.64, 71.21],
    ["M9", 996.89, 59.21], ["M9", 996.89, 65.21], ["M9", 996.89, 71.21],
    ["M9", 9.39, 102.68], ["M9", 9.39, 108.68], ["M9", 9.39, 114.68],
    ["M9", 15.64, 102.68], ["M9", 15.64, 108.68], ["M9", 15.64, 114.68],
    ["M9", 21.89, 102.68], ["M9", 21.89, 108.68], ["M9", 21.89, 114.68],
    ["M9", 59.39, 102.68], ["M9", 59.39, 108.68], ["M9", 59.39, 114.68],
    ["M9", 65.64, 102.68], ["M9", 65.64, 108.68], ["M9", 65.64, 114.68],
    ["M9", 71.89, 102.68], ["M9", 71.89, 108.68], ["M9", 71.89, 114.68],
    ["M9", 109.39, 102.68], ["M9", 109.39, 108.68], ["M9", 109.39, 114.68],
    ["M9", 115.64, 102.68], ["M9", 115.64, 108.68], ["M9", 115.64, 114.68],
    ["M9", 121.89, 102.68], ["M9", 121.89, 108.68], ["M9", 121.89, 114.68],
    ["M9", 159.39, 102.68], ["M9", 159.39, 108.68], ["M9", 159.39, 114.68],
    ["M9", 165.64, 102.68], ["M9", 165.64, 108.68], ["M9", 165.64, 114.68],
    ["M9", 171.89, 102.68], ["M9", 171.89, 108.68], ["M9", 171.89, 114.68],
    ["M9", 209.39, 102.68], ["M9", 209.39, 108.68], ["M9", 209.39, 114.68],
    ["M9", 215.64, 102.68], ["M9", 215.64, 108.68], ["M9", 215.64, 114.68],
    ["M9", 221.89, 102.68], ["M9", 221.89, 108.68], ["M9", 221.89, 114.68],
    ["M9", 259.39, 102.68], ["M9", 259.39, 108.68], ["M9", 259.39, 114.68],
    ["M9", 265.64, 102.68], ["M9", 265.64, 108.68], ["M9", 265.64, 114.68],
    ["M9", 271.89, 102.68], ["M9", 271.89, 108.68], ["M9", 271.89, 114.68],
    ["M9", 309.39, 102.68], ["M9", 309.39, 108.68], ["M9", 309.39, 114.68],
    ["M9", 315.64, 102.68], ["M9", 315.64, 108.68], ["M9", 315.64, 114.68],
    ["M9", 321.89, 102.68], ["M9", 321.89, 108.68], ["M9", 321.89, 114.68],
    ["M9", 359.39, 102.68], ["M9", 359.39, 108.68], ["M9", 359.39, 114.68],
    ["M9", 365.64, 102.68], ["M9", 365.64, 108.68], ["M9", 365.64, 114.68],
    ["M9", 371.89, 102.68], ["M9", 371.89, 108.68], ["M9", 371.89, 114.68],
    ["M9", 409.39, 102.68], ["M9", 409.39, 108.68], ["M9", 409.39, 114.68],
    ["M9", 415.64, 102.68], ["M9", 415.64, 108.68], ["M9", 415.64, 114.68],
    ["M9", 421.89, 102.68], ["M9", 421.89, 108.68], ["M9", 421.89, 114.68],
    ["M9", 459.39, 102.68], ["M9", 459.39, 108.68], ["M9", 459.39, 114.68],
    ["M9", 465.64, 102.68], ["M9", 465.64, 108.68], ["M9", 465.64, 114.68],
    ["M9", 471.89, 102.68], ["M9", 471.89, 108.68], ["M9", 471.89, 114.68],
    ["M9", 509.39, 102.68], ["M9", 509.39, 108.68], ["M9", 509.39, 114.68],
    ["M9", 515.64, 102.68], ["M9", 515.64, 108.68], ["M9", 515.64, 114.68],
    ["M9", 521.89, 102.68], ["M9", 521.89, 108.68], ["M9", 521.89, 114.68],
    ["M9", 559.39, 102.68], ["M9", 559.39, 108.68], ["M9", 559.39, 114.68],
    ["M9", 565.64, 102.68], ["M9", 565.64, 108.68], ["M9", 565.64, 114.68],
    ["M9", 571.89, 102.68], ["M9", 571.89, 108.68], ["M9", 571.89, 114.68],
    ["M9", 609.39, 102.68], ["M9", 609.39, 108.68], ["M9", 609.39, 114.68],
    ["M9", 615.64, 102.68], ["M9", 615.64, 108.68], ["M9", 615.64, 114.68],
    ["M9", 621.89, 102.68], ["M9", 621.89, 108.68], ["M9", 621.89, 114.68],
    ["M9", 659.39, 102.68], ["M9", 659.39, 108.68], ["M9", 659.39, 114.68],
    ["M9", 665.64, 102.68], ["M9", 665.64, 108.68], ["M9", 665.64, 114.68],
    ["M9", 671.89, 102.68], ["M9", 671.89, 108.68], ["M9", 671.89, 114.68],
    ["M9", 709.39, 102.68], ["M9", 709.39, 108.68], ["M9", 709.39, 114.68],
    ["M9", 715.64, 102.68], ["M9", 715.64, 108.68], ["M9", 715.64, 114.68],
    ["M9", 721.89, 102.68], ["M9", 721.89, 108.68], ["M9", 721.89, 114.68],
    ["M9", 759.39, 102.68], ["M9", 759.39, 108.68], ["M9", 759.39, 114.68],
    ["M9", 765.64, 102.68], ["M9", 765.64, 108.68], ["M9", 765.64, 114.68],
    ["M9", 771.89, 102.68], ["M9", 771.89, 108.68], ["M9", 771.89, 114.68],
    ["M9", 809.39, 102.68], ["M9", 809.39, 108.68], ["M9", 809.39, 114.68],
    ["M9", 815.64, 102.68], ["M9", 815.64, 108.68], ["M9", 815.64, 114.68],
    ["M9", 821.89, 102.68], ["M9", 821.89, 108.68], ["M9", 821.89, 114.68],
    ["M9", 859.39, 102.68], ["M9", 859.39, 108.68], ["M9", 859.39, 114.68],
    ["M9", 865.64, 102.68], ["M9", 865.64, 108.68], ["M9", 865.64, 114.68],
    ["M9", 871.89, 102.68], ["M9", 871.89, 108.68], ["M9", 871.89, 114.68],
    ["M9", 909.39, 102.68], ["M9", 909.39, 108.68], ["M9", 909.39, 114.68],
    ["M9", 915.64, 102.68], ["M9", 915.64, 108.68], ["M9", 915.64, 114.68],
    ["M9", 921.89, 102.68], ["M9", 921.89, 108.68], ["M9", 921.89, 114.68],
    ["M9", 959.39, 102.68], ["M9", 959.39, 108.68], ["M9", 959.39, 114.68],
    ["M9", 965.64, 102.68], ["M9", 965.64, 108.68], ["M9", 965.64, 114.68],
    ["M9", 971.89, 102.68], ["M9", 971.89, 108.68], ["M9", 971.89, 114.68],
    ["M9", 1009.39, 102.68], ["M9", 1009.39, 108.68], ["M9", 1009.39, 114.68],
    ["M9", 1015.64, 102.68], ["M9", 1015.64, 108.68], ["M9", 1015.64, 114.68],
    ["M9", 1021.89, 102.68], ["M9", 1021.89, 108.68], ["M9", 1021.89, 114.68],
]
sources.VSS = [
    ["M9", 30.99, 15.74], ["M9", 30.99, 21.74], ["M9", 30.99, 27.74],
    ["M9", 37.24, 15.74], ["M9", 37.24, 21.74], ["M9", 37.24, 27.74],
    ["M9", 43.49, 15.74], ["M9", 43.49, 21.74], ["M9", 43.49, 27.74],
    ["M9", 80.99, 15.74], ["M9", 80.99, 21.74], ["M9", 80.99, 27.74],
    ["M9", 87.24, 15.74], ["M9", 87.24, 21.74], ["M9", 87.24, 27.74],
    ["M9", 93.49, 15.74], ["M9", 93.49, 21.74], ["M9", 93.49, 27.74],
    ["M9", 130.99, 15.74], ["M9", 130.99, 21.74], ["M9", 130.99, 27.74],
    ["M9", 137.24, 15.74], ["M9", 137.24, 21.74], ["M9", 137.24, 27.74],
    ["M9", 143.49, 15.74], ["M9", 143.49, 21.74], ["M9", 143.49, 27.74],
    ["M9", 180.99, 15.74], ["M9", 180.99, 21.74], ["M9", 180.99, 27.74],
    ["M9", 187.24, 15.74], ["M9", 187.24, 21.74], ["M9", 187.24, 27.74],
    ["M9", 193.49, 15.74], ["M9", 193.49, 21.74], ["M9", 193.49, 27.74],
    ["M9", 230.99, 15.74], ["M9", 230.99, 21.74], ["M9", 230.99, 27.74],
    ["M9", 237.24, 15.74], ["M9", 237.24, 21.74], ["M9", 237.24, 27.74],
    ["M9", 243.49, 15.74], ["M9", 243.49, 21.74], ["M9", 243.49, 27.74],
    ["M9", 280.99, 15.74], ["M9", 280.99, 21.74], ["M9", 280.99, 27.74],
    ["M9", 287.24, 15.74], ["M9", 287.24, 21.74], ["M9", 287.24, 27.74],
    ["M9", 293.49, 15.74], ["M9", 293.49, 21.74], ["M9", 293.49, 27.74],
    ["M9", 330.99, 15.74], ["M9", 330.99, 21.74], ["M9", 330.99, 27.74],
    ["M9", 337.24, 15.74], ["M9", 337.24, 21.74], ["M9", 337.24, 27.74],
    ["M9", 343.49, 15.74], ["M9", 343.49, 21.74], ["M9", 343.49, 27.74],
    ["M9", 380.99, 15.74], ["M9", 380.99, 21.74], ["M9", 380.99, 27.74],
    ["M9", 387.24, 15.74], ["M9", 387.24, 21.74], ["M9", 387.24, 27.74],
    ["M9", 393.49, 15.74], ["M9", 393.49, 21.74], ["M9", 393.49, 27.74],
    ["M9", 430.99, 15.74], ["M9", 430.99, 21.74], ["M9", 430.99, 27.74],
    ["M9", 437.24, 15.74], ["M9", 437.24, 21.74], ["M9", 437.24, 27.74],
    ["M9", 443.49, 15.74], ["M9", 443.49, 21.74], ["M9", 443.49, 27.74],
    ["M9", 480.99, 15.74], ["M9", 480.99, 21.74], ["M9", 480.99, 27.74],
    ["M9", 487.24, 15.74], ["M9", 487.24, 21.74], ["M9", 487.24, 27.74],
    ["M9", 493.49, 15.74], ["M9", 493.49, 21.74], ["M9", 493.49, 27.74],
    ["M9", 530.99, 15.74], ["M9", 530.99, 21.74], ["M9", 530.99, 27.74],
    ["M9", 537.24, 15.74], ["M9", 537.24, 21.74], ["M9", 537.24, 27.74],
    ["M9", 543.49, 15.74], ["M9", 543.49, 21.74], ["M9", 543.49, 27.74],
    ["M9", 580.99, 15.74], ["M9", 580.99, 21.74], ["M9", 580.99, 27.74],
    ["M9", 587.24, 15.74], ["M9", 587.24, 21.74], ["M9", 587.24, 27.74],
    ["M9", 593.49, 15.74], ["M9", 593.49, 21.74], ["M9", 593.49, 27.74],
    ["M9", 630.99, 15.74], ["M9", 630.99, 21.74], ["M9", 630.99, 27.74],
    ["M9", 637.24, 15.74], ["M9", 637.24, 21.74], ["M9", 637.24, 27.74],
    ["M9", 643.49, 15.74], ["M9", 643.49, 21.74], ["M9", 643.49, 27.74],
    ["M9", 680.99, 15.74], ["M9", 680.99, 21.74], ["M9", 680.99, 27.74],
    ["M9", 687.24, 15.74], ["M9", 687.24, 21.74], ["M9", 687.24, 27.74],
    ["M9", 693.49, 15.74], ["M9", 693.49, 21.74], ["M9", 693.49, 27.74],
    ["M9", 730.99, 15.74], ["M9", 730.99, 21.74], ["M9", 730.99, 27.74],
    ["M9", 737.24, 15.74], ["M9", 737.24, 21.74], ["M9", 737.24, 27.74],
    ["M9", 743.49, 15.74], ["M9", 743.49, 21.74], ["M9", 743.49, 27.74],
    ["M9", 780.99, 15.74], ["M9", 780.99, 21.74], ["M9", 780.99, 27.74],
    ["M9", 787.24, 15.74], ["M9", 787.24, 21.74], ["M9", 787.24, 27.74],
    ["M9", 793.49, 15.74], ["M9", 793.49, 21.74], ["M9", 793.49, 27.74],
    ["M9", 830.99, 15.74], ["M9", 830.99, 21.74], ["M9", 830.99, 27.74],
    ["M9", 837.24, 15.74], ["M9", 837.24, 21.74], ["M9", 837.24, 27.74],
    ["M9", 843.49, 15.74], ["M9", 843.49, 21.74], ["M9", 843.49, 27.74],
    ["M9", 880.99, 15.74], ["M9", 880.99, 21.74], ["M9", 880.99, 27.74],
    ["M9", 887.24, 15.74], ["M9", 887.24, 21.74], ["M9", 887.24, 27.74],
    ["M9", 893.49, 15.74], ["M9", 893.49, 21.74], ["M9", 893.49, 27.74],
    ["M9", 930.99, 15.74], ["M9", 930.99, 21.74], ["M9", 930.99, 27.74],
    ["M9", 937.24, 15.74], ["M9", 937.24, 21.74], ["M9", 937.24, 27.74],
    ["M9", 943.49, 15.74], ["M9", 943.49, 21.74], ["M9", 943.49, 27.74],
    ["M9", 980.99, 15.74], ["M9", 980.99, 21.74], ["M9", 980.99, 27.74],
    ["M9", 987.24, 15.74], ["M9", 987.24, 21.74], ["M9", 987.24, 27.74],
    ["M9", 993.49, 15.74], ["M9", 993.49, 21.74], ["M9", 993.49, 27.74],
    ["M9", 5.99, 59.21], ["M9", 5.99, 65.21], ["M9", 5.99, 71.21],
    ["M9", 12.24, 59.21], ["M9", 12.24, 65.21], ["M9", 12.24, 71.21],
    ["M9", 18.49, 59.21], ["M9", 18.49, 65.21], ["M9", 18.49, 71.21],
    ["M9", 55.99, 59.21], ["M9", 55.99, 65.21], ["M9", 55.99, 71.21],
    ["M9", 62.24, 59.21], ["M9", 62.24, 65.21], ["M9", 62.24, 71.21],
    ["M9", 68.49, 59.21], ["M9", 68.49, 65.21], ["M9", 68.49, 71.21],
    ["M9", 105.99, 59.21], ["M9", 105.99, 65.21], ["M9", 105.99, 71.21],
    ["M9", 112.24, 59.21], ["M9", 112.24, 65.21], ["M9", 112.24, 71.21],
    ["M9", 118.49, 59.21], ["M9", 118.49, 65.21], ["M9", 118.49, 71.21],
    ["M9", 155.99, 59.21], ["M9", 155.99, 65.21], ["M9", 155.99, 71.21],
    ["M9", 162.24, 59.21], ["M9", 162.24, 65.21], ["M9", 162.24, 71.21],
    ["M9", 168.49, 59.21], ["M9", 168.49, 65.21], ["M9", 168.49, 71.21],
    ["M9", 205.99, 59.21], ["M9", 205.99, 65.21], ["M9", 205.99, 71.21],
    ["M9", 212.24, 59.21], ["M9", 212.24, 65.21], ["M9", 212.24, 71.21],
    ["M9", 218.49, 59.21], ["M9", 218.49, 65.21], ["M9", 218.49, 71.21],
    ["M9", 255.99, 59.21], ["M9", 255.99, 65.21], ["M9", 255.99, 71.21],
    ["M9", 262.24, 59.21], ["M9", 262.24, 65.21], ["M9", 262.24, 71.21],
    ["M9", 268.49, 59.21], ["M9", 268.49, 65.21], ["M9", 268.49, 71.21],
    ["M9", 305.99, 59.21], ["M9", 305.99, 65.21], ["M9", 305.99, 71.21],
    ["M9", 312.24, 59.21], ["M9", 312.24, 65.21], ["M9", 312.24, 71.21],
    ["M9", 318.49, 59.21], ["M9", 318.49, 65.21], ["M9", 318.49, 71.21],
    ["M9", 355.99, 59.21], ["M9", 355.99, 65.21], ["M9", 355.99, 71.21],
    ["M9", 362.24, 59.21], ["M9", 362.24, 65.21], ["M9", 362.24, 71.21],
    ["M9", 368.49, 59.21], ["M9", 368.49, 65.21], ["M9", 368.49, 71.21],
    ["M9", 405.99, 59.21], ["M9", 405.99, 65.21], ["M9", 405.99, 71.21],
    ["M9", 412.24, 59.21], ["M9", 412.24, 65.21], ["M9", 412.24, 71.21],
    ["M9", 418.49, 59.21], ["M9", 418.49, 65.21], ["M9", 418.49, 71.21],
    ["M9", 455.99, 59.21], ["M9", 455.99, 65.21], ["M9", 455.99, 71.21],
    ["M9", 462.24, 59.21], ["M9", 462.24, 65.21], ["M9", 462.24, 71.21],
    ["M9", 468.49, 59.21], ["M9", 468.49, 65.21], ["M9", 468.49, 71.21],
    ["M9", 505.99, 59.21], ["M9", 505.99, 65.21], ["M9", 505.99, 71.21],
    ["M9", 512.24, 59.21], ["M9", 512.24, 65.21], ["M9", 512.24, 71.21],
    ["M9", 518.49, 59.21], ["M9", 518.49, 65.21], ["M9", 518.49, 71.21],
    ["M9", 555.99, 59.21], ["M9", 555.99, 65.21], ["M9", 555.99, 71.21],
    ["M9", 562.24, 59.21], ["M9", 562.24, 65.21], ["M9", 562.24, 71.21],
    ["M9", 568.49, 59.21], ["M9", 568.49, 65.21], ["M9", 568.49, 71.21],
    ["M9", 605.99, 59.21], ["M9", 605.99, 65.21], ["M9", 605.99, 71.21],
    ["M9", 612.24, 59.21], ["M9", 612.24, 65.21], ["M9", 612.24, 71.21],
    ["M9", 618.49, 59.21], ["M9", 618.49, 65.21], ["M9", 618.49, 71.21],
    ["M9", 655.99, 59.21], ["M9", 655.99, 65.21], ["M9", 655.99, 71.21],
    ["M9", 662.24, 59.21], ["M9", 662.24, 65.21], ["M9", 662.24, 71.21],
    ["M9", 668.49, 59.21], ["M9", 668.49, 65.21], ["M9", 668.49, 71.21],
    ["M9", 705.99, 59.21], ["M9", 705.99, 65.21], ["M9", 705.99, 71.21],
    ["M9", 712.24, 59.21], ["M9", 712.24, 65.21], ["M9", 712.24, 71.21],
    ["M9", 718.49, 59.21], ["M9", 718.49, 65.21], ["M9", 718.49, 71.21],
    ["M9", 755.99, 59.21], ["M9", 755.99, 65.21], ["M9", 755.99, 71.21],
    ["M9", 762.24, 59.21], ["M9", 762.24, 65.21], ["M9", 762.24, 71.21],
    ["M9", 768.49, 59.21], ["M9", 768.49, 65.21], ["M9", 768.49, 71.21],
    ["M9", 805.99, 59.21], ["M9", 805.99, 65.21], ["M9", 805.99, 71.21],
    ["M9", 812.24, 59.21], ["M9", 812.24, 65.21], ["M9", 812.24, 71.21],
    ["M9", 818.49, 59.21], ["M9", 818.49, 65.21], ["M9", 818.49, 71.21],
    ["M9", 855.99, 59.21], ["M9", 855.99, 65.21], ["M9", 855.99, 71.21],
    ["M9", 862.24, 59.21], ["M9", 862.24, 65.21], ["M9", 862.24, 71.21],
    ["M9", 868.49, 59.21], ["M9", 868.49, 65.21], ["M9", 868.49, 71.21],
    ["M9", 905.99, 59.21], ["M9", 905.99, 65.21], ["M9", 905.99, 71.21],
    ["M9", 912.24, 59.21], ["M9", 912.24, 65.21], ["M9", 912.24, 71.21],
    ["M9", 918.49, 59.21], ["M9", 918.49, 65.21], ["M9", 918.49, 71.21],
    ["M9", 955.99, 59.21], ["M9", 955.99, 65.21], ["M9", 955.99, 71.21],
    ["M9", 962.24, 59.21], ["M9", 962.24, 65.21], ["M9", 962.24, 71.21],
    ["M9", 968.49, 59.21], ["M9", 968.49, 65.21], ["M9", 968.49, 71.21],
    ["M9", 1005.99, 59.21], ["M9", 1005.99, 65.21], ["M9", 1005.99, 71.21],
    ["M9", 1012.24, 59.21], ["M9", 1012.24, 65.21], ["M9", 1012.24, 71.21],
    ["M9", 1018.49, 59.21], ["M9", 1018.49, 65.21], ["M9", 1018.49, 71.21],
    ["M9", 30.99, 102.68], ["M9", 30.99, 108.68], ["M9", 30.99, 114.68],
    ["M9", 37.24, 102.68], ["M9", 37.24, 108.68], ["M9", 37.24, 114.68],
    ["M9", 43.49, 102.68], ["M9", 43.49, 108.68], ["M9", 43.49, 114.68],
    ["M9", 80.99, 102.68], ["M9", 80.99, 108.68], ["M9", 80.99, 114.68],
    ["M9", 87.24, 102.68], ["M9", 87.24, 108.68], ["M9", 87.24, 114.68],
    ["M9", 93.49, 102.68], ["M9", 93.49, 108.68], ["M9", 93.49, 114.68],
    ["M9", 130.99, 102.68], ["M9", 130.99, 108.68], ["M9", 130.99, 114.68],
    ["M9", 137.24, 102.68], ["M9", 137.24, 108.68], ["M9", 137.24, 114.68],
    ["M9", 143.49, 102.68], ["M9", 143.49, 108.68], ["M9", 143.49, 114.68],
    ["M9", 180.99, 102.68], ["M9", 180.99, 108.68], ["M9", 180.99, 114.68],
    ["M9", 187.24, 102.68], ["M9", 187.24, 108.68], ["M9", 187.24, 114.68],
    ["M9", 193.49, 102.68], ["M9", 193.49, 108.68], ["M9", 193.49, 114.68],
    ["M9", 230.99, 102.68], ["M9", 230.99, 108.68], ["M9", 230.99, 114.68],
    ["M9", 237.24, 102.68], ["M9", 237.24, 108.68], ["M9", 237.24, 114.68],
    ["M9", 243.49, 102.68], ["M9", 243.49, 108.68], ["M9", 243.49, 114.68],
    ["M9", 280.99, 102.68], ["M9", 280.99, 108.68], ["M9", 280.99, 114.68],
    ["M9", 287.24, 102.68], ["M9", 287.24, 108.68], ["M9", 287.24, 114.68],
    ["M9", 293.49, 102.68], ["M9", 293.49, 108.68], ["M9", 293.49, 114.68],
    ["M9", 330.99, 102.68], ["M9", 330.99, 108.68], ["M9", 330.99, 114.68],
    ["M9", 337.24, 102.68], ["M9", 337.24, 108.68], ["M9", 337.24, 114.68],
    ["M9", 343.49, 102.68], ["M9", 343.49, 108.68], ["M9", 343.49, 114.68],
    ["M9", 380.99, 102.68], ["M9", 380.99, 108.68], ["M9", 380.99, 114.68],
    ["M9", 387.24, 102.68], ["M9", 387.24, 108.68], ["M9", 387.24, 114.68],
    ["M9", 393.49, 102.68], ["M9", 393.49, 108.68], ["M9", 393.49, 114.68],
    ["M9", 430.99, 102.68], ["M9", 430.99, 108.68], ["M9", 430.99, 114.68],
    ["M9", 437.24, 102.68], ["M9", 437.24, 108.68], ["M9", 437.24, 114.68],
    ["M9", 443.49, 102.68], ["M9", 443.49, 108.68], ["M9", 443.49, 114.68],
    ["M9", 480.99, 102.68], ["M9", 480.99, 108.68], ["M9", 480.99, 114.68],
    ["M9", 487.24, 102.68], ["M9", 487.24, 108.68], ["M9", 487.24, 114.68],
    ["M9", 493.49, 102.68], ["M9", 493.49, 108.68], ["M9", 493.49, 114.68],
    ["M9", 530.99, 102.68], ["M9", 530.99, 108.68], ["M9", 530.99, 114.68],
    ["M9", 537.24, 102.68], ["M9", 537.24, 108.68], ["M9", 537.24, 114.68],
    ["M9", 543.49, 102.68], ["M9", 543.49, 108.68], ["M9", 543.49, 114.68],
    ["M9", 580.99, 102.68], ["M9", 580.99, 108.68], ["M9", 580.99, 114.68],
    ["M9", 587.24, 102.68], ["M9", 587.24, 108.68], ["M9", 587.24, 114.68],
    ["M9", 593.49, 102.68], ["M9", 593.49, 108.68], ["M9", 593.49, 114.68],
    ["M9", 630.99, 102.68], ["M9", 630.99, 108.68], ["M9", 630.99, 114.68],
    ["M9", 637.24, 102.68], ["M9", 637.24, 108.68], ["M9", 637.24, 114.68],
    ["M9", 643.49, 102.68], ["M9", 643.49, 108.68], ["M9", 643.49, 114.68],
    ["M9", 680.99, 102.68], ["M9", 680.99, 108.68], ["M9", 680.99, 114.68],
    ["M9", 687.24, 102.68], ["M9", 687.24, 108.68], ["M9", 687.24, 114.68],
    ["M9", 693.49, 102.68], ["M9", 693.49, 108.68], ["M9", 693.49, 114.68],
    ["M9", 730.99, 102.68], ["M9", 730.99, 108.68], ["M9", 730.99, 114.68],
    ["M9", 737.24, 102.68], ["M9", 737.24, 108.68], ["M9", 737.24, 114.68],
    ["M9", 743.49, 102.68], ["M9", 743.49, 108.68], ["M9", 743.49, 114.68],
    ["M9", 780.99, 102.68], ["M9", 780.99, 108.68], ["M9", 780.99, 114.68],
    ["M9", 787.24, 102.68], ["M9", 787.24, 108.68], ["M9", 787.24, 114.68],
    ["M9", 793.49, 102.68], ["M9", 793.49, 108.68], ["M9", 793.49, 114.68],
    ["M9", 830.99, 102.68], ["M9", 830.99, 108.68], ["M9", 830.99, 114.68],
    ["M9", 837.24, 102.68], ["M9", 837.24, 108.68], ["M9", 837.24, 114.68],
    ["M9", 843.49, 102.68], ["M9", 843.49, 108.68], ["M9", 843.49, 114.68],
    ["M9", 880.99, 102.68], ["M9", 880.99, 108.68], ["M9", 880.99, 114.68],
    ["M9", 887.24, 102.68], ["M9", 887.24, 108.68], ["M9", 887.24, 114.68],
    ["M9", 893.49, 102.68], ["M9", 893.49, 108.68], ["M9", 893.49, 114.68],
    ["M9", 930.99, 102.68], ["M9", 930.99, 108.68], ["M9", 930.99, 114.68],
    ["M9", 937.24, 102.68], ["M9", 937.24, 108.68], ["M9", 937.24, 114.68],
    ["M9", 943.49, 102.68], ["M9", 943.49, 108.68], ["M9", 943.49, 114.68],
    ["M9", 980.99, 102.68], ["M9", 980.99, 108.68], ["M9", 980.99, 114.68],
    ["M9", 987.24, 102.68], ["M9", 987.24, 108.68], ["M9", 987.24, 114.68],
    ["M9", 993.49, 102.68], ["M9", 993.49, 108.68], ["M9", 993.49, 114.68],
]

# ----------------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["rx_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["tx_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous compute reset into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "hresetn asserts at any time and is released on an hclk edge, where it is timed as an AHB-Lite input; the fabric reset is its AND with the synchronized copy hs2, so an assertion acts only once hs2 is low and the raw input can change no flop between edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req*"]
reason = "handshake request into the compute domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_compute.ack*"]
reason = "handshake acknowledge into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.rq2*"]
reason = "compute reset flag, so that the fabric side refuses accesses during a compute reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.cmd_*"]
reason = "command held in fabric registers while req is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_compute.read_data*"]
reason = "read data held in a compute register while ack is high and taken on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Unused inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hburst", "hprot", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes single word transfers whose data fits 24 bits, so burst, protection, sequential type and the top data byte are ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the top's flops join the tile chains after global placement"
