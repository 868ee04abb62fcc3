# ============================================================================
# arvika_ec.shift.sdc : scan-shift constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable high puts every scan flop on its chain.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Compute clock interface
# ----------------------------------------------------------------------------

set compute [at_mean_arrival clk]

set compute_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$compute -max 2000 $compute_scan_in
set_input_delay  {*}$compute -min 0    $compute_scan_in
set_output_delay {*}$compute -max 2000 $compute_scan_out
set_output_delay {*}$compute -min 0    $compute_scan_out

# Functional ports keep their functional budgets
set_input_delay {*}$compute -max 400 [get_ports rx_sample*]
set_input_delay {*}$compute -min 0   [get_ports rx_sample*]
set_input_delay {*}$compute -max 470 [get_ports tx_symbol*]
set_input_delay {*}$compute -min 0   [get_ports tx_symbol*]

set compute_outputs [get_ports {out_sample* out_decision* out_valid}]
set_output_delay {*}$compute -max 425 $compute_outputs
set_output_delay {*}$compute -min 0   $compute_outputs

# ----------------------------------------------------------------------------
# AHB-Lite interface
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set_input_delay  {*}$fabric -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[8]}]

# Functional ports keep their functional budgets
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0    $fabric_inputs

set fabric_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# rst_n has no clock and enters through its two-flop synchronizer. The bound
# keeps the port-to-first-stage wire within one compute period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk stay asynchronous in shift. Every chain stays within one
# clock, so no shift path crosses between them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
