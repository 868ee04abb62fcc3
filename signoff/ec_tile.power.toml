# ============================================================================
# ec_tile.power.toml : supply sources of the released tile die
# ============================================================================

# The top feeds each M5 strap through a stacked via where one of its M8 straps
# of the same net crosses it, so one point stands at each such crossing. Each
# rail's M8 straps are 10.8 um apart, with one pair centred on the tile's
# middle height. The lists below are generated from the routed tile and the
# top by scripts/tile_feed_points.py.
[power]
sources.VDD = [
    ["M5", 2.028, 9.700], ["M5", 7.428, 9.700], ["M5", 12.828, 9.700], ["M5", 18.228, 9.700], ["M5", 23.628, 9.700], ["M5", 29.028, 9.700], ["M5", 34.428, 9.700], ["M5", 39.828, 9.700], ["M5", 45.228, 9.700], ["M5", 50.628, 9.700], ["M5", 56.028, 9.700], ["M5", 61.428, 9.700], ["M5", 66.828, 9.700], ["M5", 72.228, 9.700], ["M5", 77.628, 9.700],
    ["M5", 2.028, 20.500], ["M5", 7.428, 20.500], ["M5", 12.828, 20.500], ["M5", 18.228, 20.500], ["M5", 23.628, 20.500], ["M5", 29.028, 20.500], ["M5", 34.428, 20.500], ["M5", 39.828, 20.500], ["M5", 45.228, 20.500], ["M5", 50.628, 20.500], ["M5", 56.028, 20.500], ["M5", 61.428, 20.500], ["M5", 66.828, 20.500], ["M5", 72.228, 20.500], ["M5", 77.628, 20.500],
    ["M5", 2.028, 31.300], ["M5", 7.428, 31.300], ["M5", 12.828, 31.300], ["M5", 18.228, 31.300], ["M5", 23.628, 31.300], ["M5", 29.028, 31.300], ["M5", 34.428, 31.300], ["M5", 39.828, 31.300], ["M5", 45.228, 31.300], ["M5", 50.628, 31.300], ["M5", 56.028, 31.300], ["M5", 61.428, 31.300], ["M5", 66.828, 31.300], ["M5", 72.228, 31.300], ["M5", 77.628, 31.300],
    ["M5", 2.028, 42.100], ["M5", 7.428, 42.100], ["M5", 12.828, 42.100], ["M5", 18.228, 42.100], ["M5", 23.628, 42.100], ["M5", 29.028, 42.100], ["M5", 34.428, 42.100], ["M5", 39.828, 42.100], ["M5", 45.228, 42.100], ["M5", 50.628, 42.100], ["M5", 56.028, 42.100], ["M5", 61.428, 42.100], ["M5", 66.828, 42.100], ["M5", 72.228, 42.100], ["M5", 77.628, 42.100],
    ["M5", 2.028, 52.900], ["M5", 7.428, 52.900], ["M5", 12.828, 52.900], ["M5", 18.228, 52.900], ["M5", 23.628, 52.900], ["M5", 29.028, 52.900], ["M5", 34.428, 52.900], ["M5", 39.828, 52.900], ["M5", 45.228, 52.900], ["M5", 50.628, 52.900], ["M5", 56.028, 52.900], ["M5", 61.428, 52.900], ["M5", 66.828, 52.900], ["M5", 72.228, 52.900], ["M5", 77.628, 52.900],
    ["M5", 2.028, 63.700], ["M5", 7.428, 63.700], ["M5", 12.828, 63.700], ["M5", 18.228, 63.700], ["M5", 23.628, 63.700], ["M5", 29.028, 63.700], ["M5", 34.428, 63.700], ["M5", 39.828, 63.700], ["M5", 45.228, 63.700], ["M5", 50.628, 63.700], ["M5", 56.028, 63.700], ["M5", 61.428, 63.700], ["M5", 66.828, 63.700], ["M5", 72.228, 63.700], ["M5", 77.628, 63.700],
    ["M5", 2.028, 74.500], ["M5", 7.428, 74.500], ["M5", 12.828, 74.500], ["M5", 18.228, 74.500], ["M5", 23.628, 74.500], ["M5", 29.028, 74.500], ["M5", 34.428, 74.500], ["M5", 39.828, 74.500], ["M5", 45.228, 74.500], ["M5", 50.628, 74.500], ["M5", 56.028, 74.500], ["M5", 61.428, 74.500], ["M5", 66.828, 74.500], ["M5", 72.228, 74.500], ["M5", 77.628, 74.500],
    ["M5", 2.028, 85.300], ["M5", 7.428, 85.300], ["M5", 12.828, 85.300], ["M5", 18.228, 85.300], ["M5", 23.628, 85.300], ["M5", 29.028, 85.300], ["M5", 34.428, 85.300], ["M5", 39.828, 85.300], ["M5", 45.228, 85.300], ["M5", 50.628, 85.300], ["M5", 56.028, 85.300], ["M5", 61.428, 85.300], ["M5", 66.828, 85.300], ["M5", 72.228, 85.300], ["M5", 77.628, 85.300],
    ["M5", 2.028, 96.100], ["M5", 7.428, 96.100], ["M5", 12.828, 96.100], ["M5", 18.228, 96.100], ["M5", 23.628, 96.100], ["M5", 29.028, 96.100], ["M5", 34.428, 96.100], ["M5", 39.828, 96.100], ["M5", 45.228, 96.100], ["M5", 50.628, 96.100], ["M5", 56.028, 96.100], ["M5", 61.428, 96.100], ["M5", 66.828, 96.100], ["M5", 72.228, 96.100], ["M5", 77.628, 96.100],
    ["M5", 2.028, 106.900], ["M5", 7.428, 106.900], ["M5", 12.828, 106.900], ["M5", 18.228, 106.900], ["M5", 23.628, 106.900], ["M5", 29.028, 106.900], ["M5", 34.428, 106.900], ["M5", 39.828, 106.900], ["M5", 45.228, 106.900], ["M5", 50.628, 106.900], ["M5", 56.028, 106.900], ["M5", 61.428, 106.900], ["M5", 66.828, 106.900], ["M5", 72.228, 106.900], ["M5", 77.628, 106.900],
    ["M5", 2.028, 117.700], ["M5", 7.428, 117.700], ["M5", 12.828, 117.700], ["M5", 18.228, 117.700], ["M5", 23.628, 117.700], ["M5", 29.028, 117.700], ["M5", 34.428, 117.700], ["M5", 39.828, 117.700], ["M5", 45.228, 117.700], ["M5", 50.628, 117.700], ["M5", 56.028, 117.700], ["M5", 61.428, 117.700], ["M5", 66.828, 117.700], ["M5", 72.228, 117.700], ["M5", 77.628, 117.700],
]
sources.VSS = [
    ["M5", 1.740, 6.500], ["M5", 7.140, 6.500], ["M5", 12.540, 6.500], ["M5", 17.940, 6.500], ["M5", 23.340, 6.500], ["M5", 28.740, 6.500], ["M5", 34.140, 6.500], ["M5", 39.540, 6.500], ["M5", 44.940, 6.500], ["M5", 50.340, 6.500], ["M5", 55.740, 6.500], ["M5", 61.140, 6.500], ["M5", 66.540, 6.500], ["M5", 71.940, 6.500], ["M5", 77.340, 6.500],
    ["M5", 1.740, 17.300], ["M5", 7.140, 17.300], ["M5", 12.540, 17.300], ["M5", 17.940, 17.300], ["M5", 23.340, 17.300], ["M5", 28.740, 17.300], ["M5", 34.140, 17.300], ["M5", 39.540, 17.300], ["M5", 44.940, 17.300], ["M5", 50.340, 17.300], ["M5", 55.740, 17.300], ["M5", 61.140, 17.300], ["M5", 66.540, 17.300], ["M5", 71.940, 17.300], ["M5", 77.340, 17.300],
    ["M5", 1.740, 28.100], ["M5", 7.140, 28.100], ["M5", 12.540, 28.100], ["M5", 17.940, 28.100], ["M5", 23.340, 28.100], ["M5", 28.740, 28.100], ["M5", 34.140, 28.100], ["M5", 39.540, 28.100], ["M5", 44.940, 28.100], ["M5", 50.340, 28.100], ["M5", 55.740, 28.100], ["M5", 61.140, 28.100], ["M5", 66.540, 28.100], ["M5", 71.940, 28.100], ["M5", 77.340, 28.100],
    ["M5", 1.740, 38.900], ["M5", 7.140, 38.900], ["M5", 12.540, 38.900], ["M5", 17.940, 38.900], ["M5", 23.340, 38.900], ["M5", 28.740, 38.900], ["M5", 34.140, 38.900], ["M5", 39.540, 38.900], ["M5", 44.940, 38.900], ["M5", 50.340, 38.900], ["M5", 55.740, 38.900], ["M5", 61.140, 38.900], ["M5", 66.540, 38.900], ["M5", 71.940, 38.900], ["M5", 77.340, 38.900],
    ["M5", 1.740, 49.700], ["M5", 7.140, 49.700], ["M5", 12.540, 49.700], ["M5", 17.940, 49.700], ["M5", 23.340, 49.700], ["M5", 28.740, 49.700], ["M5", 34.140, 49.700], ["M5", 39.540, 49.700], ["M5", 44.940, 49.700], ["M5", 50.340, 49.700], ["M5", 55.740, 49.700], ["M5", 61.140, 49.700], ["M5", 66.540, 49.700], ["M5", 71.940, 49.700], ["M5", 77.340, 49.700],
    ["M5", 1.740, 60.500], ["M5", 7.140, 60.500], ["M5", 12.540, 60.500], ["M5", 17.940, 60.500], ["M5", 23.340, 60.500], ["M5", 28.740, 60.500], ["M5", 34.140, 60.500], ["M5", 39.540, 60.500], ["M5", 44.940, 60.500], ["M5", 50.340, 60.500], ["M5", 55.740, 60.500], ["M5", 61.140, 60.500], ["M5", 66.540, 60.500], ["M5", 71.940, 60.500], ["M5", 77.340, 60.500],
    ["M5", 1.740, 71.300], ["M5", 7.140, 71.300], ["M5", 12.540, 71.300], ["M5", 17.940, 71.300], ["M5", 23.340, 71.300], ["M5", 28.740, 71.300], ["M5", 34.140, 71.300], ["M5", 39.540, 71.300], ["M5", 44.940, 71.300], ["M5", 50.340, 71.300], ["M5", 55.740, 71.300], ["M5", 61.140, 71.300], ["M5", 66.540, 71.300], ["M5", 71.940, 71.300], ["M5", 77.340, 71.300],
    ["M5", 1.740, 82.100], ["M5", 7.140, 82.100], ["M5", 12.540, 82.100], ["M5", 17.940, 82.100], ["M5", 23.340, 82.100], ["M5", 28.740, 82.100], ["M5", 34.140, 82.100], ["M5", 39.540, 82.100], ["M5", 44.940, 82.100], ["M5", 50.340, 82.100], ["M5", 55.740, 82.100], ["M5", 61.140, 82.100], ["M5", 66.540, 82.100], ["M5", 71.940, 82.100], ["M5", 77.340, 82.100],
    ["M5", 1.740, 92.900], ["M5", 7.140, 92.900], ["M5", 12.540, 92.900], ["M5", 17.940, 92.900], ["M5", 23.340, 92.900], ["M5", 28.740, 92.900], ["M5", 34.140, 92.900], ["M5", 39.540, 92.900], ["M5", 44.940, 92.900], ["M5", 50.340, 92.900], ["M5", 55.740, 92.900], ["M5", 61.140, 92.900], ["M5", 66.540, 92.900], ["M5", 71.940, 92.900], ["M5", 77.340, 92.900],
    ["M5", 1.740, 103.700], ["M5", 7.140, 103.700], ["M5", 12.540, 103.700], ["M5", 17.940, 103.700], ["M5", 23.340, 103.700], ["M5", 28.740, 103.700], ["M5", 34.140, 103.700], ["M5", 39.540, 103.700], ["M5", 44.940, 103.700], ["M5", 50.340, 103.700], ["M5", 55.740, 103.700], ["M5", 61.140, 103.700], ["M5", 66.540, 103.700], ["M5", 71.940, 103.700], ["M5", 77.340, 103.700],
    ["M5", 1.740, 114.500], ["M5", 7.140, 114.500], ["M5", 12.540, 114.500], ["M5", 17.940, 114.500], ["M5", 23.340, 114.500], ["M5", 28.740, 114.500], ["M5", 34.140, 114.500], ["M5", 39.540, 114.500], ["M5", 44.940, 114.500], ["M5", 50.340, 114.500], ["M5", 55.740, 114.500], ["M5", 61.140, 114.500], ["M5", 66.540, 114.500], ["M5", 71.940, 114.500], ["M5", 77.340, 114.500],
]
