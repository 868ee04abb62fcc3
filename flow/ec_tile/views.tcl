# ============================================================================
# views.tcl : tile abstract, timing view and parasitics of one corner
# ============================================================================

source $::env(FLOW_DIR)/ec_tile/settings.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# view, which makes hold at the top look better than it is.
set source [open $sdc_file r]
set lines [split [read $source] "\n"]
close $source
set view_sdc $build_dir/views_$corner.sdc
set sink [open $view_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $sink

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, every view would get the slow clock-to-output.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/12_fill.odb
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

# The parasitics come from an extraction with the kit's via resistance, so
# that the views see the clock and data arrivals that sign-off sees.
read_spef $views_dir/$design.spef
read_constraints $view_sdc
set_propagated_clock [all_clocks]
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# The written view is raised to the routed tile's checks afterwards.
file mkdir $build_dir/views_written
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views_written/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells $filler_cells $views_dir/$design.v
}
