# ============================================================================
# fill.tcl : fill, final checks and netlist of the ECO tile
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
load_stage 19_eco_hold_route $setup_corner
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect

check_placement -verbose
set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
if {![run_hook route_check]} {
    error "fill: no check of the routed wires for this router"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $build_dir/20_eco_fill.spef $sdc_file
report_clock_latency
report_clock_skew
report_stage_timing 20_eco_fill extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/20_eco_fill.timing.rpt

save_stage 20_eco_fill
write_verilog -remove_cells $filler_cells $build_dir/20_eco_fill.v
