# ============================================================================
# retime.tcl : released top timed with the ECO tile's views
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

# The top is not synthesized or placed again. Its routed database of the
# release is timed with the new tile views, and it is taken over unchanged
# when every check keeps its margin, since the tile's pins, outline and
# clock tree did not change.
set start [file rootname $::env(ECO_TOP_START)]
set ::clock_tree_built 1
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [concat [corner_libs $corner] [list [trunk_lib $corner] [tile_lib $corner]]] {
        read_liberty -corner $corner $lib
    }
}
read_db $start.odb
if {[[ord::get_db] findMaster $trunk_cell] eq "NULL"} {
    read_lef $trunk_lef
}
read_top_constraints $sdc_file
set_mesh_rc
set_propagated_clock [all_clocks]
set_thread_count $threads
read_spef $start.spef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "retime: setup %.1f ps, hold %.1f ps with the new tile views" \
          [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_stage_timing 12_retime extracted
report_checks -path_delay min -through [get_pins -of_objects [get_cells -filter "ref_name == $tile_master"]] \
    -group_path_count 5 >> $build_dir/12_retime.timing.rpt

if {$setup < 0 || $hold < 0} {
    error "retime: the released top misses with the new tile views, so it needs its own routed change"
}

# ----------------------------------------------------------------------------
# Taken over
# ----------------------------------------------------------------------------

foreach suffix {odb def v spef} {
    file copy -force $start.$suffix $build_dir/12_retime.$suffix
}
