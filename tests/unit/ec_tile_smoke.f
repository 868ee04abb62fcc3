--timescale 1ns/1ps
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/ec_pkg.sv
rtl/ec_clock_gate.sv
rtl/ec_history.sv
rtl/ec_read_port.sv
rtl/ec_window.sv
rtl/ec_phase_sum.sv
rtl/ec_terms.sv
rtl/ec_adapt.sv
rtl/ec_tile_config.sv
rtl/ec_tile.sv
tests/unit/ec_tile_smoke_tb.sv
