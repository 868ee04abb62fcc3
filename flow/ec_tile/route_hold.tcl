# ============================================================================
# route_hold.tcl : hold repair at both corners on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

set ::clock_tree_built 1
load_stage 9_route_repair [list $setup_corner $hold_corner]
set_propagated_clock [all_clocks]
set_thread_count $threads

extract_routed $build_dir/10_route_hold.before.spef [expr {$hold_reference_extracted ? $sdc_file : ""}]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are loaded so that the hold cells of the fast corner are kept
# off paths that the slow corner needs for setup.
unset_dont_use $hold_cells
if {![run_hook route_repair]} {
    error "route_hold: no repair on extracted wires for this router"
}
set_dont_use $hold_cells
global_connect

if {![run_hook route_check]} {
    error "route_hold: no check of the routed wires for this router"
}

extract_routed $build_dir/10_route_hold.spef
report_stage_timing 10_route_hold extracted
save_stage 10_route_hold
