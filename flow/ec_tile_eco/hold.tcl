# ============================================================================
# hold.tcl : hold repair of released ends on the routed change
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
load_stage 17_eco_reroute [list $setup_corner $hold_corner]
set_propagated_clock [all_clocks]
set_thread_count $threads
extract_routed $build_dir/18_eco_hold.before.spef $sdc_file
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell of the routed change stays where it is; only the delay cells
# of this stage are placed, and only the nets that they split are routed
# again, so that the change's route stands as it was. Released ends are
# those of the released tile's cells.
set start [eco_start_cells]
set routed_cells [eco_start_cells $build_dir/17_eco_reroute.def]
set statuses [eco_lock_start $routed_cells]
set routed [eco_routed_pins]

set count_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use $hold_cells
dict for {limit ends} [eco_released_hold_ends $start] {
    puts "eco: [llength $ends] released ends below $limit ps of hold slack"
    eco_repair_released_hold $ends $limit
}
set_dont_use $hold_cells
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $routed_cells [string map {\\ {}} [$inst getName]]]} {
        lappend added [$inst getName]
    }
}
puts "eco: [llength $added] delay cells added for released ends, padded by $eco_repair_padding sites"
if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells $added] -left $eco_repair_padding -right $eco_repair_padding
}
detailed_placement
check_placement -verbose

eco_unlock $statuses
global_connect
puts "eco: [eco_unroute_changed $routed] routed nets changed by the hold repair"
report_worst_slack -min

save_stage 18_eco_hold
