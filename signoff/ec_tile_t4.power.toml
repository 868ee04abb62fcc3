# ============================================================================
# ec_tile_t4.power.toml : supply sources of the four-tap tile die
# ============================================================================

# The top feeds each M5 strap through a stacked via where one of its M8 straps
# of the same net crosses it, as on the released tile. The top of the
# derivative is not laid out yet, so the rows follow its grid's rule: one M8
# pair centred on the tile's middle height, VSS below VDD, each rail every
# 10.8 um. The lists below are written by make t4-tile-feed-points, whose
# rule gives exactly the released tile's sources from its own die.
[power]
sources.VDD = [
    ["M5", 2.028, 3.355], ["M5", 7.428, 3.355], ["M5", 12.828, 3.355], ["M5", 18.228, 3.355], ["M5", 23.628, 3.355], ["M5", 29.028, 3.355], ["M5", 34.428, 3.355], ["M5", 39.828, 3.355], ["M5", 45.228, 3.355], ["M5", 50.628, 3.355], ["M5", 56.028, 3.355], ["M5", 61.428, 3.355], ["M5", 66.828, 3.355], ["M5", 72.228, 3.355], ["M5", 77.628, 3.355], ["M5", 83.028, 3.355],
    ["M5", 2.028, 14.155], ["M5", 7.428, 14.155], ["M5", 12.828, 14.155], ["M5", 18.228, 14.155], ["M5", 23.628, 14.155], ["M5", 29.028, 14.155], ["M5", 34.428, 14.155], ["M5", 39.828, 14.155], ["M5", 45.228, 14.155], ["M5", 50.628, 14.155], ["M5", 56.028, 14.155], ["M5", 61.428, 14.155], ["M5", 66.828, 14.155], ["M5", 72.228, 14.155], ["M5", 77.628, 14.155], ["M5", 83.028, 14.155],
    ["M5", 2.028, 24.955], ["M5", 7.428, 24.955], ["M5", 12.828, 24.955], ["M5", 18.228, 24.955], ["M5", 23.628, 24.955], ["M5", 29.028, 24.955], ["M5", 34.428, 24.955], ["M5", 39.828, 24.955], ["M5", 45.228, 24.955], ["M5", 50.628, 24.955], ["M5", 56.028, 24.955], ["M5", 61.428, 24.955], ["M5", 66.828, 24.955], ["M5", 72.228, 24.955], ["M5", 77.628, 24.955], ["M5", 83.028, 24.955],
    ["M5", 2.028, 35.755], ["M5", 7.428, 35.755], ["M5", 12.828, 35.755], ["M5", 18.228, 35.755], ["M5", 23.628, 35.755], ["M5", 29.028, 35.755], ["M5", 34.428, 35.755], ["M5", 39.828, 35.755], ["M5", 45.228, 35.755], ["M5", 50.628, 35.755], ["M5", 56.028, 35.755], ["M5", 61.428, 35.755], ["M5", 66.828, 35.755], ["M5", 72.228, 35.755], ["M5", 77.628, 35.755], ["M5", 83.028, 35.755],
    ["M5", 2.028, 46.555], ["M5", 7.428, 46.555], ["M5", 12.828, 46.555], ["M5", 18.228, 46.555], ["M5", 23.628, 46.555], ["M5", 29.028, 46.555], ["M5", 34.428, 46.555], ["M5", 39.828, 46.555], ["M5", 45.228, 46.555], ["M5", 50.628, 46.555], ["M5", 56.028, 46.555], ["M5", 61.428, 46.555], ["M5", 66.828, 46.555], ["M5", 72.228, 46.555], ["M5", 77.628, 46.555], ["M5", 83.028, 46.555],
    ["M5", 2.028, 57.355], ["M5", 7.428, 57.355], ["M5", 12.828, 57.355], ["M5", 18.228, 57.355], ["M5", 23.628, 57.355], ["M5", 29.028, 57.355], ["M5", 34.428, 57.355], ["M5", 39.828, 57.355], ["M5", 45.228, 57.355], ["M5", 50.628, 57.355], ["M5", 56.028, 57.355], ["M5", 61.428, 57.355], ["M5", 66.828, 57.355], ["M5", 72.228, 57.355], ["M5", 77.628, 57.355], ["M5", 83.028, 57.355],
    ["M5", 2.028, 68.155], ["M5", 7.428, 68.155], ["M5", 12.828, 68.155], ["M5", 18.228, 68.155], ["M5", 23.628, 68.155], ["M5", 29.028, 68.155], ["M5", 34.428, 68.155], ["M5", 39.828, 68.155], ["M5", 45.228, 68.155], ["M5", 50.628, 68.155], ["M5", 56.028, 68.155], ["M5", 61.428, 68.155], ["M5", 66.828, 68.155], ["M5", 72.228, 68.155], ["M5", 77.628, 68.155], ["M5", 83.028, 68.155],
    ["M5", 2.028, 78.955], ["M5", 7.428, 78.955], ["M5", 12.828, 78.955], ["M5", 18.228, 78.955], ["M5", 23.628, 78.955], ["M5", 29.028, 78.955], ["M5", 34.428, 78.955], ["M5", 39.828, 78.955], ["M5", 45.228, 78.955], ["M5", 50.628, 78.955], ["M5", 56.028, 78.955], ["M5", 61.428, 78.955], ["M5", 66.828, 78.955], ["M5", 72.228, 78.955], ["M5", 77.628, 78.955], ["M5", 83.028, 78.955],
    ["M5", 2.028, 89.755], ["M5", 7.428, 89.755], ["M5", 12.828, 89.755], ["M5", 18.228, 89.755], ["M5", 23.628, 89.755], ["M5", 29.028, 89.755], ["M5", 34.428, 89.755], ["M5", 39.828, 89.755], ["M5", 45.228, 89.755], ["M5", 50.628, 89.755], ["M5", 56.028, 89.755], ["M5", 61.428, 89.755], ["M5", 66.828, 89.755], ["M5", 72.228, 89.755], ["M5", 77.628, 89.755], ["M5", 83.028, 89.755],
    ["M5", 2.028, 100.555], ["M5", 7.428, 100.555], ["M5", 12.828, 100.555], ["M5", 18.228, 100.555], ["M5", 23.628, 100.555], ["M5", 29.028, 100.555], ["M5", 34.428, 100.555], ["M5", 39.828, 100.555], ["M5", 45.228, 100.555], ["M5", 50.628, 100.555], ["M5", 56.028, 100.555], ["M5", 61.428, 100.555], ["M5", 66.828, 100.555], ["M5", 72.228, 100.555], ["M5", 77.628, 100.555], ["M5", 83.028, 100.555],
    ["M5", 2.028, 111.355], ["M5", 7.428, 111.355], ["M5", 12.828, 111.355], ["M5", 18.228, 111.355], ["M5", 23.628, 111.355], ["M5", 29.028, 111.355], ["M5", 34.428, 111.355], ["M5", 39.828, 111.355], ["M5", 45.228, 111.355], ["M5", 50.628, 111.355], ["M5", 56.028, 111.355], ["M5", 61.428, 111.355], ["M5", 66.828, 111.355], ["M5", 72.228, 111.355], ["M5", 77.628, 111.355], ["M5", 83.028, 111.355],
    ["M5", 2.028, 122.155], ["M5", 7.428, 122.155], ["M5", 12.828, 122.155], ["M5", 18.228, 122.155], ["M5", 23.628, 122.155], ["M5", 29.028, 122.155], ["M5", 34.428, 122.155], ["M5", 39.828, 122.155], ["M5", 45.228, 122.155], ["M5", 50.628, 122.155], ["M5", 56.028, 122.155], ["M5", 61.428, 122.155], ["M5", 66.828, 122.155], ["M5", 72.228, 122.155], ["M5", 77.628, 122.155], ["M5", 83.028, 122.155],
]
sources.VSS = [
    ["M5", 1.740, 10.955], ["M5", 7.140, 10.955], ["M5", 12.540, 10.955], ["M5", 17.940, 10.955], ["M5", 23.340, 10.955], ["M5", 28.740, 10.955], ["M5", 34.140, 10.955], ["M5", 39.540, 10.955], ["M5", 44.940, 10.955], ["M5", 50.340, 10.955], ["M5", 55.740, 10.955], ["M5", 61.140, 10.955], ["M5", 66.540, 10.955], ["M5", 71.940, 10.955], ["M5", 77.340, 10.955], ["M5", 82.740, 10.955], ["M5", 88.140, 10.955],
    ["M5", 1.740, 21.755], ["M5", 7.140, 21.755], ["M5", 12.540, 21.755], ["M5", 17.940, 21.755], ["M5", 23.340, 21.755], ["M5", 28.740, 21.755], ["M5", 34.140, 21.755], ["M5", 39.540, 21.755], ["M5", 44.940, 21.755], ["M5", 50.340, 21.755], ["M5", 55.740, 21.755], ["M5", 61.140, 21.755], ["M5", 66.540, 21.755], ["M5", 71.940, 21.755], ["M5", 77.340, 21.755], ["M5", 82.740, 21.755], ["M5", 88.140, 21.755],
    ["M5", 1.740, 32.555], ["M5", 7.140, 32.555], ["M5", 12.540, 32.555], ["M5", 17.940, 32.555], ["M5", 23.340, 32.555], ["M5", 28.740, 32.555], ["M5", 34.140, 32.555], ["M5", 39.540, 32.555], ["M5", 44.940, 32.555], ["M5", 50.340, 32.555], ["M5", 55.740, 32.555], ["M5", 61.140, 32.555], ["M5", 66.540, 32.555], ["M5", 71.940, 32.555], ["M5", 77.340, 32.555], ["M5", 82.740, 32.555], ["M5", 88.140, 32.555],
    ["M5", 1.740, 43.355], ["M5", 7.140, 43.355], ["M5", 12.540, 43.355], ["M5", 17.940, 43.355], ["M5", 23.340, 43.355], ["M5", 28.740, 43.355], ["M5", 34.140, 43.355], ["M5", 39.540, 43.355], ["M5", 44.940, 43.355], ["M5", 50.340, 43.355], ["M5", 55.740, 43.355], ["M5", 61.140, 43.355], ["M5", 66.540, 43.355], ["M5", 71.940, 43.355], ["M5", 77.340, 43.355], ["M5", 82.740, 43.355], ["M5", 88.140, 43.355],
    ["M5", 1.740, 54.155], ["M5", 7.140, 54.155], ["M5", 12.540, 54.155], ["M5", 17.940, 54.155], ["M5", 23.340, 54.155], ["M5", 28.740, 54.155], ["M5", 34.140, 54.155], ["M5", 39.540, 54.155], ["M5", 44.940, 54.155], ["M5", 50.340, 54.155], ["M5", 55.740, 54.155], ["M5", 61.140, 54.155], ["M5", 66.540, 54.155], ["M5", 71.940, 54.155], ["M5", 77.340, 54.155], ["M5", 82.740, 54.155], ["M5", 88.140, 54.155],
    ["M5", 1.740, 64.955], ["M5", 7.140, 64.955], ["M5", 12.540, 64.955], ["M5", 17.940, 64.955], ["M5", 23.340, 64.955], ["M5", 28.740, 64.955], ["M5", 34.140, 64.955], ["M5", 39.540, 64.955], ["M5", 44.940, 64.955], ["M5", 50.340, 64.955], ["M5", 55.740, 64.955], ["M5", 61.140, 64.955], ["M5", 66.540, 64.955], ["M5", 71.940, 64.955], ["M5", 77.340, 64.955], ["M5", 82.740, 64.955], ["M5", 88.140, 64.955],
    ["M5", 1.740, 75.755], ["M5", 7.140, 75.755], ["M5", 12.540, 75.755], ["M5", 17.940, 75.755], ["M5", 23.340, 75.755], ["M5", 28.740, 75.755], ["M5", 34.140, 75.755], ["M5", 39.540, 75.755], ["M5", 44.940, 75.755], ["M5", 50.340, 75.755], ["M5", 55.740, 75.755], ["M5", 61.140, 75.755], ["M5", 66.540, 75.755], ["M5", 71.940, 75.755], ["M5", 77.340, 75.755], ["M5", 82.740, 75.755], ["M5", 88.140, 75.755],
    ["M5", 1.740, 86.555], ["M5", 7.140, 86.555], ["M5", 12.540, 86.555], ["M5", 17.940, 86.555], ["M5", 23.340, 86.555], ["M5", 28.740, 86.555], ["M5", 34.140, 86.555], ["M5", 39.540, 86.555], ["M5", 44.940, 86.555], ["M5", 50.340, 86.555], ["M5", 55.740, 86.555], ["M5", 61.140, 86.555], ["M5", 66.540, 86.555], ["M5", 71.940, 86.555], ["M5", 77.340, 86.555], ["M5", 82.740, 86.555], ["M5", 88.140, 86.555],
    ["M5", 1.740, 97.355], ["M5", 7.140, 97.355], ["M5", 12.540, 97.355], ["M5", 17.940, 97.355], ["M5", 23.340, 97.355], ["M5", 28.740, 97.355], ["M5", 34.140, 97.355], ["M5", 39.540, 97.355], ["M5", 44.940, 97.355], ["M5", 50.340, 97.355], ["M5", 55.740, 97.355], ["M5", 61.140, 97.355], ["M5", 66.540, 97.355], ["M5", 71.940, 97.355], ["M5", 77.340, 97.355], ["M5", 82.740, 97.355], ["M5", 88.140, 97.355],
    ["M5", 1.740, 108.155], ["M5", 7.140, 108.155], ["M5", 12.540, 108.155], ["M5", 17.940, 108.155], ["M5", 23.340, 108.155], ["M5", 28.740, 108.155], ["M5", 34.140, 108.155], ["M5", 39.540, 108.155], ["M5", 44.940, 108.155], ["M5", 50.340, 108.155], ["M5", 55.740, 108.155], ["M5", 61.140, 108.155], ["M5", 66.540, 108.155], ["M5", 71.940, 108.155], ["M5", 77.340, 108.155], ["M5", 82.740, 108.155], ["M5", 88.140, 108.155],
    ["M5", 1.740, 118.955], ["M5", 7.140, 118.955], ["M5", 12.540, 118.955], ["M5", 17.940, 118.955], ["M5", 23.340, 118.955], ["M5", 28.740, 118.955], ["M5", 34.140, 118.955], ["M5", 39.540, 118.955], ["M5", 44.940, 118.955], ["M5", 50.340, 118.955], ["M5", 55.740, 118.955], ["M5", 61.140, 118.955], ["M5", 66.540, 118.955], ["M5", 71.940, 118.955], ["M5", 77.340, 118.955], ["M5", 82.740, 118.955], ["M5", 88.140, 118.955],
    ["M5", 1.740, 129.755], ["M5", 7.140, 129.755], ["M5", 12.540, 129.755], ["M5", 17.940, 129.755], ["M5", 23.340, 129.755], ["M5", 28.740, 129.755], ["M5", 34.140, 129.755], ["M5", 39.540, 129.755], ["M5", 44.940, 129.755], ["M5", 50.340, 129.755], ["M5", 55.740, 129.755], ["M5", 61.140, 129.755], ["M5", 66.540, 129.755], ["M5", 71.940, 129.755], ["M5", 77.340, 129.755], ["M5", 82.740, 129.755], ["M5", 88.140, 129.755],
]
