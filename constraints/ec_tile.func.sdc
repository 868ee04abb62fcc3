# ============================================================================
# ec_tile.func.sdc : functional-mode constraints of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# West inputs from the neighbour's S and feedthrough registers
set west_inputs [get_ports {ft_in* psl_in* psx_in*}]
set_input_delay {*}$reference -max 230 $west_inputs
set_input_delay {*}$reference -min -32 $west_inputs

# North inputs from the top's channel registers
set north_inputs [get_ports {rst_n tile_id* err_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$reference -max 420 $north_inputs
set_input_delay {*}$reference -min -32 $north_inputs

# Every output leaves a register of the tile
set outputs [get_ports {ft_out* psl_out* psx_out* cfg_rvalid cfg_rdata* scan_out*}]
set_output_delay {*}$reference -max 741 $outputs
set_output_delay {*}$reference -min 0   $outputs
