rtl/ec_pkg.sv
rtl/ec_sync.sv
rtl/ec_reset_control.sv
rtl/ec_ahb_slave.sv
rtl/ec_config_compute.sv
rtl/ec_config_bus.sv
rtl/ec_readback_chain.sv
tests/unit/ec_ahb_handshake_tb.sv
