# ============================================================================
# arvika_ec_t4.power.toml : supply bumps of the four-tap top die
# ============================================================================

# The bump plan of the released top over the longer die: bumps of 16 um in
# three rows, at a sixth, a half and five sixths of the die's height, each
# row holding a bump of each rail every 50 um, with the rails swapped in the
# middle row. Each bump stands centred on an M9 strap of its rail with the
# two neighbouring straps of that rail, 6.25 um away, also under it, and
# each of the three is fed through three points, 6 um apart, on its centre
# line. Each tile instance draws the power that the four-tap tile's own
# sign-off run measured.
# Bump sources begin
# Written by scripts/bump_sources.py from the final DEF (make t4-top-bump-sources); do not edit.
[power]
sources.VDD = [
    ["M9", 15.37, 18.34], ["M9", 15.37, 24.34], ["M9", 15.37, 30.34],
    ["M9", 21.61, 18.34], ["M9", 21.61, 24.34], ["M9", 21.61, 30.34],
    ["M9", 27.86, 18.34], ["M9", 27.86, 24.34], ["M9", 27.86, 30.34],
    ["M9", 65.36, 18.34], ["M9", 65.36, 24.34], ["M9", 65.36, 30.34],
    ["M9", 71.61, 18.34], ["M9", 71.61, 24.34], ["M9", 71.61, 30.34],
    ["M9", 77.86, 18.34], ["M9", 77.86, 24.34], ["M9", 77.86, 30.34],
    ["M9", 115.36, 18.34], ["M9", 115.36, 24.34], ["M9", 115.36, 30.34],
    ["M9", 121.61, 18.34], ["M9", 121.61, 24.34], ["M9", 121.61, 30.34],
    ["M9", 127.86, 18.34], ["M9", 127.86, 24.34], ["M9", 127.86, 30.34],
    ["M9", 165.37, 18.34], ["M9", 165.37, 24.34], ["M9", 165.37, 30.34],
    ["M9", 171.62, 18.34], ["M9", 171.62, 24.34], ["M9", 171.62, 30.34],
    ["M9", 177.87, 18.34], ["M9", 177.87, 24.34], ["M9", 177.87, 30.34],
    ["M9", 215.37, 18.34], ["M9", 215.37, 24.34], ["M9", 215.37, 30.34],
    ["M9", 221.62, 18.34], ["M9", 221.62, 24.34], ["M9", 221.62, 30.34],
    ["M9", 227.87, 18.34], ["M9", 227.87, 24.34], ["M9", 227.87, 30.34],
    ["M9", 265.37, 18.34], ["M9", 265.37, 24.34], ["M9", 265.37, 30.34],
    ["M9", 271.62, 18.34], ["M9", 271.62, 24.34], ["M9", 271.62, 30.34],
    ["M9", 277.87, 18.34], ["M9", 277.87, 24.34], ["M9", 277.87, 30.34],
    ["M9", 315.37, 18.34], ["M9", 315.37, 24.34], ["M9", 315.37, 30.34],
    ["M9", 321.62, 18.34], ["M9", 321.62, 24.34], ["M9", 321.62, 30.34],
    ["M9", 327.87, 18.34], ["M9", 327.87, 24.34], ["M9", 327.87, 30.34],
    ["M9", 365.37, 18.34], ["M9", 365.37, 24.34], ["M9", 365.37, 30.34],
    ["M9", 371.62, 18.34], ["M9", 371.62, 24.34], ["M9", 371.62, 30.34],
    ["M9", 377.87, 18.34], ["M9", 377.87, 24.34], ["M9", 377.87, 30.34],
    ["M9", 415.37, 18.34], ["M9", 415.37, 24.34], ["M9", 415.37, 30.34],
    ["M9", 421.62, 18.34], ["M9", 421.62, 24.34], ["M9", 421.62, 30.34],
    ["M9", 427.87, 18.34], ["M9", 427.87, 24.34], ["M9", 427.87, 30.34],
    ["M9", 465.37, 18.34], ["M9", 465.37, 24.34], ["M9", 465.37, 30.34],
    ["M9", 471.62, 18.34], ["M9", 471.62, 24.34], ["M9", 471.62, 30.34],
    ["M9", 477.87, 18.34], ["M9", 477.87, 24.34], ["M9", 477.87, 30.34],
    ["M9", 515.37, 18.34], ["M9", 515.37, 24.34], ["M9", 515.37, 30.34],
    ["M9", 521.62, 18.34], ["M9", 521.62, 24.34], ["M9", 521.62, 30.34],
    ["M9", 527.87, 18.34], ["M9", 527.87, 24.34], ["M9", 527.87, 30.34],
    ["M9", 565.37, 18.34], ["M9", 565.37, 24.34], ["M9", 565.37, 30.34],
    ["M9", 571.62, 18.34], ["M9", 571.62, 24.34], ["M9", 571.62, 30.34],
    ["M9", 577.87, 18.34], ["M9", 577.87, 24.34], ["M9", 577.87, 30.34],
    ["M9", 615.37, 18.34], ["M9", 615.37, 24.34], ["M9", 615.37, 30.34],
    ["M9", 621.62, 18.34], ["M9", 621.62, 24.34], ["M9", 621.62, 30.34],
    ["M9", 627.87, 18.34], ["M9", 627.87, 24.34], ["M9", 627.87, 30.34],
    ["M9", 665.37, 18.34], ["M9", 665.37, 24.34], ["M9", 665.37, 30.34],
    ["M9", 671.62, 18.34], ["M9", 671.62, 24.34], ["M9", 671.62, 30.34],
    ["M9", 677.87, 18.34], ["M9", 677.87, 24.34], ["M9", 677.87, 30.34],
    ["M9", 715.37, 18.34], ["M9", 715.37, 24.34], ["M9", 715.37, 30.34],
    ["M9", 721.62, 18.34], ["M9", 721.62, 24.34], ["M9", 721.62, 30.34],
    ["M9", 727.87, 18.34], ["M9", 727.87, 24.34], ["M9", 727.87, 30.34],
    ["M9", 765.37, 18.34], ["M9", 765.37, 24.34], ["M9", 765.37, 30.34],
    ["M9", 771.62, 18.34], ["M9", 771.62, 24.34], ["M9", 771.62, 30.34],
    ["M9", 777.87, 18.34], ["M9", 777.87, 24.34], ["M9", 777.87, 30.34],
    ["M9", 815.37, 18.34], ["M9", 815.37, 24.34], ["M9", 815.37, 30.34],
    ["M9", 821.62, 18.34], ["M9", 821.62, 24.34], ["M9", 821.62, 30.34],
    ["M9", 827.87, 18.34], ["M9", 827.87, 24.34], ["M9", 827.87, 30.34],
    ["M9", 865.37, 18.34], ["M9", 865.37, 24.34], ["M9", 865.37, 30.34],
    ["M9", 871.62, 18.34], ["M9", 871.62, 24.34], ["M9", 871.62, 30.34],
    ["M9", 877.87, 18.34], ["M9", 877.87, 24.34], ["M9", 877.87, 30.34],
    ["M9", 915.37, 18.34], ["M9", 915.37, 24.34], ["M9", 915.37, 30.34],
    ["M9", 921.62, 18.34], ["M9", 921.62, 24.34], ["M9", 921.62, 30.34],
    ["M9", 927.87, 18.34], ["M9", 927.87, 24.34], ["M9", 927.87, 30.34],
    ["M9", 965.37, 18.34], ["M9", 965.37, 24.34], ["M9", 965.37, 30.34],
    ["M9", 971.62, 18.34], ["M9", 971.62, 24.34], ["M9", 971.62, 30.34],
    ["M9", 977.87, 18.34], ["M9", 977.87, 24.34], ["M9", 977.87, 30.34],
    ["M9", 1015.37, 18.34], ["M9", 1015.37, 24.34], ["M9", 1015.37, 30.34],
    ["M9", 1021.62, 18.34], ["M9", 1021.62, 24.34], ["M9", 1021.62, 30.34],
    ["M9", 1027.87, 18.34], ["M9", 1027.87, 24.34], ["M9", 1027.87, 30.34],
    ["M9", 1065.37, 18.34], ["M9", 1065.37, 24.34], ["M9", 1065.37, 30.34],
    ["M9", 1071.62, 18.34], ["M9", 1071.62, 24.34], ["M9", 1071.62, 30.34],
    ["M9", 1077.87, 18.34], ["M9", 1077.87, 24.34], ["M9", 1077.87, 30.34],
    ["M9", 1115.37, 18.34], ["M9", 1115.37, 24.34], ["M9", 1115.37, 30.34],
    ["M9", 1121.62, 18.34], ["M9", 1121.62, 24.34], ["M9", 1121.62, 30.34],
    ["M9", 1127.87, 18.34], ["M9", 1127.87, 24.34], ["M9", 1127.87, 30.34],
    ["M9", 40.37, 67.03], ["M9", 40.37, 73.03], ["M9", 40.37, 79.03],
    ["M9", 46.62, 67.03], ["M9", 46.62, 73.03], ["M9", 46.62, 79.03],
    ["M9", 52.87, 67.03], ["M9", 52.87, 73.03], ["M9", 52.87, 79.03],
    ["M9", 90.36, 67.03], ["M9", 90.36, 73.03], ["M9", 90.36, 79.03],
    ["M9", 96.61, 67.03], ["M9", 96.61, 73.03], ["M9", 96.61, 79.03],
    ["M9", 102.86, 67.03], ["M9", 102.86, 73.03], ["M9", 102.86, 79.03],
    ["M9", 140.37, 67.03], ["M9", 140.37, 73.03], ["M9", 140.37, 79.03],
    ["M9", 146.62, 67.03], ["M9", 146.62, 73.03], ["M9", 146.62, 79.03],
    ["M9", 152.87, 67.03], ["M9", 152.87, 73.03], ["M9", 152.87, 79.03],
    ["M9", 190.37, 67.03], ["M9", 190.37, 73.03], ["M9", 190.37, 79.03],
    ["M9", 196.62, 67.03], ["M9", 196.62, 73.03], ["M9", 196.62, 79.03],
    ["M9", 202.87, 67.03], ["M9", 202.87, 73.03], ["M9", 202.87, 79.03],
    ["M9", 240.37, 67.03], ["M9", 240.37, 73.03], ["M9", 240.37, 79.03],
    ["M9", 246.62, 67.03], ["M9", 246.62, 73.03], ["M9", 246.62, 79.03],
    ["M9", 252.87, 67.03], ["M9", 252.87, 73.03], ["M9", 252.87, 79.03],
    ["M9", 290.37, 67.03], ["M9", 290.37, 73.03], ["M9", 290.37, 79.03],
    ["M9", 296.62, 67.03], ["M9", 296.62, 73.03], ["M9", 296.62, 79.03],
    ["M9", 302.87, 67.03], ["M9", 302.87, 73.03], ["M9", 302.87, 79.03],
    ["M9", 340.37, 67.03], ["M9", 340.37, 73.03], ["M9", 340.37, 79.03],
    ["M9", 346.62, 67.03], ["M9", 346.62, 73.03], ["M9", 346.62, 79.03],
    ["M9", 352.87, 67.03], ["M9", 352.87, 73.03], ["M9", 352.87, 79.03],
    ["M9", 390.37, 67.03], ["M9", 390.37, 73.03], ["M9", 390.37, 79.03],
    ["M9", 396.62, 67.03], ["M9", 396.62, 73.03], ["M9", 396.62, 79.03],
    ["M9", 402.87, 67.03], ["M9", 402.87, 73.03], ["M9", 402.87, 79.03],
    ["M9", 440.37, 67.03], ["M9", 440.37, 73.03], ["M9", 440.37, 79.03],
    ["M9", 446.62, 67.03], ["M9", 446.62, 73.03], ["M9", 446.62, 79.03],
    ["M9", 452.87, 67.03], ["M9", 452.87, 73.03], ["M9", 452.87, 79.03],
    ["M9", 490.37, 67.03], ["M9", 490.37, 73.03], ["M9", 490.37, 79.03],
    ["M9", 496.62, 67.03], ["M9", 496.62, 73.03], ["M9", 496.62, 79.03],
    ["M9", 502.87, 67.03], ["M9", 502.87, 73.03], ["M9", 502.87, 79.03],
    ["M9", 540.37, 67.03], ["M9", 540.37, 73.03], ["M9", 540.37, 79.03],
    ["M9", 546.62, 67.03], ["M9", 546.62, 73.03], ["M9", 546.62, 79.03],
    ["M9", 552.87, 67.03], ["M9", 552.87, 73.03], ["M9", 552.87, 79.03],
    ["M9", 590.37, 67.03], ["M9", 590.37, 73.03], ["M9", 590.37, 79.03],
    ["M9", 596.62, 67.03], ["M9", 596.62, 73.03], ["M9", 596.62, 79.03],
    ["M9", 602.87, 67.03], ["M9", 602.87, 73.03], ["M9", 602.87, 79.03],
    ["M9", 640.37, 67.03], ["M9", 640.37, 73.03], ["M9", 640.37, 79.03],
    ["M9", 646.62, 67.03], ["M9", 646.62, 73.03], ["M9", 646.62, 79.03],
    ["M9", 652.87, 67.03], ["M9", 652.87, 73.03], ["M9", 652.87, 79.03],
    ["M9", 690.37, 67.03], ["M9", 690.37, 73.03], ["M9", 690.37, 79.03],
    ["M9", 696.62, 67.03], ["M9", 696.62, 73.03], ["M9", 696.62, 79.03],
    ["M9", 702.87, 67.03], ["M9", 702.87, 73.03], ["M9", 702.87, 79.03],
    ["M9", 740.37, 67.03], ["M9", 740.37, 73.03], ["M9", 740.37, 79.03],
    ["M9", 746.62, 67.03], ["M9", 746.62, 73.03], ["M9", 746.62, 79.03],
    ["M9", 752.87, 67.03], ["M9", 752.87, 73.03], ["M9", 752.87, 79.03],
    ["M9", 790.37, 67.03], ["M9", 790.37, 73.03], ["M9", 790.37, 79.03],
    ["M9", 796.62, 67.03], ["M9", 796.62, 73.03], ["M9", 796.62, 79.03],
    ["M9", 802.87, 67.03], ["M9", 802.87, 73.03], ["M9", 802.87, 79.03],
    ["M9", 840.37, 67.03], ["M9", 840.37, 73.03], ["M9", 840.37, 79.03],
    ["M9", 846.62, 67.03], ["M9", 846.62, 73.03], ["M9", 846.62, 79.03],
    ["M9", 852.87, 67.03], ["M9", 852.87, 73.03], ["M9", 852.87, 79.03],
    ["M9", 890.37, 67.03], ["M9", 890.37, 73.03], ["M9", 890.37, 79.03],
    ["M9", 896.62, 67.03], ["M9", 896.62, 73.03], ["M9", 896.62, 79.03],
    ["M9", 902.87, 67.03], ["M9", 902.87, 73.03], ["M9", 902.87, 79.03],
    ["M9", 940.37, 67.03], ["M9", 940.37, 73.03], ["M9", 940.37, 79.03],
    ["M9", 946.62, 67.03], ["M9", 946.62, 73.03], ["M9", 946.62, 79.03],
    ["M9", 952.87, 67.03], ["M9", 952.87, 73.03], ["M9", 952.87, 79.03],
    ["M9", 990.37, 67.03], ["M9", 990.37, 73.03], ["M9", 990.37, 79.03],
    ["M9", 996.62, 67.03], ["M9", 996.62, 73.03], ["M9", 996.62, 79.03],
    ["M9", 1002.87, 67.03], ["M9", 1002.87, 73.03], ["M9", 1002.87, 79.03],
    ["M9", 1040.37, 67.03], ["M9", 1040.37, 73.03], ["M9", 1040.37, 79.03],
    ["M9", 1046.62, 67.03], ["M9", 1046.62, 73.03], ["M9", 1046.62, 79.03],
    ["M9", 1052.87, 67.03], ["M9", 1052.87, 73.03], ["M9", 1052.87, 79.03],
    ["M9", 1090.37, 67.03], ["M9", 1090.37, 73.03], ["M9", 1090.37, 79.03],
    ["M9", 1096.62, 67.03], ["M9", 1096.62, 73.03], ["M9", 1096.62, 79.03],
    ["M9", 1102.87, 67.03], ["M9", 1102.87, 73.03], ["M9", 1102.87, 79.03],
    ["M9", 1140.37, 67.03], ["M9", 1140.37, 73.03], ["M9", 1140.37, 79.03],
    ["M9", 1146.62, 67.03], ["M9", 1146.62, 73.03], ["M9", 1146.62, 79.03],
    ["M9", 1152.87, 67.03], ["M9", 1152.87, 73.03], ["M9", 1152.87, 79.03],
    ["M9", 15.37, 115.72], ["M9", 15.37, 121.72], ["M9", 15.37, 127.72],
    ["M9", 21.61, 115.72], ["M9", 21.61, 121.72], ["M9", 21.61, 127.72],
    ["M9", 27.86, 115.72], ["M9", 27.86, 121.72], ["M9", 27.86, 127.72],
    ["M9", 65.36, 115.72], ["M9", 65.36, 121.72], ["M9", 65.36, 127.72],
    ["M9", 71.61, 115.72], ["M9", 71.61, 121.72], ["M9", 71.61, 127.72],
    ["M9", 77.86, 115.72], ["M9", 77.86, 121.72], ["M9", 77.86, 127.72],
    ["M9", 115.36, 115.72], ["M9", 115.36, 121.72], ["M9", 115.36, 127.72],
    ["M9", 121.61, 115.72], ["M9", 121.61, 121.72], ["M9", 121.61, 127.72],
    ["M9", 127.86, 115.72], ["M9", 127.86, 121.72], ["M9", 127.86, 127.72],
    ["M9", 165.37, 115.72], ["M9", 165.37, 121.72], ["M9", 165.37, 127.72],
    ["M9", 171.62, 115.72], ["M9", 171.62, 121.72], ["M9", 171.62, 127.72],
    ["M9", 177.87, 115.72], ["M9", 177.87, 121.72], ["M9", 177.87, 127.72],
    ["M9", 215.37, 115.72], ["M9", 215.37, 121.72], ["M9", 215.37, 127.72],
    ["M9", 221.62, 115.72], ["M9", 221.62, 121.72], ["M9", 221.62, 127.72],
    ["M9", 227.87, 115.72], ["M9", 227.87, 121.72], ["M9", 227.87, 127.72],
    ["M9", 265.37, 115.72], ["M9", 265.37, 121.72], ["M9", 265.37, 127.72],
    ["M9", 271.62, 115.72], ["M9", 271.62, 121.72], ["M9", 271.62, 127.72],
    ["M9", 277.87, 115.72], ["M9", 277.87, 121.72], ["M9", 277.87, 127.72],
    ["M9", 315.37, 115.72], ["M9", 315.37, 121.72], ["M9", 315.37, 127.72],
    ["M9", 321.62, 115.72], ["M9", 321.62, 121.72], ["M9", 321.62, 127.72],
    ["M9", 327.87, 115.72], ["M9", 327.87, 121.72], ["M9", 327.87, 127.72],
    ["M9", 365.37, 115.72], ["M9", 365.37, 121.72], ["M9", 365.37, 127.72],
    ["M9", 371.62, 115.72], ["M9", 371.62, 121.72], ["M9", 371.62, 127.72],
    ["M9", 377.87, 115.72], ["M9", 377.87, 121.72], ["M9", 377.87, 127.72],
    ["M9", 415.37, 115.72], ["M9", 415.37, 121.72], ["M9", 415.37, 127.72],
    ["M9", 421.62, 115.72], ["M9", 421.62, 121.72], ["M9", 421.62, 127.72],
    ["M9", 427.87, 115.72], ["M9", 427.87, 121.72], ["M9", 427.87, 127.72],
    ["M9", 465.37, 115.72], ["M9", 465.37, 121.72], ["M9", 465.37, 127.72],
    ["M9", 471.62, 115.72], ["M9", 471.62, 121.72], ["M9", 471.62, 127.72],
    ["M9", 477.87, 115.72], ["M9", 477.87, 121.72], ["M9", 477.87, 127.72],
    ["M9", 515.37, 115.72], ["M9", 515.37, 121.72], ["M9", 515.37, 127.72],
    ["M9", 521.62, 115.72], ["M9", 521.62, 121.72], ["M9", 521.62, 127.72],
    ["M9", 527.87, 115.72], ["M9", 527.87, 121.72], ["M9", 527.87, 127.72],
    ["M9", 565.37, 115.72], ["M9", 565.37, 121.72], ["M9", 565.37, 127.72],
    ["M9", 571.62, 115.72], ["M9", 571.62, 121.72], ["M9", 571.62, 127.72],
    ["M9", 577.87, 115.72], ["M9", 577.87, 121.72], ["M9", 577.87, 127.72],
    ["M9", 615.37, 115.72], ["M9", 615.37, 121.72], ["M9", 615.37, 127.72],
    ["M9", 621.62, 115.72], ["M9", 621.62, 121.72], ["M9", 621.62, 127.72],
    ["M9", 627.87, 115.72], ["M9", 627.87, 121.72], ["M9", 627.87, 127.72],
    ["M9", 665.37, 115.72], ["M9", 665.37, 121.72], ["M9", 665.37, 127.72],
    ["M9", 671.62, 115.72], ["M9", 671.62, 121.72], ["M9", 671.62, 127.72],
    ["M9", 677.87, 115.72], ["M9", 677.87, 121.72], ["M9", 677.87, 127.72],
    ["M9", 715.37, 115.72], ["M9", 715.37, 121.72], ["M9", 715.37, 127.72],
    ["M9", 721.62, 115.72], ["M9", 721.62, 121.72], ["M9", 721.62, 127.72],
    ["M9", 727.87, 115.72], ["M9", 727.87, 121.72], ["M9", 727.87, 127.72],
    ["M9", 765.37, 115.72], ["M9", 765.37, 121.72], ["M9", 765.37, 127.72],
    ["M9", 771.62, 115.72], ["M9", 771.62, 121.72], ["M9", 771.62, 127.72],
    ["M9", 777.87, 115.72], ["M9", 777.87, 121.72], ["M9", 777.87, 127.72],
    ["M9", 815.37, 115.72], ["M9", 815.37, 121.72], ["M9", 815.37, 127.72],
    ["M9", 821.62, 115.72], ["M9", 821.62, 121.72], ["M9", 821.62, 127.72],
    ["M9", 827.87, 115.72], ["M9", 827.87, 121.72], ["M9", 827.87, 127.72],
    ["M9", 865.37, 115.72], ["M9", 865.37, 121.72], ["M9", 865.37, 127.72],
    ["M9", 871.62, 115.72], ["M9", 871.62, 121.72], ["M9", 871.62, 127.72],
    ["M9", 877.87, 115.72], ["M9", 877.87, 121.72], ["M9", 877.87, 127.72],
    ["M9", 915.37, 115.72], ["M9", 915.37, 121.72], ["M9", 915.37, 127.72],
    ["M9", 921.62, 115.72], ["M9", 921.62, 121.72], ["M9", 921.62, 127.72],
    ["M9", 927.87, 115.72], ["M9", 927.87, 121.72], ["M9", 927.87, 127.72],
    ["M9", 965.37, 115.72], ["M9", 965.37, 121.72], ["M9", 965.37, 127.72],
    ["M9", 971.62, 115.72], ["M9", 971.62, 121.72], ["M9", 971.62, 127.72],
    ["M9", 977.87, 115.72], ["M9", 977.87, 121.72], ["M9", 977.87, 127.72],
    ["M9", 1015.37, 115.72], ["M9", 1015.37, 121.72], ["M9", 1015.37, 127.72],
    ["M9", 1021.62, 115.72], ["M9", 1021.62, 121.72], ["M9", 1021.62, 127.72],
    ["M9", 1027.87, 115.72], ["M9", 1027.87, 121.72], ["M9", 1027.87, 127.72],
    ["M9", 1065.37, 115.72], ["M9", 1065.37, 121.72], ["M9", 1065.37, 127.72],
    ["M9", 1071.62, 115.72], ["M9", 1071.62, 121.72], ["M9", 1071.62, 127.72],
    ["M9", 1077.87, 115.72], ["M9", 1077.87, 121.72], ["M9", 1077.87, 127.72],
    ["M9", 1115.37, 115.72], ["M9", 1115.37, 121.72], ["M9", 1115.37, 127.72],
    ["M9", 1121.62, 115.72], ["M9", 1121.62, 121.72], ["M9", 1121.62, 127.72],
    ["M9", 1127.87, 115.72], ["M9", 1127.87, 121.72], ["M9", 1127.87, 127.72],
]
sources.VSS = [
    ["M9", 37.24, 18.34], ["M9", 37.24, 24.34], ["M9", 37.24, 30.34],
    ["M9", 43.49, 18.34], ["M9", 43.49, 24.34], ["M9", 43.49, 30.34],
    ["M9", 49.74, 18.34], ["M9", 49.74, 24.34], ["M9", 49.74, 30.34],
    ["M9", 87.24, 18.34], ["M9", 87.24, 24.34], ["M9", 87.24, 30.34],
    ["M9", 93.49, 18.34], ["M9", 93.49, 24.34], ["M9", 93.49, 30.34],
    ["M9", 99.74, 18.34], ["M9", 99.74, 24.34], ["M9", 99.74, 30.34],
    ["M9", 137.24, 18.34], ["M9", 137.24, 24.34], ["M9", 137.24, 30.34],
    ["M9", 143.49, 18.34], ["M9", 143.49, 24.34], ["M9", 143.49, 30.34],
    ["M9", 149.74, 18.34], ["M9", 149.74, 24.34], ["M9", 149.74, 30.34],
    ["M9", 187.24, 18.34], ["M9", 187.24, 24.34], ["M9", 187.24, 30.34],
    ["M9", 193.49, 18.34], ["M9", 193.49, 24.34], ["M9", 193.49, 30.34],
    ["M9", 199.74, 18.34], ["M9", 199.74, 24.34], ["M9", 199.74, 30.34],
    ["M9", 237.24, 18.34], ["M9", 237.24, 24.34], ["M9", 237.24, 30.34],
    ["M9", 243.49, 18.34], ["M9", 243.49, 24.34], ["M9", 243.49, 30.34],
    ["M9", 249.74, 18.34], ["M9", 249.74, 24.34], ["M9", 249.74, 30.34],
    ["M9", 287.24, 18.34], ["M9", 287.24, 24.34], ["M9", 287.24, 30.34],
    ["M9", 293.49, 18.34], ["M9", 293.49, 24.34], ["M9", 293.49, 30.34],
    ["M9", 299.74, 18.34], ["M9", 299.74, 24.34], ["M9", 299.74, 30.34],
    ["M9", 337.24, 18.34], ["M9", 337.24, 24.34], ["M9", 337.24, 30.34],
    ["M9", 343.49, 18.34], ["M9", 343.49, 24.34], ["M9", 343.49, 30.34],
    ["M9", 349.74, 18.34], ["M9", 349.74, 24.34], ["M9", 349.74, 30.34],
    ["M9", 387.24, 18.34], ["M9", 387.24, 24.34], ["M9", 387.24, 30.34],
    ["M9", 393.49, 18.34], ["M9", 393.49, 24.34], ["M9", 393.49, 30.34],
    ["M9", 399.74, 18.34], ["M9", 399.74, 24.34], ["M9", 399.74, 30.34],
    ["M9", 437.24, 18.34], ["M9", 437.24, 24.34], ["M9", 437.24, 30.34],
    ["M9", 443.49, 18.34], ["M9", 443.49, 24.34], ["M9", 443.49, 30.34],
    ["M9", 449.74, 18.34], ["M9", 449.74, 24.34], ["M9", 449.74, 30.34],
    ["M9", 487.24, 18.34], ["M9", 487.24, 24.34], ["M9", 487.24, 30.34],
    ["M9", 493.49, 18.34], ["M9", 493.49, 24.34], ["M9", 493.49, 30.34],
    ["M9", 499.74, 18.34], ["M9", 499.74, 24.34], ["M9", 499.74, 30.34],
    ["M9", 537.24, 18.34], ["M9", 537.24, 24.34], ["M9", 537.24, 30.34],
    ["M9", 543.49, 18.34], ["M9", 543.49, 24.34], ["M9", 543.49, 30.34],
    ["M9", 549.74, 18.34], ["M9", 549.74, 24.34], ["M9", 549.74, 30.34],
    ["M9", 587.24, 18.34], ["M9", 587.24, 24.34], ["M9", 587.24, 30.34],
    ["M9", 593.49, 18.34], ["M9", 593.49, 24.34], ["M9", 593.49, 30.34],
    ["M9", 599.74, 18.34], ["M9", 599.74, 24.34], ["M9", 599.74, 30.34],
    ["M9", 637.24, 18.34], ["M9", 637.24, 24.34], ["M9", 637.24, 30.34],
    ["M9", 643.49, 18.34], ["M9", 643.49, 24.34], ["M9", 643.49, 30.34],
    ["M9", 649.74, 18.34], ["M9", 649.74, 24.34], ["M9", 649.74, 30.34],
    ["M9", 687.24, 18.34], ["M9", 687.24, 24.34], ["M9", 687.24, 30.34],
    ["M9", 693.49, 18.34], ["M9", 693.49, 24.34], ["M9", 693.49, 30.34],
    ["M9", 699.74, 18.34], ["M9", 699.74, 24.34], ["M9", 699.74, 30.34],
    ["M9", 737.24, 18.34], ["M9", 737.24, 24.34], ["M9", 737.24, 30.34],
    ["M9", 743.49, 18.34], ["M9", 743.49, 24.34], ["M9", 743.49, 30.34],
    ["M9", 749.74, 18.34], ["M9", 749.74, 24.34], ["M9", 749.74, 30.34],
    ["M9", 787.24, 18.34], ["M9", 787.24, 24.34], ["M9", 787.24, 30.34],
    ["M9", 793.49, 18.34], ["M9", 793.49, 24.34], ["M9", 793.49, 30.34],
    ["M9", 799.74, 18.34], ["M9", 799.74, 24.34], ["M9", 799.74, 30.34],
    ["M9", 837.24, 18.34], ["M9", 837.24, 24.34], ["M9", 837.24, 30.34],
    ["M9", 843.49, 18.34], ["M9", 843.49, 24.34], ["M9", 843.49, 30.34],
    ["M9", 849.74, 18.34], ["M9", 849.74, 24.34], ["M9", 849.74, 30.34],
    ["M9", 887.24, 18.34], ["M9", 887.24, 24.34], ["M9", 887.24, 30.34],
    ["M9", 893.49, 18.34], ["M9", 893.49, 24.34], ["M9", 893.49, 30.34],
    ["M9", 899.74, 18.34], ["M9", 899.74, 24.34], ["M9", 899.74, 30.34],
    ["M9", 937.24, 18.34], ["M9", 937.24, 24.34], ["M9", 937.24, 30.34],
    ["M9", 943.49, 18.34], ["M9", 943.49, 24.34], ["M9", 943.49, 30.34],
    ["M9", 949.74, 18.34], ["M9", 949.74, 24.34], ["M9", 949.74, 30.34],
    ["M9", 987.24, 18.34], ["M9", 987.24, 24.34], ["M9", 987.24, 30.34],
    ["M9", 993.49, 18.34], ["M9", 993.49, 24.34], ["M9", 993.49, 30.34],
    ["M9", 999.74, 18.34], ["M9", 999.74, 24.34], ["M9", 999.74, 30.34],
    ["M9", 1037.24, 18.34], ["M9", 1037.24, 24.34], ["M9", 1037.24, 30.34],
    ["M9", 1043.49, 18.34], ["M9", 1043.49, 24.34], ["M9", 1043.49, 30.34],
    ["M9", 1049.74, 18.34], ["M9", 1049.74, 24.34], ["M9", 1049.74, 30.34],
    ["M9", 1087.24, 18.34], ["M9", 1087.24, 24.34], ["M9", 1087.24, 30.34],
    ["M9", 1093.49, 18.34], ["M9", 1093.49, 24.34], ["M9", 1093.49, 30.34],
    ["M9", 1099.74, 18.34], ["M9", 1099.74, 24.34], ["M9", 1099.74, 30.34],
    ["M9", 1137.24, 18.34], ["M9", 1137.24, 24.34], ["M9", 1137.24, 30.34],
    ["M9", 1143.49, 18.34], ["M9", 1143.49, 24.34], ["M9", 1143.49, 30.34],
    ["M9", 1149.74, 18.34], ["M9", 1149.74, 24.34], ["M9", 1149.74, 30.34],
    ["M9", 12.24, 67.03], ["M9", 12.24, 73.03], ["M9", 12.24, 79.03],
    ["M9", 18.49, 67.03], ["M9", 18.49, 73.03], ["M9", 18.49, 79.03],
    ["M9", 24.74, 67.03], ["M9", 24.74, 73.03], ["M9", 24.74, 79.03],
    ["M9", 62.24, 67.03], ["M9", 62.24, 73.03], ["M9", 62.24, 79.03],
    ["M9", 68.49, 67.03], ["M9", 68.49, 73.03], ["M9", 68.49, 79.03],
    ["M9", 74.74, 67.03], ["M9", 74.74, 73.03], ["M9", 74.74, 79.03],
    ["M9", 112.24, 67.03], ["M9", 112.24, 73.03], ["M9", 112.24, 79.03],
    ["M9", 118.49, 67.03], ["M9", 118.49, 73.03], ["M9", 118.49, 79.03],
    ["M9", 124.74, 67.03], ["M9", 124.74, 73.03], ["M9", 124.74, 79.03],
    ["M9", 162.24, 67.03], ["M9", 162.24, 73.03], ["M9", 162.24, 79.03],
    ["M9", 168.49, 67.03], ["M9", 168.49, 73.03], ["M9", 168.49, 79.03],
    ["M9", 174.74, 67.03], ["M9", 174.74, 73.03], ["M9", 174.74, 79.03],
    ["M9", 212.24, 67.03], ["M9", 212.24, 73.03], ["M9", 212.24, 79.03],
    ["M9", 218.49, 67.03], ["M9", 218.49, 73.03], ["M9", 218.49, 79.03],
    ["M9", 224.74, 67.03], ["M9", 224.74, 73.03], ["M9", 224.74, 79.03],
    ["M9", 262.24, 67.03], ["M9", 262.24, 73.03], ["M9", 262.24, 79.03],
    ["M9", 268.49, 67.03], ["M9", 268.49, 73.03], ["M9", 268.49, 79.03],
    ["M9", 274.74, 67.03], ["M9", 274.74, 73.03], ["M9", 274.74, 79.03],
    ["M9", 312.24, 67.03], ["M9", 312.24, 73.03], ["M9", 312.24, 79.03],
    ["M9", 318.49, 67.03], ["M9", 318.49, 73.03], ["M9", 318.49, 79.03],
    ["M9", 324.74, 67.03], ["M9", 324.74, 73.03], ["M9", 324.74, 79.03],
    ["M9", 362.24, 67.03], ["M9", 362.24, 73.03], ["M9", 362.24, 79.03],
    ["M9", 368.49, 67.03], ["M9", 368.49, 73.03], ["M9", 368.49, 79.03],
    ["M9", 374.74, 67.03], ["M9", 374.74, 73.03], ["M9", 374.74, 79.03],
    ["M9", 412.24, 67.03], ["M9", 412.24, 73.03], ["M9", 412.24, 79.03],
    ["M9", 418.49, 67.03], ["M9", 418.49, 73.03], ["M9", 418.49, 79.03],
    ["M9", 424.74, 67.03], ["M9", 424.74, 73.03], ["M9", 424.74, 79.03],
    ["M9", 462.24, 67.03], ["M9", 462.24, 73.03], ["M9", 462.24, 79.03],
    ["M9", 468.49, 67.03], ["M9", 468.49, 73.03], ["M9", 468.49, 79.03],
    ["M9", 474.74, 67.03], ["M9", 474.74, 73.03], ["M9", 474.74, 79.03],
    ["M9", 512.24, 67.03], ["M9", 512.24, 73.03], ["M9", 512.24, 79.03],
    ["M9", 518.49, 67.03], ["M9", 518.49, 73.03], ["M9", 518.49, 79.03],
    ["M9", 524.74, 67.03], ["M9", 524.74, 73.03], ["M9", 524.74, 79.03],
    ["M9", 562.24, 67.03], ["M9", 562.24, 73.03], ["M9", 562.24, 79.03],
    ["M9", 568.49, 67.03], ["M9", 568.49, 73.03], ["M9", 568.49, 79.03],
    ["M9", 574.74, 67.03], ["M9", 574.74, 73.03], ["M9", 574.74, 79.03],
    ["M9", 612.24, 67.03], ["M9", 612.24, 73.03], ["M9", 612.24, 79.03],
    ["M9", 618.49, 67.03], ["M9", 618.49, 73.03], ["M9", 618.49, 79.03],
    ["M9", 624.74, 67.03], ["M9", 624.74, 73.03], ["M9", 624.74, 79.03],
    ["M9", 662.24, 67.03], ["M9", 662.24, 73.03], ["M9", 662.24, 79.03],
    ["M9", 668.49, 67.03], ["M9", 668.49, 73.03], ["M9", 668.49, 79.03],
    ["M9", 674.74, 67.03], ["M9", 674.74, 73.03], ["M9", 674.74, 79.03],
    ["M9", 712.24, 67.03], ["M9", 712.24, 73.03], ["M9", 712.24, 79.03],
    ["M9", 718.49, 67.03], ["M9", 718.49, 73.03], ["M9", 718.49, 79.03],
    ["M9", 724.74, 67.03], ["M9", 724.74, 73.03], ["M9", 724.74, 79.03],
    ["M9", 762.24, 67.03], ["M9", 762.24, 73.03], ["M9", 762.24, 79.03],
    ["M9", 768.49, 67.03], ["M9", 768.49, 73.03], ["M9", 768.49, 79.03],
    ["M9", 774.74, 67.03], ["M9", 774.74, 73.03], ["M9", 774.74, 79.03],
    ["M9", 812.24, 67.03], ["M9", 812.24, 73.03], ["M9", 812.24, 79.03],
    ["M9", 818.49, 67.03], ["M9", 818.49, 73.03], ["M9", 818.49, 79.03],
    ["M9", 824.74, 67.03], ["M9", 824.74, 73.03], ["M9", 824.74, 79.03],
    ["M9", 862.24, 67.03], ["M9", 862.24, 73.03], ["M9", 862.24, 79.03],
    ["M9", 868.49, 67.03], ["M9", 868.49, 73.03], ["M9", 868.49, 79.03],
    ["M9", 874.74, 67.03], ["M9", 874.74, 73.03], ["M9", 874.74, 79.03],
    ["M9", 912.24, 67.03], ["M9", 912.24, 73.03], ["M9", 912.24, 79.03],
    ["M9", 918.49, 67.03], ["M9", 918.49, 73.03], ["M9", 918.49, 79.03],
    ["M9", 924.74, 67.03], ["M9", 924.74, 73.03], ["M9", 924.74, 79.03],
    ["M9", 962.24, 67.03], ["M9", 962.24, 73.03], ["M9", 962.24, 79.03],
    ["M9", 968.49, 67.03], ["M9", 968.49, 73.03], ["M9", 968.49, 79.03],
    ["M9", 974.74, 67.03], ["M9", 974.74, 73.03], ["M9", 974.74, 79.03],
    ["M9", 1012.24, 67.03], ["M9", 1012.24, 73.03], ["M9", 1012.24, 79.03],
    ["M9", 1018.49, 67.03], ["M9", 1018.49, 73.03], ["M9", 1018.49, 79.03],
    ["M9", 1024.74, 67.03], ["M9", 1024.74, 73.03], ["M9", 1024.74, 79.03],
    ["M9", 1062.24, 67.03], ["M9", 1062.24, 73.03], ["M9", 1062.24, 79.03],
    ["M9", 1068.49, 67.03], ["M9", 1068.49, 73.03], ["M9", 1068.49, 79.03],
    ["M9", 1074.74, 67.03], ["M9", 1074.74, 73.03], ["M9", 1074.74, 79.03],
    ["M9", 1112.24, 67.03], ["M9", 1112.24, 73.03], ["M9", 1112.24, 79.03],
    ["M9", 1118.49, 67.03], ["M9", 1118.49, 73.03], ["M9", 1118.49, 79.03],
    ["M9", 1124.74, 67.03], ["M9", 1124.74, 73.03], ["M9", 1124.74, 79.03],
    ["M9", 37.24, 115.72], ["M9", 37.24, 121.72], ["M9", 37.24, 127.72],
    ["M9", 43.49, 115.72], ["M9", 43.49, 121.72], ["M9", 43.49, 127.72],
    ["M9", 49.74, 115.72], ["M9", 49.74, 121.72], ["M9", 49.74, 127.72],
    ["M9", 87.24, 115.72], ["M9", 87.24, 121.72], ["M9", 87.24, 127.72],
    ["M9", 93.49, 115.72], ["M9", 93.49, 121.72], ["M9", 93.49, 127.72],
    ["M9", 99.74, 115.72], ["M9", 99.74, 121.72], ["M9", 99.74, 127.72],
    ["M9", 137.24, 115.72], ["M9", 137.24, 121.72], ["M9", 137.24, 127.72],
    ["M9", 143.49, 115.72], ["M9", 143.49, 121.72], ["M9", 143.49, 127.72],
    ["M9", 149.74, 115.72], ["M9", 149.74, 121.72], ["M9", 149.74, 127.72],
    ["M9", 187.24, 115.72], ["M9", 187.24, 121.72], ["M9", 187.24, 127.72],
    ["M9", 193.49, 115.72], ["M9", 193.49, 121.72], ["M9", 193.49, 127.72],
    ["M9", 199.74, 115.72], ["M9", 199.74, 121.72], ["M9", 199.74, 127.72],
    ["M9", 237.24, 115.72], ["M9", 237.24, 121.72], ["M9", 237.24, 127.72],
    ["M9", 243.49, 115.72], ["M9", 243.49, 121.72], ["M9", 243.49, 127.72],
    ["M9", 249.74, 115.72], ["M9", 249.74, 121.72], ["M9", 249.74, 127.72],
    ["M9", 287.24, 115.72], ["M9", 287.24, 121.72], ["M9", 287.24, 127.72],
    ["M9", 293.49, 115.72], ["M9", 293.49, 121.72], ["M9", 293.49, 127.72],
    ["M9", 299.74, 115.72], ["M9", 299.74, 121.72], ["M9", 299.74, 127.72],
    ["M9", 337.24, 115.72], ["M9", 337.24, 121.72], ["M9", 337.24, 127.72],
    ["M9", 343.49, 115.72], ["M9", 343.49, 121.72], ["M9", 343.49, 127.72],
    ["M9", 349.74, 115.72], ["M9", 349.74, 121.72], ["M9", 349.74, 127.72],
    ["M9", 387.24, 115.72], ["M9", 387.24, 121.72], ["M9", 387.24, 127.72],
    ["M9", 393.49, 115.72], ["M9", 393.49, 121.72], ["M9", 393.49, 127.72],
    ["M9", 399.74, 115.72], ["M9", 399.74, 121.72], ["M9", 399.74, 127.72],
    ["M9", 437.24, 115.72], ["M9", 437.24, 121.72], ["M9", 437.24, 127.72],
    ["M9", 443.49, 115.72], ["M9", 443.49, 121.72], ["M9", 443.49, 127.72],
    ["M9", 449.74, 115.72], ["M9", 449.74, 121.72], ["M9", 449.74, 127.72],
    ["M9", 487.24, 115.72], ["M9", 487.24, 121.72], ["M9", 487.24, 127.72],
    ["M9", 493.49, 115.72], ["M9", 493.49, 121.72], ["M9", 493.49, 127.72],
    ["M9", 499.74, 115.72], ["M9", 499.74, 121.72], ["M9", 499.74, 127.72],
    ["M9", 537.24, 115.72], ["M9", 537.24, 121.72], ["M9", 537.24, 127.72],
    ["M9", 543.49, 115.72], ["M9", 543.49, 121.72], ["M9", 543.49, 127.72],
    ["M9", 549.74, 115.72], ["M9", 549.74, 121.72], ["M9", 549.74, 127.72],
    ["M9", 587.24, 115.72], ["M9", 587.24, 121.72], ["M9", 587.24, 127.72],
    ["M9", 593.49, 115.72], ["M9", 593.49, 121.72], ["M9", 593.49, 127.72],
    ["M9", 599.74, 115.72], ["M9", 599.74, 121.72], ["M9", 599.74, 127.72],
    ["M9", 637.24, 115.72], ["M9", 637.24, 121.72], ["M9", 637.24, 127.72],
    ["M9", 643.49, 115.72], ["M9", 643.49, 121.72], ["M9", 643.49, 127.72],
    ["M9", 649.74, 115.72], ["M9", 649.74, 121.72], ["M9", 649.74, 127.72],
    ["M9", 687.24, 115.72], ["M9", 687.24, 121.72], ["M9", 687.24, 127.72],
    ["M9", 693.49, 115.72], ["M9", 693.49, 121.72], ["M9", 693.49, 127.72],
    ["M9", 699.74, 115.72], ["M9", 699.74, 121.72], ["M9", 699.74, 127.72],
    ["M9", 737.24, 115.72], ["M9", 737.24, 121.72], ["M9", 737.24, 127.72],
    ["M9", 743.49, 115.72], ["M9", 743.49, 121.72], ["M9", 743.49, 127.72],
    ["M9", 749.74, 115.72], ["M9", 749.74, 121.72], ["M9", 749.74, 127.72],
    ["M9", 787.24, 115.72], ["M9", 787.24, 121.72], ["M9", 787.24, 127.72],
    ["M9", 793.49, 115.72], ["M9", 793.49, 121.72], ["M9", 793.49, 127.72],
    ["M9", 799.74, 115.72], ["M9", 799.74, 121.72], ["M9", 799.74, 127.72],
    ["M9", 837.24, 115.72], ["M9", 837.24, 121.72], ["M9", 837.24, 127.72],
    ["M9", 843.49, 115.72], ["M9", 843.49, 121.72], ["M9", 843.49, 127.72],
    ["M9", 849.74, 115.72], ["M9", 849.74, 121.72], ["M9", 849.74, 127.72],
    ["M9", 887.24, 115.72], ["M9", 887.24, 121.72], ["M9", 887.24, 127.72],
    ["M9", 893.49, 115.72], ["M9", 893.49, 121.72], ["M9", 893.49, 127.72],
    ["M9", 899.74, 115.72], ["M9", 899.74, 121.72], ["M9", 899.74, 127.72],
    ["M9", 937.24, 115.72], ["M9", 937.24, 121.72], ["M9", 937.24, 127.72],
    ["M9", 943.49, 115.72], ["M9", 943.49, 121.72], ["M9", 943.49, 127.72],
    ["M9", 949.74, 115.72], ["M9", 949.74, 121.72], ["M9", 949.74, 127.72],
    ["M9", 987.24, 115.72], ["M9", 987.24, 121.72], ["M9", 987.24, 127.72],
    ["M9", 993.49, 115.72], ["M9", 993.49, 121.72], ["M9", 993.49, 127.72],
    ["M9", 999.74, 115.72], ["M9", 999.74, 121.72], ["M9", 999.74, 127.72],
    ["M9", 1037.24, 115.72], ["M9", 1037.24, 121.72], ["M9", 1037.24, 127.72],
    ["M9", 1043.49, 115.72], ["M9", 1043.49, 121.72], ["M9", 1043.49, 127.72],
    ["M9", 1049.74, 115.72], ["M9", 1049.74, 121.72], ["M9", 1049.74, 127.72],
    ["M9", 1087.24, 115.72], ["M9", 1087.24, 121.72], ["M9", 1087.24, 127.72],
    ["M9", 1093.49, 115.72], ["M9", 1093.49, 121.72], ["M9", 1093.49, 127.72],
    ["M9", 1099.74, 115.72], ["M9", 1099.74, 121.72], ["M9", 1099.74, 127.72],
    ["M9", 1137.24, 115.72], ["M9", 1137.24, 121.72], ["M9", 1137.24, 127.72],
    ["M9", 1143.49, 115.72], ["M9", 1143.49, 121.72], ["M9", 1143.49, 127.72],
    ["M9", 1149.74, 115.72], ["M9", 1149.74, 121.72], ["M9", 1149.74, 127.72],
]
# Bump sources end
