# ============================================================================
# route_detail.tcl : detailed route, antennas and the router's check
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 7_route_global
set_mesh_rc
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
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the count stays at zero
# unless that LEF changes. Should it not, the repair routes its own cells.
set antennas [check_antennas -report_file $build_dir/8_route_detail.antenna.rpt]
puts "antennas: $antennas violations"
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_detail_iterations
    set antennas [check_antennas -report_file $build_dir/8_route_detail.antenna.rpt]
    puts "antennas: $antennas violations after repair"
}

if {![run_hook route_check]} {
    error "route_detail: no check of the routed wires for this router"
}

extract_routed $build_dir/8_route_detail.spef
report_stage_timing 8_route_detail extracted
report_long_nets 8_route_detail
save_stage 8_route_detail
