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
def   = "build/arvika_ec/10_fill.def"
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

# Bumps of 16 um in two rows, at y = 32.6 um and y = 97.81 um, each row
# holding a bump of each rail every 50 um. VDD bumps stand at
# x = 15.84 + 50 k um in the south row and 40.84 + 50 k um in the north row,
# VSS bumps at 37.24 + 50 k um and 12.24 + 50 k um, each over an M9 strap of
# its rail, and each is fed through three points on that strap, 6 um apart.
[power]
# Each tile draws what its own sign-off run measured (20.24 mW at TT), which
# the top's drop must carry to the tile's M5 straps.
macro_mw.ec_tile = 20.24
sources.VDD = [
    ["M9", 15.84, 26.60], ["M9", 15.84, 32.60], ["M9", 15.84, 38.60],
    ["M9", 65.84, 26.60], ["M9", 65.84, 32.60], ["M9", 65.84, 38.60],
    ["M9", 115.84, 26.60], ["M9", 115.84, 32.60], ["M9", 115.84, 38.60],
    ["M9", 165.84, 26.60], ["M9", 165.84, 32.60], ["M9", 165.84, 38.60],
    ["M9", 215.84, 26.60], ["M9", 215.84, 32.60], ["M9", 215.84, 38.60],
    ["M9", 265.84, 26.60], ["M9", 265.84, 32.60], ["M9", 265.84, 38.60],
    ["M9", 315.84, 26.60], ["M9", 315.84, 32.60], ["M9", 315.84, 38.60],
    ["M9", 365.84, 26.60], ["M9", 365.84, 32.60], ["M9", 365.84, 38.60],
    ["M9", 415.84, 26.60], ["M9", 415.84, 32.60], ["M9", 415.84, 38.60],
    ["M9", 465.84, 26.60], ["M9", 465.84, 32.60], ["M9", 465.84, 38.60],
    ["M9", 515.84, 26.60], ["M9", 515.84, 32.60], ["M9", 515.84, 38.60],
    ["M9", 565.84, 26.60], ["M9", 565.84, 32.60], ["M9", 565.84, 38.60],
    ["M9", 615.84, 26.60], ["M9", 615.84, 32.60], ["M9", 615.84, 38.60],
    ["M9", 665.84, 26.60], ["M9", 665.84, 32.60], ["M9", 665.84, 38.60],
    ["M9", 715.84, 26.60], ["M9", 715.84, 32.60], ["M9", 715.84, 38.60],
    ["M9", 765.84, 26.60], ["M9", 765.84, 32.60], ["M9", 765.84, 38.60],
    ["M9", 815.84, 26.60], ["M9", 815.84, 32.60], ["M9", 815.84, 38.60],
    ["M9", 865.84, 26.60], ["M9", 865.84, 32.60], ["M9", 865.84, 38.60],
    ["M9", 915.84, 26.60], ["M9", 915.84, 32.60], ["M9", 915.84, 38.60],
    ["M9", 965.84, 26.60], ["M9", 965.84, 32.60], ["M9", 965.84, 38.60],
    ["M9", 1015.84, 26.60], ["M9", 1015.84, 32.60], ["M9", 1015.84, 38.60],
    ["M9", 40.84, 91.81], ["M9", 40.84, 97.81], ["M9", 40.84, 103.81],
    ["M9", 90.84, 91.81], ["M9", 90.84, 97.81], ["M9", 90.84, 103.81],
    ["M9", 140.84, 91.81], ["M9", 140.84, 97.81], ["M9", 140.84, 103.81],
    ["M9", 190.84, 91.81], ["M9", 190.84, 97.81], ["M9", 190.84, 103.81],
    ["M9", 240.84, 91.81], ["M9", 240.84, 97.81], ["M9", 240.84, 103.81],
    ["M9", 290.84, 91.81], ["M9", 290.84, 97.81], ["M9", 290.84, 103.81],
    ["M9", 340.84, 91.81], ["M9", 340.84, 97.81], ["M9", 340.84, 103.81],
    ["M9", 390.84, 91.81], ["M9", 390.84, 97.81], ["M9", 390.84, 103.81],
    ["M9", 440.84, 91.81], ["M9", 440.84, 97.81], ["M9", 440.84, 103.81],
    ["M9", 490.84, 91.81], ["M9", 490.84, 97.81], ["M9", 490.84, 103.81],
    ["M9", 540.84, 91.81], ["M9", 540.84, 97.81], ["M9", 540.84, 103.81],
    ["M9", 590.84, 91.81], ["M9", 590.84, 97.81], ["M9", 590.84, 103.81],
    ["M9", 640.84, 91.81], ["M9", 640.84, 97.81], ["M9", 640.84, 103.81],
    ["M9", 690.84, 91.81], ["M9", 690.84, 97.81], ["M9", 690.84, 103.81],
    ["M9", 740.84, 91.81], ["M9", 740.84, 97.81], ["M9", 740.84, 103.81],
    ["M9", 790.84, 91.81], ["M9", 790.84, 97.81], ["M9", 790.84, 103.81],
    ["M9", 840.84, 91.81], ["M9", 840.84, 97.81], ["M9", 840.84, 103.81],
    ["M9", 890.84, 91.81], ["M9", 890.84, 97.81], ["M9", 890.84, 103.81],
    ["M9", 940.84, 91.81], ["M9", 940.84, 97.81], ["M9", 940.84, 103.81],
    ["M9", 990.84, 91.81], ["M9", 990.84, 97.81], ["M9", 990.84, 103.81],
]
sources.VSS = [
    ["M9", 37.24, 26.60], ["M9", 37.24, 32.60], ["M9", 37.24, 38.60],
    ["M9", 87.24, 26.60], ["M9", 87.24, 32.60], ["M9", 87.24, 38.60],
    ["M9", 137.24, 26.60], ["M9", 137.24, 32.60], ["M9", 137.24, 38.60],
    ["M9", 187.24, 26.60], ["M9", 187.24, 32.60], ["M9", 187.24, 38.60],
    ["M9", 237.24, 26.60], ["M9", 237.24, 32.60], ["M9", 237.24, 38.60],
    ["M9", 287.24, 26.60], ["M9", 287.24, 32.60], ["M9", 287.24, 38.60],
    ["M9", 337.24, 26.60], ["M9", 337.24, 32.60], ["M9", 337.24, 38.60],
    ["M9", 387.24, 26.60], ["M9", 387.24, 32.60], ["M9", 387.24, 38.60],
    ["M9", 437.24, 26.60], ["M9", 437.24, 32.60], ["M9", 437.24, 38.60],
    ["M9", 487.24, 26.60], ["M9", 487.24, 32.60], ["M9", 487.24, 38.60],
    ["M9", 537.24, 26.60], ["M9", 537.24, 32.60], ["M9", 537.24, 38.60],
    ["M9", 587.24, 26.60], ["M9", 587.24, 32.60], ["M9", 587.24, 38.60],
    ["M9", 637.24, 26.60], ["M9", 637.24, 32.60], ["M9", 637.24, 38.60],
    ["M9", 687.24, 26.60], ["M9", 687.24, 32.60], ["M9", 687.24, 38.60],
    ["M9", 737.24, 26.60], ["M9", 737.24, 32.60], ["M9", 737.24, 38.60],
    ["M9", 787.24, 26.60], ["M9", 787.24, 32.60], ["M9", 787.24, 38.60],
    ["M9", 837.24, 26.60], ["M9", 837.24, 32.60], ["M9", 837.24, 38.60],
    ["M9", 887.24, 26.60], ["M9", 887.24, 32.60], ["M9", 887.24, 38.60],
    ["M9", 937.24, 26.60], ["M9", 937.24, 32.60], ["M9", 937.24, 38.60],
    ["M9", 987.24, 26.60], ["M9", 987.24, 32.60], ["M9", 987.24, 38.60],
    ["M9", 12.24, 91.81], ["M9", 12.24, 97.81], ["M9", 12.24, 103.81],
    ["M9", 62.24, 91.81], ["M9", 62.24, 97.81], ["M9", 62.24, 103.81],
    ["M9", 112.24, 91.81], ["M9", 112.24, 97.81], ["M9", 112.24, 103.81],
    ["M9", 162.24, 91.81], ["M9", 162.24, 97.81], ["M9", 162.24, 103.81],
    ["M9", 212.24, 91.81], ["M9", 212.24, 97.81], ["M9", 212.24, 103.81],
    ["M9", 262.24, 91.81], ["M9", 262.24, 97.81], ["M9", 262.24, 103.81],
    ["M9", 312.24, 91.81], ["M9", 312.24, 97.81], ["M9", 312.24, 103.81],
    ["M9", 362.24, 91.81], ["M9", 362.24, 97.81], ["M9", 362.24, 103.81],
    ["M9", 412.24, 91.81], ["M9", 412.24, 97.81], ["M9", 412.24, 103.81],
    ["M9", 462.24, 91.81], ["M9", 462.24, 97.81], ["M9", 462.24, 103.81],
    ["M9", 512.24, 91.81], ["M9", 512.24, 97.81], ["M9", 512.24, 103.81],
    ["M9", 562.24, 91.81], ["M9", 562.24, 97.81], ["M9", 562.24, 103.81],
    ["M9", 612.24, 91.81], ["M9", 612.24, 97.81], ["M9", 612.24, 103.81],
    ["M9", 662.24, 91.81], ["M9", 662.24, 97.81], ["M9", 662.24, 103.81],
    ["M9", 712.24, 91.81], ["M9", 712.24, 97.81], ["M9", 712.24, 103.81],
    ["M9", 762.24, 91.81], ["M9", 762.24, 97.81], ["M9", 762.24, 103.81],
    ["M9", 812.24, 91.81], ["M9", 812.24, 97.81], ["M9", 812.24, 103.81],
    ["M9", 862.24, 91.81], ["M9", 862.24, 97.81], ["M9", 862.24, 103.81],
    ["M9", 912.24, 91.81], ["M9", 912.24, 97.81], ["M9", 912.24, 103.81],
    ["M9", 962.24, 91.81], ["M9", 962.24, 97.81], ["M9", 962.24, 103.81],
    ["M9", 1012.24, 91.81], ["M9", 1012.24, 97.81], ["M9", 1012.24, 103.81],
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
