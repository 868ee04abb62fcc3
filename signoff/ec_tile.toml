# ============================================================================
# ec_tile.toml : sign-off configuration of the tile
# ============================================================================
include = "signoff/ec_tile.limits.toml"
design  = "designs/ec_tile.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ec_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/ec_tile/synth.v"
def   = "build/ec_tile/12_fill.def"
gds   = "build/ec_tile/views/ec_tile.gds"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# The top feeds each M5 strap through a stacked via where one of its M8 straps
# of the same net crosses it, so one point stands at each such crossing. Each
# rail's M8 straps are 10.8 um apart, VSS 2.0 um and VDD 5.2 um above the
# tile's south edge. The lists below are generated from the routed tile and
# the top by scripts/tile_feed_points.py.
[power]
sources.VDD = [
    ["M5", 2.028, 5.200], ["M5", 7.428, 5.200], ["M5", 12.828, 5.200], ["M5", 18.228, 5.200], ["M5", 23.628, 5.200], ["M5", 29.028, 5.200], ["M5", 34.428, 5.200], ["M5", 39.828, 5.200], ["M5", 45.228, 5.200], ["M5", 50.628, 5.200], ["M5", 56.028, 5.200], ["M5", 61.428, 5.200], ["M5", 66.828, 5.200], ["M5", 72.228, 5.200], ["M5", 77.628, 5.200],
    ["M5", 2.028, 16.000], ["M5", 7.428, 16.000], ["M5", 12.828, 16.000], ["M5", 18.228, 16.000], ["M5", 23.628, 16.000], ["M5", 29.028, 16.000], ["M5", 34.428, 16.000], ["M5", 39.828, 16.000], ["M5", 45.228, 16.000], ["M5", 50.628, 16.000], ["M5", 56.028, 16.000], ["M5", 61.428, 16.000], ["M5", 66.828, 16.000], ["M5", 72.228, 16.000], ["M5", 77.628, 16.000],
    ["M5", 2.028, 26.800], ["M5", 7.428, 26.800], ["M5", 12.828, 26.800], ["M5", 18.228, 26.800], ["M5", 23.628, 26.800], ["M5", 29.028, 26.800], ["M5", 34.428, 26.800], ["M5", 39.828, 26.800], ["M5", 45.228, 26.800], ["M5", 50.628, 26.800], ["M5", 56.028, 26.800], ["M5", 61.428, 26.800], ["M5", 66.828, 26.800], ["M5", 72.228, 26.800], ["M5", 77.628, 26.800],
    ["M5", 2.028, 37.600], ["M5", 7.428, 37.600], ["M5", 12.828, 37.600], ["M5", 18.228, 37.600], ["M5", 23.628, 37.600], ["M5", 29.028, 37.600], ["M5", 34.428, 37.600], ["M5", 39.828, 37.600], ["M5", 45.228, 37.600], ["M5", 50.628, 37.600], ["M5", 56.028, 37.600], ["M5", 61.428, 37.600], ["M5", 66.828, 37.600], ["M5", 72.228, 37.600], ["M5", 77.628, 37.600],
    ["M5", 2.028, 48.400], ["M5", 7.428, 48.400], ["M5", 12.828, 48.400], ["M5", 18.228, 48.400], ["M5", 23.628, 48.400], ["M5", 29.028, 48.400], ["M5", 34.428, 48.400], ["M5", 39.828, 48.400], ["M5", 45.228, 48.400], ["M5", 50.628, 48.400], ["M5", 56.028, 48.400], ["M5", 61.428, 48.400], ["M5", 66.828, 48.400], ["M5", 72.228, 48.400], ["M5", 77.628, 48.400],
    ["M5", 2.028, 59.200], ["M5", 7.428, 59.200], ["M5", 12.828, 59.200], ["M5", 18.228, 59.200], ["M5", 23.628, 59.200], ["M5", 29.028, 59.200], ["M5", 34.428, 59.200], ["M5", 39.828, 59.200], ["M5", 45.228, 59.200], ["M5", 50.628, 59.200], ["M5", 56.028, 59.200], ["M5", 61.428, 59.200], ["M5", 66.828, 59.200], ["M5", 72.228, 59.200], ["M5", 77.628, 59.200],
    ["M5", 2.028, 70.000], ["M5", 7.428, 70.000], ["M5", 12.828, 70.000], ["M5", 18.228, 70.000], ["M5", 23.628, 70.000], ["M5", 29.028, 70.000], ["M5", 34.428, 70.000], ["M5", 39.828, 70.000], ["M5", 45.228, 70.000], ["M5", 50.628, 70.000], ["M5", 56.028, 70.000], ["M5", 61.428, 70.000], ["M5", 66.828, 70.000], ["M5", 72.228, 70.000], ["M5", 77.628, 70.000],
    ["M5", 2.028, 80.800], ["M5", 7.428, 80.800], ["M5", 12.828, 80.800], ["M5", 18.228, 80.800], ["M5", 23.628, 80.800], ["M5", 29.028, 80.800], ["M5", 34.428, 80.800], ["M5", 39.828, 80.800], ["M5", 45.228, 80.800], ["M5", 50.628, 80.800], ["M5", 56.028, 80.800], ["M5", 61.428, 80.800], ["M5", 66.828, 80.800], ["M5", 72.228, 80.800], ["M5", 77.628, 80.800],
    ["M5", 2.028, 91.600], ["M5", 7.428, 91.600], ["M5", 12.828, 91.600], ["M5", 18.228, 91.600], ["M5", 23.628, 91.600], ["M5", 29.028, 91.600], ["M5", 34.428, 91.600], ["M5", 39.828, 91.600], ["M5", 45.228, 91.600], ["M5", 50.628, 91.600], ["M5", 56.028, 91.600], ["M5", 61.428, 91.600], ["M5", 66.828, 91.600], ["M5", 72.228, 91.600], ["M5", 77.628, 91.600],
    ["M5", 2.028, 102.400], ["M5", 7.428, 102.400], ["M5", 12.828, 102.400], ["M5", 18.228, 102.400], ["M5", 23.628, 102.400], ["M5", 29.028, 102.400], ["M5", 34.428, 102.400], ["M5", 39.828, 102.400], ["M5", 45.228, 102.400], ["M5", 50.628, 102.400], ["M5", 56.028, 102.400], ["M5", 61.428, 102.400], ["M5", 66.828, 102.400], ["M5", 72.228, 102.400], ["M5", 77.628, 102.400],
    ["M5", 2.028, 113.200], ["M5", 7.428, 113.200], ["M5", 12.828, 113.200], ["M5", 18.228, 113.200], ["M5", 23.628, 113.200], ["M5", 29.028, 113.200], ["M5", 34.428, 113.200], ["M5", 39.828, 113.200], ["M5", 45.228, 113.200], ["M5", 50.628, 113.200], ["M5", 56.028, 113.200], ["M5", 61.428, 113.200], ["M5", 66.828, 113.200], ["M5", 72.228, 113.200], ["M5", 77.628, 113.200],
]
sources.VSS = [
    ["M5", 1.740, 2.000], ["M5", 7.140, 2.000], ["M5", 12.540, 2.000], ["M5", 17.940, 2.000], ["M5", 23.340, 2.000], ["M5", 28.740, 2.000], ["M5", 34.140, 2.000], ["M5", 39.540, 2.000], ["M5", 44.940, 2.000], ["M5", 50.340, 2.000], ["M5", 55.740, 2.000], ["M5", 61.140, 2.000], ["M5", 66.540, 2.000], ["M5", 71.940, 2.000], ["M5", 77.340, 2.000],
    ["M5", 1.740, 12.800], ["M5", 7.140, 12.800], ["M5", 12.540, 12.800], ["M5", 17.940, 12.800], ["M5", 23.340, 12.800], ["M5", 28.740, 12.800], ["M5", 34.140, 12.800], ["M5", 39.540, 12.800], ["M5", 44.940, 12.800], ["M5", 50.340, 12.800], ["M5", 55.740, 12.800], ["M5", 61.140, 12.800], ["M5", 66.540, 12.800], ["M5", 71.940, 12.800], ["M5", 77.340, 12.800],
    ["M5", 1.740, 23.600], ["M5", 7.140, 23.600], ["M5", 12.540, 23.600], ["M5", 17.940, 23.600], ["M5", 23.340, 23.600], ["M5", 28.740, 23.600], ["M5", 34.140, 23.600], ["M5", 39.540, 23.600], ["M5", 44.940, 23.600], ["M5", 50.340, 23.600], ["M5", 55.740, 23.600], ["M5", 61.140, 23.600], ["M5", 66.540, 23.600], ["M5", 71.940, 23.600], ["M5", 77.340, 23.600],
    ["M5", 1.740, 34.400], ["M5", 7.140, 34.400], ["M5", 12.540, 34.400], ["M5", 17.940, 34.400], ["M5", 23.340, 34.400], ["M5", 28.740, 34.400], ["M5", 34.140, 34.400], ["M5", 39.540, 34.400], ["M5", 44.940, 34.400], ["M5", 50.340, 34.400], ["M5", 55.740, 34.400], ["M5", 61.140, 34.400], ["M5", 66.540, 34.400], ["M5", 71.940, 34.400], ["M5", 77.340, 34.400],
    ["M5", 1.740, 45.200], ["M5", 7.140, 45.200], ["M5", 12.540, 45.200], ["M5", 17.940, 45.200], ["M5", 23.340, 45.200], ["M5", 28.740, 45.200], ["M5", 34.140, 45.200], ["M5", 39.540, 45.200], ["M5", 44.940, 45.200], ["M5", 50.340, 45.200], ["M5", 55.740, 45.200], ["M5", 61.140, 45.200], ["M5", 66.540, 45.200], ["M5", 71.940, 45.200], ["M5", 77.340, 45.200],
    ["M5", 1.740, 56.000], ["M5", 7.140, 56.000], ["M5", 12.540, 56.000], ["M5", 17.940, 56.000], ["M5", 23.340, 56.000], ["M5", 28.740, 56.000], ["M5", 34.140, 56.000], ["M5", 39.540, 56.000], ["M5", 44.940, 56.000], ["M5", 50.340, 56.000], ["M5", 55.740, 56.000], ["M5", 61.140, 56.000], ["M5", 66.540, 56.000], ["M5", 71.940, 56.000], ["M5", 77.340, 56.000],
    ["M5", 1.740, 66.800], ["M5", 7.140, 66.800], ["M5", 12.540, 66.800], ["M5", 17.940, 66.800], ["M5", 23.340, 66.800], ["M5", 28.740, 66.800], ["M5", 34.140, 66.800], ["M5", 39.540, 66.800], ["M5", 44.940, 66.800], ["M5", 50.340, 66.800], ["M5", 55.740, 66.800], ["M5", 61.140, 66.800], ["M5", 66.540, 66.800], ["M5", 71.940, 66.800], ["M5", 77.340, 66.800],
    ["M5", 1.740, 77.600], ["M5", 7.140, 77.600], ["M5", 12.540, 77.600], ["M5", 17.940, 77.600], ["M5", 23.340, 77.600], ["M5", 28.740, 77.600], ["M5", 34.140, 77.600], ["M5", 39.540, 77.600], ["M5", 44.940, 77.600], ["M5", 50.340, 77.600], ["M5", 55.740, 77.600], ["M5", 61.140, 77.600], ["M5", 66.540, 77.600], ["M5", 71.940, 77.600], ["M5", 77.340, 77.600],
    ["M5", 1.740, 88.400], ["M5", 7.140, 88.400], ["M5", 12.540, 88.400], ["M5", 17.940, 88.400], ["M5", 23.340, 88.400], ["M5", 28.740, 88.400], ["M5", 34.140, 88.400], ["M5", 39.540, 88.400], ["M5", 44.940, 88.400], ["M5", 50.340, 88.400], ["M5", 55.740, 88.400], ["M5", 61.140, 88.400], ["M5", 66.540, 88.400], ["M5", 71.940, 88.400], ["M5", 77.340, 88.400],
    ["M5", 1.740, 99.200], ["M5", 7.140, 99.200], ["M5", 12.540, 99.200], ["M5", 17.940, 99.200], ["M5", 23.340, 99.200], ["M5", 28.740, 99.200], ["M5", 34.140, 99.200], ["M5", 39.540, 99.200], ["M5", 44.940, 99.200], ["M5", 50.340, 99.200], ["M5", 55.740, 99.200], ["M5", 61.140, 99.200], ["M5", 66.540, 99.200], ["M5", 71.940, 99.200], ["M5", 77.340, 99.200],
    ["M5", 1.740, 110.000], ["M5", 7.140, 110.000], ["M5", 12.540, 110.000], ["M5", 17.940, 110.000], ["M5", 23.340, 110.000], ["M5", 28.740, 110.000], ["M5", 34.140, 110.000], ["M5", 39.540, 110.000], ["M5", 44.940, 110.000], ["M5", 50.340, 110.000], ["M5", 55.740, 110.000], ["M5", 61.140, 110.000], ["M5", 66.540, 110.000], ["M5", 71.940, 110.000], ["M5", 77.340, 110.000],
    ["M5", 1.740, 120.800], ["M5", 7.140, 120.800], ["M5", 12.540, 120.800], ["M5", 17.940, 120.800], ["M5", 23.340, 120.800], ["M5", 28.740, 120.800], ["M5", 34.140, 120.800], ["M5", 39.540, 120.800], ["M5", 44.940, 120.800], ["M5", 50.340, 120.800], ["M5", 55.740, 120.800], ["M5", 61.140, 120.800], ["M5", 66.540, 120.800], ["M5", 71.940, 120.800], ["M5", 77.340, 120.800],
]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = ["ft_in*", "psl_in*", "psx_in*"]
input_ns  = [-0.032, 0.230]

[[timing.port]]
name      = ["rst_n", "tile_id*", "err_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns  = [-0.032, 0.420]

[[timing.port]]
name      = ["ft_out*", "psl_out*", "psx_out*", "cfg_rvalid", "cfg_rdata*"]
output_ns = [0.0, 0.741]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [-0.032, 0.420]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.741]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [-0.032, 5.200]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.000]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
