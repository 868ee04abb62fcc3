# ============================================================================
# arvika_ec.power.toml : supply bumps of the released top die
# ============================================================================

# Bumps of 16 um in three rows, at a sixth, a half and five sixths of the
# die's height, each row holding a bump of each rail every 50 um, with the
# rails swapped in the middle row. Each bump stands centred on an M9 strap
# of its rail with the two neighbouring straps of that rail, 6.25 um away,
# also under it, and each of the three is fed through three points, 6 um
# apart, on its centre line. Each tile instance draws the power that the
# tile's own sign-off run measured, which the command adds for a hardened
# block.
# Bump sources begin
# Written by scripts/bump_sources.py from the final DEF (make top-bump-sources); do not edit.
[power]
sources.VDD = [
    ["M9", 15.37, 16.86], ["M9", 15.37, 22.86], ["M9", 15.37, 28.86],
    ["M9", 21.61, 16.86], ["M9", 21.61, 22.86], ["M9", 21.61, 28.86],
    ["M9", 27.86, 16.86], ["M9", 27.86, 22.86], ["M9", 27.86, 28.86],
    ["M9", 65.36, 16.86], ["M9", 65.36, 22.86], ["M9", 65.36, 28.86],
    ["M9", 71.61, 16.86], ["M9", 71.61, 22.86], ["M9", 71.61, 28.86],
    ["M9", 77.86, 16.86], ["M9", 77.86, 22.86], ["M9", 77.86, 28.86],
    ["M9", 115.36, 16.86], ["M9", 115.36, 22.86], ["M9", 115.36, 28.86],
    ["M9", 121.61, 16.86], ["M9", 121.61, 22.86], ["M9", 121.61, 28.86],
    ["M9", 127.86, 16.86], ["M9", 127.86, 22.86], ["M9", 127.86, 28.86],
    ["M9", 165.37, 16.86], ["M9", 165.37, 22.86], ["M9", 165.37, 28.86],
    ["M9", 171.62, 16.86], ["M9", 171.62, 22.86], ["M9", 171.62, 28.86],
    ["M9", 177.87, 16.86], ["M9", 177.87, 22.86], ["M9", 177.87, 28.86],
    ["M9", 215.37, 16.86], ["M9", 215.37, 22.86], ["M9", 215.37, 28.86],
    ["M9", 221.62, 16.86], ["M9", 221.62, 22.86], ["M9", 221.62, 28.86],
    ["M9", 227.87, 16.86], ["M9", 227.87, 22.86], ["M9", 227.87, 28.86],
    ["M9", 265.37, 16.86], ["M9", 265.37, 22.86], ["M9", 265.37, 28.86],
    ["M9", 271.62, 16.86], ["M9", 271.62, 22.86], ["M9", 271.62, 28.86],
    ["M9", 277.87, 16.86], ["M9", 277.87, 22.86], ["M9", 277.87, 28.86],
    ["M9", 315.37, 16.86], ["M9", 315.37, 22.86], ["M9", 315.37, 28.86],
    ["M9", 321.62, 16.86], ["M9", 321.62, 22.86], ["M9", 321.62, 28.86],
    ["M9", 327.87, 16.86], ["M9", 327.87, 22.86], ["M9", 327.87, 28.86],
    ["M9", 365.37, 16.86], ["M9", 365.37, 22.86], ["M9", 365.37, 28.86],
    ["M9", 371.62, 16.86], ["M9", 371.62, 22.86], ["M9", 371.62, 28.86],
    ["M9", 377.87, 16.86], ["M9", 377.87, 22.86], ["M9", 377.87, 28.86],
    ["M9", 415.37, 16.86], ["M9", 415.37, 22.86], ["M9", 415.37, 28.86],
    ["M9", 421.62, 16.86], ["M9", 421.62, 22.86], ["M9", 421.62, 28.86],
    ["M9", 427.87, 16.86], ["M9", 427.87, 22.86], ["M9", 427.87, 28.86],
    ["M9", 465.37, 16.86], ["M9", 465.37, 22.86], ["M9", 465.37, 28.86],
    ["M9", 471.62, 16.86], ["M9", 471.62, 22.86], ["M9", 471.62, 28.86],
    ["M9", 477.87, 16.86], ["M9", 477.87, 22.86], ["M9", 477.87, 28.86],
    ["M9", 515.37, 16.86], ["M9", 515.37, 22.86], ["M9", 515.37, 28.86],
    ["M9", 521.62, 16.86], ["M9", 521.62, 22.86], ["M9", 521.62, 28.86],
    ["M9", 527.87, 16.86], ["M9", 527.87, 22.86], ["M9", 527.87, 28.86],
    ["M9", 565.37, 16.86], ["M9", 565.37, 22.86], ["M9", 565.37, 28.86],
    ["M9", 571.62, 16.86], ["M9", 571.62, 22.86], ["M9", 571.62, 28.86],
    ["M9", 577.87, 16.86], ["M9", 577.87, 22.86], ["M9", 577.87, 28.86],
    ["M9", 615.37, 16.86], ["M9", 615.37, 22.86], ["M9", 615.37, 28.86],
    ["M9", 621.62, 16.86], ["M9", 621.62, 22.86], ["M9", 621.62, 28.86],
    ["M9", 627.87, 16.86], ["M9", 627.87, 22.86], ["M9", 627.87, 28.86],
    ["M9", 665.37, 16.86], ["M9", 665.37, 22.86], ["M9", 665.37, 28.86],
    ["M9", 671.62, 16.86], ["M9", 671.62, 22.86], ["M9", 671.62, 28.86],
    ["M9", 677.87, 16.86], ["M9", 677.87, 22.86], ["M9", 677.87, 28.86],
    ["M9", 715.37, 16.86], ["M9", 715.37, 22.86], ["M9", 715.37, 28.86],
    ["M9", 721.62, 16.86], ["M9", 721.62, 22.86], ["M9", 721.62, 28.86],
    ["M9", 727.87, 16.86], ["M9", 727.87, 22.86], ["M9", 727.87, 28.86],
    ["M9", 765.37, 16.86], ["M9", 765.37, 22.86], ["M9", 765.37, 28.86],
    ["M9", 771.62, 16.86], ["M9", 771.62, 22.86], ["M9", 771.62, 28.86],
    ["M9", 777.87, 16.86], ["M9", 777.87, 22.86], ["M9", 777.87, 28.86],
    ["M9", 815.37, 16.86], ["M9", 815.37, 22.86], ["M9", 815.37, 28.86],
    ["M9", 821.62, 16.86], ["M9", 821.62, 22.86], ["M9", 821.62, 28.86],
    ["M9", 827.87, 16.86], ["M9", 827.87, 22.86], ["M9", 827.87, 28.86],
    ["M9", 865.37, 16.86], ["M9", 865.37, 22.86], ["M9", 865.37, 28.86],
    ["M9", 871.62, 16.86], ["M9", 871.62, 22.86], ["M9", 871.62, 28.86],
    ["M9", 877.87, 16.86], ["M9", 877.87, 22.86], ["M9", 877.87, 28.86],
    ["M9", 915.37, 16.86], ["M9", 915.37, 22.86], ["M9", 915.37, 28.86],
    ["M9", 921.62, 16.86], ["M9", 921.62, 22.86], ["M9", 921.62, 28.86],
    ["M9", 927.87, 16.86], ["M9", 927.87, 22.86], ["M9", 927.87, 28.86],
    ["M9", 965.37, 16.86], ["M9", 965.37, 22.86], ["M9", 965.37, 28.86],
    ["M9", 971.62, 16.86], ["M9", 971.62, 22.86], ["M9", 971.62, 28.86],
    ["M9", 977.87, 16.86], ["M9", 977.87, 22.86], ["M9", 977.87, 28.86],
    ["M9", 1015.37, 16.86], ["M9", 1015.37, 22.86], ["M9", 1015.37, 28.86],
    ["M9", 1021.62, 16.86], ["M9", 1021.62, 22.86], ["M9", 1021.62, 28.86],
    ["M9", 1027.87, 16.86], ["M9", 1027.87, 22.86], ["M9", 1027.87, 28.86],
    ["M9", 1065.37, 16.86], ["M9", 1065.37, 22.86], ["M9", 1065.37, 28.86],
    ["M9", 1071.62, 16.86], ["M9", 1071.62, 22.86], ["M9", 1071.62, 28.86],
    ["M9", 1077.87, 16.86], ["M9", 1077.87, 22.86], ["M9", 1077.87, 28.86],
    ["M9", 40.37, 62.58], ["M9", 40.37, 68.58], ["M9", 40.37, 74.58],
    ["M9", 46.62, 62.58], ["M9", 46.62, 68.58], ["M9", 46.62, 74.58],
    ["M9", 52.87, 62.58], ["M9", 52.87, 68.58], ["M9", 52.87, 74.58],
    ["M9", 90.36, 62.58], ["M9", 90.36, 68.58], ["M9", 90.36, 74.58],
    ["M9", 96.61, 62.58], ["M9", 96.61, 68.58], ["M9", 96.61, 74.58],
    ["M9", 102.86, 62.58], ["M9", 102.86, 68.58], ["M9", 102.86, 74.58],
    ["M9", 140.37, 62.58], ["M9", 140.37, 68.58], ["M9", 140.37, 74.58],
    ["M9", 146.62, 62.58], ["M9", 146.62, 68.58], ["M9", 146.62, 74.58],
    ["M9", 152.87, 62.58], ["M9", 152.87, 68.58], ["M9", 152.87, 74.58],
    ["M9", 190.37, 62.58], ["M9", 190.37, 68.58], ["M9", 190.37, 74.58],
    ["M9", 196.62, 62.58], ["M9", 196.62, 68.58], ["M9", 196.62, 74.58],
    ["M9", 202.87, 62.58], ["M9", 202.87, 68.58], ["M9", 202.87, 74.58],
    ["M9", 240.37, 62.58], ["M9", 240.37, 68.58], ["M9", 240.37, 74.58],
    ["M9", 246.62, 62.58], ["M9", 246.62, 68.58], ["M9", 246.62, 74.58],
    ["M9", 252.87, 62.58], ["M9", 252.87, 68.58], ["M9", 252.87, 74.58],
    ["M9", 290.37, 62.58], ["M9", 290.37, 68.58], ["M9", 290.37, 74.58],
    ["M9", 296.62, 62.58], ["M9", 296.62, 68.58], ["M9", 296.62, 74.58],
    ["M9", 302.87, 62.58], ["M9", 302.87, 68.58], ["M9", 302.87, 74.58],
    ["M9", 340.37, 62.58], ["M9", 340.37, 68.58], ["M9", 340.37, 74.58],
    ["M9", 346.62, 62.58], ["M9", 346.62, 68.58], ["M9", 346.62, 74.58],
    ["M9", 352.87, 62.58], ["M9", 352.87, 68.58], ["M9", 352.87, 74.58],
    ["M9", 390.37, 62.58], ["M9", 390.37, 68.58], ["M9", 390.37, 74.58],
    ["M9", 396.62, 62.58], ["M9", 396.62, 68.58], ["M9", 396.62, 74.58],
    ["M9", 402.87, 62.58], ["M9", 402.87, 68.58], ["M9", 402.87, 74.58],
    ["M9", 440.37, 62.58], ["M9", 440.37, 68.58], ["M9", 440.37, 74.58],
    ["M9", 446.62, 62.58], ["M9", 446.62, 68.58], ["M9", 446.62, 74.58],
    ["M9", 452.87, 62.58], ["M9", 452.87, 68.58], ["M9", 452.87, 74.58],
    ["M9", 490.37, 62.58], ["M9", 490.37, 68.58], ["M9", 490.37, 74.58],
    ["M9", 496.62, 62.58], ["M9", 496.62, 68.58], ["M9", 496.62, 74.58],
    ["M9", 502.87, 62.58], ["M9", 502.87, 68.58], ["M9", 502.87, 74.58],
    ["M9", 540.37, 62.58], ["M9", 540.37, 68.58], ["M9", 540.37, 74.58],
    ["M9", 546.62, 62.58], ["M9", 546.62, 68.58], ["M9", 546.62, 74.58],
    ["M9", 552.87, 62.58], ["M9", 552.87, 68.58], ["M9", 552.87, 74.58],
    ["M9", 590.37, 62.58], ["M9", 590.37, 68.58], ["M9", 590.37, 74.58],
    ["M9", 596.62, 62.58], ["M9", 596.62, 68.58], ["M9", 596.62, 74.58],
    ["M9", 602.87, 62.58], ["M9", 602.87, 68.58], ["M9", 602.87, 74.58],
    ["M9", 640.37, 62.58], ["M9", 640.37, 68.58], ["M9", 640.37, 74.58],
    ["M9", 646.62, 62.58], ["M9", 646.62, 68.58], ["M9", 646.62, 74.58],
    ["M9", 652.87, 62.58], ["M9", 652.87, 68.58], ["M9", 652.87, 74.58],
    ["M9", 690.37, 62.58], ["M9", 690.37, 68.58], ["M9", 690.37, 74.58],
    ["M9", 696.62, 62.58], ["M9", 696.62, 68.58], ["M9", 696.62, 74.58],
    ["M9", 702.87, 62.58], ["M9", 702.87, 68.58], ["M9", 702.87, 74.58],
    ["M9", 740.37, 62.58], ["M9", 740.37, 68.58], ["M9", 740.37, 74.58],
    ["M9", 746.62, 62.58], ["M9", 746.62, 68.58], ["M9", 746.62, 74.58],
    ["M9", 752.87, 62.58], ["M9", 752.87, 68.58], ["M9", 752.87, 74.58],
    ["M9", 790.37, 62.58], ["M9", 790.37, 68.58], ["M9", 790.37, 74.58],
    ["M9", 796.62, 62.58], ["M9", 796.62, 68.58], ["M9", 796.62, 74.58],
    ["M9", 802.87, 62.58], ["M9", 802.87, 68.58], ["M9", 802.87, 74.58],
    ["M9", 840.37, 62.58], ["M9", 840.37, 68.58], ["M9", 840.37, 74.58],
    ["M9", 846.62, 62.58], ["M9", 846.62, 68.58], ["M9", 846.62, 74.58],
    ["M9", 852.87, 62.58], ["M9", 852.87, 68.58], ["M9", 852.87, 74.58],
    ["M9", 890.37, 62.58], ["M9", 890.37, 68.58], ["M9", 890.37, 74.58],
    ["M9", 896.62, 62.58], ["M9", 896.62, 68.58], ["M9", 896.62, 74.58],
    ["M9", 902.87, 62.58], ["M9", 902.87, 68.58], ["M9", 902.87, 74.58],
    ["M9", 940.37, 62.58], ["M9", 940.37, 68.58], ["M9", 940.37, 74.58],
    ["M9", 946.62, 62.58], ["M9", 946.62, 68.58], ["M9", 946.62, 74.58],
    ["M9", 952.87, 62.58], ["M9", 952.87, 68.58], ["M9", 952.87, 74.58],
    ["M9", 990.37, 62.58], ["M9", 990.37, 68.58], ["M9", 990.37, 74.58],
    ["M9", 996.62, 62.58], ["M9", 996.62, 68.58], ["M9", 996.62, 74.58],
    ["M9", 1002.87, 62.58], ["M9", 1002.87, 68.58], ["M9", 1002.87, 74.58],
    ["M9", 1040.37, 62.58], ["M9", 1040.37, 68.58], ["M9", 1040.37, 74.58],
    ["M9", 1046.62, 62.58], ["M9", 1046.62, 68.58], ["M9", 1046.62, 74.58],
    ["M9", 1052.87, 62.58], ["M9", 1052.87, 68.58], ["M9", 1052.87, 74.58],
    ["M9", 15.37, 108.30], ["M9", 15.37, 114.30], ["M9", 15.37, 120.30],
    ["M9", 21.61, 108.30], ["M9", 21.61, 114.30], ["M9", 21.61, 120.30],
    ["M9", 27.86, 108.30], ["M9", 27.86, 114.30], ["M9", 27.86, 120.30],
    ["M9", 65.36, 108.30], ["M9", 65.36, 114.30], ["M9", 65.36, 120.30],
    ["M9", 71.61, 108.30], ["M9", 71.61, 114.30], ["M9", 71.61, 120.30],
    ["M9", 77.86, 108.30], ["M9", 77.86, 114.30], ["M9", 77.86, 120.30],
    ["M9", 115.36, 108.30], ["M9", 115.36, 114.30], ["M9", 115.36, 120.30],
    ["M9", 121.61, 108.30], ["M9", 121.61, 114.30], ["M9", 121.61, 120.30],
    ["M9", 127.86, 108.30], ["M9", 127.86, 114.30], ["M9", 127.86, 120.30],
    ["M9", 165.37, 108.30], ["M9", 165.37, 114.30], ["M9", 165.37, 120.30],
    ["M9", 171.62, 108.30], ["M9", 171.62, 114.30], ["M9", 171.62, 120.30],
    ["M9", 177.87, 108.30], ["M9", 177.87, 114.30], ["M9", 177.87, 120.30],
    ["M9", 215.37, 108.30], ["M9", 215.37, 114.30], ["M9", 215.37, 120.30],
    ["M9", 221.62, 108.30], ["M9", 221.62, 114.30], ["M9", 221.62, 120.30],
    ["M9", 227.87, 108.30], ["M9", 227.87, 114.30], ["M9", 227.87, 120.30],
    ["M9", 265.37, 108.30], ["M9", 265.37, 114.30], ["M9", 265.37, 120.30],
    ["M9", 271.62, 108.30], ["M9", 271.62, 114.30], ["M9", 271.62, 120.30],
    ["M9", 277.87, 108.30], ["M9", 277.87, 114.30], ["M9", 277.87, 120.30],
    ["M9", 315.37, 108.30], ["M9", 315.37, 114.30], ["M9", 315.37, 120.30],
    ["M9", 321.62, 108.30], ["M9", 321.62, 114.30], ["M9", 321.62, 120.30],
    ["M9", 327.87, 108.30], ["M9", 327.87, 114.30], ["M9", 327.87, 120.30],
    ["M9", 365.37, 108.30], ["M9", 365.37, 114.30], ["M9", 365.37, 120.30],
    ["M9", 371.62, 108.30], ["M9", 371.62, 114.30], ["M9", 371.62, 120.30],
    ["M9", 377.87, 108.30], ["M9", 377.87, 114.30], ["M9", 377.87, 120.30],
    ["M9", 415.37, 108.30], ["M9", 415.37, 114.30], ["M9", 415.37, 120.30],
    ["M9", 421.62, 108.30], ["M9", 421.62, 114.30], ["M9", 421.62, 120.30],
    ["M9", 427.87, 108.30], ["M9", 427.87, 114.30], ["M9", 427.87, 120.30],
    ["M9", 465.37, 108.30], ["M9", 465.37, 114.30], ["M9", 465.37, 120.30],
    ["M9", 471.62, 108.30], ["M9", 471.62, 114.30], ["M9", 471.62, 120.30],
    ["M9", 477.87, 108.30], ["M9", 477.87, 114.30], ["M9", 477.87, 120.30],
    ["M9", 515.37, 108.30], ["M9", 515.37, 114.30], ["M9", 515.37, 120.30],
    ["M9", 521.62, 108.30], ["M9", 521.62, 114.30], ["M9", 521.62, 120.30],
    ["M9", 527.87, 108.30], ["M9", 527.87, 114.30], ["M9", 527.87, 120.30],
    ["M9", 565.37, 108.30], ["M9", 565.37, 114.30], ["M9", 565.37, 120.30],
    ["M9", 571.62, 108.30], ["M9", 571.62, 114.30], ["M9", 571.62, 120.30],
    ["M9", 577.87, 108.30], ["M9", 577.87, 114.30], ["M9", 577.87, 120.30],
    ["M9", 615.37, 108.30], ["M9", 615.37, 114.30], ["M9", 615.37, 120.30],
    ["M9", 621.62, 108.30], ["M9", 621.62, 114.30], ["M9", 621.62, 120.30],
    ["M9", 627.87, 108.30], ["M9", 627.87, 114.30], ["M9", 627.87, 120.30],
    ["M9", 665.37, 108.30], ["M9", 665.37, 114.30], ["M9", 665.37, 120.30],
    ["M9", 671.62, 108.30], ["M9", 671.62, 114.30], ["M9", 671.62, 120.30],
    ["M9", 677.87, 108.30], ["M9", 677.87, 114.30], ["M9", 677.87, 120.30],
    ["M9", 715.37, 108.30], ["M9", 715.37, 114.30], ["M9", 715.37, 120.30],
    ["M9", 721.62, 108.30], ["M9", 721.62, 114.30], ["M9", 721.62, 120.30],
    ["M9", 727.87, 108.30], ["M9", 727.87, 114.30], ["M9", 727.87, 120.30],
    ["M9", 765.37, 108.30], ["M9", 765.37, 114.30], ["M9", 765.37, 120.30],
    ["M9", 771.62, 108.30], ["M9", 771.62, 114.30], ["M9", 771.62, 120.30],
    ["M9", 777.87, 108.30], ["M9", 777.87, 114.30], ["M9", 777.87, 120.30],
    ["M9", 815.37, 108.30], ["M9", 815.37, 114.30], ["M9", 815.37, 120.30],
    ["M9", 821.62, 108.30], ["M9", 821.62, 114.30], ["M9", 821.62, 120.30],
    ["M9", 827.87, 108.30], ["M9", 827.87, 114.30], ["M9", 827.87, 120.30],
    ["M9", 865.37, 108.30], ["M9", 865.37, 114.30], ["M9", 865.37, 120.30],
    ["M9", 871.62, 108.30], ["M9", 871.62, 114.30], ["M9", 871.62, 120.30],
    ["M9", 877.87, 108.30], ["M9", 877.87, 114.30], ["M9", 877.87, 120.30],
    ["M9", 915.37, 108.30], ["M9", 915.37, 114.30], ["M9", 915.37, 120.30],
    ["M9", 921.62, 108.30], ["M9", 921.62, 114.30], ["M9", 921.62, 120.30],
    ["M9", 927.87, 108.30], ["M9", 927.87, 114.30], ["M9", 927.87, 120.30],
    ["M9", 965.37, 108.30], ["M9", 965.37, 114.30], ["M9", 965.37, 120.30],
    ["M9", 971.62, 108.30], ["M9", 971.62, 114.30], ["M9", 971.62, 120.30],
    ["M9", 977.87, 108.30], ["M9", 977.87, 114.30], ["M9", 977.87, 120.30],
    ["M9", 1015.37, 108.30], ["M9", 1015.37, 114.30], ["M9", 1015.37, 120.30],
    ["M9", 1021.62, 108.30], ["M9", 1021.62, 114.30], ["M9", 1021.62, 120.30],
    ["M9", 1027.87, 108.30], ["M9", 1027.87, 114.30], ["M9", 1027.87, 120.30],
    ["M9", 1065.37, 108.30], ["M9", 1065.37, 114.30], ["M9", 1065.37, 120.30],
    ["M9", 1071.62, 108.30], ["M9", 1071.62, 114.30], ["M9", 1071.62, 120.30],
    ["M9", 1077.87, 108.30], ["M9", 1077.87, 114.30], ["M9", 1077.87, 120.30],
]
sources.VSS = [
    ["M9", 37.24, 16.86], ["M9", 37.24, 22.86], ["M9", 37.24, 28.86],
    ["M9", 43.49, 16.86], ["M9", 43.49, 22.86], ["M9", 43.49, 28.86],
    ["M9", 49.74, 16.86], ["M9", 49.74, 22.86], ["M9", 49.74, 28.86],
    ["M9", 87.24, 16.86], ["M9", 87.24, 22.86], ["M9", 87.24, 28.86],
    ["M9", 93.49, 16.86], ["M9", 93.49, 22.86], ["M9", 93.49, 28.86],
    ["M9", 99.74, 16.86], ["M9", 99.74, 22.86], ["M9", 99.74, 28.86],
    ["M9", 137.24, 16.86], ["M9", 137.24, 22.86], ["M9", 137.24, 28.86],
    ["M9", 143.49, 16.86], ["M9", 143.49, 22.86], ["M9", 143.49, 28.86],
    ["M9", 149.74, 16.86], ["M9", 149.74, 22.86], ["M9", 149.74, 28.86],
    ["M9", 187.24, 16.86], ["M9", 187.24, 22.86], ["M9", 187.24, 28.86],
    ["M9", 193.49, 16.86], ["M9", 193.49, 22.86], ["M9", 193.49, 28.86],
    ["M9", 199.74, 16.86], ["M9", 199.74, 22.86], ["M9", 199.74, 28.86],
    ["M9", 237.24, 16.86], ["M9", 237.24, 22.86], ["M9", 237.24, 28.86],
    ["M9", 243.49, 16.86], ["M9", 243.49, 22.86], ["M9", 243.49, 28.86],
    ["M9", 249.74, 16.86], ["M9", 249.74, 22.86], ["M9", 249.74, 28.86],
    ["M9", 287.24, 16.86], ["M9", 287.24, 22.86], ["M9", 287.24, 28.86],
    ["M9", 293.49, 16.86], ["M9", 293.49, 22.86], ["M9", 293.49, 28.86],
    ["M9", 299.74, 16.86], ["M9", 299.74, 22.86], ["M9", 299.74, 28.86],
    ["M9", 337.24, 16.86], ["M9", 337.24, 22.86], ["M9", 337.24, 28.86],
    ["M9", 343.49, 16.86], ["M9", 343.49, 22.86], ["M9", 343.49, 28.86],
    ["M9", 349.74, 16.86], ["M9", 349.74, 22.86], ["M9", 349.74, 28.86],
    ["M9", 387.24, 16.86], ["M9", 387.24, 22.86], ["M9", 387.24, 28.86],
    ["M9", 393.49, 16.86], ["M9", 393.49, 22.86], ["M9", 393.49, 28.86],
    ["M9", 399.74, 16.86], ["M9", 399.74, 22.86], ["M9", 399.74, 28.86],
    ["M9", 437.24, 16.86], ["M9", 437.24, 22.86], ["M9", 437.24, 28.86],
    ["M9", 443.49, 16.86], ["M9", 443.49, 22.86], ["M9", 443.49, 28.86],
    ["M9", 449.74, 16.86], ["M9", 449.74, 22.86], ["M9", 449.74, 28.86],
    ["M9", 487.24, 16.86], ["M9", 487.24, 22.86], ["M9", 487.24, 28.86],
    ["M9", 493.49, 16.86], ["M9", 493.49, 22.86], ["M9", 493.49, 28.86],
    ["M9", 499.74, 16.86], ["M9", 499.74, 22.86], ["M9", 499.74, 28.86],
    ["M9", 537.24, 16.86], ["M9", 537.24, 22.86], ["M9", 537.24, 28.86],
    ["M9", 543.49, 16.86], ["M9", 543.49, 22.86], ["M9", 543.49, 28.86],
    ["M9", 549.74, 16.86], ["M9", 549.74, 22.86], ["M9", 549.74, 28.86],
    ["M9", 587.24, 16.86], ["M9", 587.24, 22.86], ["M9", 587.24, 28.86],
    ["M9", 593.49, 16.86], ["M9", 593.49, 22.86], ["M9", 593.49, 28.86],
    ["M9", 599.74, 16.86], ["M9", 599.74, 22.86], ["M9", 599.74, 28.86],
    ["M9", 637.24, 16.86], ["M9", 637.24, 22.86], ["M9", 637.24, 28.86],
    ["M9", 643.49, 16.86], ["M9", 643.49, 22.86], ["M9", 643.49, 28.86],
    ["M9", 649.74, 16.86], ["M9", 649.74, 22.86], ["M9", 649.74, 28.86],
    ["M9", 687.24, 16.86], ["M9", 687.24, 22.86], ["M9", 687.24, 28.86],
    ["M9", 693.49, 16.86], ["M9", 693.49, 22.86], ["M9", 693.49, 28.86],
    ["M9", 699.74, 16.86], ["M9", 699.74, 22.86], ["M9", 699.74, 28.86],
    ["M9", 737.24, 16.86], ["M9", 737.24, 22.86], ["M9", 737.24, 28.86],
    ["M9", 743.49, 16.86], ["M9", 743.49, 22.86], ["M9", 743.49, 28.86],
    ["M9", 749.74, 16.86], ["M9", 749.74, 22.86], ["M9", 749.74, 28.86],
    ["M9", 787.24, 16.86], ["M9", 787.24, 22.86], ["M9", 787.24, 28.86],
    ["M9", 793.49, 16.86], ["M9", 793.49, 22.86], ["M9", 793.49, 28.86],
    ["M9", 799.74, 16.86], ["M9", 799.74, 22.86], ["M9", 799.74, 28.86],
    ["M9", 837.24, 16.86], ["M9", 837.24, 22.86], ["M9", 837.24, 28.86],
    ["M9", 843.49, 16.86], ["M9", 843.49, 22.86], ["M9", 843.49, 28.86],
    ["M9", 849.74, 16.86], ["M9", 849.74, 22.86], ["M9", 849.74, 28.86],
    ["M9", 887.24, 16.86], ["M9", 887.24, 22.86], ["M9", 887.24, 28.86],
    ["M9", 893.49, 16.86], ["M9", 893.49, 22.86], ["M9", 893.49, 28.86],
    ["M9", 899.74, 16.86], ["M9", 899.74, 22.86], ["M9", 899.74, 28.86],
    ["M9", 937.24, 16.86], ["M9", 937.24, 22.86], ["M9", 937.24, 28.86],
    ["M9", 943.49, 16.86], ["M9", 943.49, 22.86], ["M9", 943.49, 28.86],
    ["M9", 949.74, 16.86], ["M9", 949.74, 22.86], ["M9", 949.74, 28.86],
    ["M9", 987.24, 16.86], ["M9", 987.24, 22.86], ["M9", 987.24, 28.86],
    ["M9", 993.49, 16.86], ["M9", 993.49, 22.86], ["M9", 993.49, 28.86],
    ["M9", 999.74, 16.86], ["M9", 999.74, 22.86], ["M9", 999.74, 28.86],
    ["M9", 1037.24, 16.86], ["M9", 1037.24, 22.86], ["M9", 1037.24, 28.86],
    ["M9", 1043.49, 16.86], ["M9", 1043.49, 22.86], ["M9", 1043.49, 28.86],
    ["M9", 1049.74, 16.86], ["M9", 1049.74, 22.86], ["M9", 1049.74, 28.86],
    ["M9", 12.24, 62.58], ["M9", 12.24, 68.58], ["M9", 12.24, 74.58],
    ["M9", 18.49, 62.58], ["M9", 18.49, 68.58], ["M9", 18.49, 74.58],
    ["M9", 24.74, 62.58], ["M9", 24.74, 68.58], ["M9", 24.74, 74.58],
    ["M9", 62.24, 62.58], ["M9", 62.24, 68.58], ["M9", 62.24, 74.58],
    ["M9", 68.49, 62.58], ["M9", 68.49, 68.58], ["M9", 68.49, 74.58],
    ["M9", 74.74, 62.58], ["M9", 74.74, 68.58], ["M9", 74.74, 74.58],
    ["M9", 112.24, 62.58], ["M9", 112.24, 68.58], ["M9", 112.24, 74.58],
    ["M9", 118.49, 62.58], ["M9", 118.49, 68.58], ["M9", 118.49, 74.58],
    ["M9", 124.74, 62.58], ["M9", 124.74, 68.58], ["M9", 124.74, 74.58],
    ["M9", 162.24, 62.58], ["M9", 162.24, 68.58], ["M9", 162.24, 74.58],
    ["M9", 168.49, 62.58], ["M9", 168.49, 68.58], ["M9", 168.49, 74.58],
    ["M9", 174.74, 62.58], ["M9", 174.74, 68.58], ["M9", 174.74, 74.58],
    ["M9", 212.24, 62.58], ["M9", 212.24, 68.58], ["M9", 212.24, 74.58],
    ["M9", 218.49, 62.58], ["M9", 218.49, 68.58], ["M9", 218.49, 74.58],
    ["M9", 224.74, 62.58], ["M9", 224.74, 68.58], ["M9", 224.74, 74.58],
    ["M9", 262.24, 62.58], ["M9", 262.24, 68.58], ["M9", 262.24, 74.58],
    ["M9", 268.49, 62.58], ["M9", 268.49, 68.58], ["M9", 268.49, 74.58],
    ["M9", 274.74, 62.58], ["M9", 274.74, 68.58], ["M9", 274.74, 74.58],
    ["M9", 312.24, 62.58], ["M9", 312.24, 68.58], ["M9", 312.24, 74.58],
    ["M9", 318.49, 62.58], ["M9", 318.49, 68.58], ["M9", 318.49, 74.58],
    ["M9", 324.74, 62.58], ["M9", 324.74, 68.58], ["M9", 324.74, 74.58],
    ["M9", 362.24, 62.58], ["M9", 362.24, 68.58], ["M9", 362.24, 74.58],
    ["M9", 368.49, 62.58], ["M9", 368.49, 68.58], ["M9", 368.49, 74.58],
    ["M9", 374.74, 62.58], ["M9", 374.74, 68.58], ["M9", 374.74, 74.58],
    ["M9", 412.24, 62.58], ["M9", 412.24, 68.58], ["M9", 412.24, 74.58],
    ["M9", 418.49, 62.58], ["M9", 418.49, 68.58], ["M9", 418.49, 74.58],
    ["M9", 424.74, 62.58], ["M9", 424.74, 68.58], ["M9", 424.74, 74.58],
    ["M9", 462.24, 62.58], ["M9", 462.24, 68.58], ["M9", 462.24, 74.58],
    ["M9", 468.49, 62.58], ["M9", 468.49, 68.58], ["M9", 468.49, 74.58],
    ["M9", 474.74, 62.58], ["M9", 474.74, 68.58], ["M9", 474.74, 74.58],
    ["M9", 512.24, 62.58], ["M9", 512.24, 68.58], ["M9", 512.24, 74.58],
    ["M9", 518.49, 62.58], ["M9", 518.49, 68.58], ["M9", 518.49, 74.58],
    ["M9", 524.74, 62.58], ["M9", 524.74, 68.58], ["M9", 524.74, 74.58],
    ["M9", 562.24, 62.58], ["M9", 562.24, 68.58], ["M9", 562.24, 74.58],
    ["M9", 568.49, 62.58], ["M9", 568.49, 68.58], ["M9", 568.49, 74.58],
    ["M9", 574.74, 62.58], ["M9", 574.74, 68.58], ["M9", 574.74, 74.58],
    ["M9", 612.24, 62.58], ["M9", 612.24, 68.58], ["M9", 612.24, 74.58],
    ["M9", 618.49, 62.58], ["M9", 618.49, 68.58], ["M9", 618.49, 74.58],
    ["M9", 624.74, 62.58], ["M9", 624.74, 68.58], ["M9", 624.74, 74.58],
    ["M9", 662.24, 62.58], ["M9", 662.24, 68.58], ["M9", 662.24, 74.58],
    ["M9", 668.49, 62.58], ["M9", 668.49, 68.58], ["M9", 668.49, 74.58],
    ["M9", 674.74, 62.58], ["M9", 674.74, 68.58], ["M9", 674.74, 74.58],
    ["M9", 712.24, 62.58], ["M9", 712.24, 68.58], ["M9", 712.24, 74.58],
    ["M9", 718.49, 62.58], ["M9", 718.49, 68.58], ["M9", 718.49, 74.58],
    ["M9", 724.74, 62.58], ["M9", 724.74, 68.58], ["M9", 724.74, 74.58],
    ["M9", 762.24, 62.58], ["M9", 762.24, 68.58], ["M9", 762.24, 74.58],
    ["M9", 768.49, 62.58], ["M9", 768.49, 68.58], ["M9", 768.49, 74.58],
    ["M9", 774.74, 62.58], ["M9", 774.74, 68.58], ["M9", 774.74, 74.58],
    ["M9", 812.24, 62.58], ["M9", 812.24, 68.58], ["M9", 812.24, 74.58],
    ["M9", 818.49, 62.58], ["M9", 818.49, 68.58], ["M9", 818.49, 74.58],
    ["M9", 824.74, 62.58], ["M9", 824.74, 68.58], ["M9", 824.74, 74.58],
    ["M9", 862.24, 62.58], ["M9", 862.24, 68.58], ["M9", 862.24, 74.58],
    ["M9", 868.49, 62.58], ["M9", 868.49, 68.58], ["M9", 868.49, 74.58],
    ["M9", 874.74, 62.58], ["M9", 874.74, 68.58], ["M9", 874.74, 74.58],
    ["M9", 912.24, 62.58], ["M9", 912.24, 68.58], ["M9", 912.24, 74.58],
    ["M9", 918.49, 62.58], ["M9", 918.49, 68.58], ["M9", 918.49, 74.58],
    ["M9", 924.74, 62.58], ["M9", 924.74, 68.58], ["M9", 924.74, 74.58],
    ["M9", 962.24, 62.58], ["M9", 962.24, 68.58], ["M9", 962.24, 74.58],
    ["M9", 968.49, 62.58], ["M9", 968.49, 68.58], ["M9", 968.49, 74.58],
    ["M9", 974.74, 62.58], ["M9", 974.74, 68.58], ["M9", 974.74, 74.58],
    ["M9", 1012.24, 62.58], ["M9", 1012.24, 68.58], ["M9", 1012.24, 74.58],
    ["M9", 1018.49, 62.58], ["M9", 1018.49, 68.58], ["M9", 1018.49, 74.58],
    ["M9", 1024.74, 62.58], ["M9", 1024.74, 68.58], ["M9", 1024.74, 74.58],
    ["M9", 1062.24, 62.58], ["M9", 1062.24, 68.58], ["M9", 1062.24, 74.58],
    ["M9", 1068.49, 62.58], ["M9", 1068.49, 68.58], ["M9", 1068.49, 74.58],
    ["M9", 1074.74, 62.58], ["M9", 1074.74, 68.58], ["M9", 1074.74, 74.58],
    ["M9", 37.24, 108.30], ["M9", 37.24, 114.30], ["M9", 37.24, 120.30],
    ["M9", 43.49, 108.30], ["M9", 43.49, 114.30], ["M9", 43.49, 120.30],
    ["M9", 49.74, 108.30], ["M9", 49.74, 114.30], ["M9", 49.74, 120.30],
    ["M9", 87.24, 108.30], ["M9", 87.24, 114.30], ["M9", 87.24, 120.30],
    ["M9", 93.49, 108.30], ["M9", 93.49, 114.30], ["M9", 93.49, 120.30],
    ["M9", 99.74, 108.30], ["M9", 99.74, 114.30], ["M9", 99.74, 120.30],
    ["M9", 137.24, 108.30], ["M9", 137.24, 114.30], ["M9", 137.24, 120.30],
    ["M9", 143.49, 108.30], ["M9", 143.49, 114.30], ["M9", 143.49, 120.30],
    ["M9", 149.74, 108.30], ["M9", 149.74, 114.30], ["M9", 149.74, 120.30],
    ["M9", 187.24, 108.30], ["M9", 187.24, 114.30], ["M9", 187.24, 120.30],
    ["M9", 193.49, 108.30], ["M9", 193.49, 114.30], ["M9", 193.49, 120.30],
    ["M9", 199.74, 108.30], ["M9", 199.74, 114.30], ["M9", 199.74, 120.30],
    ["M9", 237.24, 108.30], ["M9", 237.24, 114.30], ["M9", 237.24, 120.30],
    ["M9", 243.49, 108.30], ["M9", 243.49, 114.30], ["M9", 243.49, 120.30],
    ["M9", 249.74, 108.30], ["M9", 249.74, 114.30], ["M9", 249.74, 120.30],
    ["M9", 287.24, 108.30], ["M9", 287.24, 114.30], ["M9", 287.24, 120.30],
    ["M9", 293.49, 108.30], ["M9", 293.49, 114.30], ["M9", 293.49, 120.30],
    ["M9", 299.74, 108.30], ["M9", 299.74, 114.30], ["M9", 299.74, 120.30],
    ["M9", 337.24, 108.30], ["M9", 337.24, 114.30], ["M9", 337.24, 120.30],
    ["M9", 343.49, 108.30], ["M9", 343.49, 114.30], ["M9", 343.49, 120.30],
    ["M9", 349.74, 108.30], ["M9", 349.74, 114.30], ["M9", 349.74, 120.30],
    ["M9", 387.24, 108.30], ["M9", 387.24, 114.30], ["M9", 387.24, 120.30],
    ["M9", 393.49, 108.30], ["M9", 393.49, 114.30], ["M9", 393.49, 120.30],
    ["M9", 399.74, 108.30], ["M9", 399.74, 114.30], ["M9", 399.74, 120.30],
    ["M9", 437.24, 108.30], ["M9", 437.24, 114.30], ["M9", 437.24, 120.30],
    ["M9", 443.49, 108.30], ["M9", 443.49, 114.30], ["M9", 443.49, 120.30],
    ["M9", 449.74, 108.30], ["M9", 449.74, 114.30], ["M9", 449.74, 120.30],
    ["M9", 487.24, 108.30], ["M9", 487.24, 114.30], ["M9", 487.24, 120.30],
    ["M9", 493.49, 108.30], ["M9", 493.49, 114.30], ["M9", 493.49, 120.30],
    ["M9", 499.74, 108.30], ["M9", 499.74, 114.30], ["M9", 499.74, 120.30],
    ["M9", 537.24, 108.30], ["M9", 537.24, 114.30], ["M9", 537.24, 120.30],
    ["M9", 543.49, 108.30], ["M9", 543.49, 114.30], ["M9", 543.49, 120.30],
    ["M9", 549.74, 108.30], ["M9", 549.74, 114.30], ["M9", 549.74, 120.30],
    ["M9", 587.24, 108.30], ["M9", 587.24, 114.30], ["M9", 587.24, 120.30],
    ["M9", 593.49, 108.30], ["M9", 593.49, 114.30], ["M9", 593.49, 120.30],
    ["M9", 599.74, 108.30], ["M9", 599.74, 114.30], ["M9", 599.74, 120.30],
    ["M9", 637.24, 108.30], ["M9", 637.24, 114.30], ["M9", 637.24, 120.30],
    ["M9", 643.49, 108.30], ["M9", 643.49, 114.30], ["M9", 643.49, 120.30],
    ["M9", 649.74, 108.30], ["M9", 649.74, 114.30], ["M9", 649.74, 120.30],
    ["M9", 687.24, 108.30], ["M9", 687.24, 114.30], ["M9", 687.24, 120.30],
    ["M9", 693.49, 108.30], ["M9", 693.49, 114.30], ["M9", 693.49, 120.30],
    ["M9", 699.74, 108.30], ["M9", 699.74, 114.30], ["M9", 699.74, 120.30],
    ["M9", 737.24, 108.30], ["M9", 737.24, 114.30], ["M9", 737.24, 120.30],
    ["M9", 743.49, 108.30], ["M9", 743.49, 114.30], ["M9", 743.49, 120.30],
    ["M9", 749.74, 108.30], ["M9", 749.74, 114.30], ["M9", 749.74, 120.30],
    ["M9", 787.24, 108.30], ["M9", 787.24, 114.30], ["M9", 787.24, 120.30],
    ["M9", 793.49, 108.30], ["M9", 793.49, 114.30], ["M9", 793.49, 120.30],
    ["M9", 799.74, 108.30], ["M9", 799.74, 114.30], ["M9", 799.74, 120.30],
    ["M9", 837.24, 108.30], ["M9", 837.24, 114.30], ["M9", 837.24, 120.30],
    ["M9", 843.49, 108.30], ["M9", 843.49, 114.30], ["M9", 843.49, 120.30],
    ["M9", 849.74, 108.30], ["M9", 849.74, 114.30], ["M9", 849.74, 120.30],
    ["M9", 887.24, 108.30], ["M9", 887.24, 114.30], ["M9", 887.24, 120.30],
    ["M9", 893.49, 108.30], ["M9", 893.49, 114.30], ["M9", 893.49, 120.30],
    ["M9", 899.74, 108.30], ["M9", 899.74, 114.30], ["M9", 899.74, 120.30],
    ["M9", 937.24, 108.30], ["M9", 937.24, 114.30], ["M9", 937.24, 120.30],
    ["M9", 943.49, 108.30], ["M9", 943.49, 114.30], ["M9", 943.49, 120.30],
    ["M9", 949.74, 108.30], ["M9", 949.74, 114.30], ["M9", 949.74, 120.30],
    ["M9", 987.24, 108.30], ["M9", 987.24, 114.30], ["M9", 987.24, 120.30],
    ["M9", 993.49, 108.30], ["M9", 993.49, 114.30], ["M9", 993.49, 120.30],
    ["M9", 999.74, 108.30], ["M9", 999.74, 114.30], ["M9", 999.74, 120.30],
    ["M9", 1037.24, 108.30], ["M9", 1037.24, 114.30], ["M9", 1037.24, 120.30],
    ["M9", 1043.49, 108.30], ["M9", 1043.49, 114.30], ["M9", 1043.49, 120.30],
    ["M9", 1049.74, 108.30], ["M9", 1049.74, 114.30], ["M9", 1049.74, 120.30],
]
# Bump sources end
