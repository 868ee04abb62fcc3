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
# no such range of its own, so the router's is set through its hook. The
# error broadcast and the links' reset, with the least margin, take M6 and
# M7; the others, with over 150 ps of margin, take M4 and M5, which leaves
# the band of M6 above the north channel to the first (builds G and H of
# *Top route 4*).
set high_segments {}
set other_segments {}
foreach net [get_nets repeater_*_net] {
    set name [get_full_name $net]
    set high 0
    foreach pattern $long_net_high {
        if {[string match repeater_${pattern}_net $name]} {
            set high 1
            break
        }
    }
    if {$high} {
        lappend high_segments $net
    } else {
        lappend other_segments $net
    }
}
if {![llength $high_segments] || ![llength $other_segments]} {
    error "route_global: [llength $high_segments] high and [llength $other_segments] other long-net segments"
}
set ::net_layers [list $high_segments $long_net_layers $other_segments $long_net_low_layers]
puts "route_global: [llength $high_segments] segments on $long_net_layers, [llength $other_segments] on $long_net_low_layers"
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
