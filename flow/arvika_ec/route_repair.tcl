# ============================================================================
# route_repair.tcl : setup and hold repair on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 8_route_detail
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads

extract_routed $build_dir/9_route_repair.before.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair routes its own edits, which only the router's own loop does.
unset_dont_use $hold_cells
if {![run_hook route_repair]} {
    error "route_repair: no repair on extracted wires for this router"
}
set_dont_use $hold_cells
global_connect

if {![run_hook route_check]} {
    error "route_repair: no check of the routed wires for this router"
}

extract_routed $build_dir/9_route_repair.spef
report_stage_timing 9_route_repair extracted
report_long_nets 9_route_repair
save_stage 9_route_repair
