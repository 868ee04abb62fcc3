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
# of the same net crosses it. These straps are 21.6 um apart, VDD centred
# 2.26 um and VSS 5.46 um above the tile's south edge, so one point stands at
# each such crossing. The x values are the strap centres of the floorplan.
[power]
sources.VDD = [
    ["M5", 2.028, 2.26], ["M5", 7.428, 2.26], ["M5", 12.828, 2.26], ["M5", 18.228, 2.26], ["M5", 23.628, 2.26], ["M5", 29.028, 2.26], ["M5", 34.428, 2.26], ["M5", 39.828, 2.26], ["M5", 45.228, 2.26], ["M5", 50.628, 2.26], ["M5", 56.028, 2.26], ["M5", 61.428, 2.26], ["M5", 66.828, 2.26], ["M5", 72.228, 2.26], ["M5", 77.628, 2.26],
    ["M5", 2.028, 23.86], ["M5", 7.428, 23.86], ["M5", 12.828, 23.86], ["M5", 18.228, 23.86], ["M5", 23.628, 23.86], ["M5", 29.028, 23.86], ["M5", 34.428, 23.86], ["M5", 39.828, 23.86], ["M5", 45.228, 23.86], ["M5", 50.628, 23.86], ["M5", 56.028, 23.86], ["M5", 61.428, 23.86], ["M5", 66.828, 23.86], ["M5", 72.228, 23.86], ["M5", 77.628, 23.86],
    ["M5", 2.028, 45.46], ["M5", 7.428, 45.46], ["M5", 12.828, 45.46], ["M5", 18.228, 45.46], ["M5", 23.628, 45.46], ["M5", 29.028, 45.46], ["M5", 34.428, 45.46], ["M5", 39.828, 45.46], ["M5", 45.228, 45.46], ["M5", 50.628, 45.46], ["M5", 56.028, 45.46], ["M5", 61.428, 45.46], ["M5", 66.828, 45.46], ["M5", 72.228, 45.46], ["M5", 77.628, 45.46],
    ["M5", 2.028, 67.06], ["M5", 7.428, 67.06], ["M5", 12.828, 67.06], ["M5", 18.228, 67.06], ["M5", 23.628, 67.06], ["M5", 29.028, 67.06], ["M5", 34.428, 67.06], ["M5", 39.828, 67.06], ["M5", 45.228, 67.06], ["M5", 50.628, 67.06], ["M5", 56.028, 67.06], ["M5", 61.428, 67.06], ["M5", 66.828, 67.06], ["M5", 72.228, 67.06], ["M5", 77.628, 67.06],
    ["M5", 2.028, 88.66], ["M5", 7.428, 88.66], ["M5", 12.828, 88.66], ["M5", 18.228, 88.66], ["M5", 23.628, 88.66], ["M5", 29.028, 88.66], ["M5", 34.428, 88.66], ["M5", 39.828, 88.66], ["M5", 45.228, 88.66], ["M5", 50.628, 88.66], ["M5", 56.028, 88.66], ["M5", 61.428, 88.66], ["M5", 66.828, 88.66], ["M5", 72.228, 88.66], ["M5", 77.628, 88.66],
    ["M5", 2.028, 110.26], ["M5", 7.428, 110.26], ["M5", 12.828, 110.26], ["M5", 18.228, 110.26], ["M5", 23.628, 110.26], ["M5", 29.028, 110.26], ["M5", 34.428, 110.26], ["M5", 39.828, 110.26], ["M5", 45.228, 110.26], ["M5", 50.628, 110.26], ["M5", 56.028, 110.26], ["M5", 61.428, 110.26], ["M5", 66.828, 110.26], ["M5", 72.228, 110.26], ["M5", 77.628, 110.26],
]
sources.VSS = [
    ["M5", 1.740, 5.46], ["M5", 7.140, 5.46], ["M5", 12.540, 5.46], ["M5", 17.940, 5.46], ["M5", 23.340, 5.46], ["M5", 28.740, 5.46], ["M5", 34.140, 5.46], ["M5", 39.540, 5.46], ["M5", 44.940, 5.46], ["M5", 50.340, 5.46], ["M5", 55.740, 5.46], ["M5", 61.140, 5.46], ["M5", 66.540, 5.46], ["M5", 71.940, 5.46], ["M5", 77.340, 5.46],
    ["M5", 1.740, 27.06], ["M5", 7.140, 27.06], ["M5", 12.540, 27.06], ["M5", 17.940, 27.06], ["M5", 23.340, 27.06], ["M5", 28.740, 27.06], ["M5", 34.140, 27.06], ["M5", 39.540, 27.06], ["M5", 44.940, 27.06], ["M5", 50.340, 27.06], ["M5", 55.740, 27.06], ["M5", 61.140, 27.06], ["M5", 66.540, 27.06], ["M5", 71.940, 27.06], ["M5", 77.340, 27.06],
    ["M5", 1.740, 48.66], ["M5", 7.140, 48.66], ["M5", 12.540, 48.66], ["M5", 17.940, 48.66], ["M5", 23.340, 48.66], ["M5", 28.740, 48.66], ["M5", 34.140, 48.66], ["M5", 39.540, 48.66], ["M5", 44.940, 48.66], ["M5", 50.340, 48.66], ["M5", 55.740, 48.66], ["M5", 61.140, 48.66], ["M5", 66.540, 48.66], ["M5", 71.940, 48.66], ["M5", 77.340, 48.66],
    ["M5", 1.740, 70.26], ["M5", 7.140, 70.26], ["M5", 12.540, 70.26], ["M5", 17.940, 70.26], ["M5", 23.340, 70.26], ["M5", 28.740, 70.26], ["M5", 34.140, 70.26], ["M5", 39.540, 70.26], ["M5", 44.940, 70.26], ["M5", 50.340, 70.26], ["M5", 55.740, 70.26], ["M5", 61.140, 70.26], ["M5", 66.540, 70.26], ["M5", 71.940, 70.26], ["M5", 77.340, 70.26],
    ["M5", 1.740, 91.86], ["M5", 7.140, 91.86], ["M5", 12.540, 91.86], ["M5", 17.940, 91.86], ["M5", 23.340, 91.86], ["M5", 28.740, 91.86], ["M5", 34.140, 91.86], ["M5", 39.540, 91.86], ["M5", 44.940, 91.86], ["M5", 50.340, 91.86], ["M5", 55.740, 91.86], ["M5", 61.140, 91.86], ["M5", 66.540, 91.86], ["M5", 71.940, 91.86], ["M5", 77.340, 91.86],
    ["M5", 1.740, 113.46], ["M5", 7.140, 113.46], ["M5", 12.540, 113.46], ["M5", 17.940, 113.46], ["M5", 23.340, 113.46], ["M5", 28.740, 113.46], ["M5", 34.140, 113.46], ["M5", 39.540, 113.46], ["M5", 44.940, 113.46], ["M5", 50.340, 113.46], ["M5", 55.740, 113.46], ["M5", 61.140, 113.46], ["M5", 66.540, 113.46], ["M5", 71.940, 113.46], ["M5", 77.340, 113.46],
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
