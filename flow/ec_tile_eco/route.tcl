# ============================================================================
# route.tcl : spliced routes read back, checked and timed
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set stage $::env(ECO_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_libs $setup_corner] {
    read_liberty $lib
}
read_def $build_dir/$stage.spliced.def

# The supply rules live in the database, not in the DEF, so they are set
# again for the cells that repair and fill add later.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$top_layer -clock $min_layer-$top_layer
if {![run_hook route_check]} {
    error "route: no check of the routed wires for this router"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $build_dir/$stage.spef $sdc_file
report_clock_latency
report_stage_timing $stage extracted
save_stage $stage
