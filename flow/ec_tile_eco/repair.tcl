# ============================================================================
# repair.tcl : setup and hold repair of the change on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/ec_tile_eco/settings.tcl

set ::clock_tree_built 1
load_stage 15_eco_route [list $setup_corner $hold_corner]
set_propagated_clock [all_clocks]
set_thread_count $threads
extract_routed $build_dir/16_eco_repair.before.spef $sdc_file
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the new cells and the nets that the change routed may change. Both
# corners are loaded, as in the released hold stage, so that hold at the
# fast corner is seen.
set source [open $build_dir/15_eco_route.nets r]
set change_nets [dict create]
foreach name [split [string trim [read $source]] "\n"] {
    dict set change_nets $name 1
}
close $source

set start [eco_start_cells]
set statuses [eco_lock_start $start]
set routed [eco_routed_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [string map {\\ {}} [$inst getName]]]} {
        $inst setDoNotTouch 1
    }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $change_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

eco_hold_start $start 0
foreach net $held {
    $net setDoNotTouch 0
}
eco_unlock $statuses
global_connect
puts "eco: [eco_unroute_changed $routed] routed nets changed by repair"

save_stage 16_eco_repair
