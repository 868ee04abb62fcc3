# ============================================================================
# retime.tcl : released top timed with the ECO tile's views
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl
source $::env(FLOW_DIR)/arvika_ec_eco/released_top.tcl

# The top is not synthesized or placed again. Its routed database of the
# release is timed with the new tile views, and it is taken over unchanged
# when every check keeps its margin, since the tile's pins, outline and
# clock tree did not change.
set start [file rootname $::env(ECO_TOP_START)]
eco_load_released_top $start $repair_corners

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
