# ============================================================================
# route_global.tcl : global route and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 6_cts
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads
set_wire_rc -clock -layer $clock_layer

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
dict for {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

# The long nets' repeater segments take their planned layers. The flow has
# no such range of its own, so the router's is set through its hook.
set ::net_layers [list [get_nets repeater_*_net] $long_net_layers]
if {![run_hook net_layers]} {
    error "route_global: no layer range for the long nets with this router"
}

global_route -congestion_iterations $route_iterations \
    -congestion_report_file $build_dir/7_route_global.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_route_global.congestion.rpt
global_connect

check_placement -verbose
report_stage_timing 7_route_global global_routing
report_long_nets 7_route_global
save_stage 7_route_global
write_guides $build_dir/7_route_global.guide
