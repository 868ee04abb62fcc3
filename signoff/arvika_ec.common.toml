# ============================================================================
# arvika_ec.common.toml : top modes, port budgets, crossings and scan
# ============================================================================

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
