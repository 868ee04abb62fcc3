# ============================================================================
# fill.tcl : filler cells, final checks and hand-off files
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

set ::clock_tree_built 1
load_top_stage 9_route_repair
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect

check_placement -verbose
if {![run_hook route_check]} {
    error "fill: no check of the routed wires for this router"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $build_dir/10_fill.spef
report_clock_latency -include_internal_latency
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set pin [$inst getName]/$clock_port
    puts [format "clock: %s %.1f ps" $pin [clock_arrival $pin SS]]
}
report_stage_timing 10_fill extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/10_fill.timing.rpt

save_stage 10_fill
write_verilog -remove_cells $filler_cells $build_dir/10_fill.v
