# ============================================================================
# route_detail.tcl : detailed route and its checks
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

set ::clock_tree_built 1
load_stage 7_route_global $setup_corner
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer

detailed_route -output_drc $build_dir/8_route_detail.drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_detail_iterations -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so this count stays at zero unless the
# technology LEF changes.
set antennas [check_antennas -report_file $build_dir/8_route_detail.antenna.rpt]
puts "antennas: $antennas violations"

if {![run_hook route_check]} {
    error "route_detail: no check of the routed wires for this router"
}

extract_routed $build_dir/8_route_detail.spef
report_stage_timing 8_route_detail extracted
save_stage 8_route_detail
