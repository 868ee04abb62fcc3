# ============================================================================
# fill.tcl : filler cells, final checks and hand-off netlist
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

set ::clock_tree_built 1
load_stage 11_eco $setup_corner
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells go in over the routed wires, so the router's check below must
# find no spacing fault against them.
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

extract_routed $build_dir/12_fill.spef
report_clock_latency
report_clock_skew
report_stage_timing 12_fill extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/12_fill.timing.rpt

save_stage 12_fill
write_verilog -remove_cells $filler_cells $build_dir/12_fill.v
