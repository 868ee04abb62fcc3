# ============================================================================
# ec_tile.common.toml : tile modes, port budgets and scan
# ============================================================================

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
